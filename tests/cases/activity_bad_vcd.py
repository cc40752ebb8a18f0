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
    print(f"missing_net.vcd lacks {dropped}")


if __name__ == "__main__":
    main()
