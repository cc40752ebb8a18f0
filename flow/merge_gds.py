import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF AND LEF
    # LEF paths are given whole, since the technology file's own count from the DEF's folder and
    # a GDS streamed from elsewhere then loses its vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell that the DEF places takes its layout from the kit's GDS in place of its LEF view.
    # Cells without a layout (the macros) keep the LEF view's pins and are black boxes to the decks.
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None

    # Only the LEF's macros are replaced; the reader's via cells keep their geometry.
    masters = set()
    for path in arguments.lef:
        with open(path) as stream:
            masters.update(line.split()[1] for line in stream if line.startswith("MACRO "))

    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is None:
            if not (allowed and allowed.fullmatch(cell.name)):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}, top {top.name}, {layout.cells()} cells")


main()
