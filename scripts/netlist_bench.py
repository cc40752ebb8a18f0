#!/usr/bin/env python3
"""Runs of the testbench on a layout's netlist, from several seeds: each must end in BENCH PASS.

The sign-off command simulates the design's own bench on the netlists. The runs of the second bench
([[extra_bench]] in the sign-off configuration) it runs on the RTL only; this takes them to the netlist.

A run that the sign-off configuration starts from random register values (RANDOM_START among its
plusargs) judges logic that no reset reaches, such as a lane's write side whose clock is idle at the
core reset. From X such logic stays X, so that run takes NETLIST_BENCH_RANDOM_COMMAND, which starts the
netlist's flops from values drawn from the run's seed.
"""
import argparse
import concurrent.futures
import os
import pathlib
import signal
import subprocess
import sys
import time

RANDOM_START = "+verilator+rand+reset+2"

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_delays import read_delays  # noqa: E402
from xcheck import copy_netlist  # noqa: E402


def fail(message):
    print(f"netlist bench: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--rename", action="append", default=[], metavar="PATTERN=CELL",
                        help="cell names that simulate as another model, such as other threshold voltages")
    parser.add_argument("--delays", metavar="CONFIG", help="table whose [sim] delay_ps the netlist's cells take")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="each run's plusargs, with ~ in place of spaces, as +test=NAME~+more")
    parser.add_argument("--seeds", nargs="+", default=["1"])
    parser.add_argument("--period-ns", default="0.941")
    parser.add_argument("--out", required=True, help="folder for the file list, the netlist copy and the logs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for all runs together")
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time")
    args = parser.parse_args()

    # The simulator command comes from the make include, with {list}, {seed} and {args} to fill in.
    command = os.environ.get("NETLIST_BENCH_COMMAND", "")
    for field in ("{list}", "{seed}", "{args}"):
        if field not in command:
            fail(f"NETLIST_BENCH_COMMAND, the simulator command, lacks {field}")
    random_command = os.environ.get("NETLIST_BENCH_RANDOM_COMMAND", "")
    random_runs = [run for run in args.runs if RANDOM_START in run.split("~")]
    if random_runs:
        for field in ("{list}", "{seed}", "{args}"):
            if field not in random_command:
                fail(f"runs {' '.join(random_runs)} start from random register values, and "
                     f"NETLIST_BENCH_RANDOM_COMMAND, the simulator command for them, lacks {field}")
    missing = [path for path in args.models + [args.netlist, args.bench] if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / "netlist.v"
    renames = [tuple(rule.split("=", 1)) for rule in args.rename]
    delays = read_delays(args.delays) if args.delays else None
    cells, netlist_files = copy_netlist(args.netlist, args.models, renames, copy, delays)
    print(f"netlist {args.netlist}: {cells} cell types, all modelled")
    listing = out / "files.f"
    listing.write_text("\n".join(args.models + netlist_files + [args.bench]) + "\n")

    jobs = []
    for run in args.runs:
        plusargs = run.split("~")
        if not plusargs[0].startswith("+test="):
            fail(f"run {run} does not start with +test=")
        name = plusargs[0][len("+test="):]
        for seed in args.seeds:
            jobs.append((name, seed, plusargs))
    if args.jobs < 1:
        fail(f"--jobs {args.jobs} runs nothing")

    deadline = time.monotonic() + args.timeout

    # Each run returns its exit code, or None when it ran past the time limit for all runs.
    def simulate(job):
        name, seed, plusargs = job
        log = out / f"{name}_seed{seed}.log"
        line = (random_command if RANDOM_START in plusargs else command).format(list=listing, seed=seed,
                              args=" ".join(plusargs + [f"+period_ns={args.period_ns}"]))
        # A run past the limit is stopped with the whole process group that its shell started.
        with open(log, "w") as handle:
            process = subprocess.Popen(line, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                return process.wait(timeout=max(deadline - time.monotonic(), 1))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return None

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(simulate, jobs))

    failed = []
    late = []
    for (name, seed, plusargs), code in zip(jobs, codes):
        log = out / f"{name}_seed{seed}.log"
        if code is None:
            print(f"{name} seed {seed}: FAIL, past the time limit")
            late.append(f"{name} from seed {seed}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        verdicts = [text for text in lines if text.startswith("BENCH ")]
        passed = (code == 0 and verdicts and verdicts[-1] == "BENCH PASS"
                  and not any(text.startswith("BENCH FAIL") for text in verdicts))
        print(f"{name} seed {seed}: {'PASS' if passed else 'FAIL'}")
        if not passed:
            for text in (verdicts or lines[-20:]):
                print(f"    {text}")
            failed.append(f"{name} from seed {seed} (exit {code}, log {log})")
    if late:
        failed.append(f"{', '.join(late)} ran past the time limit of {args.timeout} s for all runs")
    if failed:
        fail(", ".join(failed))
    print(f"netlist bench: PASS, {len(args.runs)} runs from {len(args.seeds)} seeds each")


if __name__ == "__main__":
    main()
