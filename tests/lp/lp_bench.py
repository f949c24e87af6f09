# Bench runs for the low-power revision's checks
import json
import os
import queue
import re
import shlex
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

MACRO_MODELS = "sim/files.f"

# The bench's default seed, given so that both RTLs surely run the same stimulus
SEED = "+seed=1"


class CheckError(Exception):
    pass


def load_design(path):
    if not os.path.isfile(path):
        raise CheckError(f"no design description {path}")
    with open(path) as handle:
        design = json.load(handle)
    for key in ("files", "bench"):
        if key not in design:
            raise CheckError(f"{path} has no '{key}'")
    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"{path} names missing files: {' '.join(missing)}")
    return design


def bench_runs(design):
    """Each +test= plusarg is one run; the others go with every run. A run
    of several tests is named by them joined with '+', since run lists on
    the command line are separated by commas."""
    plusargs = design["bench"].get("plusargs", [])
    tests = [arg for arg in plusargs if arg.startswith("+test=")]
    shared = [arg for arg in plusargs if not arg.startswith("+test=")]
    if not tests:
        raise CheckError("the design description lists no +test= run")
    return [(arg[len("+test="):].replace(",", "+"), [arg] + shared) for arg in tests]


def write_file_list(path, rtl_design, bench_design, extra):
    """The macro models, the RTL of one design and the bench of another."""
    with open(MACRO_MODELS) as handle:
        models = handle.read().split()
    lines = models + rtl_design["files"] + bench_design["bench"]["files"] + list(extra)
    lines += [f"-I{folder}" for folder in rtl_design.get("inc", []) + bench_design["bench"].get("inc", [])]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(template, file_list, top, plusargs, log, timeout, cpu=None):
    """Run the simulator call that make gives, with its @FILES@, @TOP@ and
    @PLUSARGS@ filled in, on the one CPU given. Returns the exit code, or
    None on a time-out."""
    if "@FILES@" not in template or "@PLUSARGS@" not in template:
        raise CheckError(f"simulator call without @FILES@ or @PLUSARGS@: {template}")
    command = []
    for word in shlex.split(template):
        if word == "@PLUSARGS@":
            command += plusargs
        else:
            command.append(word.replace("@FILES@", file_list).replace("@TOP@", top))
    with open(log, "w") as handle:
        handle.write("# " + shlex.join(command) + "\n")
        handle.flush()
        try:
            pin = None if cpu is None else lambda: os.sched_setaffinity(0, {cpu})
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  preexec_fn=pin).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\n# stopped after {timeout} s\n")
            return None
        except OSError as error:
            handle.write(f"\n# could not start: {error}\n")
            return 127


def bench_verdict(log, status, own_prefix="LP_"):
    """A run passes when the simulator exits 0 and its last line, leaving
    out the simulator's closing report and the monitors' lines, is BENCH PASS."""
    if status is None:
        return "timed out"
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    body = [line for line in lines if line and not line.startswith(("- ", "# ", own_prefix))]
    if status != 0:
        errors = [line for line in body if re.search(r"\berror\b", line, re.I)]
        return f"exit {status}" + (f" ({errors[0][:120]})" if errors else "")
    if not body or body[-1] != "BENCH PASS":
        errors = [line for line in body if line.startswith("ERROR")]
        return f"no BENCH PASS ({errors[0] if errors else body[-1] if body else 'empty log'})"
    return None


def bench_cycles(log):
    """The last core cycle that the bench names in its messages."""
    cycles = [int(match) for match in re.findall(r"cycle (\d+):", open(log, errors="replace").read())]
    return cycles[-1] if cycles else None


def run_all(jobs, work, items):
    """Call work(item, cpu) on every item, at most jobs at a time."""
    # Give each call a CPU of its own. The simulator starts a thread for every
    # CPU that it may use, so it runs on one, and the checks load jobs CPUs.
    cpus = queue.Queue()
    for cpu in sorted(os.sched_getaffinity(0))[-jobs:]:
        cpus.put(cpu)

    def pinned(item):
        cpu = cpus.get()
        try:
            return work(item, cpu)
        finally:
            cpus.put(cpu)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(pinned, items))


class Timer:
    def __init__(self):
        self.start = time.monotonic()

    def __str__(self):
        return f"{time.monotonic() - self.start:.1f} s"
