#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys

LIMIT_PERCENT = 35.0

# Tap, filler and decap cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
MACROS = {"fakeregfile_32x46", "fakeram7_128x64", "fakeram7_64x256"}
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def def_cells(text):
    """Returns the cell of every component of a DEF."""
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(cells) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} components, {len(cells)} read")
    return cells


def netlist_cells(text):
    """Returns the cell of every instance in a flat Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, a flat netlist has one")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    cells = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in keywords:
            cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a DEF or a flat netlist")
    parser.add_argument("design", help="DEF or Verilog netlist")
    args = parser.parse_args()

    # Read the cells of the design
    with open(args.design) as file:
        text = file.read()
    if re.search(r"^\s*COMPONENTS\s", text, re.M):
        cells = def_cells(text)
    else:
        cells = netlist_cells(text)
    print(f"Reading {args.design}: {len(cells)} instances")

    # Sort the cells by threshold
    counts = {name: 0 for name in THRESHOLDS.values()}
    physical = 0
    macros = 0
    unknown = {}
    for cell in cells:
        if PHYSICAL.match(cell):
            physical += 1
        elif cell in MACROS:
            macros += 1
        elif STANDARD.match(cell):
            counts[THRESHOLDS[STANDARD.match(cell).group(1)]] += 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1
    if unknown:
        print(f"FAIL vt-share: cells of no known library: {', '.join(sorted(unknown))}")
        return 1

    # Report the share against the limit
    counted = sum(counts.values())
    if counted == 0:
        print("FAIL vt-share: no standard cell to count")
        return 1
    share = 100.0 * counts["SLVT"] / counted
    print(f"Counted: {counted} standard cells; left out: {physical} tap, filler and decap cells, {macros} macros")
    print(f"{'threshold':<10} {'cells':>8} {'share':>8}")
    for name, count in counts.items():
        print(f"{name:<10} {count:>8} {100.0 * count / counted:>7.1f}%")
    if share > LIMIT_PERCENT:
        print(f"FAIL vt-share: SLVT is {share:.1f}% of the standard cells, over {LIMIT_PERCENT:.0f}%")
        return 1
    print(f"PASS vt-share: SLVT is {share:.1f}% of the standard cells, at most {LIMIT_PERCENT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
