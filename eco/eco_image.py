#!/usr/bin/env python3
# Layout picture with the ECO cells marked
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, image_file = sys.argv[1:4]
patterns = sys.argv[4:]

# Find the ECO cells and their places in the DEF
units = 1000
places = []
wanted = [re.compile(pattern) for pattern in patterns]
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
        if match and any(pattern.match(match.group(1).replace("\\", "")) for pattern in wanted):
            places.append((int(match.group(3)) / units, int(match.group(4)) / units))
if not places:
    sys.exit(f"eco_image: no cell of {def_file} matches {patterns}")

# Mark each cell with a square of 2 um on a layer of its own
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(255, 0, "ECO cells"))
for x, y in places:
    box = db.DBox(x - 0.5, y - 0.5, x + 1.5, y + 1.5)
    top.shapes(marker).insert(box)

# Show the cell wells in grey and the marks in red
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = properties.source_layer, properties.source_datatype
    properties.visible = info in ((1, 0), (255, 0))
    properties.fill_color = 0x505050
    properties.frame_color = 0x707070
    if info == (255, 0):
        properties.fill_color = 0xFF2020
        properties.frame_color = 0xFF2020
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 950)
print(f"eco_image: {len(places)} cells marked in {image_file}")
