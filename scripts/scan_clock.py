#!/usr/bin/env python3
"""scan_clk arrivals in shift mode on a routed layout, by root clock mux, at each corner in a session of
its own, and the trace of every clock gate's test enable back to scan_en. Figures for the integration
notes, not judged targets: the report fails only when the session fails, a row does not parse, a root
has no sink, a sink under a root is not reached by scan_clk, or a gate's test enable does not come from
scan_en through buffers and an even number of inverters."""
import argparse
import collections
import pathlib
import statistics
import sys

from layout_session import measure, provenance

ROOTS = ("core_clk", "lane_rclk0", "lane_rclk1", "lane_rclk2", "lane_rclk3")


def read_rows(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] == "enable" and fields[3].isdigit():
            rows.append(tuple(fields))
            continue
        if len(fields) != 4 or fields[0] not in ROOTS or fields[1] not in ("register", "macro"):
            sys.exit(f"scan_clock: {path} line {number} does not parse: {line}")
        root, kind, pin, time = fields
        if time != "none":
            try:
                time = float(time)
            except ValueError:
                sys.exit(f"scan_clock: {path} line {number} does not parse: {line}")
        rows.append((root, kind, pin, time))
    return rows


def summarize(rows):
    lines = [f"{'root':<11} {'kind':<9} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7}"]
    failures = []
    by_root = collections.defaultdict(list)
    gates = [row for row in rows if row[0] == "enable"]
    rows = [row for row in rows if row[0] != "enable"]
    for root, kind, pin, time in rows:
        by_root[root].append((kind, pin, time))
    for root in ROOTS:
        sinks = by_root.get(root, [])
        if not sinks:
            failures.append(f"{root}: no sink found under its root mux")
            continue
        unreached = [pin for _, pin, time in sinks if time == "none"]
        failures += [f"{root}: scan_clk does not reach {pin}" for pin in unreached]
        for kind in ("register", "macro", "all"):
            times = [time for sink_kind, _, time in sinks if time != "none" and kind in (sink_kind, "all")]
            if not times:
                continue
            low, high = min(times), max(times)
            lines.append(f"{root:<11} {kind:<9} {len(times):>6} {low:>7.1f} {high:>7.1f} "
                         f"{statistics.fmean(times):>7.1f} {high - low:>7.1f}")
    times = [time for _, _, _, time in rows if time != "none"]
    if times:
        lines.append(f"{'all':<11} {'all':<9} {len(times):>6} {min(times):>7.1f} {max(times):>7.1f} "
                     f"{statistics.fmean(times):>7.1f} {max(times) - min(times):>7.1f}")
    if gates:
        traced = [gate for gate in gates if gate[2] == "scan_en" and int(gate[3]) % 2 == 0]
        lines.append("")
        lines.append(f"clock gates whose test enable comes from scan_en through buffers and inverter pairs: "
                     f"{len(traced)} of {len(gates)}")
        failures += [f"clock gate {gate[1]}: test enable reaches {gate[2]} with {gate[3]} inverters"
                     for gate in gates if gate not in traced]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="scan_clk arrivals in shift mode, by root clock mux")
    parser.add_argument("--def", dest="def_file", help="routed DEF to measure")
    parser.add_argument("--sdc", default="constraints/ulrx_shift.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--table", help="summarize this table instead of measuring")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    if arguments.table:
        tables = {"table": pathlib.Path(arguments.table)}
        inputs = [arguments.table]
    elif arguments.def_file:
        tables = {}
        for corner in arguments.corners:
            table = pathlib.Path(arguments.out) / f"scan_clock_{corner}.tsv"
            body = (f"source {pathlib.Path(__file__).with_name('scan_clock.tcl').resolve()}\n"
                    f"write_scan_clock_rows {table.resolve()}\n"
                    f"write_scan_enable_rows {table.resolve()}.enable")
            measure(arguments.def_file, arguments.sdc, arguments.out, body, f"scan_clock_{corner}", corner)
            tables[corner] = table
        inputs = [arguments.def_file, arguments.sdc]
    else:
        sys.exit("scan_clock: give --def or --table")

    text = provenance("scripts/scan_clock.py", inputs) + [
        "scan_clk arrival at each register and macro clock pin in shift mode, midway between early and late,",
        "in ps after the scan_clk port's edge, by the root clock mux above the sink. Not judged."]
    failures = []
    for name, table in tables.items():
        if not table.is_file():
            sys.exit(f"scan_clock: missing table {table}")
        rows = read_rows(table)
        enable_table = pathlib.Path(f"{table}.enable")
        if name != "table":
            if not enable_table.is_file():
                sys.exit(f"scan_clock: missing table {enable_table}")
            rows += read_rows(enable_table)
        lines, found = summarize(rows)
        text += ["", name, ""] + lines
        failures += [f"{name}: {failure}" for failure in found]
    text.append("")
    text += [f"FAIL {failure}" for failure in failures]
    text.append("scan clock: FAIL" if failures else "scan clock: PASS")
    print("\n".join(text))
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(text) + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
