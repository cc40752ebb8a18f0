#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "H", "L", "CON", "SN"}


def fail(message):
    sys.exit(f"xcheck_netlist_bad: {message}")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist whose out_valid register has no reset from a good one.")
    parser.add_argument("netlist")
    parser.add_argument("out", help="netlist to write")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # NETS AND DRIVERS
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        pins = dict(CONNECTION.findall(match.group(3)))
        cells[match.group(2)] = (match.group(1), pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = match.group(2)
    flops = [name for name, (cell, _, _) in cells.items() if cell.startswith("SDF") and "u_output.out_valid$" in name]
    sync = [name for name, (cell, _, _) in cells.items() if "u_core_reset_sync.stage_out" in name]
    if len(flops) != 1 or len(sync) != 1:
        fail(f"found {len(flops)} out_valid registers and {len(sync)} core reset synchronizer outputs")
    reset = cells[sync[0]][1]["QN"]

    # RESET INPUTS OF THE D CONE
    # An input traced through buffers and inverters to the synchronizer's output carries the reset.
    # The gates in front of D are searched nearest first, and the reset inputs of the first gate that
    # has any are left open, so they float and the register has no defined value after reset.
    def reset_pins(pins):
        found = []
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            while net != reset and net in driver and cells[driver[net]][0].startswith(("BUF", "HB", "INV")):
                net = cells[driver[net]][1]["A"]
            if net == reset:
                found.append(pin)
        return found

    queue = [cells[flops[0]][1]["D"]]
    seen = set()
    gate = None
    cuts = []
    while queue and not cuts:
        net = queue.pop(0)
        source = driver.get(net)
        if source is None or source in seen or cells[source][0].startswith(("SDF", "DFF", "ICG")):
            continue
        seen.add(source)
        gate = source
        cuts = reset_pins(cells[source][1])
        queue.extend(net for pin, net in cells[source][1].items() if pin not in OUTPUT_PINS)
    if not cuts:
        fail("no gate in front of the out_valid register has an input from the core reset")
    cell, pins, match = cells[gate]

    body = match.group(3)
    for pin in cuts:
        body = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}()", body, count=1)
        print(f"{gate} ({cell}) pin {pin} left open")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(3)] + body + text[match.end(3):])


if __name__ == "__main__":
    main()
