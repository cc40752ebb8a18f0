#!/usr/bin/env python3
import argparse
import collections
import pathlib
import statistics
import sys

from layout_session import measure, provenance

# The specification's clock targets at SS, in ps
CORE_WINDOW = (260.0, 320.0)
CORE_SKEW_MAX = 80.0
LANE_SKEW_MAX = 80.0
WINDOW_GROUPS = ("macro", "multiplier", "port")

# The window sinks must keep this much to either bound, so that the re-centred tree can move by
# that much at the top or in an ECO without leaving the window.
CORE_MARGIN = 15.0
CORE_CENTRE = sum(CORE_WINDOW) / 2
JUDGED_CORNER = "SS"


def read_rows(path):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        tree, group, pin, time = line.split("\t")
        rows.append((tree, group, pin, float(time)))
    return rows


def judge(rows):
    by_tree = collections.defaultdict(list)
    for tree, group, pin, time in rows:
        by_tree[tree].append((group, pin, time))
    failures = []
    margins = []
    lines = [f"{'tree':<11} {'group':<10} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>6}"]

    def line(tree, group, sinks):
        times = [time for _, _, time in sinks]
        low, high, mean = min(times), max(times), statistics.fmean(times)
        lines.append(f"{tree:<11} {group:<10} {len(times):>6} {low:>7.1f} {high:>7.1f} {mean:>7.1f} {high - low:>6.1f}")
        return low, high, mean

    core = by_tree.get("core_clk", [])
    for group in WINDOW_GROUPS + ("register",):
        sinks = [sink for sink in core if sink[0] == group]
        if not sinks:
            failures.append(f"core_clk has no {group} sinks")
            continue
        low, high, _ = line("core_clk", group, sinks)
        if group not in WINDOW_GROUPS:
            continue
        if low < CORE_WINDOW[0] or high > CORE_WINDOW[1]:
            worst = min(sinks, key=lambda sink: sink[2]) if low < CORE_WINDOW[0] else max(sinks, key=lambda sink: sink[2])
            failures.append(f"core_clk {group} sinks span {low:.1f} to {high:.1f} ps, outside {CORE_WINDOW[0]:.0f} to "
                            f"{CORE_WINDOW[1]:.0f} ps (worst {worst[1]} at {worst[2]:.1f} ps)")
        band = (CORE_WINDOW[0] + CORE_MARGIN, CORE_WINDOW[1] - CORE_MARGIN)
        least = min(low - CORE_WINDOW[0], CORE_WINDOW[1] - high)
        margins.append(f"core_clk {group} sinks {low:.1f} to {high:.1f} ps, {least:.1f} ps to the nearer bound")
        if low < band[0] or high > band[1]:
            worst = min(sinks, key=lambda sink: sink[2]) if low - band[0] < band[1] - high else max(sinks, key=lambda sink: sink[2])
            failures.append(f"core_clk {group} sinks margin {least:.1f} ps, under {CORE_MARGIN:.0f} ps to the "
                            f"{CORE_WINDOW[0]:.0f} to {CORE_WINDOW[1]:.0f} ps window (worst {worst[1]} at {worst[2]:.1f} ps)")
    registers = [time for group, _, time in core if group != "macro"]
    if registers:
        mean = statistics.fmean(registers)
        margins.append(f"core_clk registers' mean (macros aside) {mean:.1f} ps, {mean - CORE_CENTRE:+.1f} ps from "
                       f"the window's centre of {CORE_CENTRE:.0f} ps")
    if core:
        low, high, mean = line("core_clk", "all", core)
        if not CORE_WINDOW[0] <= mean <= CORE_WINDOW[1]:
            failures.append(f"core_clk mean insertion {mean:.1f} ps outside {CORE_WINDOW[0]:.0f} to {CORE_WINDOW[1]:.0f} ps")
        if high - low > CORE_SKEW_MAX:
            failures.append(f"core_clk sinks spread over {high - low:.1f} ps, above {CORE_SKEW_MAX:.0f} ps")

    for lane in range(4):
        tree = f"lane_rclk{lane}"
        sinks = by_tree.get(tree, [])
        if not sinks:
            failures.append(f"{tree} has no sinks")
            continue
        low, high, _ = line(tree, "all", sinks)
        if high - low > LANE_SKEW_MAX:
            failures.append(f"{tree} skew {high - low:.1f} ps, above {LANE_SKEW_MAX:.0f} ps")
    return lines + [""] + margins, failures


def measure_corner(arguments, corner):
    table = pathlib.Path(arguments.out) / f"clock_sinks_{corner}.tsv"
    body = (f"source {pathlib.Path(__file__).with_name('clock_trees.tcl').resolve()}\n"
            f"source {pathlib.Path(__file__).with_name('macro_clock_pins.tcl').resolve()}\n"
            f"check_macro_clock_pins {{}}\n"
            f"write_clock_tree_rows {{}} {table.resolve()}")
    measure(arguments.def_file, arguments.sdc, arguments.out, body, f"clock_trees_{corner}", corner)
    return table


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew of each clock tree, judged at SS")
    parser.add_argument("--def", dest="def_file", help="routed DEF to measure")
    parser.add_argument("--sdc", default="constraints/ulrx_func.sdc")
    parser.add_argument("--out", default="build/flow/measure")
    parser.add_argument("--corners", nargs="+", default=[JUDGED_CORNER], choices=["SS", "TT", "FF"],
                        help="corners to measure, each in a session of its own; only SS is judged")
    parser.add_argument("--table", help="judge this table of sink arrivals at SS instead of measuring")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    if arguments.table:
        tables = {JUDGED_CORNER: pathlib.Path(arguments.table)}
        inputs = [arguments.table]
    elif arguments.def_file:
        tables = {corner: measure_corner(arguments, corner) for corner in arguments.corners}
        inputs = [arguments.def_file, arguments.sdc]
    else:
        sys.exit("clock_trees: give --def or --table")
    for table in tables.values():
        if not table.is_file():
            sys.exit(f"clock_trees: missing table {table}")

    text = provenance("scripts/clock_trees.py", inputs) + [
        "Clock arrival at each sink, midway between early and late, in ps after the clock port's edge.",
        f"The specification's window of {CORE_WINDOW[0]:.0f} to {CORE_WINDOW[1]:.0f} ps, the skew bounds and the "
        f"{CORE_MARGIN:.0f} ps margin are judged at {JUDGED_CORNER} only."]
    failures = []
    for corner in sorted(tables, key=["SS", "TT", "FF"].index):
        lines, found = judge(read_rows(tables[corner]))
        judged = corner == JUDGED_CORNER
        if not judged:
            lines = lines[:lines.index("")]
        text += ["", f"{corner}{'' if judged else ', for information only'}", ""] + lines
        if judged:
            failures = found
    text.append("")
    text += [f"FAIL {failure}" for failure in failures]
    text.append("clock trees: FAIL" if failures else "clock trees: PASS")
    print("\n".join(text))
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(text) + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
