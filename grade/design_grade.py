#!/usr/bin/env python3
# Design description of the 1.1 GHz grade
"""Write the grade's design.json from the patched copy's, with every clock
scaled to the grade's core_clk period.

The bench draws its clocks on a 1 ps time step, so a core period is given
to it only as a whole number of ps in each half.  A period of 0.909 ns
would run the core at 0.910 ns beside lanes at exactly 3.636 ns, which are
then faster than a quarter of the core clock and drift ahead of it.  The
bench's period is therefore the next shorter one with whole halves, with
every clock at the same ratio, while each target stays the grade's."""
import json
import math
import sys

source_file, out_file, core_target_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
design = json.load(open(source_file))

# Whole picoseconds in each half of the bench's core period
core_bench_ns = math.floor(core_target_ns * 1000.0 / 2.0 + 1e-9) * 2 / 1000.0

# Scale each clock by the ratio of the new core period to the old one
old_core = next(clock for clock in design["clocks"] if clock["port"] == "core_clk")["period_ns"]
for clock in design["clocks"]:
    ratio = clock["period_ns"] / old_core
    clock["period_ns"] = round(ratio * core_bench_ns, 6)
    clock["target_ns"] = round(ratio * core_target_ns, 6)
    print(f"design_grade: {clock['port']} target {clock['target_ns']} ns, bench {clock['period_ns']} ns")

json.dump(design, open(out_file, "w"), indent=2)
print(f"design_grade: wrote {out_file}")
