#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Output pins of the ASAP7 cells and SRAM macros; all other pins are inputs.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def top_instance(name):
    parts = name.lstrip("\\").split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return "ulrx"


def unit_of(instance):
    return re.sub(r"\[\d+\]", "[N]", instance)


def main():
    parser = argparse.ArgumentParser(description="cells of a flat netlist by top-level instance")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = {}
    driver = {}
    flop_outputs = set()
    for cell_type, name, body in INSTANCE.findall(text):
        if cell_type in ("module", "input", "output", "wire"):
            continue
        pins = CONNECTION.findall(body)
        inputs = [net for pin, net in pins if pin not in OUTPUT_PINS and net]
        for pin, net in pins:
            if pin in OUTPUT_PINS and net:
                driver[net] = name
            if pin == "QN" and net and cell_type.startswith(("DFF", "SDF")):
                flop_outputs.add(net)
        sequential = cell_type.startswith(("DFF", "SDF", "fake", "ICG", "DHL", "DLL"))
        cells[name] = (cell_type, inputs, sequential)
    if not cells:
        sys.exit(f"cell_counts: no cells in {arguments.netlist}")

    # A clock gate that synthesis added has no unit in its name, so it goes to the unit of the first
    # register, in name order, that it clocks.
    readers = collections.defaultdict(list)
    for name, (cell_type, inputs, sequential) in cells.items():
        for net in inputs:
            readers[net].append(name)
    gate_unit = {}
    for name, (cell_type, _, _) in cells.items():
        if cell_type.startswith("ICG") and top_instance(name) == "ulrx":
            clocked = sorted(reader for net, gate in driver.items() if gate == name for reader in readers[net])
            if clocked:
                gate_unit[name] = top_instance(clocked[0])

    # Each gate goes to the unit of the first register or macro, in name order, whose inputs it drives.
    owner = {}
    for name in sorted(cells):
        cell_type, inputs, sequential = cells[name]
        if not sequential:
            continue
        unit = gate_unit.get(name, top_instance(name))
        owner[name] = unit
        stack = list(inputs)
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in owner or cells[source][2]:
                continue
            owner[source] = unit
            stack.extend(cells[source][1])

    counts = collections.Counter()
    for name in cells:
        counts[owner.get(name, "ports and other")] += 1
    units = collections.Counter()
    for instance, count in counts.items():
        units[unit_of(instance)] += count

    print(f"{'instance':48} {'cells':>8}")
    for instance, count in sorted(counts.items()):
        print(f"{instance:48} {count:8}")
    print()
    print(f"{'unit':48} {'cells':>8}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:48} {count:8}")
    print(f"{'total':48} {sum(counts.values()):8}")

    # Registers keep their polarity, so a register read as Q takes an inverter behind its QN.
    flops = sum(1 for cell_type, _, _ in cells.values() if cell_type.startswith(("DFF", "SDF")))
    gates = sum(1 for cell_type, _, _ in cells.values() if cell_type.startswith("ICG"))
    inverters = sum(1 for cell_type, inputs, _ in cells.values()
                    if cell_type.startswith("INV") and inputs and inputs[0] in flop_outputs)
    print()
    print(f"{'flops':48} {flops:8}")
    print(f"{'clock gates':48} {gates:8}")
    print(f"{'inverters behind a flop output':48} {inverters:8}")


if __name__ == "__main__":
    main()
