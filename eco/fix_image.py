#!/usr/bin/env python3
# Layout picture with a metal-only fix's cells and wires marked
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, nets_file, image_file = sys.argv[1:5]
patterns = [re.compile(pattern) for pattern in sys.argv[5:]]
nets = {line.strip() for line in open(nets_file) if line.strip()}
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])

# Find the fix's cells and their places
places = [(int(x) / units, int(y) / units) for name, x, y in
          re.findall(r"^\s*- (\S+) \S+ .*?PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
          if any(pattern.match(name.replace("\\", "")) for pattern in patterns)]
if not places:
    sys.exit(f"fix_image: no cell of {def_file} matches {sys.argv[5:]}")

# Collect the wire segments of the changed nets
segments = []
body = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S)[1]
for statement in body.split(" ;\n"):
    name = re.match(r"\s*- (\S+)", statement)
    if not name or name[1] not in nets:
        continue
    for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        points, last = [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path.split("RECT")[0]):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            points.append(last)
        segments += [(a, b) for a, b in zip(points, points[1:])]
if not segments:
    sys.exit(f"fix_image: no wire of the {len(nets)} nets in {def_file}")

# Mark each cell with a square of 2 um and each wire with a 0.4 um path
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
cell_marker = layout.layer(db.LayerInfo(255, 0, "fix cells"))
wire_marker = layout.layer(db.LayerInfo(254, 0, "fix wires"))
for x, y in places:
    top.shapes(cell_marker).insert(db.DBox(x - 0.5, y - 0.5, x + 1.5, y + 1.5))
for (x1, y1), (x2, y2) in segments:
    top.shapes(wire_marker).insert(db.DPath([db.DPoint(x1 / units, y1 / units), db.DPoint(x2 / units, y2 / units)], 0.4))

# Show the cell wells in grey, the wires in yellow and the cells in red
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
iterator = view.begin_layers()
colours = {(255, 0): 0xFF2020, (254, 0): 0xFFD000}
while not iterator.at_end():
    properties = iterator.current()
    info = properties.source_layer, properties.source_datatype
    properties.visible = info in ((1, 0), (255, 0), (254, 0))
    properties.fill_color = colours.get(info, 0x505050)
    properties.frame_color = colours.get(info, 0x707070)
    if info in colours:
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 950)
print(f"fix_image: {len(places)} cells and {len(segments)} wire segments of {len(nets)} nets marked in {image_file}")
