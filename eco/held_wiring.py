#!/usr/bin/env python3
# Held wiring for a metal-only ECO
"""Route only the nets that an ECO changed, with every other wire held.

hold DEF NETS SCRATCH    writes SCRATCH: DEF with every net not listed in NETS
                         made special, its wires as fixed special shapes
splice DEF ROUTED NETS OUT
                         writes OUT: DEF with the listed nets' entries taken
                         from the routed scratch DEF
layers DEF NETS [TOP]    prints the layers that each listed net uses in DEF,
                         and fails if one uses a layer or via above TOP
"""
import re
import sys

# Default and non-default widths of the routing layers, in DEF units (nm)
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"held_wiring: FAIL, no {name} section")
    return match


def statements(body):
    """Net statements of a NETS or SPECIALNETS section, as (name, text)."""
    found = []
    for text in re.split(r"(?<= ;)\n", body):
        if not text.strip():
            continue
        match = re.match(r"\s*- (\S+)", text)
        if not match:
            sys.exit(f"held_wiring: FAIL, cannot read the statement {text[:60]!r}")
        found.append((match[1], text))
    return found


def split_routing(text):
    """The connections and options of a net, and its wiring paths."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return text.rstrip(" ;"), []
    head, wiring = text[:match.start()], text[match.end():]
    paths = re.split(r"\s+NEW\s+", wiring.rstrip().rstrip(";").strip())
    return head.rstrip(), paths


def special_shapes(name, paths):
    """Special wiring lines for the wires and vias of a regular net."""
    lines = []
    for path in paths:
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        layer, tokens = tokens[0], tokens[1:]
        if tokens and tokens[0] == "TAPER":
            tokens = tokens[1:]
        width = WIDTH.get(layer)
        if width is None:
            sys.exit(f"held_wiring: FAIL, {name} uses the layer {layer}")
        points, index, last = [], 0, None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    sys.exit(f"held_wiring: FAIL, {name} has the point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:close])
                x, y = last
                lines.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index = close + 1
            elif re.match(r"VIA\d\d$", token):
                x, y = last
                lines.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {token}")
                index += 1
            else:
                sys.exit(f"held_wiring: FAIL, {name} has the token {token!r} in {path[:80]!r}")
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                sys.exit(f"held_wiring: FAIL, {name} has a diagonal wire")
            left, right = min(x1, x2) - half, max(x1, x2) + half
            bottom, top = min(y1, y2) - half, max(y1, y2) + half
            lines.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
    return lines


def read_list(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        sys.exit(f"held_wiring: FAIL, {path} lists no net")
    return names


def hold(def_file, nets_file, scratch_file):
    text = open(def_file).read()
    changed = set(read_list(nets_file))
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    kept, held = [], []
    for name, statement in statements(nets[2]):
        if name in changed:
            kept.append(statement)
            continue
        head, paths = split_routing(statement)
        # A special net takes no non-default rule; its shapes keep their widths
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        shapes = special_shapes(name, paths)
        held.append("\n      ".join([head] + shapes) + " ;")
    missing = changed - {name for name, _ in statements(nets[2])}
    if missing:
        sys.exit(f"held_wiring: FAIL, {len(missing)} listed nets are not in {def_file}: {sorted(missing)[:5]}")
    special_body = special[2] + "".join(line + "\n" for line in held)
    out = (text[:special.start()] + f"SPECIALNETS {int(special[1]) + len(held)} ;\n" + special_body + "END SPECIALNETS\n"
           + text[special.end():nets.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n" + text[nets.end():])
    open(scratch_file, "w").write(out)
    print(f"held_wiring: {len(held)} nets held as special wiring, {len(kept)} nets left to route in {scratch_file}")


def splice(def_file, routed_file, nets_file, out_file):
    text = open(def_file).read()
    changed = read_list(nets_file)
    routed = dict(statements(section(open(routed_file).read(), "NETS")[2]))
    nets = section(text, "NETS")
    entries = statements(nets[2])
    unrouted = [name for name in changed if name not in routed or "+ ROUTED" not in routed[name]]
    if unrouted:
        sys.exit(f"held_wiring: FAIL, {len(unrouted)} nets have no routing in {routed_file}: {unrouted[:5]}")
    body = [routed[name] if name in routed and name in changed else statement for name, statement in entries]
    open(out_file, "w").write(text[:nets.start()] + f"NETS {len(body)} ;\n" + "\n".join(body) + "\nEND NETS\n" + text[nets.end():])
    print(f"held_wiring: {len(changed)} routed nets spliced into {out_file}")


def layers(def_file, nets_file, top=None):
    text = open(def_file).read()
    wanted = read_list(nets_file)
    entries = dict(statements(section(text, "NETS")[2]))
    above = []
    for name in wanted:
        if name not in entries:
            print(f"{name}: new")
            continue
        metals = set(re.findall(r"(?:ROUTED|NEW) (M\d)", entries[name]))
        vias = set(re.findall(r"\b(VIA\d\d)\b", entries[name]))
        print(f"{name}: {' '.join(sorted(metals | vias)) or 'no wiring'}")
        if top:
            level = int(top[1:])
            if any(int(metal[1:]) > level for metal in metals) or any(int(via[4]) > level for via in vias):
                above.append(name)
    if above:
        sys.exit(f"held_wiring: FAIL, {len(above)} nets have shapes above {top} in {def_file}: {', '.join(above)}")
    if top:
        print(f"held_wiring: every listed net stays on {top} and below in {def_file}")


if __name__ == "__main__":
    commands = {"hold": (hold, 3), "splice": (splice, 4), "layers": (layers, 2)}
    optional = {"layers": 1}
    if (len(sys.argv) < 2 or sys.argv[1] not in commands
            or not 0 <= len(sys.argv) - 2 - commands[sys.argv[1]][1] <= optional.get(sys.argv[1], 0)):
        sys.exit(__doc__)
    commands[sys.argv[1]][0](*sys.argv[2:])
