#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of the RTL from an unknown start; no control output may be unknown after reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--list", required=True, help="file list that the simulator command reads")
    parser.add_argument("--seeds", nargs="+", default=["1"])
    parser.add_argument("--timeout", type=int, default=100, help="seconds for all seeds together")
    args = parser.parse_args()

    # The simulator command comes from the make include, with {seed} in place of the seed.
    command = os.environ.get("XCHECK_COMMAND", "")
    if "{seed}" not in command:
        fail("XCHECK_COMMAND, the simulator command with {seed}, is not set")
    if not os.path.isfile(args.design):
        fail(f"{args.design} does not exist")
    with open(args.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(args.source_root, path) for path in design["files"]]
    files = args.models + sources + [args.bench]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    with open(args.list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # One run a seed
    failed = []
    deadline = time.monotonic() + args.timeout
    for seed in args.seeds:
        log = os.path.join(os.path.dirname(os.path.abspath(args.list)), f"seed{seed}.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command.replace("{seed}", seed), shell=True, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=max(deadline - time.monotonic(), 1))
        except subprocess.TimeoutExpired:
            fail(f"seed {seed} ran past the time limit of {args.timeout} s")
        with open(log) as handle:
            output = handle.read()
        lines = [line for line in output.splitlines() if line.startswith("XCHECK")]
        passed = result.returncode == 0 and "XCHECK PASS" in lines
        print(f"seed {seed}: {'PASS' if passed else 'FAIL'}")
        for line in lines:
            print(f"    {line}")
        if not passed:
            if not lines:
                print("\n".join(output.splitlines()[-20:]))
            failed.append(f"seed {seed} (exit {result.returncode}, log {log})")
    if failed:
        fail(", ".join(failed))
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
