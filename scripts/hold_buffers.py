#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import statistics
import sys

from layout_session import provenance, run_session

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCENES = {"func": ("ss", "ff"), "shift": ("ss_shift", "ff_shift")}

# Classes of endpoint, in the order in which a buffer that serves several is counted. A buffer on a
# flop output ahead of the split between its scan link and a functional path counts as a scan link.
CLASSES = (
    "SRAM inputs",
    "scan links, QN to SI",
    "scan enables, SE",
    "clock gate enables",
    "synchronizer first stage D",
    "register D",
    "output ports",
)
NONE = "none below the margin once removed"
SYNCHRONIZER_STAGE = "stage_meta"

# Scan links by the clock leaves of their two flops. A gated flop's leaf is its clock gate, and a
# link between leaves counts as gated where either leaf is a gate.
GROUPS = (
    "inside a buffer's leaf",
    "inside a gate's leaf",
    "between leaves",
    "between leaves, gated",
    "from a scan input port",
    "from another cell",
)

END_LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")


def settings_margin():
    text = (ROOT / "flow" / "settings.tcl").read_text()
    found = re.search(r"^set hold_margin (\S+)", text, re.MULTILINE)
    if not found:
        sys.exit("hold_buffers: flow/settings.tcl sets no hold_margin")
    return float(found.group(1))


def read_below(path):
    slacks = {}
    for line in path.read_text().splitlines():
        found = END_LINE.match(line)
        if found:
            pin, slack = found.group(1).replace("\\", ""), float(found.group(4))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def endpoint_class(kind, name):
    if kind == "macro":
        return "SRAM inputs"
    if kind == "port":
        return "scan links, QN to SI" if name.startswith("scan_out") else "output ports"
    if name.endswith("/SE"):
        return "scan enables, SE"
    if kind == "gate":
        return "clock gate enables"
    if name.endswith("/SI"):
        return "scan links, QN to SI"
    if SYNCHRONIZER_STAGE in name.rsplit("/", 1)[0]:
        return "synchronizer first stage D"
    return "register D"


def classify(tables, margin):
    below = {scene: read_below(tables / f"below_{scene}.rpt") for scenes in SCENES.values() for scene in scenes}
    counts = collections.Counter()
    rows = []
    cut = 0
    total = 0
    for line in (tables / "hold_cones.tsv").read_text().splitlines():
        buffer, cone_cut, *endpoints = line.split("\t")
        total += 1
        cut += cone_cut == "1"
        classes = set()
        modes = set()
        for endpoint in endpoints:
            kind, name = endpoint.split(":", 1)
            needed = {mode for mode, scenes in SCENES.items()
                      if any(below[scene].get(name, margin) < margin for scene in scenes)}
            if needed:
                classes.add(endpoint_class(kind, name))
                modes |= needed
        found = next((name for name in CLASSES if name in classes), NONE)
        mode = "both" if len(modes) == 2 else next(iter(modes), "")
        counts[(found, mode)] += 1
        rows.append(f"{buffer}\t{found}\t{mode}")
    (tables / "hold_classes.tsv").write_text("\n".join(rows) + "\n")
    return counts, total, cut, below


def link_tables(tables, below, margin):
    groups = collections.defaultdict(list)
    cells = collections.defaultdict(list)
    for line in (tables / "scan_links.tsv").read_text().splitlines():
        capture, capture_leaf, launch, launch_cell, launch_leaf, _, holds = line.split("\t")
        gated = launch_leaf.startswith("gate:") or capture_leaf.startswith("gate:")
        if launch.startswith("port:"):
            group = "from a scan input port"
        elif not launch_leaf:
            group = "from another cell"
        elif launch_leaf == capture_leaf:
            group = "inside a gate's leaf" if gated else "inside a buffer's leaf"
        else:
            group = "between leaves, gated" if gated else "between leaves"
        slack = min(below[scene].get(f"{capture}/SI", margin) for scene in SCENES["shift"])
        groups[group].append((slack, int(holds)))
        if launch_cell:
            cells[launch_cell].append(slack)
    links = [f"{'link':<24} {'links':>7} {'below margin':>13} {'median slack':>13} {'with buffers':>13} {'buffers':>8}"]
    for group in GROUPS:
        rows = groups.get(group, [])
        needy = [slack for slack, _ in rows if slack < margin]
        median = f"{statistics.median(needy):.1f}" if needy else "-"
        links.append(f"{group:<24} {len(rows):>7} {len(needy):>13} {median:>13} "
                     f"{sum(1 for _, holds in rows if holds):>13} {sum(holds for _, holds in rows):>8}")
    launching = [f"{'launching flop':<24} {'links':>7} {'below margin':>13}"]
    for cell, slacks in sorted(cells.items(), key=lambda item: (-sum(slack < margin for slack in item[1]), item[0])):
        launching.append(f"{cell:<24} {len(slacks):>7} {sum(slack < margin for slack in slacks):>13}")
    return links, launching


def count_table(counts, total):
    modes = ("func", "shift", "both")
    lines = [f"{'endpoints needing the buffer':<36} {'func':>6} {'shift':>6} {'both':>6} {'total':>7}"]
    for name in CLASSES + (NONE,):
        row = [counts[(name, mode)] for mode in modes]
        row_total = sum(counts[(name, mode)] for mode in modes + ("",))
        lines.append(f"{name:<36} {row[0]:>6} {row[1]:>6} {row[2]:>6} {row_total:>7}")
    column = [sum(counts[(name, mode)] for name in CLASSES) for mode in modes]
    lines.append(f"{'all hold buffers':<36} {column[0]:>6} {column[1]:>6} {column[2]:>6} {total:>7}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a layout by the endpoints that need them, by mode")
    parser.add_argument("--layout", help="layout database to measure")
    parser.add_argument("--sdc", default="constraints/ulrx_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/ulrx_shift.sdc")
    parser.add_argument("--out", default="build/flow/hold_buffers")
    parser.add_argument("--margin", type=float, help="hold margin in ps (the flow's hold_margin unless given)")
    parser.add_argument("--tables", help="count from the tables of an earlier session in this folder instead")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()
    margin = arguments.margin if arguments.margin is not None else settings_margin()

    if arguments.tables:
        tables = pathlib.Path(arguments.tables)
        inputs = [tables / "hold_cones.tsv"]
    elif arguments.layout:
        for path in (arguments.layout, arguments.sdc, arguments.shift_sdc):
            if not pathlib.Path(path).is_file():
                sys.exit(f"hold_buffers: missing input {path}")
        tables = pathlib.Path(arguments.out)
        for pattern in ("*.tsv", "below_*.rpt"):
            for stale in tables.glob(pattern):
                stale.unlink()
        settings = {"HOLD_LAYOUT": str(pathlib.Path(arguments.layout).resolve()), "HOLD_OUT": str(tables.resolve()),
                    "HOLD_MARGIN": str(margin), "FLOW_RESULTS": str(tables.resolve()),
                    "FLOW_SDC": arguments.sdc, "SHIFT_SDC": arguments.shift_sdc}
        body = (f"source {ROOT / 'flow' / 'setup.tcl'}\n"
                f"source {pathlib.Path(__file__).with_name('hold_buffers.tcl').resolve()}")
        run_session(tables, body, "hold_buffers", settings)
        inputs = [arguments.layout, arguments.sdc, arguments.shift_sdc]
    else:
        sys.exit("hold_buffers: give --layout or --tables")
    needed = ["hold_cones.tsv", "scan_links.tsv", "worst_hold.tsv"] + [f"below_{scene}.rpt" for scenes in SCENES.values()
                                                                       for scene in scenes]
    for name in needed:
        if not (tables / name).is_file():
            sys.exit(f"hold_buffers: missing table {tables / name}")

    counts, total, cut, below = classify(tables, margin)
    worst = dict(line.split("\t") for line in (tables / "worst_hold.tsv").read_text().splitlines())
    text = provenance("scripts/hold_buffers.py", inputs) + [
        "Each hold buffer was followed forward through logic to the endpoints that it reaches. All were then",
        "removed, and every endpoint's hold slack was taken at SS and FF in both modes, on wires estimated",
        f"from placement. A buffer counts under the endpoints below the {margin:.0f} ps margin that it reaches, in",
        "the first class of the list that applies, and under the modes in which they are below it.",
        "",
        "worst hold slack with the buffers (ps): " + ", ".join(f"{scene} {slack}" for scene, slack in worst.items()),
        ""] + count_table(counts, total)
    if cut:
        text.append(f"{cut} cones were cut at 2,000 nets")
    links, launching = link_tables(tables, below, margin)
    text += ["", "Scan links at SS and FF in shift without the buffers (slack in ps)", ""] + links
    text += ["", "Scan links by the cell of the launching flop", ""] + launching
    print("\n".join(text))
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
