#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with the first inferred bank clock gate held open.")
    parser.add_argument("netlist")
    parser.add_argument("out", help="netlist to write")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # The enable of gate clockgate$_1 is tied high, so that its bank loads in every cycle.
    gate = re.compile(r"(ICGx\w+\s+\\clockgate\$_1\s+\(.*?\.ENA\()\s*([^()]*?)\s*(\))", re.S)
    match = gate.search(text)
    if not match:
        sys.exit("equivalence_bad: no clock gate clockgate$_1 in the netlist")
    print(f"equivalence_bad: clockgate$_1 enable {match.group(2)} tied high")
    text = text[:match.start()] + match.group(1) + "1'b1" + match.group(3) + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
