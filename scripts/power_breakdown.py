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
leakage in macros and in cells by threshold voltage. The pair pipes are
also broken down by function, from their register names, with the change
rates of their coefficient and configuration registers. The report fails on
an instance that it cannot class, on a missing input, on totals that do not
add up, and on pipe functions that do not add up to the pipes' rows by unit
(a flop counted with a pipe through the nets has no function name)."""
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
sources = {name: name for name, unit in units.items() if unit}
for direction in (drives, driven_by):
    frontier = [name for name, unit in units.items() if unit]
    while frontier:
        next_frontier = []
        for name in frontier:
            neighbours = driven_by[name] if direction is drives else drives[name]
            for other in neighbours:
                if other in units and units[other] is None:
                    units[other] = units[name]
                    sources[other] = sources[name]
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


def rate_class(changes):
    if changes == 0:
        return "a: never changes"
    if changes < 0.01:
        return "b: below 1 in 100 core cycles"
    if changes < 0.1:
        return "c: 1 in 100 to 1 in 10"
    if changes < 0.3:
        return "d: 1 in 10 to 3 in 10"
    return "e: 3 in 10 or more"


# Functions of the pair pipes, from the register names below u_pipe0 and
# u_pipe1 (bit indices and the synthesis suffix removed); the combinational
# cells go with the register, macro or clock gate that they were traced to
PIPE_UNITS = ("u_pipe0", "u_pipe1")
PIPES = tuple(unit + "." for unit in PIPE_UNITS)
FUNCTIONS = [
    ("filter multiplier partial products", r"u_fd\.g_tap\[\d+\]\.u_mult_[iq]\.(low|high)_q"),
    ("filter multiplier product adders", r"u_fd\.g_tap\[\d+\]\.u_mult_[iq]\.product_q"),
    ("image multiplier partial products", r"u_image\.g_tap\[\d+\]\.u_mult_(re|im)_[iq]\.(low|high)_q"),
    ("image multiplier product adders", r"u_image\.g_tap\[\d+\]\.u_mult_(re|im)_[iq]\.product_q"),
    ("filter tap lines", r"u_fd\.tap_q"),
    ("filter operand muxes and window select", r"u_fd\.(sample_i_q|sample_q_q|window_q|band_q)"),
    ("coefficient capture at the RAM", r"(filter|image)_coefficient_q"),
    ("filter coefficient registers", r"u_fd\.coefficient_q"),
    ("image coefficient delay", r"u_image\.coefficient_q"),
    ("filter sum, round and saturate", r"u_fd\.(y_i_q|y_q_q|saturated_q|negate_q|mirror_q)"),
    ("image sum, round and saturate", r"u_image\.(out_i_q|out_q_q|out_saturated_q)"),
    ("own sample delay", r"u_image\.own_(i|q|saturated)_q"),
    ("last and older samples", r"u_image\.(last_[ab]_i_q|last_[ab]_q_q|last_[ab]_saturated_q|older_a_[iq]_q)"),
    ("phase accumulators", r"(acc_[ab]|step_[ab]|wrap_[ab]|trigger_sum_b)_q"),
    ("sample control and markers", r"(valid|band|trigger|shown|marker|slot|count|word_first|taken|trigger_b|shown_b"
     r"|range_error|command|command_write|command_addr)_q|u_fd\.(tap_marker_q|marker_q|marker_out_q)|u_image\.band_q"),
    ("configuration registers", r"(mirror|offset_[ab]|increment_[ab])_q"),
    ("RAM address and enable", r"u_ram\.u_macro"),
    ("datapath clock gate enable", r"u_gate\.u_cell\w*"),
]
WATCHED = ("coefficient capture at the RAM", "filter coefficient registers", "image coefficient delay",
           "configuration registers")


def register_of(name):
    base = re.sub(r"\$.*", "", name.split(".", 1)[1])
    return re.sub(r"\[\d+\]$", "", base)


def function_of(name):
    if not name.startswith(PIPES):
        return "other"
    base = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*", "", name.split(".", 1)[1]))
    for function, pattern in FUNCTIONS:
        if re.fullmatch(pattern, base):
            return function
    return "other"


pipe_flops = collections.defaultdict(lambda: [0.0, 0])
pipe_comb = collections.defaultdict(lambda: [0.0, 0])
register_rates = collections.defaultdict(list)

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
        rate = rate_class(changes)
        flops_by_rate[rate][0] += internal + switching
        flops_by_rate[rate][1] += 1
        if name.startswith(PIPES):
            function = function_of(name)
            pipe_flops[function][0] += internal + switching
            pipe_flops[function][1] += 1
            if function in WATCHED:
                register_rates[register_of(name)].append((clock_rate / 2 / core_rate, changes, rate))
    else:
        kind = "combinational"
        unit = units.get(name) or "(none)"
        comb_by_unit[unit][0] += internal + switching
        comb_by_unit[unit][1] += 1
        if unit in PIPE_UNITS:
            function = function_of(sources[name])
            pipe_comb[function][0] += internal + switching
            pipe_comb[function][1] += 1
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

# Pair pipes by function, checked against the pipes' rows above
lines.append("")
lines.append("Pair pipes by function (u_pipe0 and u_pipe1 together, internal and switching; a combinational cell is "
             "counted with the register that it feeds)")
lines.append(f"  {'function':<40}{'flops':>7}{'mW':>9}{'cells':>8}{'mW':>9}{'total mW':>10}")
for function in [function for function, _ in FUNCTIONS] + ["other"]:
    flop_mw, flop_count = pipe_flops[function]
    comb_mw, comb_count = pipe_comb[function]
    lines.append(f"  {function:<40}{flop_count:>7}{flop_mw * 1e3:>9.3f}{comb_count:>8}{comb_mw * 1e3:>9.3f}"
                 f"{(flop_mw + comb_mw) * 1e3:>10.3f}")
group_flops = [sum(values[0] for values in pipe_flops.values()) * 1e3, sum(values[1] for values in pipe_flops.values())]
group_comb = [sum(values[0] for values in pipe_comb.values()) * 1e3, sum(values[1] for values in pipe_comb.values())]
lines.append(f"  {'sum':<40}{group_flops[1]:>7}{group_flops[0]:>9.3f}{group_comb[1]:>8}{group_comb[0]:>9.3f}"
             f"{group_flops[0] + group_comb[0]:>10.3f}")
unit_flops = [sum(flops_by_unit[unit][0] for unit in PIPE_UNITS) * 1e3, sum(flops_by_unit[unit][1] for unit in PIPE_UNITS)]
unit_comb = [sum(comb_by_unit[unit][0] for unit in PIPE_UNITS) * 1e3, sum(comb_by_unit[unit][1] for unit in PIPE_UNITS)]
mismatches = []
for kind, group, unit in (("flops", group_flops, unit_flops), ("cells", group_comb, unit_comb)):
    if abs(group[0] - unit[0]) > 0.001 or group[1] != unit[1]:
        mismatches.append(f"{kind} {group[1]} at {group[0]:.3f} mW, not the {unit[1]} at {unit[0]:.3f} mW by unit")
lines.append(f"  check: the functions add to {group_flops[1]} flops {group_flops[0]:.3f} mW and {group_comb[1]} cells "
             f"{group_comb[0]:.3f} mW, the pipes' rows by unit to {unit_flops[1]} flops {unit_flops[0]:.3f} mW and "
             f"{unit_comb[1]} cells {unit_comb[0]:.3f} mW ({'differ' if mismatches else 'pass'})")

# Change rates of the coefficient and configuration registers
lines.append("")
lines.append("Pair pipe coefficient and configuration registers: clock edges and output changes per core cycle "
             "on the workload")
lines.append(f"  {'register':<26}{'flops':>7}{'edges':>8}{'changes':>9}{'max':>7}  flops by change rate class above")
lines.append(f"  {'':<57}" + "".join(f"{letter:>5}" for letter in "abcde"))
for function in WATCHED:
    for register in sorted(register for register in register_rates if function_of("u_pipe0." + register) == function):
        rates = register_rates[register]
        edges = sum(rate[0] for rate in rates) / len(rates)
        changes = sum(rate[1] for rate in rates) / len(rates)
        spread = collections.Counter(rate[2][0] for rate in rates)
        lines.append(f"  {register:<26}{len(rates):>7}{edges:>8.3f}{changes:>9.3f}{max(rate[1] for rate in rates):>7.3f}"
                     + "".join(f"{spread[letter]:>5}" for letter in "abcde"))

report = "\n".join(lines) + "\n"
if mismatches:
    print(report, end="")
    fail("pair pipe functions add to " + " and ".join(mismatches))
open(out_file, "w").write(report)
print(report, end="")
print(f"power-breakdown: wrote {out_file}")
