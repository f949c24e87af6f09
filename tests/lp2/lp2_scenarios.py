#!/usr/bin/env python3
# Scenario runs of a revision against its reference at the ports
import argparse
import os
import re
import shlex
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lp"))
import lp_bench  # noqa: E402
import lp_ports_check  # noqa: E402

TOP = "lp2_scenario_tb"
BENCH = "tests/lp2/lp2_scenario_tb.sv"
INCLUDE = "tests/lp2"
PORT_DUMP = "tests/lp/lp_port_dump.sv"
STREAMING = "streaming"
ANY = "any"
LISTED_DIFFERENCES = 3

# Events that each scenario must hit, and the output state each needs
DELAY_CHANGES = list(zip([0, 1, 2, 3] * 4, [5, 4, 7, 0, 4, 1, 0, 255, 1, 256, 2, 2, 2, 0, 1, 1]))
INC_CHANGES = list(zip([0, 1, 2, 3] * 2, [0x400, -0x400, 0x10, -1, 0, 0x8000, -0x10, 0x10000]))
EVENTS = {
    "coef_command": [("coef_write_refused", STREAMING), ("coef_read_refused", STREAMING),
                     ("coef_both_refused", STREAMING), ("stop", STREAMING), ("coef_write_stopped", ANY),
                     ("coef_read_stopped", ANY), ("restart", ANY), ("stream_after_coef_write", STREAMING),
                     ("coef_write_one", ANY), ("stream_after_coef_write_one", STREAMING),
                     ("coef_read_one", ANY), ("stream_after_coef_read", STREAMING)],
    "triggers": [(f"trigger_slot{slot}", STREAMING) for slot in range(4)]
    + [("trigger_pair_same", STREAMING), ("trigger_pair_apart", STREAMING), ("trigger_burst", STREAMING)],
    "delay_changes": [(f"delay{band}_to_{value}", STREAMING) for band, value in DELAY_CHANGES]
    + [("source_pause", STREAMING)],
    "inc_offset": [(f"inc{band}_to_{value}", STREAMING) for band, value in INC_CHANGES]
    + [(f"offset{band}_changed", STREAMING) for band in range(4)] + [("trigger_after_offsets", STREAMING)],
    "resets": [(f"core_reset{i}", STREAMING) for i in range(3)]
    + [(f"stream_after_core_reset{i}", STREAMING) for i in range(3)]
    + [("axi_reset", STREAMING), ("restart", ANY), ("stream_after_axi_reset", STREAMING)],
    "scan_shift": [("scan_on", STREAMING), ("scan_off", ANY), ("restart", ANY), ("release_after_scan", STREAMING)],
    "random_start": [("random_state", ANY), ("reset_acting", ANY), ("stream_after_random_start", STREAMING)],
}

# Runs: name, scenario, seed of the random start state (None: four-state start)
RUNS = [(name, name, None) for name in EVENTS if name != "random_start"] \
    + [("random_start_1", "random_start", 1), ("random_start_2", "random_start", 2)]

EVENT_LINE = re.compile(r"LP2_EVENT (\S+) cycle=(\d+) time=([\d.]+) out_valid=(\S+)(?: (.*))?")
MISS_LINE = re.compile(r"LP2_MISS (\S+) at ([\d.]+) ns: (.*)")
DONE_LINE = re.compile(r"LP2_SCENARIO (\w+) done at ([\d.]+) ns, (\d+) model monitor errors")
SCAN_LINE = re.compile(r"LP2_SCAN (\d+) core cycles with scan_en high")


def write_file_list(path, rtl_design, bench_design, extra):
    """The macro models, one design's RTL, the reference's model and bench
    includes, this bench and the extra files."""
    bench = {"bench": {"files": [name for name in bench_design["bench"]["files"]
                                 if os.path.basename(name) != "mbrc_tb.sv"] + [BENCH],
                       "inc": bench_design["bench"].get("inc", []) + [INCLUDE]}}
    lp_bench.write_file_list(path, rtl_design, bench, extra)


def simulate(args, file_list, run, log, cpu, extra=()):
    """One scenario run; the random start's simulator options come from make."""
    _, scenario, seed = run
    plusargs = [f"+scenario={scenario}", lp_bench.SEED] + list(extra)
    if seed is not None:
        if not args.random_start.strip():
            with open(log, "w") as handle:
                handle.write("# no simulator options for a random start state were given\n")
            return "no simulator options for a random start state (--random-start is empty)"
        plusargs += [word.replace("@SEED@", str(seed)) for word in shlex.split(args.random_start)]
    status = lp_bench.simulate(args.simulate, file_list, TOP, plusargs, log, args.timeout, cpu)
    if status is None:
        return "timed out"
    if status != 0:
        return f"exit {status}"
    return None


def read_events(log, scenario):
    """Events, misses and the closing line of a scenario log."""
    events, misses, done, scan_cycles = [], [], None, 0
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("LP2_EVENT "):
            match = EVENT_LINE.fullmatch(line.rstrip())
            if not match:
                raise lp_bench.CheckError(f"unparsed event line: {line[:80]}")
            events.append((match.group(1), float(match.group(3)), match.group(4), match.group(5) or ""))
        elif line.startswith("LP2_MISS "):
            match = MISS_LINE.fullmatch(line)
            misses.append(f"{match.group(1)}: {match.group(3)}" if match else line)
        elif line.startswith("LP2_SCENARIO "):
            done = DONE_LINE.fullmatch(line)
            if not done:
                raise lp_bench.CheckError(f"the run did not end normally: {line[:80]}")
        elif line.startswith("LP2_SCAN "):
            match = SCAN_LINE.fullmatch(line)
            if not match:
                raise lp_bench.CheckError(f"unparsed scan line: {line[:80]}")
            scan_cycles = int(match.group(1))
    if done is None:
        raise lp_bench.CheckError("no closing line")
    if done.group(1) != scenario:
        raise lp_bench.CheckError(f"the log closes scenario {done.group(1)}, expected {scenario}")
    return events, misses, int(done.group(3)), scan_cycles


def judge_events(scenario, events, misses):
    """Problems with the events that the scenario had to hit."""
    problems = [f"missed {miss}" for miss in misses]
    for name, state in EVENTS[scenario]:
        hits = [event for event in events if event[0] == name]
        if not hits:
            problems.append(f"event {name} never happened")
        elif state == STREAMING:
            idle = [event for event in hits if event[2] != "1"]
            if idle:
                problems.append(f"event {name} at {idle[0][1]:.3f} ns with out_valid {idle[0][2]}, "
                                "not while streaming")
    return problems


def describe_events(events):
    return ", ".join(f"{name} {time:.0f}" for name, time, _, _ in events)


def exception_windows(scenario, events, columns, samples):
    """Time windows, in ns, where the specification leaves an output open:
    out_data from scan shift to the first valid output after the restart,
    and every output of a random start until the first reset has acted."""
    windows = []
    times = {}
    for name, time, _, _ in events:
        times.setdefault(name, []).append(time)
    if scenario == "scan_shift":
        start = times["scan_on"][0]
        restart = min(time for time in times["restart"] if time > start)
        end = None
        valid = columns.index("out_valid")
        for line in samples:
            values = line.split()
            if float(values[0]) >= restart and values[valid] == "1":
                end = float(values[0])
                break
        if end is None:
            raise lp_bench.CheckError("no valid output after the restart that ends the scan window")
        windows.append(("out_data", start, end, "scan shift until the release after it"))
    if scenario == "random_start":
        windows.append(("*", 0.0, times["reset_acting"][0], "random start until the first reset acts"))
    return windows


def compare_dumps(columns, reference, revision, windows):
    """First differences per column, and the samples passed over per exception.
    out_data is passed over where both sides have out_valid 0."""
    valid = columns.index("out_valid")
    data = columns.index("out_data")
    first = {}
    differing = 0
    exempt = {"out_data while out_valid is 0": 0}
    for _, _, _, why in windows:
        exempt[why] = 0
    for old, new in zip(reference, revision):
        if old == new:
            continue
        old_values, new_values = old.split(), new.split()
        time = float(old_values[0])
        skip = set()
        for column, start, end, why in windows:
            if start <= time < end:
                skip |= set(columns) if column == "*" else {column}
                exempt[why] += 1
        if old_values[valid] == "0" and new_values[valid] == "0" and "out_data" not in skip:
            skip.add("out_data")
            exempt["out_data while out_valid is 0"] += 1
        found = False
        for index, column in enumerate(columns):
            if column in skip or old_values[index] == new_values[index]:
                continue
            found = True
            if column not in first:
                first[column] = (old_values[0], old_values[index], new_values[index])
        differing += found
    return differing, first, exempt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="design description of the reference")
    parser.add_argument("--revision", required=True, help="design description of the revision")
    parser.add_argument("--simulate", required=True, help="simulator call with @FILES@, @TOP@ and @PLUSARGS@")
    parser.add_argument("--random-start", default="", help="simulator options of a random start state, "
                        "with @SEED@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--runs", default="", help="comma-separated run names, default every run")
    args = parser.parse_args()
    timer = lp_bench.Timer()

    # Read both designs and pick the runs
    try:
        reference = lp_bench.load_design(args.reference)
        revision = lp_bench.load_design(args.revision)
    except lp_bench.CheckError as error:
        print(f"FAIL lp2-scenarios: {error}")
        return 1
    runs = RUNS
    if args.runs:
        wanted = args.runs.split(",")
        unknown = [name for name in wanted if name not in [run[0] for run in RUNS]]
        if unknown:
            print(f"FAIL lp2-scenarios: no run {' '.join(unknown)}")
            return 1
        runs = [run for run in RUNS if run[0] in wanted]
    print(f"lp2-scenarios: {args.revision} against {args.reference}, {len(runs)} scenario runs, "
          f"{args.jobs} at a time")

    # Build the file lists, this bench with the reference's components on each RTL
    sides = {"reference": reference, "revision": revision}
    for side, design in sides.items():
        write_file_list(f"{args.out}/{side}/files.f", design, reference, [PORT_DUMP])

    # Run every scenario on both RTLs
    def run(item, cpu):
        scenario_run, side = item
        folder = f"{args.out}/{side}"
        dump = f"{folder}/{scenario_run[0]}.dump"
        log = f"{folder}/{scenario_run[0]}.log"
        for stale in (dump, log):
            if os.path.exists(stale):
                os.remove(stale)
        verdict = simulate(args, f"{folder}/files.f", scenario_run, log, cpu, [f"+port_dump={dump}"])
        print(f"lp2-scenarios: ran {scenario_run[0]} on the {side}, {verdict or 'done'}")
        sys.stdout.flush()
        return verdict

    items = [(scenario_run, side) for scenario_run in runs for side in sides]
    verdicts = dict(zip([(item[0][0], item[1]) for item in items], lp_bench.run_all(args.jobs, run, items)))

    # Judge each run: its events on both sides, then the dumps
    failed = 0
    compared = 0
    for name, scenario, _ in runs:
        notes = []
        logs = {}
        for side in sides:
            if verdicts[(name, side)]:
                notes.append(f"run fails on the {side}: {verdicts[(name, side)]}")
                continue
            try:
                logs[side] = read_events(f"{args.out}/{side}/{name}.log", scenario)
            except lp_bench.CheckError as error:
                notes.append(f"{side}: {error}")
                continue
            for problem in judge_events(scenario, logs[side][0], logs[side][1]):
                notes.append(f"{side}: {problem}")
        if "reference" in logs:
            events, _, errors, _ = logs["reference"]
            print(f"lp2-scenarios: {name} events (ns) on the reference: {describe_events(events)}")
            print(f"lp2-scenarios: {name}: the model monitor counted {errors} errors on the reference"
                  + (f", {logs['revision'][2]} on the revision" if "revision" in logs else ""))
        dumps = {}
        for side in sides:
            try:
                dumps[side] = lp_ports_check.read_dump(f"{args.out}/{side}/{name}.dump")
            except lp_bench.CheckError as error:
                notes.append(f"{side}: {error}")
        if len(dumps) == 2 and "reference" in logs:
            (columns, old), (new_columns, new) = dumps["reference"], dumps["revision"]
            try:
                windows = exception_windows(scenario, logs["reference"][0], columns, old)
            except (lp_bench.CheckError, KeyError, ValueError) as error:
                notes.append(f"exception window: {error}")
                windows = None
            if columns != new_columns:
                notes.append("the dumps have other columns")
            elif windows is not None:
                differing, first, exempt = compare_dumps(columns, old, new, windows)
                compared += min(len(old), len(new))
                for column, (time, old_value, new_value) in list(first.items())[:LISTED_DIFFERENCES]:
                    what = "sample times differ" if column == "time" else f"{column} differs"
                    print(f"FAIL {name}: {what} first at {time} ns: reference {old_value}, revision {new_value}")
                if len(first) > LISTED_DIFFERENCES:
                    print(f"FAIL {name}: also {' '.join(list(first)[LISTED_DIFFERENCES:])} differ")
                if differing:
                    notes.append(f"{differing} of {min(len(old), len(new))} samples differ on {' '.join(first)}")
                if len(old) != len(new):
                    notes.append(f"{len(old)} samples on the reference, {len(new)} on the revision")
                passed_over = "; ".join(f"{why}: {count}" for why, count in exempt.items() if count)
                if not notes:
                    print(f"PASS {name}: {len(old)} samples of every output port equal, "
                          f"{len(EVENTS[scenario])} events hit" + (f" (passed over: {passed_over})" if passed_over else ""))
        if notes:
            print(f"FAIL {name}: {'; '.join(notes)}")
            failed += 1

    # Total
    if failed:
        print(f"FAIL lp2-scenarios: {failed} of {len(runs)} scenario runs failed, {compared} samples compared, {timer}")
        return 1
    print(f"PASS lp2-scenarios: {len(runs)} scenario runs, {compared} samples compared, {timer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
