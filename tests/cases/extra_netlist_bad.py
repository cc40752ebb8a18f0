#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOP = re.compile(r"^\s*(\w+)\s+(\\u_regs\.underflow_bits\[(\d)\]\S*)\s*\((.*?)\)\s*;", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist whose underflow bits of the ERROR register stay 0 from a good one.")
    parser.add_argument("netlist")
    parser.add_argument("out", help="netlist to write")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # Each underflow flop's D pin is tied low, so that the bit reads 0 once the core clock runs.
    flops = list(FLOP.finditer(text))
    if sorted(match.group(3) for match in flops) != ["0", "1", "2", "3"]:
        sys.exit(f"extra_netlist_bad: found {len(flops)} underflow flops, not bits 0 to 3")
    for match in reversed(flops):
        body, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D(1'b0)", match.group(4), count=1)
        if count != 1:
            sys.exit(f"extra_netlist_bad: {match.group(2)} has no D pin")
        text = text[:match.start(4)] + body + text[match.end(4):]
        print(f"{match.group(2)} ({match.group(1)}) D tied low")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
