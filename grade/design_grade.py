#!/usr/bin/env python3
# Design description of the 1.1 GHz grade
"""Write the grade's design.json from the patched copy's, with every clock
period and target scaled to the grade's core_clk period."""
import json
import sys

source_file, out_file, core_period_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
design = json.load(open(source_file))

# Scale each clock by the ratio of the new core period to the old one
old_core = next(clock for clock in design["clocks"] if clock["port"] == "core_clk")["period_ns"]
scale = core_period_ns / old_core
for clock in design["clocks"]:
    clock["period_ns"] = round(clock["period_ns"] * scale, 6)
    clock["target_ns"] = round(clock["target_ns"] * scale, 6)
    print(f"design_grade: {clock['port']} {clock['period_ns']} ns")

json.dump(design, open(out_file, "w"), indent=2)
print(f"design_grade: wrote {out_file}")
