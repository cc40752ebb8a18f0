#!/usr/bin/env python3
import argparse
import collections
import pathlib
import statistics
import sys

from layout_session import measure

# The specification's clock targets at SS, in ps
CORE_WINDOW = (260.0, 320.0)
CORE_SKEW_MAX = 80.0
LANE_SKEW_MAX = 80.0
WINDOW_GROUPS = ("macro", "multiplier", "port")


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
        if group in WINDOW_GROUPS and (low < CORE_WINDOW[0] or high > CORE_WINDOW[1]):
            worst = min(sinks, key=lambda sink: sink[2]) if low < CORE_WINDOW[0] else max(sinks, key=lambda sink: sink[2])
            failures.append(f"core_clk {group} sinks span {low:.1f} to {high:.1f} ps, outside {CORE_WINDOW[0]:.0f} to "
                            f"{CORE_WINDOW[1]:.0f} ps (worst {worst[1]} at {worst[2]:.1f} ps)")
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
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew of each clock tree at SS")
    parser.add_argument("--def", dest="def_file", help="routed DEF to measure")
    parser.add_argument("--sdc", default="constraints/ulrx_func.sdc")
    parser.add_argument("--out", default="build/flow/measure")
    parser.add_argument("--table", help="judge this table of sink arrivals instead of measuring")
    arguments = parser.parse_args()

    if arguments.table:
        table = pathlib.Path(arguments.table)
    elif arguments.def_file:
        table = pathlib.Path(arguments.out) / "clock_sinks.tsv"
        body = (f"source {pathlib.Path(__file__).with_name('clock_trees.tcl').resolve()}\n"
                f"write_clock_tree_rows {{}} {table.resolve()}")
        measure(arguments.def_file, arguments.sdc, arguments.out, body, "clock_trees")
    else:
        sys.exit("clock_trees: give --def or --table")
    if not table.is_file():
        sys.exit(f"clock_trees: missing table {table}")

    lines, failures = judge(read_rows(table))
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("clock trees: PASS")


if __name__ == "__main__":
    main()
