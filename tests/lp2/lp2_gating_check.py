#!/usr/bin/env python3
# Macro clock gating and redundant reads of the second low-power revision
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lp"))
sys.path.insert(0, HERE)
import lp_bench  # noqa: E402
import lp_gating_check as gating  # noqa: E402
import lp2_scenarios as scenarios  # noqa: E402

READS_MONITOR = "tests/lp2/lp2_redundancy_monitor.sv"

# The revision gates the coefficient RAMs' clocks too
gating.MACROS = [(wrapper, port, True if wrapper.startswith("u_pipe") else gated)
                 for wrapper, port, gated in gating.MACROS]
GATED_COUNT = sum(1 for _, _, gated in gating.MACROS if gated)

# Read monitors: one per pipe and one per delay line
READERS = [(f"u_pipe{p}", "coefficient") for p in range(2)] + [(f"u_delay{k}", "delay") for k in range(4)]
READS_FIELDS = ("reads", "stream_reads", "redundant", "unknown")
READS_LINE = re.compile(r"LP2_READS (\w+)\.dut\.(\S+)\.u_lp2_reads kind=(\w+) "
                        + " ".join(rf"{field}=(\d+)" for field in READS_FIELDS)
                        + r" first=(-?[\d.]+) reason=(.*)")


def read_reads(log):
    found = {}
    for line in open(log, errors="replace"):
        if not line.startswith("LP2_READS "):
            continue
        match = READS_LINE.fullmatch(line.rstrip("\n"))
        if not match:
            raise lp_bench.CheckError(f"unparsed read monitor line: {line.strip()[:80]}")
        instance = match.group(2)
        if instance in found:
            raise lp_bench.CheckError(f"two read monitors on {instance}")
        found[instance] = dict(zip(READS_FIELDS, (int(value) for value in match.groups()[3:7])))
        found[instance].update(kind=match.group(3), first=float(match.group(8)), reason=match.group(9))
    return found


def judge_reads(reads):
    problems = []
    for instance, kind in READERS:
        if instance not in reads:
            problems.append(f"{instance}: no read monitor report")
            continue
        count = reads[instance]
        if count["kind"] != kind:
            problems.append(f"{instance}: {count['kind']} read monitor, expected {kind}")
        if count["redundant"]:
            problems.append(f"{instance}.u_ram: {count['redundant']} of {count['reads']} {kind} RAM reads "
                            f"bring nothing new, first at {count['first']:.3f} ns ({count['reason']})")
        if count["unknown"]:
            problems.append(f"{instance}.u_ram: enable unknown in {count['unknown']} cycles")
    return problems


def reads_table(reads):
    rows = [f"{'RAM':16} {'reads':>7} {'stream reads':>12} {'redundant':>9}"]
    for instance, _ in READERS:
        if instance in reads:
            count = reads[instance]
            rows.append(f"{instance + '.u_ram':16} {count['reads']:7d} {count['stream_reads']:12d} "
                        f"{count['redundant']:9d}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the revision")
    parser.add_argument("--binds", required=True, help="bind statements of the monitors")
    parser.add_argument("--simulate", required=True, help="simulator call with @FILES@, @TOP@ and @PLUSARGS@")
    parser.add_argument("--random-start", default="", help="simulator options of a random start state, "
                        "with @SEED@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--runs", default="", help="comma-separated run names, default every run")
    args = parser.parse_args()
    check = "lp2-gating-check"
    timer = lp_bench.Timer()

    # Read the design: every bench run, the scan run and every scenario run
    try:
        design = lp_bench.load_design(args.design)
        bench = lp_bench.bench_runs(design)
        if not os.path.isfile(args.binds):
            raise lp_bench.CheckError(f"no bind file {args.binds}")
    except lp_bench.CheckError as error:
        print(f"FAIL {check}: {error}")
        return 1
    runs = [("bench", name, plusargs) for name, plusargs in bench] + [("scan", gating.SCAN_RUN, [])] \
        + [("scenario", run[0], run) for run in scenarios.RUNS]
    if args.runs:
        wanted = args.runs.split(",")
        unknown = [name for name in wanted if name not in [run[1] for run in runs]]
        if unknown:
            print(f"FAIL {check}: no run {' '.join(unknown)}")
            return 1
        runs = [run for run in runs if run[1] in wanted]
    print(f"{check}: {args.design}, {len(runs)} runs ({' '.join(run[1] for run in runs)}), {args.jobs} at a time")

    # File lists: the design's bench, the scan bench and the scenario bench, each with the monitors
    monitors = [gating.MONITOR, READS_MONITOR, args.binds]
    lp_bench.write_file_list(f"{args.out}/files.f", design, design, monitors)
    lp_bench.write_file_list(f"{args.out}/scan.f", design, {"bench": {"files": []}}, monitors + [gating.SCAN_BENCH])
    scenarios.write_file_list(f"{args.out}/scenario.f", design, design, monitors + [scenarios.PORT_DUMP])

    # Run them
    def run(item, cpu):
        kind, name, detail = item
        log = f"{args.out}/{name}.log"
        if os.path.exists(log):
            os.remove(log)
        if kind == "scan":
            status = lp_bench.simulate(args.simulate, f"{args.out}/scan.f", "lp_scan_tb", [], log, args.timeout, cpu)
            found = gating.SCAN_DONE.search(open(log, errors="replace").read())
            verdict = "timed out" if status is None else f"exit {status}" if status else \
                None if found else "no closing line"
        elif kind == "scenario":
            verdict = scenarios.simulate(args, f"{args.out}/scenario.f", detail, log, cpu,
                                         [f"+port_dump={args.out}/{name}.dump"])
        else:
            status = lp_bench.simulate(args.simulate, f"{args.out}/files.f", "mbrc_tb",
                                       detail + [lp_bench.SEED], log, args.timeout, cpu)
            verdict = lp_bench.bench_verdict(log, status, own_prefix="LP")
        print(f"{check}: ran {name}, {verdict or 'done'}")
        sys.stdout.flush()
        return verdict

    verdicts = dict(zip([run[1] for run in runs], lp_bench.run_all(args.jobs, run, runs)))

    # Judge each run
    failed = 0
    tables = []
    for kind, name, detail in runs:
        log = f"{args.out}/{name}.log"
        problems = []
        scan_cycles = 0
        if verdicts[name]:
            problems.append(f"run fails: {verdicts[name]}")
        counts, reads = {}, {}
        if not verdicts[name]:
            try:
                if kind == "scan":
                    scan_cycles = int(gating.SCAN_DONE.search(open(log, errors="replace").read()).group(1))
                elif kind == "scenario":
                    events, misses, _, scan_cycles = scenarios.read_events(log, detail[1])
                    problems += scenarios.judge_events(detail[1], events, misses)
                counts = gating.read_monitors(log)
                reads = read_reads(log)
            except lp_bench.CheckError as error:
                problems.append(str(error))
            problems += gating.judge(name, counts, True, scan_cycles)
            if kind != "scan":
                problems += judge_reads(reads)
        rows = gating.table(counts, True) + [""] + reads_table(reads)
        tables += [f"Run {name}", ""] + rows + [""]
        if name == "workload" or problems:
            print(f"{check}: run {name}")
            for row in rows:
                print(f"  {row}")
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        elif kind == "scan":
            print(f"PASS {name}: the {GATED_COUNT} gated macro clocks rose in each of the {scan_cycles} cycles "
                  "with scan_en high and stayed low outside them")
        else:
            accesses = sum(counts[(wrapper, port)]["accesses"] for wrapper, port, gated in gating.MACROS if gated)
            total = sum(count["reads"] for count in reads.values())
            print(f"PASS {name}: the {GATED_COUNT} gated macro clocks rose on exactly their {accesses} accesses"
                  + (f" and {scan_cycles} scan cycles" if scan_cycles else "")
                  + f", none of {total} RAM reads redundant")
    with open(f"{args.out}/tables.txt", "w") as handle:
        handle.write("\n".join(tables))
    print(f"{check}: every run's tables in {args.out}/tables.txt")

    # Total
    if failed:
        print(f"FAIL {check}: {failed} of {len(runs)} runs failed, {timer}")
        return 1
    print(f"PASS {check}: {len(runs)} runs, {timer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
