#!/usr/bin/env python3
import argparse
import sys

from def_cells import PHYSICAL_ONLY, read_def

# The specification's cap on SLVT cells
SLVT_SHARE_MAX = 0.32
MACRO_SUFFIX = "_ASAP7_75t_"


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the routed block's logic cells")
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    _, _, masters = read_def(arguments.def_file)
    cells = [master for master in masters if MACRO_SUFFIX in master and not PHYSICAL_ONLY.match(master)]
    if not cells:
        sys.exit(f"slvt_share: no logic cells in {arguments.def_file}")
    by_vt = {}
    for master in cells:
        vt = master.rsplit("_", 1)[1]
        by_vt[vt] = by_vt.get(vt, 0) + 1
    for vt, count in sorted(by_vt.items()):
        print(f"{vt:<3} {count:7d} cells  {100 * count / len(cells):5.1f}%")
    share = by_vt.get("SL", 0) / len(cells)
    if share > SLVT_SHARE_MAX:
        print(f"FAIL SLVT share {100 * share:.1f}% of {len(cells)} cells, above {100 * SLVT_SHARE_MAX:.0f}%")
        sys.exit(1)
    print(f"slvt share: PASS ({100 * share:.1f}%)")


if __name__ == "__main__":
    main()
