#!/usr/bin/env python3
# Power of a signed-off layout by unit and by class
"""Break the sign-off power report of one layout down by unit and by class.

Usage: power_breakdown.py SIGNOFF_DIR DEF MACRO_MW OUT

SIGNOFF_DIR is the folder of a sign-off run that ran the power check: its
power/instances.tsv gives each instance's internal, switching and leakage
power at the power corner, and its activity/activity.tcl the pin activity
that the power was computed with. DEF is the layout's final DEF, read for
the nets, so that a cell without a unit in its name is counted with the
unit of the registers and macros that it feeds (nearest first, through the
nets), and failing that with the unit that feeds it. MACRO_MW is the
specification's macro power that the limits add, as NAME=MW pairs joined
by commas. OUT is the text report to write.

Classes: each macro instance apart (its clock pins' share from the
Liberty internal power, which the kit's views charge on every clock edge);
flops by unit, by clock and by how often their output changes on the
workload; clock tree cells (the tree's buffers and inverters, the macro
clock buffers and the clock gates); the remaining cells as combinational;
leakage in macros and in cells by threshold voltage. The report fails on
an instance that it cannot class, on a missing input, and on totals that do
not add up."""
import collections
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
signoff_dir, def_file, macro_mw_arg, out_file = sys.argv[1:]


def fail(message):
    print(f"FAIL power-breakdown: {message}")
    sys.exit(1)


macro_mw = {}
for item in macro_mw_arg.split(","):
    name, value = item.split("=")
    macro_mw[name] = float(value)

# Instances and their power in W
instances = {}
try:
    with open(f"{signoff_dir}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line: {line!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            instances[name] = (cell, internal, switching, leakage, total)
except OSError as error:
    fail(str(error))
if not instances:
    fail("no instances in power/instances.tsv")

# Pin activity: transitions per second and the share of time high
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
try:
    with open(f"{signoff_dir}/activity/activity.tcl") as annotation:
        lines = annotation.read().split("\n")
        # The annotation ends with the loop that applies the values
        tail = lines.index(next(line for line in lines if line.startswith("foreach ")))
        for line in lines[:tail]:
            match = pattern.match(line)
            if not match:
                fail(f"unparsed activity line: {line[:100]!r}")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
except OSError as error:
    fail(str(error))
core_rate = activity.get("core_clk", (0, 0))[0] / 2.0
if core_rate <= 0:
    fail("no core_clk activity")

# Nets of the DEF: for each instance, the instances on its output nets and
# on its input nets
output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
drives = collections.defaultdict(set)
driven_by = collections.defaultdict(set)
in_nets = False
net_text = ""
with open(def_file) as layout:
    for line in layout:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        net_text += line
        if not line.rstrip().endswith(";"):
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", net_text.split("+")[0])
        net_text = ""
        drivers = [inst.replace("\\", "") for inst, pin in pins
                   if inst != "PIN" and (pin in output_pins or pin.startswith(("rd_out", "rdata_out")))]
        loads = [inst.replace("\\", "") for inst, pin in pins
                 if inst != "PIN" and not (pin in output_pins or pin.startswith(("rd_out", "rdata_out")))]
        for driver in drivers:
            drives[driver].update(loads)
            for load in loads:
                driven_by[load].add(driver)
if not drives:
    fail(f"no nets read from {def_file}")


def unit_of_name(name):
    match = re.match(r"(u_[A-Za-z]+[0-9]*)\.", name)
    return match.group(1) if match else None


# Units: named instances first, then each unnamed cell takes the unit of
# the named cells that it feeds, nearest first, then of those that feed it
units = {name: unit_of_name(name) for name in instances}
for direction in (drives, driven_by):
    frontier = [name for name, unit in units.items() if unit]
    while frontier:
        next_frontier = []
        for name in frontier:
            neighbours = driven_by[name] if direction is drives else drives[name]
            for other in neighbours:
                if other in units and units[other] is None:
                    units[other] = units[name]
                    next_frontier.append(other)
        frontier = next_frontier


def vt_of(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return vt
    return "macro"


def is_flop(cell):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell) is not None


def is_clock_cell(name, cell):
    return (cell.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clock_", "axi_clk_root")))


def is_physical(cell):
    return cell.startswith(("DECAP", "FILLER", "TAPCELL"))


macro_rows = []
classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
flops_by_unit = collections.defaultdict(lambda: [0.0, 0])
flops_by_clock = collections.defaultdict(lambda: [0.0, 0])
flops_by_rate = collections.defaultdict(lambda: [0.0, 0])
comb_by_unit = collections.defaultdict(lambda: [0.0, 0])
leakage_by_vt = collections.defaultdict(float)
total = [0.0, 0.0, 0.0]
for name, (cell, internal, switching, leakage, power) in instances.items():
    total[0] += internal
    total[1] += switching
    total[2] += leakage
    vt = vt_of(cell)
    if cell in macro_mw:
        pins = {pin.split(".")[-1]: value for pin, value in activity.items()
                if pin.startswith(name + ".") and pin.count(".") == name.count(".") + 1}
        macro_rows.append((name, cell, internal, switching, leakage, pins))
        leakage_by_vt["macro"] += leakage
        classes["macro"][0] += internal
        classes["macro"][1] += switching
        classes["macro"][2] += leakage
        classes["macro"][3] += 1
        continue
    if vt == "macro":
        fail(f"instance {name} of {cell} is neither a cell of the kit nor a listed macro")
    leakage_by_vt[vt] += leakage
    if is_physical(cell):
        kind = "physical"
    elif is_clock_cell(name, cell):
        kind = "clock tree"
    elif is_flop(cell):
        kind = "flop"
        unit = units.get(name) or "(top)"
        flops_by_unit[unit][0] += internal + switching
        flops_by_unit[unit][1] += 1
        clock_rate = activity.get(f"{name}.CLK", (None, None))[0]
        if clock_rate is None:
            fail(f"flop {name} has no clock pin activity")
        clock = {2e9: "core_clk", 1e9: "axi_clk"}.get(round(clock_rate, -7))
        if clock is None:
            clock = "rx_clk" if abs(clock_rate - 5e8) < 1e6 else f"gated ({clock_rate / 2e9:.2f} of core edges)"
        flops_by_clock[clock][0] += internal + switching
        flops_by_clock[clock][1] += 1
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if output is None:
            fail(f"flop {name} has no output activity")
        changes = output[0] / core_rate
        if changes == 0:
            rate = "a: never changes"
        elif changes < 0.01:
            rate = "b: below 1 in 100 core cycles"
        elif changes < 0.1:
            rate = "c: 1 in 100 to 1 in 10"
        elif changes < 0.3:
            rate = "d: 1 in 10 to 3 in 10"
        else:
            rate = "e: 3 in 10 or more"
        flops_by_rate[rate][0] += internal + switching
        flops_by_rate[rate][1] += 1
    else:
        kind = "combinational"
        unit = units.get(name) or "(none)"
        comb_by_unit[unit][0] += internal + switching
        comb_by_unit[unit][1] += 1
    classes[kind][0] += internal
    classes[kind][1] += switching
    classes[kind][2] += leakage
    classes[kind][3] += 1

added = sum(macro_mw[row[1]] for row in macro_rows)
kit_total_mw = sum(total) * 1e3
class_sum = sum(sum(values[:3]) for values in classes.values()) * 1e3
if abs(class_sum - kit_total_mw) > 1e-6:
    fail(f"classes add to {class_sum:.4f} mW, not {kit_total_mw:.4f}")

lines = []
lines.append(f"Power by class from {signoff_dir}/power/instances.tsv and {def_file}")
lines.append(f"(written by scripts/power_breakdown.py; W from the report, shown in mW)")
lines.append("")
lines.append(f"Total: {kit_total_mw + added:.2f} mW = {kit_total_mw:.2f} mW in the kit's views and cells "
             f"+ {added:.2f} mW of the specification's macro power")
lines.append("")
lines.append(f"{'class':<16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}")
for kind in ("macro", "flop", "clock tree", "combinational", "physical"):
    internal, switching, leakage, count = classes[kind]
    lines.append(f"{kind:<16}{count:>8}{internal * 1e3:>11.3f}{switching * 1e3:>11.3f}{leakage * 1e3:>10.3f}"
                 f"{(internal + switching + leakage) * 1e3:>10.3f}")
lines.append("")
lines.append("Macros: dynamic from the kit's views (clock pins charged on every edge), the clock and enable "
             "activity of the workload, and the specification's power added by the limits")
lines.append(f"{'instance':<26}{'cell':<20}{'internal':>9}{'switch':>8}{'leak':>7}{'spec':>6}  clocks and enables "
             f"(share of core cycles)")
for name, cell, internal, switching, leakage, pins in sorted(macro_rows):
    notes = []
    for pin in sorted(pins):
        rate, high = pins[pin]
        if pin in ("clk", "rclk", "wclk"):
            notes.append(f"{pin} {rate / 2 / core_rate:.3f} edges")
        elif pin in ("ce_in", "ren_in", "wen_in", "we_in"):
            notes.append(f"{pin} high {high:.3f}")
    lines.append(f"{name:<26}{cell:<20}{internal * 1e3:>9.3f}{switching * 1e3:>8.3f}{leakage * 1e3:>7.3f}"
                 f"{macro_mw[cell]:>6.1f}  {', '.join(notes)}")
lines.append("")
lines.append("Flops by unit (internal and switching)")
for unit, (power, count) in sorted(flops_by_unit.items(), key=lambda item: -item[1][0]):
    lines.append(f"  {unit:<14}{count:>6} flops {power * 1e3:>8.3f} mW")
lines.append("Flops by clock")
for clock, (power, count) in sorted(flops_by_clock.items(), key=lambda item: -item[1][0]):
    lines.append(f"  {clock:<34}{count:>6} flops {power * 1e3:>8.3f} mW")
lines.append("Flops by how often the output changes on the workload (per core cycle)")
for rate, (power, count) in sorted(flops_by_rate.items()):
    lines.append(f"  {rate:<34}{count:>6} flops {power * 1e3:>8.3f} mW")
lines.append("")
lines.append("Combinational cells by unit (internal and switching; a cell is counted with the unit that it feeds)")
for unit, (power, count) in sorted(comb_by_unit.items(), key=lambda item: -item[1][0]):
    lines.append(f"  {unit:<14}{count:>6} cells {power * 1e3:>8.3f} mW")
lines.append("")
lines.append("Leakage by threshold voltage")
for vt in ("macro", "RVT", "LVT", "SLVT"):
    lines.append(f"  {vt:<8}{leakage_by_vt[vt] * 1e3:>8.3f} mW")
report = "\n".join(lines) + "\n"
open(out_file, "w").write(report)
print(report, end="")
print(f"power-breakdown: wrote {out_file}")
