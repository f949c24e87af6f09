#!/usr/bin/env python3
# Functions of the released nets that the trigger-mask fix joins
"""Evaluate the logic nets that the fix joins, and the D inputs of the
registers whose QN outputs it joins, over every value of their inputs, with
the cells' Liberty functions, and compare each with the plan's function.

trig_mask_nets.py DEF LIBERTY...

Inputs are ports and register outputs. Every register of the released netlist
is a scan flop with QN only, and its QN is the RTL register inverted: the D
inputs of the registers whose outputs the fix reads are checked for that too.
"""
import gzip
import re
import sys

def_file, liberty_files = sys.argv[1], sys.argv[2:]
if not liberty_files:
    sys.exit(__doc__)

# Output functions of the kit's cells
functions = {}
for path in liberty_files:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            functions.setdefault(cell[1], {})[pin[1]] = pin[2]
print(f"trig_mask_nets: {len(functions)} cells with functions from {len(liberty_files)} Liberty files")

# Cells and connections of the released DEF
text = open(def_file).read()
masters = dict(re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED)", text, re.M))
pins_of, driver = {}, {}
body = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S)[1]
for statement in body.split(" ;\n"):
    name = re.match(r"\s*- (\S+)", statement)
    if not name:
        continue
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
        pins_of.setdefault(inst, {})[pin] = name[1]
        if inst != "PIN" and pin in functions.get(masters.get(inst, ""), {}):
            driver[name[1]] = (inst, pin)


def is_register(inst):
    return re.match(r"(SDF|DFF|ASYNC)", masters[inst]) is not None


def expression(net, leaves):
    """The net as a Python expression of the leaf nets."""
    if net in leaves:
        return f"v[{leaves.index(net)}]"
    inst, pin = driver[net]
    function = functions[masters[inst]][pin]
    function = re.sub(r"[A-Z][A-Z0-9]*", lambda name: "(" + expression(pins_of[inst][name[0]], leaves) + ")", function)
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def support(net, found=None):
    found = set() if found is None else found
    if net not in driver or is_register(driver[net][0]) or masters[driver[net][0]].startswith("fake"):
        found.add(net)
        return found
    inst, pin = driver[net]
    for name in set(re.findall(r"[A-Z][A-Z0-9]*", functions[masters[inst]][pin])):
        support(pins_of[inst][name], found)
    return found


def source(net):
    """The register that drives a leaf net, or the port that the net is."""
    return (driver[net][0] if net in driver else net).replace("\\", "")


failures = 0


def check(label, net, expected):
    """expected(value) gives the plan's function, value(name) the RTL value of a register or port."""
    global failures
    leaves = sorted(support(net))
    if len(leaves) > 20:
        sys.exit(f"trig_mask_nets: FAIL, {label} ({net}) has {len(leaves)} inputs")
    compiled = compile(expression(net, leaves), net, "eval")
    names = [source(leaf) for leaf in leaves]
    wrong = 0
    for word in range(1 << len(leaves)):
        bits = [(word >> index) & 1 for index in range(len(leaves))]

        def value(pattern, bits=bits):
            hits = [index for index, name in enumerate(names) if re.fullmatch(pattern, name)]
            if len(hits) != 1:
                raise KeyError(f"{pattern} matches {len(hits)} inputs of {net}: {names}")
            index = hits[0]
            # A register's QN is the RTL value inverted; a port is its value
            return 1 - bits[index] if leaves[index] in driver else bits[index]

        got = eval(compiled, {"v": [-bit for bit in bits]}) & 1
        if got != (expected(value) & 1):
            wrong += 1
    status = "PASS" if wrong == 0 else "FAIL"
    failures += wrong > 0
    print(f"{status} {label}: {net}, {len(leaves)} inputs, {wrong} of {1 << len(leaves)} input values differ")


def register(name):
    return rf"u_regs\.{re.escape(name)}\$_\w+"


def word(value, prefix, low=2, high=15):
    return sum(value(register(f"{prefix}[{bit}]")) << (bit - low) for bit in range(low, high + 1))


reset_sync = r"u_axi_reset\.u_sync\.stage2_q\$_\w+"

# The register reset, active high: the synchronizer holds the active-low reset
check("register reset", "net1283", lambda v: 1 - v(reset_sync))

# The CTRL load enable, the select of ENABLE's hold multiplexer
check("CTRL load", "_35284_", lambda v: (1 - v(reset_sync)) | (
    v(register("aw_held_q")) & v(register("w_held_q")) & (1 - v(register("executed_q"))) & (word(v, "aw_addr_q") == 1)))

# Write strobe, write data and read address registers: D is the RTL's next state
for label, name, port, load in (
        ("strobe register", "w_strb_q[0]", "s_axi_wstrb[0]", ("w_held_q", "s_axi_wvalid")),
        ("data register", "w_data_q[1]", "s_axi_wdata[1]", ("w_held_q", "s_axi_wvalid")),
        ("address register", "ar_addr_q[5]", "s_axi_araddr[5]", ("ar_held_q", "s_axi_arvalid"))):
    flop = [inst for inst in masters if inst.replace("\\", "").startswith(f"u_regs.{name}$")]
    if len(flop) != 1:
        sys.exit(f"trig_mask_nets: FAIL, no single register u_regs.{name}")
    held, valid = load

    def next_state(v, name=name, port=port, held=held, valid=valid):
        taken = v(reset_sync) & (1 - v(register(held))) & v(re.escape(valid))
        return v(re.escape(port)) if taken else v(register(name))

    check(label, pins_of[flop[0]]["D"], next_state)

# The read answer, inverted, and the read decode of word address 1
check("answer inverted", "_09007_", lambda v: 1 - (
    v(register("ar_held_q")) & (1 - v(register("r_valid_q"))) & (1 - v(register("cmd_busy_q")))))
check("decode of words 1, 8 to 11 and 24 to 31", "_09090_", lambda v: word(v, "ar_addr_q") in (1, 8, 9, 10, 11, *range(24, 32)))

if failures:
    sys.exit(f"trig_mask_nets: FAIL, {failures} nets differ from the plan")
print("trig_mask_nets: PASS, every net checked has the plan's function")
