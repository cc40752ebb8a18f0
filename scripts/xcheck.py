#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

from netlist_delays import add_delays, read_delays


MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def rename_cell(cell, renames):
    for pattern, replacement in renames:
        cell = re.sub(pattern, replacement, cell)
    return cell


# NETLIST COPY
# Every cell is named as its model, and cells without connections, such as taps and fill, are
# left out. A cell with no model fails here rather than in the simulator's elaboration. Cells with
# a delay are wrapped, and the wrappers' file goes ahead of the copy in the file list.
def copy_netlist(path, models, renames, copy, delays=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    defined = set()
    for model in models:
        with open(model) as handle:
            defined.update(MODULE.findall(handle.read()))
    defined.update(MODULE.findall(text))
    used = {rename_cell(match.group(2), renames) for match in INSTANCE.finditer(text)} - KEYWORDS
    missing = sorted(used - defined)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    text = INSTANCE.sub(lambda match: match.group(1) + rename_cell(match.group(2), renames) + match.group(3), text)
    files = [str(copy)]
    if delays:
        wrappers = os.path.join(os.path.dirname(os.path.abspath(copy)), "netlist_delays.v")
        text = add_delays(text, delays, models, wrappers)
        files.insert(0, wrappers)
    with open(copy, "w") as handle:
        handle.write(text)
    return len(used), files


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of the RTL or a netlist from an unknown start; no control output may be "
                    "unknown after reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--netlist", help="flat netlist to simulate in place of the design's files")
    parser.add_argument("--rename", action="append", default=[], metavar="PATTERN=CELL",
                        help="cell names that simulate as another model, such as other threshold voltages")
    parser.add_argument("--delays", metavar="CONFIG", help="table whose [sim] delay_ps the netlist's cells take")
    parser.add_argument("--define", action="append", default=[], help="macro that the bench sees defined")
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
    if args.delays and not args.netlist:
        fail("--delays applies to a netlist only")
    if args.netlist:
        sources = [args.netlist]
    else:
        if not os.path.isfile(args.design):
            fail(f"{args.design} does not exist")
        with open(args.design) as handle:
            design = json.load(handle)
        sources = [os.path.join(args.source_root, path) for path in design["files"]]
    files = args.models + sources + [args.bench]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    folder = os.path.dirname(os.path.abspath(args.list))
    os.makedirs(folder, exist_ok=True)

    if args.netlist:
        renames = [tuple(rule.split("=", 1)) for rule in args.rename]
        copy = os.path.join(folder, "netlist.v")
        delays = read_delays(args.delays) if args.delays else None
        cells, netlist_files = copy_netlist(args.netlist, args.models, renames, copy, delays)
        print(f"netlist {args.netlist}: {cells} cell types, all modelled")
        files = args.models + netlist_files + [args.bench]
    with open(args.list, "w") as handle:
        handle.write("".join(f"+define+{name}\n" for name in args.define) + "\n".join(files) + "\n")

    # One run a seed
    failed = []
    deadline = time.monotonic() + args.timeout
    for seed in args.seeds:
        log = os.path.join(folder, f"seed{seed}.log")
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
