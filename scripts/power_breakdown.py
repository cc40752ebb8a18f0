#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import sys
import tomllib

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
COMPONENTS = ["internal", "switching", "leakage"]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# Cells that the layout adds, told apart by the names that the tree builder, the hold repair and the
# scan insertion give them.
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)|_root_delay\d*$|_scan_delay\d*$|^scan_clk_buffer")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|eco_filler|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def fail(message):
    print(f"power breakdown: FAIL: {message}")
    sys.exit(1)


def open_file(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return open(path)


def top_instance(name, top):
    parts = name.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return top


def unit_of(instance):
    return re.sub(r"\[\d+\]", "[N]", instance)


# SIGN-OFF REPORT
def read_figures(folder):
    with open_file(os.path.join(folder, "report.json")) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"report.json does not parse: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail("report.json has no passing power check")
    figures = report.get("figures", {})
    names = ["power_mw", "workload_ns"] + [f"{name}_power_mw" for name in COMPONENTS + GROUPS]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"report.json lacks {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = {}
    with open_file(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the columns {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                instances[fields[0]] = (fields[1], *(float(field) * 1000.0 for field in fields[2:]))
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()[:120]}")
    if not instances:
        fail(f"{path} has no instances")
    return instances


# NETLIST
# Each gate goes to the unit of the first register or macro, in name order, whose data inputs it drives.
def attribute_logic(path, units):
    with open_file(path) as handle:
        text = handle.read()
    cells = {}
    driver = {}
    for cell_type, name, body in INSTANCE.findall(text):
        if cell_type in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        pins = CONNECTION.findall(body)
        cells[name] = [net for pin, net in pins if pin not in OUTPUT_PINS and pin not in CLOCK_PINS and net]
        for pin, net in pins:
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    if not cells:
        fail(f"no cells in {path}")
    owner = dict(units)
    for name in sorted(units):
        stack = list(cells.get(name, []))
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in owner:
                continue
            owner[source] = units[name]
            stack.extend(cells[source])
    return owner, set(cells)


def classify(name, cell):
    if cell.startswith("fake"):
        return "macro"
    if PHYSICAL.match(name):
        return "physical"
    if CLOCK_TREE.search(name) or "clock_mux." in name:
        return "clock tree"
    if HOLD_BUFFER.match(name):
        return "hold buffer"
    if REGISTER.match(cell):
        return "register"
    return "logic"


# Text columns are aligned left and numbers right, each header as its column.
def table(lines, title, header, rows, widths):
    numeric = [isinstance(value, (int, float)) for value in rows[0]] if rows else [False] * len(header)
    lines.append(title)
    lines.append(" ".join(f"{text:>{width}}" if number else f"{text:{width}}"
                          for text, width, number in zip(header, widths, numeric)).rstrip())
    for row in rows:
        cells = []
        for value, width in zip(row, widths):
            if isinstance(value, float):
                cells.append(f"{value:{width}.3f}")
            elif isinstance(value, int):
                cells.append(f"{value:{width}}")
            else:
                cells.append(f"{value:{width}}")
        lines.append(" ".join(cells).rstrip())
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off report by group, unit, macro type and cell "
                                                 "class, with the savings that clock gates would give at the "
                                                 "workload's activity.")
    parser.add_argument("folder", help="the sign-off command's output folder of the power check")
    parser.add_argument("--netlist", help="netlist of the layout; default: layout/final.v in the folder")
    parser.add_argument("--top", default="ulrx", help="the block's top module, which holds the registers outside any unit")
    parser.add_argument("--limits", default="signoff/ulrx.limits.toml", help="holds power.macro_mw")
    parser.add_argument("--activity", help="shares from the activity count, for the gating estimate")
    parser.add_argument("--busy", type=float, default=0.5, help="share of loaded cycles above which a bank stays ungated")
    parser.add_argument("--minimum-bank", type=int, default=8)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    figures = read_figures(args.folder)
    instances = read_instances(args.folder)
    if not os.path.isfile(args.limits):
        fail(f"{args.limits} does not exist")
    with open(args.limits, "rb") as handle:
        fixed = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # CLASSES AND UNITS
    classes = {name: classify(name, values[0]) for name, values in instances.items()}
    anchors = {name: unit_of(top_instance(name, args.top)) for name, kind in classes.items() if kind in ("register", "macro")}
    owner, netlist_cells = attribute_logic(args.netlist or os.path.join(args.folder, "layout", "final.v"), anchors)
    unmatched = [name for name, kind in classes.items() if kind != "physical" and name not in netlist_cells]
    if unmatched:
        fail(f"{len(unmatched)} instances with power are not in the netlist, such as {unmatched[0]}")

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_macro = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classes[name]
        entry = by_class[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
        if kind == "macro":
            if cell not in fixed:
                fail(f"{cell} has no power.macro_mw in {args.limits}")
            macro = by_macro[cell]
            macro[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                macro[index] += value
            total += fixed[cell]
        if kind in ("register", "macro", "logic"):
            unit = owner.get(name, "ports and other")
            by_unit[unit][kind] += total
            by_unit[unit][kind + " cells"] += 1
            by_unit[unit]["total"] += total

    fixed_mw = sum(fixed[cell] * entry[0] for cell, entry in by_macro.items())
    summed = sum(entry[4] for entry in by_class.values()) + fixed_mw
    if abs(summed - figures["power_mw"]) > 0.002 * figures["power_mw"]:
        fail(f"the instances and the macros' fixed power add up to {summed:.2f} mW, the report says "
             f"{figures['power_mw']:.2f} mW")

    lines = [f"Power of the layout at TT on the workload ({figures['workload_ns']:.0f} ns): "
             f"{figures['power_mw']:.2f} mW, {figures['workload_energy_nj']:.0f} nJ.", ""]
    table(lines, "BY GROUP", ["group", "mW", "share"],
          [(name, figures[f"{name}_power_mw"], figures[f"{name}_power_mw"] / figures["power_mw"])
           for name in GROUPS + COMPONENTS], [14, 9, 7])

    rows = [(kind, entry[0], entry[1], entry[2], entry[3], entry[4])
            for kind, entry in sorted(by_class.items(), key=lambda item: -item[1][4])]
    rows.append(("macro fixed", sum(entry[0] for entry in by_macro.values()), 0.0, 0.0, 0.0, fixed_mw))
    rows.append(("total", sum(row[1] for row in rows[:-1]), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 sum(row[4] for row in rows), summed))
    table(lines, "BY CELL CLASS", ["class", "cells", "internal", "switching", "leakage", "total mW"], rows,
          [14, 8, 9, 9, 9, 9])

    rows = [(cell, entry[0], entry[1], entry[2], entry[3], fixed[cell] * entry[0], entry[4] + fixed[cell] * entry[0],
             entry[1] / entry[0]) for cell, entry in sorted(by_macro.items())]
    table(lines, "BY MACRO TYPE", ["macro", "count", "internal", "switching", "leakage", "fixed", "total mW",
                                   "internal each"], rows, [20, 6, 9, 9, 9, 7, 9, 13])

    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        rows.append((unit, entry["register cells"], float(entry["register"]), entry["logic cells"], float(entry["logic"]),
                     entry["macro cells"], float(entry["macro"]), entry["total"]))
    rows.append(("total", *(sum(row[index] for row in rows) for index in range(1, 8))))
    table(lines, "BY UNIT (macros with their fixed power; clock tree and hold buffers apart)",
          ["unit", "flops", "mW", "gates", "mW", "macros", "mW", "total mW"], rows, [26, 6, 8, 7, 8, 6, 8, 9])

    # CLOCK POWER OF ONE FLOP
    # A flop whose output never switches spends only its clock pin's power, so the median of those is the
    # clock power that a closed gate saves per flop and cycle.
    idle = [values[1] for name, values in instances.items() if classes[name] == "register" and values[2] < 1e-7]
    if not idle:
        fail("no flop whose output never switches")
    flop_clock_mw = statistics.median(idle)
    flops = by_class["register"]
    lines.append(f"Clock power of a flop whose output never switches: median {flop_clock_mw * 1000:.3f} uW over {len(idle)} "
                 f"flops; mean power of all {flops[0]} flops {flops[4] / flops[0] * 1000:.3f} uW.")
    lines.append("")

    if args.activity:
        estimate_gating(lines, args, instances, classes, flop_clock_mw)

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")


# GATING ESTIMATE
# A closed gate saves a macro's clock pin or a bank's flop clock power in each idle cycle. A bank gate
# costs about one flop's clock power of its own, which is subtracted.
def estimate_gating(lines, args, instances, classes, flop_clock_mw):
    with open_file(args.activity) as handle:
        shares = json.load(handle)
    pins = [values[1] for name, values in instances.items() if values[0].startswith("fakeram")]
    if not pins:
        fail("no single-port macro in instances.tsv")
    pin_mw = statistics.median(pins)
    lines.append(f"Clock pin power of a macro on core_clk: median internal power of the single-port macros, "
                 f"{pin_mw:.3f} mW.")
    lines.append("")

    rows = []
    saved = collections.Counter()
    for macro in shares["macros"]:
        if macro["instance"] not in instances:
            fail(f"{macro['instance']} is not in instances.tsv")
        gate = macro["clock"] == "core_clk" and macro["share"] < args.busy
        saving = pin_mw * (1.0 - macro["share"]) if gate else 0.0
        saved[macro["macro"]] += saving
        rows.append((f"{macro['instance']} {macro['clock_pin']}", macro["clock"], macro["share"],
                     "gate" if gate else "keep", saving))
    rows.append(("total", "", "", "", sum(saved.values())))
    table(lines, "MACRO CLOCK GATES", ["pin", "clock", "busy", "", "saves mW"], rows, [50, 10, 6, 4, 9])

    rows = []
    kept = []
    total = collections.Counter()
    for bank in shares["banks"]:
        if bank["width"] < args.minimum_bank:
            continue
        registers = ", ".join(sorted(name.removeprefix(bank["instance"] + ".") for name in bank["registers"]))
        if bank["clock"] != "core_clk" or bank["share"] >= args.busy:
            kept.append((bank["signal"], bank["instance"], bank["width"], bank["share"], registers))
            continue
        saving = flop_clock_mw * (bank["width"] * (1.0 - bank["share"]) - 1.0)
        unit = unit_of(bank["instance"])
        total[unit] += saving
        total[unit + " banks"] += 1
        total[unit + " flops"] += bank["width"]
    for unit in sorted({key for key in total if not key.endswith((" banks", " flops"))}, key=lambda key: -total[key]):
        rows.append((unit, total[unit + " banks"], total[unit + " flops"], total[unit]))
    rows.append(("total", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows)))
    table(lines, f"BANK CLOCK GATES (banks of {args.minimum_bank} flops or more on core_clk, busy below {args.busy})",
          ["unit", "banks", "flops", "saves mW"], rows, [26, 6, 6, 9])
    table(lines, f"BANKS THAT STAY UNGATED (busy {args.busy} or more)", ["bank", "instance", "width", "busy", "registers"],
          kept, [9, 26, 5, 6, 0])


if __name__ == "__main__":
    main()
