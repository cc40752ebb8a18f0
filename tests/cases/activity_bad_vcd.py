#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of the workload's activity VCD.")
    parser.add_argument("vcd")
    parser.add_argument("out")
    args = parser.parse_args()
    if not os.path.isfile(args.vcd):
        sys.exit(f"activity_bad_vcd: {args.vcd} does not exist")
    os.makedirs(args.out, exist_ok=True)

    # One load enable left out of the header, its changes kept.
    dropped = None
    with open(args.vcd) as source, open(os.path.join(args.out, "missing_net.vcd"), "w") as copy:
        for line in source:
            tokens = line.split()
            if dropped is None and tokens[:1] == ["$var"] and len(tokens) > 4 and tokens[4].startswith("bank_"):
                dropped = tokens[4]
                continue
            copy.write(line)
    if dropped is None:
        sys.exit(f"activity_bad_vcd: no bank signal in {args.vcd}")

    # The header and the values at time 0 alone, so that no clock rises.
    with open(args.vcd) as source, open(os.path.join(args.out, "no_edges.vcd"), "w") as copy:
        for line in source:
            if line.startswith("#") and line.strip() != "#0":
                break
            copy.write(line)
    # The first clock gate's output held low, so that it passes no edge while its enable opens it.
    held = None
    with open(args.vcd) as source, open(os.path.join(args.out, "gate_held.vcd"), "w") as copy:
        for line in source:
            tokens = line.split()
            if held is None and tokens[:1] == ["$var"] and len(tokens) > 4 and tokens[4].startswith("gate_") \
                    and tokens[4].endswith("_clock"):
                held = tokens[3]
            if held and line.strip() == f"1{held}":
                line = f"0{held}\n"
            copy.write(line)
    if held is None:
        sys.exit(f"activity_bad_vcd: no gated clock in {args.vcd}")
    print(f"missing_net.vcd lacks {dropped}, gate_held.vcd holds the gated clock {held} low")


if __name__ == "__main__":
    main()
