#!/usr/bin/env python3
# Macro clock gating and access duty
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lp_bench  # noqa: E402

MONITOR = "tests/lp/lp_clock_monitor.sv"
SCAN_BENCH = "tests/lp/lp_scan_tb.sv"
SCAN_RUN = "scan"
SCAN_DONE = re.compile(r"lp_scan: done after \d+ core cycles, (\d+) with scan_en high")

# Monitored macro clocks: wrapper instance, clock, gated in the revision
MACROS = [(f"u_elastic{k}.u_rf", "read", True) for k in range(4)] \
    + [(f"u_delay{k}.u_ram", "clk", True) for k in range(4)] \
    + [(f"u_pipe{p}.u_ram", "clk", False) for p in range(2)] \
    + [(f"u_elastic{k}.u_rf", "write", False) for k in range(4)]
MONITOR_NAME = {"read": "u_lp_read_clock", "write": "u_lp_write_clock", "clk": "u_lp_clock"}
ENABLE = {"read": "ren", "write": "wen", "clk": "ce"}
FIELDS = ("gated", "cycles", "accesses", "unknown", "edges", "extra", "missed", "scan_cycles",
          "scan_edges", "scan_missed", "unknown_edges", "stream_cycles", "stream_accesses")
LINE = re.compile(r"LP_CLOCK (\w+)\.dut\.(\S+)\.(\w+) port=(\w+) " + " ".join(rf"{field}=(\d+)" for field in FIELDS))


def read_monitors(log):
    """The counts of every monitor line, keyed by wrapper instance and clock."""
    found = {}
    for line in open(log, errors="replace"):
        if not line.startswith("LP_CLOCK "):
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            raise lp_bench.CheckError(f"unparsed monitor line: {line.strip()[:80]}")
        wrapper, monitor, port = match.group(2), match.group(3), match.group(4)
        if monitor != MONITOR_NAME.get(port):
            raise lp_bench.CheckError(f"monitor {monitor} on the clock {port} of {wrapper}")
        if (wrapper, port) in found:
            raise lp_bench.CheckError(f"two monitors on {wrapper} {port}")
        found[(wrapper, port)] = dict(zip(FIELDS, (int(value) for value in match.groups()[4:])))
    return found


def macro_name(wrapper, port):
    enable = "enable" if wrapper.startswith("u_pipe") else ENABLE[port]
    return f"{wrapper}.u_macro {port} ({enable})"


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def table(counts, gating):
    """Per macro clock: cycles, accesses, edges at the macro pin and duty,
    over the whole run and from the first valid output on."""
    rows = [f"{'macro clock (enable)':36} {'gated':>5} {'cycles':>7} {'accesses':>8} {'edges':>7} {'duty':>7} "
            f"{'stream cycles':>13} {'stream accesses':>15} {'stream duty':>11}"]
    for wrapper, port, gated in MACROS:
        if (wrapper, port) not in counts:
            continue
        count = counts[(wrapper, port)]
        kind = "yes" if gated and gating else "no"
        rows.append(f"{macro_name(wrapper, port):36} {kind:>5} {count['cycles']:7d} {count['accesses']:8d} "
                    f"{count['edges']:7d} {percent(count['accesses'], count['cycles']):>7} "
                    f"{count['stream_cycles']:13d} {count['stream_accesses']:15d} "
                    f"{percent(count['stream_accesses'], count['stream_cycles']):>11}")
    return rows


def judge(name, counts, gating, scan_cycles=0):
    """Failure lines of one run. In the scan run every gated clock must rise
    in each of the scan_cycles; in a bench run scan_en must stay low."""
    problems = []
    for wrapper, port, gated in MACROS:
        label = f"{wrapper} {port}"
        if (wrapper, port) not in counts:
            problems.append(f"{label}: no monitor report")
            continue
        count = counts[(wrapper, port)]
        expect_gated = gating and gated
        if count["gated"] != int(expect_gated):
            problems.append(f"{label}: monitor bound as gated={count['gated']}, expected {int(expect_gated)}")
        if count["cycles"] == 0:
            problems.append(f"{label}: the ungated clock never rose")
        if not expect_gated:
            if count["missed"] or count["extra"] or count["edges"] != count["cycles"]:
                problems.append(f"{label}: {count['edges']} macro edges for {count['cycles']} cycles of a "
                                f"free-running clock ({count['missed']} cycles without, {count['extra']} other)")
            continue
        if scan_cycles:
            if count["scan_cycles"] != scan_cycles:
                problems.append(f"{label}: scan_en high at the gate in {count['scan_cycles']} cycles, "
                                f"expected {scan_cycles}")
            if count["scan_missed"]:
                problems.append(f"{label}: {count['scan_missed']} cycles with scan_en high without a macro edge "
                                "(gate not forced open)")
        elif count["scan_cycles"]:
            problems.append(f"{label}: scan_en high in {count['scan_cycles']} cycles "
                            f"({count['scan_edges']} macro edges counted apart)")
        if count["extra"]:
            problems.append(f"{label}: {count['extra']} macro edges without an access (gate open)")
        if count["missed"]:
            problems.append(f"{label}: {count['missed']} accesses without a macro edge (gate shut)")
        if count["edges"] != count["accesses"] and not (count["extra"] or count["missed"]):
            problems.append(f"{label}: {count['edges']} macro edges for {count['accesses']} accesses")
        if count["unknown_edges"] > count["unknown"]:
            problems.append(f"{label}: {count['unknown_edges']} unknown macro edges for "
                            f"{count['unknown']} cycles with an unknown enable")
        if name == "workload" and count["accesses"] == 0:
            problems.append(f"{label}: no access on the workload")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description")
    parser.add_argument("--binds", required=True, help="bind statements of the monitors")
    parser.add_argument("--simulate", required=True, help="simulator call with @FILES@, @TOP@ and @PLUSARGS@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--runs", default="", help="comma-separated test names, default every run")
    parser.add_argument("--duty", help="access duty only, written to this file")
    args = parser.parse_args()
    check = "lp-access-duty" if args.duty else "lp-gating-check"
    gating = not args.duty
    timer = lp_bench.Timer()

    # Read the design and pick the runs; the workload is always one
    try:
        design = lp_bench.load_design(args.design)
        runs = lp_bench.bench_runs(design)
        if not os.path.isfile(args.binds):
            raise lp_bench.CheckError(f"no bind file {args.binds}")
    except lp_bench.CheckError as error:
        print(f"FAIL {check}: {error}")
        return 1
    names = [run[0] for run in runs]
    wanted = (args.runs.split(",") if args.runs else names) + ["workload"]
    missing = sorted({name for name in wanted if name not in names})
    if missing:
        print(f"FAIL {check}: no run {' '.join(missing)} in {args.design}")
        return 1
    runs = [run for run in runs if run[0] in wanted]
    if gating:
        runs.append((SCAN_RUN, []))
    print(f"{check}: {args.design}, runs {' '.join(run[0] for run in runs)}, {args.jobs} at a time")

    # Build the file lists: the design's bench, and the scan bench on its RTL
    lp_bench.write_file_list(f"{args.out}/files.f", design, design, [MONITOR, args.binds])
    if gating:
        lp_bench.write_file_list(f"{args.out}/scan.f", design, {"bench": {"files": []}},
                                 [MONITOR, args.binds, SCAN_BENCH])

    # Run them
    def run(item, cpu):
        name, plusargs = item
        log = f"{args.out}/{name}.log"
        if os.path.exists(log):
            os.remove(log)
        if name == SCAN_RUN:
            status = lp_bench.simulate(args.simulate, f"{args.out}/scan.f", "lp_scan_tb", [], log, args.timeout, cpu)
            found = SCAN_DONE.search(open(log, errors="replace").read())
            verdict = "timed out" if status is None else f"exit {status}" if status else \
                None if found else "no closing line"
        else:
            status = lp_bench.simulate(args.simulate, f"{args.out}/files.f", "mbrc_tb",
                                       plusargs + [lp_bench.SEED], log, args.timeout, cpu)
            verdict = lp_bench.bench_verdict(log, status)
        closing = "done" if name == SCAN_RUN else "BENCH PASS"
        print(f"{check}: ran {name}, {verdict or closing}")
        sys.stdout.flush()
        return verdict

    verdicts = dict(zip([run[0] for run in runs], lp_bench.run_all(args.jobs, run, runs)))

    # Judge each run; the workload's table goes to the screen, every table to a file
    failed = 0
    tables = []
    duty_rows = None
    for name, _ in runs:
        problems = []
        if verdicts[name]:
            problems.append(f"run fails: {verdicts[name]}")
        scan_cycles = 0
        if name == SCAN_RUN and not verdicts[name]:
            scan_cycles = int(SCAN_DONE.search(open(f"{args.out}/{name}.log", errors="replace").read()).group(1))
        try:
            counts = read_monitors(f"{args.out}/{name}.log")
        except lp_bench.CheckError as error:
            counts = {}
            problems.append(str(error))
        problems += judge(name, counts, gating, scan_cycles)
        rows = table(counts, gating)
        tables += [f"Run {name}", ""] + rows + [""]
        if name == "workload" or problems:
            print(f"{check}: run {name}")
            for row in rows:
                print(f"  {row}")
        if name == "workload":
            duty_rows = rows
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        elif name == SCAN_RUN:
            print(f"PASS {name}: the 8 gated macro clocks rose in each of the {scan_cycles} cycles "
                  "with scan_en high and stayed low outside them")
        elif gating:
            accesses = sum(counts[(wrapper, port)]["accesses"] for wrapper, port, gated in MACROS if gated)
            print(f"PASS {name}: the 8 gated macro clocks rose on exactly their {accesses} accesses, "
                  "the other 6 ran free")
        else:
            print(f"PASS {name}: {len(MACROS)} macro clocks counted, all free-running")
    with open(f"{args.out}/tables.txt", "w") as handle:
        handle.write("\n".join(tables))
    print(f"{check}: every run's table in {args.out}/tables.txt")

    # Write the duty table of the workload
    if args.duty and not failed:
        with open(args.duty, "w") as handle:
            handle.write(f"Access duty of every macro clock on the workload run (+test=workload {lp_bench.SEED})\n")
            handle.write(f"Design {args.design}. Duty is accesses over cycles of the ungated clock, for the whole\n"
                         "run and for the stream alone, from the first valid output to the end of the run.\n\n")
            handle.write("\n".join(duty_rows) + "\n")
        print(f"{check}: wrote {args.duty}")

    # Total
    if failed:
        print(f"FAIL {check}: {failed} of {len(runs)} runs failed, {timer}")
        return 1
    print(f"PASS {check}: {len(runs)} runs, {timer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
