#!/usr/bin/env python3
# Port behaviour of a revision against its reference
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lp_bench  # noqa: E402

TOP = "mbrc"
PORT_DUMP = "tests/lp/lp_port_dump.sv"
LISTED_DIFFERENCES = 3


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def top_ports(design):
    """Direction, type and name of every port of the top's ANSI header, in order."""
    header = None
    for name in design["files"]:
        text = strip_comments(open(name).read())
        match = re.search(rf"\bmodule\s+{TOP}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, re.S)
        if match:
            if header is not None:
                raise lp_bench.CheckError(f"module {TOP} is declared twice")
            header = match.group(1)
    if header is None:
        raise lp_bench.CheckError(f"no module {TOP} in the design's files")
    ports = []
    direction = kind = None
    for item in header.split(","):
        words = item.split()
        if not words:
            raise lp_bench.CheckError(f"unparsed port list of {TOP}: empty item")
        match = re.fullmatch(r"(input|output|inout)?\s*(.*?)\s*(\w+)", " ".join(words))
        if not match:
            raise lp_bench.CheckError(f"unparsed port of {TOP}: {' '.join(words)}")
        if match.group(1):
            direction, kind = match.group(1), re.sub(r"\s+", "", match.group(2))
        if direction is None:
            raise lp_bench.CheckError(f"unparsed port of {TOP}: {' '.join(words)} has no direction")
        ports.append((match.group(3), direction, kind))
    return ports


def compare_ports(reference, revision):
    old = {name: (direction, kind) for name, direction, kind in reference}
    new = {name: (direction, kind) for name, direction, kind in revision}
    problems = [f"{name} missing" for name in old if name not in new]
    problems += [f"{name} added" for name in new if name not in old]
    problems += [f"{name} is {' '.join(new[name])}, was {' '.join(old[name])}"
                 for name in old if name in new and old[name] != new[name]]
    if not problems and [port[0] for port in reference] != [port[0] for port in revision]:
        problems.append("ports in another order")
    return problems


def bench_sources(design):
    """Contents of the bench's files and includes, by file name."""
    names = list(design["bench"]["files"])
    for folder in design["bench"].get("inc", []):
        names += [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".svh")]
    return {os.path.basename(name): open(name).read() for name in names}


def read_dump(path):
    """Column names, sample lines and the closing count of a port dump."""
    if not os.path.isfile(path):
        raise lp_bench.CheckError("no dump")
    lines = open(path, errors="replace").read().splitlines()
    if not lines:
        raise lp_bench.CheckError("empty dump")
    if not lines[0].startswith("# time "):
        raise lp_bench.CheckError(f"dump without its header: {lines[0][:60]}")
    columns = lines[0][2:].split()
    closing = re.fullmatch(r"# end (\d+) samples", lines[-1])
    if not closing:
        raise lp_bench.CheckError("dump cut off (no closing count)")
    samples = lines[1:-1]
    if len(samples) != int(closing.group(1)):
        raise lp_bench.CheckError(f"dump holds {len(samples)} samples, its closing line says {closing.group(1)}")
    for number, line in enumerate(samples, 2):
        if len(line.split()) != len(columns):
            raise lp_bench.CheckError(f"unparsed dump line {number}: {line[:60]}")
    return columns, samples


def compare_dumps(columns, reference, revision):
    """First differences per port, and the count of samples that differ."""
    first = {}
    differing = 0
    for old, new in zip(reference, revision):
        if old == new:
            continue
        differing += 1
        old_values, new_values = old.split(), new.split()
        for column, old_value, new_value in zip(columns, old_values, new_values):
            if old_value != new_value and column not in first:
                first[column] = (old_values[0], old_value, new_value)
    return differing, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="design description of the reference")
    parser.add_argument("--revision", required=True, help="design description of the revision")
    parser.add_argument("--simulate", required=True, help="simulator call with @FILES@, @TOP@ and @PLUSARGS@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--runs", default="", help="comma-separated test names, default every run")
    args = parser.parse_args()
    timer = lp_bench.Timer()

    # Read both designs and compare the top's ports
    try:
        reference = lp_bench.load_design(args.reference)
        revision = lp_bench.load_design(args.revision)
        runs = lp_bench.bench_runs(reference)
        problems = compare_ports(top_ports(reference), top_ports(revision))
    except lp_bench.CheckError as error:
        print(f"FAIL lp-ports-check: {error}")
        return 1
    if args.runs:
        wanted = args.runs.split(",")
        unknown = [name for name in wanted if name not in [run[0] for run in runs]]
        if unknown:
            print(f"FAIL lp-ports-check: no run {' '.join(unknown)} in {args.reference}")
            return 1
        runs = [run for run in runs if run[0] in wanted]
    print(f"lp-ports-check: {args.revision} against {args.reference}, bench of the reference, "
          f"{len(runs)} runs, {args.jobs} at a time")
    if reference["bench"].get("plusargs") != revision["bench"].get("plusargs"):
        print("lp-ports-check: note: the revision lists other bench runs; the reference's are run")
    old_bench, new_bench = bench_sources(reference), bench_sources(revision)
    changed = sorted(name for name in set(old_bench) | set(new_bench) if old_bench.get(name) != new_bench.get(name))
    if changed:
        print(f"lp-ports-check: note: the revision's own bench differs in {' '.join(changed)}; "
              "the reference's runs on both")
    failed = 0
    if problems:
        print(f"FAIL ports of {TOP}: {'; '.join(problems)}")
        failed += 1
    else:
        print(f"PASS ports of {TOP}: names, directions and widths as in the reference")

    # Build the file lists, the bench of the reference on each RTL
    sides = {"reference": reference, "revision": revision}
    for side, design in sides.items():
        lp_bench.write_file_list(f"{args.out}/{side}/files.f", design, reference, [PORT_DUMP])

    # Run every run on both RTLs
    def run(item, cpu):
        (name, plusargs), side = item
        folder = f"{args.out}/{side}"
        dump = f"{folder}/{name}.dump"
        log = f"{folder}/{name}.log"
        for stale in (dump, log):
            if os.path.exists(stale):
                os.remove(stale)
        status = lp_bench.simulate(args.simulate, f"{folder}/files.f", "mbrc_tb",
                                   plusargs + [lp_bench.SEED, f"+port_dump={dump}"], log, args.timeout, cpu)
        verdict = lp_bench.bench_verdict(log, status)
        print(f"lp-ports-check: ran {name} on the {side}, {verdict or 'BENCH PASS'}")
        sys.stdout.flush()
        return verdict

    items = [(run_item, side) for run_item in runs for side in sides]
    verdicts = dict(zip([(item[0][0], item[1]) for item in items], lp_bench.run_all(args.jobs, run, items)))

    # Compare the dumps run by run
    compared = 0
    for name, _ in runs:
        notes = []
        for side in sides:
            if verdicts[(name, side)]:
                notes.append(f"run fails on the {side}: {verdicts[(name, side)]}")
        dumps = {}
        for side in sides:
            try:
                dumps[side] = read_dump(f"{args.out}/{side}/{name}.dump")
            except lp_bench.CheckError as error:
                notes.append(f"{side}: {error}")
                continue
            cycles = lp_bench.bench_cycles(f"{args.out}/{side}/{name}.log")
            if cycles is None:
                notes.append(f"{side}: the log gives no run length")
            elif len(dumps[side][1]) < 2 * cycles - 1:
                notes.append(f"{side}: {len(dumps[side][1])} samples for {cycles} cycles, "
                             f"at least {2 * cycles - 1} expected")
        if len(dumps) == 2:
            (columns, old), (new_columns, new) = dumps["reference"], dumps["revision"]
            if columns != new_columns:
                notes.append("the dumps have other columns")
            else:
                differing, first = compare_dumps(columns, old, new)
                compared += min(len(old), len(new))
                for column, (time, old_value, new_value) in list(first.items())[:LISTED_DIFFERENCES]:
                    what = "sample times differ" if column == "time" else f"{column} differs"
                    print(f"FAIL {name}: {what} first at {time} ns: reference {old_value}, revision {new_value}")
                if len(first) > LISTED_DIFFERENCES:
                    print(f"FAIL {name}: also {' '.join(list(first)[LISTED_DIFFERENCES:])} differ")
                if differing:
                    notes.append(f"{differing} of {min(len(old), len(new))} samples differ "
                                 f"on {' '.join(first)}")
                if len(old) != len(new):
                    notes.append(f"{len(old)} samples on the reference, {len(new)} on the revision")
                if not notes:
                    last = old[-1].split()[0] if old else "-"
                    print(f"PASS {name}: {len(old)} samples of every output port equal, last at {last} ns")
        if notes:
            print(f"FAIL {name}: {'; '.join(notes)}")
            failed += 1

    # Total
    total = len(runs) + 1
    if failed:
        print(f"FAIL lp-ports-check: {failed} of {total} checks failed ({total - 1} runs and the port list), "
              f"{compared} samples compared, {timer}")
        return 1
    print(f"PASS lp-ports-check: {len(runs)} runs and the port list, {compared} samples compared, {timer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
