#!/usr/bin/env python3
import argparse
import os
import re
import sys


def instance(text, pattern):
    match = re.search(rf"^\s*{pattern}\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not match:
        sys.exit(f"scan_shift_bad: no instance matches {pattern}")
    return match


def retie(text, match, pin, net):
    body = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Write netlists with a broken scan chain from a good one.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    os.makedirs(args.out, exist_ok=True)
    low = instance(text, r"TIELO\w*\s+\S+").group(1)
    low = re.search(r"\.L\(\s*([^()]*?)\s*\)", low).group(1)

    # CUT CHAIN
    # The scan input of the first lane 2 input flop is tied low, which cuts chain 2.
    flop = instance(text, r"SDFH\w*\s+\\g_lane\[2\]\.u_ingress\.\S+")
    with open(os.path.join(args.out, "cut_chain.v"), "w") as handle:
        handle.write(retie(text, flop, "SI", low))

    # NO SCAN CLOCK
    # Lane 0's root mux gets its select tied low, so its flops see no clock in shift, while the
    # chain itself stays intact.
    mux = instance(text, r"AO22\w*\s+\\g_lane\[0\]\.u_clock_mux\.u_cell")
    with open(os.path.join(args.out, "no_scan_clock.v"), "w") as handle:
        handle.write(retie(text, mux, "B2", low))


if __name__ == "__main__":
    main()
