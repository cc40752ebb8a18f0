import gzip
import pathlib
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def open_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"missing input {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else path.open()


def read_def(path):
    """Units, core box from the rows, and the master of every component, from a DEF."""
    units, rows, masters = None, [], []
    section = None
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((fields[2], int(fields[3]), int(fields[4]), fields))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    if units is None or not rows or not masters:
        sys.exit(f"{path}: no units, rows or components")
    return units, rows, masters


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open_text(path) as stream:
            name = None
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = float(fields[1]) * float(fields[3])
    return sizes


def row_box(rows, site_sizes, units):
    """The box that the rows cover, in um."""
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    for site, x, y, fields in rows:
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x, step_y = int(fields[11]), int(fields[12])
        width, height = site_sizes[site]
        low_x, low_y = min(low_x, x / units), min(low_y, y / units)
        high_x = max(high_x, x / units + (count_x - 1) * step_x / units + width)
        high_y = max(high_y, y / units + (count_y - 1) * step_y / units + height)
    return low_x, low_y, high_x, high_y
