#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

from layout_session import measure

# The specification's Gray-bus targets, in ps
PATH_DELAY_MAX = 600.0
BIT_SKEW_MAX = 150.0
BUS_WIDTH = 6
LANES = 4


def read_rows(path):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        lane, bit, launch, arrival = line.split("\t")
        rows.append((int(lane), int(bit), float(launch), float(arrival)))
    return rows


def judge(rows):
    buses = collections.defaultdict(dict)
    for lane, bit, launch, arrival in rows:
        buses[lane][bit] = (launch, arrival)
    failures = []
    lines = [f"{'bus':<44} {'delay min':>9} {'delay max':>9} {'skew':>6}"]
    for lane in range(LANES):
        name = f"g_lane[{lane}] write_gray[5:0] to stage_meta"
        bits = buses.get(lane, {})
        if sorted(bits) != list(range(BUS_WIDTH)):
            failures.append(f"{name}: bits {sorted(bits)} measured, not 0 to {BUS_WIDTH - 1}")
            continue
        delays = {bit: arrival - launch for bit, (launch, arrival) in bits.items()}
        arrivals = [arrival for _, arrival in bits.values()]
        skew = max(arrivals) - min(arrivals)
        lines.append(f"{name:<44} {min(delays.values()):>9.1f} {max(delays.values()):>9.1f} {skew:>6.1f}")
        for bit, delay in sorted(delays.items()):
            if delay > PATH_DELAY_MAX:
                failures.append(f"{name} bit {bit}: path delay {delay:.1f} ps, above {PATH_DELAY_MAX:.0f} ps")
        if skew > BIT_SKEW_MAX:
            failures.append(f"{name}: bit-to-bit skew {skew:.1f} ps, above {BIT_SKEW_MAX:.0f} ps")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="path delay and bit-to-bit skew of each lane's Gray pointer at SS")
    parser.add_argument("--def", dest="def_file", help="routed DEF to measure")
    parser.add_argument("--sdc", default="constraints/ulrx_func.sdc")
    parser.add_argument("--out", default="build/flow/measure")
    parser.add_argument("--table", help="judge this table of bit arrivals instead of measuring")
    arguments = parser.parse_args()

    if arguments.table:
        table = pathlib.Path(arguments.table)
    elif arguments.def_file:
        table = pathlib.Path(arguments.out) / "gray_bits.tsv"
        body = (f"source {pathlib.Path(__file__).with_name('gray_buses.tcl').resolve()}\n"
                f"write_gray_bus_rows {table.resolve()}")
        measure(arguments.def_file, arguments.sdc, arguments.out, body, "gray_buses")
    else:
        sys.exit("gray_buses: give --def or --table")
    if not table.is_file():
        sys.exit(f"gray_buses: missing table {table}")

    lines, failures = judge(read_rows(table))
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("gray buses: PASS")


if __name__ == "__main__":
    main()
