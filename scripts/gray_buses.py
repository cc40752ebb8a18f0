#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

from layout_session import measure, provenance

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
    summary = [f"{'bus':<44} {'delay min':>9} {'delay max':>9} {'skew':>6}"]
    per_bit = [f"{'bus':<44} {'bit':>3} {'launch':>7} {'arrival':>7} {'delay':>7}"]
    for lane in range(LANES):
        name = f"g_lane[{lane}] write_gray[5:0] to stage_meta"
        bits = buses.get(lane, {})
        if sorted(bits) != list(range(BUS_WIDTH)):
            failures.append(f"{name}: bits {sorted(bits)} measured, not 0 to {BUS_WIDTH - 1}")
            continue
        delays = {bit: arrival - launch for bit, (launch, arrival) in bits.items()}
        arrivals = [arrival for _, arrival in bits.values()]
        skew = max(arrivals) - min(arrivals)
        summary.append(f"{name:<44} {min(delays.values()):>9.1f} {max(delays.values()):>9.1f} {skew:>6.1f}")
        for bit, (launch, arrival) in sorted(bits.items()):
            per_bit.append(f"{name:<44} {bit:>3} {launch:>7.1f} {arrival:>7.1f} {delays[bit]:>7.1f}")
        for bit, delay in sorted(delays.items()):
            if delay > PATH_DELAY_MAX:
                failures.append(f"{name} bit {bit}: path delay {delay:.1f} ps, above {PATH_DELAY_MAX:.0f} ps")
        if skew > BIT_SKEW_MAX:
            failures.append(f"{name}: bit-to-bit skew {skew:.1f} ps, above {BIT_SKEW_MAX:.0f} ps")
    return summary + [""] + per_bit, failures


def main():
    parser = argparse.ArgumentParser(description="path delay and bit-to-bit skew of each lane's Gray pointer at SS")
    parser.add_argument("--def", dest="def_file", help="routed DEF to measure")
    parser.add_argument("--sdc", default="constraints/ulrx_func.sdc")
    parser.add_argument("--out", default="build/flow/measure")
    parser.add_argument("--table", help="judge this table of bit arrivals instead of measuring")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    if arguments.table:
        table = pathlib.Path(arguments.table)
        inputs = [arguments.table]
    elif arguments.def_file:
        table = pathlib.Path(arguments.out) / "gray_bits.tsv"
        body = (f"source {pathlib.Path(__file__).with_name('gray_buses.tcl').resolve()}\n"
                f"write_gray_bus_rows {table.resolve()}")
        measure(arguments.def_file, arguments.sdc, arguments.out, body, "gray_buses")
        inputs = [arguments.def_file, arguments.sdc]
    else:
        sys.exit("gray_buses: give --def or --table")
    if not table.is_file():
        sys.exit(f"gray_buses: missing table {table}")

    lines, failures = judge(read_rows(table))
    text = provenance("scripts/gray_buses.py", inputs) + [
        "Each lane's Gray write pointer from its launching register's clock pin to the first synchronizer",
        "stage's data pin, late arrivals at SS on extracted wires, in ps. Skew is the spread of the bits'",
        f"arrivals. Limits: path delay at most {PATH_DELAY_MAX:.0f} ps, bit-to-bit skew at most {BIT_SKEW_MAX:.0f} ps.",
        ""] + lines + [""]
    text += [f"FAIL {failure}" for failure in failures]
    text.append("gray buses: FAIL" if failures else "gray buses: PASS")
    print("\n".join(text))
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(text) + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
