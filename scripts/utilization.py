#!/usr/bin/env python3
import argparse
import glob
import os
import sys

from def_cells import PHYSICAL_ONLY, read_def, read_lef_sizes, row_box

# The specification's starting utilization, and the most that the routed block may reach
START_TARGET = 0.53
START_TOLERANCE = 0.01
ROUTED_MAX = 0.65
SITE = "asap7sc7p5t"
SITE_SIZE = (0.054, 0.270)


def utilization(def_path, sizes):
    """Cells, taps and macros over the core, as sign-off counts it; fill and decap cells are left out."""
    units, rows, masters = read_def(def_path)
    low_x, low_y, high_x, high_y = row_box(rows, {SITE: SITE_SIZE}, units)
    core = (high_x - low_x) * (high_y - low_y)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        sys.exit(f"utilization: no LEF size for {', '.join(unknown[:5])}")
    used = sum(sizes[master] for master in masters
               if not PHYSICAL_ONLY.match(master) or master.startswith("TAPCELL"))
    return used / core, core, used


def main():
    parser = argparse.ArgumentParser(description="utilization of the starting floorplan and of the routed block")
    parser.add_argument("--start", required=True, help="DEF of the floorplan, with every cell of the netlist")
    parser.add_argument("--routed", required=True, help="DEF of the routed block")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(arguments.lef_dir, "*.lef"))
    if not lefs:
        sys.exit(f"utilization: no LEF files in {arguments.lef_dir}")
    sizes = read_lef_sizes(lefs)

    failures = []
    start, core, used = utilization(arguments.start, sizes)
    print(f"start   core {core:9.1f} um2  used {used:9.1f} um2  utilization {100 * start:5.1f}%")
    if abs(start - START_TARGET) > START_TOLERANCE:
        failures.append(f"starting utilization {100 * start:.1f}%, not {100 * START_TARGET:.0f}%")
    routed, core, used = utilization(arguments.routed, sizes)
    print(f"routed  core {core:9.1f} um2  used {used:9.1f} um2  utilization {100 * routed:5.1f}%")
    if routed > ROUTED_MAX:
        failures.append(f"routed utilization {100 * routed:.1f}%, above {100 * ROUTED_MAX:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("utilization: PASS")


if __name__ == "__main__":
    main()
