#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from netlist_delays import add_delays, read_delays

LANE_CHAINS = 4
CHAINS = 16
CLOCK_PORTS = ["core_clk", "lane_rclk0", "lane_rclk1", "lane_rclk2", "lane_rclk3"]
PATTERN_BITS = 64
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;)", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?);", re.M)


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


# CELL MODELS
# Output pins of every cell and macro, from their simulation models, in either port style.
def model_outputs(paths):
    outputs = {}
    for path in paths:
        # Comments go first: a comment that speaks of "the output" would otherwise make the words
        # after it outputs, up to the next semicolon (an SRAM model's enable pin, seen on ulrx10).
        text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", read(path)), flags=re.S)
        for match in MODULE.finditer(text):
            names = set()
            for declaration in OUTPUT.findall(match.group(2)):
                declaration = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration)
                names.update(re.findall(r"[A-Za-z_]\w*", declaration))
            outputs[match.group(1)] = names
    return outputs


def rename_cell(cell, renames):
    for pattern, replacement in renames:
        cell = re.sub(pattern, replacement, cell)
    return cell


# NETLIST
class Netlist:
    def __init__(self, text, outputs, renames):
        modules = list(MODULE.finditer(text))
        if len(modules) != 1:
            fail(f"expected one flat module, found {len(modules)}")
        self.top = modules[0].group(1)
        body = modules[0].group(2)
        self.inputs = set()
        self.outputs = set()
        for port in PORT.finditer(body):
            names = [name.strip() for name in port.group(5).split(",")]
            for name in names:
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if port.group(1) == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        unknown = set()
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), match.group(2).strip()
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            if not match.group(3).strip():
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            model = rename_cell(cell, renames)
            if model not in outputs:
                unknown.add(cell)
                continue
            self.cells[name] = (model, pins)
            for pin, net in pins.items():
                if pin in outputs[model] and net:
                    self.driver[net] = (name, pin)
        if unknown:
            fail(f"no simulation model for {', '.join(sorted(unknown))}")
        self.domain_cache = {}

    # Clock ports that reach a net, back through every cell but a clock gate's enable; scan_clk
    # and scan_mode are left out, since every root mux passes scan_clk in shift.
    def clock_domain(self, start):
        if start in self.domain_cache:
            return self.domain_cache[start]
        found = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in CLOCK_PORTS:
                found.add(net)
                continue
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            model, pins = self.cells[name]
            if model.startswith("ICG"):
                stack.append(pins["CLK"])
            elif not model.startswith(("DFF", "SDF")):
                stack.extend(value for pin, value in pins.items() if value != net)
        self.domain_cache[start] = frozenset(found)
        return self.domain_cache[start]


def is_buffer(model):
    return model.startswith(("BUF", "HB"))


def is_inverter(model):
    return model.startswith(("INV", "CKINV"))


# CHAIN TRACE
# Walks back from scan_out[i] to a scan_in port: through buffers and inverters to a scan flop's
# output, then on from that flop's SI pin.
def trace_chain(netlist, index):
    errors = []
    flops = []
    inversions = 0
    net = f"scan_out[{index}]"
    if net not in netlist.outputs:
        return flops, 0, [f"port {net} is missing"]
    visited = set()
    while True:
        if net in netlist.inputs:
            if net != f"scan_in[{index}]":
                errors.append(f"starts at {net}, not at scan_in[{index}]")
            break
        if net not in netlist.driver:
            errors.append(f"net {net} has no driver")
            break
        name, pin = netlist.driver[net]
        if name in visited:
            errors.append(f"loops back to {name}")
            break
        visited.add(name)
        model, pins = netlist.cells[name]
        if is_buffer(model):
            net = pins["A"]
        elif is_inverter(model):
            inversions += 1
            net = pins["A"]
        elif model.startswith("SDF") and "SI" in pins:
            flops.append(name)
            if pin == "QN":
                inversions += 1
            net = pins["SI"]
        else:
            errors.append(f"passes through {model} {name} (pin {pin})")
            break
    flops.reverse()
    return flops, inversions % 2, errors


# The scan enable pin must follow scan_en through buffers and pairs of inverters.
def scan_enable_of(netlist, name):
    net = netlist.cells[name][1].get("SE", "")
    inversions = 0
    while net in netlist.driver:
        driver, _ = netlist.driver[net]
        model, pins = netlist.cells[driver]
        if is_inverter(model):
            inversions += 1
        elif not is_buffer(model):
            return f"{model} {driver}"
        net = pins["A"]
    return net if inversions % 2 == 0 else f"inverted {net}"


def check_chain(netlist, index, flops, errors):
    if not flops and not errors:
        errors.append("holds no flop")
    expected = f"lane_rclk{index}" if index < LANE_CHAINS else "core_clk"
    for name in flops:
        domain = netlist.clock_domain(netlist.cells[name][1].get("CLK", ""))
        if domain != {expected}:
            clocks = ", ".join(sorted(domain)) or "no clock"
            errors.append(f"flop {name} is on {clocks}, not on {expected} alone")
            break
    for name in flops:
        enable = scan_enable_of(netlist, name)
        if enable != "scan_en":
            errors.append(f"flop {name} takes its scan enable from {enable}, not scan_en")
            break
    if flops and "stage_meta" in flops[-1]:
        errors.append(f"ends on the synchronizer first stage {flops[-1]}")


# TESTBENCH
def write_chain_table(path, top, lengths, inversions):
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py from the traced netlist\n")
        handle.write(f"`define SCAN_TOP {top}\n")
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write(f"localparam int PATTERN_BITS = {PATTERN_BITS};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam logic [CHAINS-1:0] CHAIN_INVERTS = "
                     f"{CHAINS}'b{''.join(str(bit) for bit in reversed(inversions))};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--rename", action="append", default=[], metavar="PATTERN=CELL",
                        help="cell names that simulate as another model, such as other threshold voltages")
    parser.add_argument("--delays", metavar="CONFIG", help="table whose [sim] delay_ps the netlist's cells take")
    parser.add_argument("--list", required=True, help="file list that the simulator command reads")
    parser.add_argument("--timeout", type=int, default=100)
    args = parser.parse_args()

    renames = [tuple(rule.split("=", 1)) for rule in args.rename]
    command = os.environ.get("SCAN_SHIFT_COMMAND", "")
    if not command:
        fail("SCAN_SHIFT_COMMAND, the simulator command, is not set")
    read(args.bench)
    os.makedirs(args.out, exist_ok=True)

    text = read(args.netlist)
    netlist = Netlist(text, model_outputs(args.models), renames)

    # Trace and check every chain
    lengths = []
    inversions = []
    failed = False
    chained = set()
    for index in range(CHAINS):
        flops, inverts, errors = trace_chain(netlist, index)
        check_chain(netlist, index, flops, errors)
        chained.update(flops)
        lengths.append(len(flops))
        inversions.append(inverts)
        clock = f"lane_rclk{index}" if index < LANE_CHAINS else "core_clk"
        state = "FAIL" if errors else "traced"
        print(f"chain {index:2d} {clock:10s} length {len(flops):5d} inverts {inverts} {state}")
        for error in errors:
            print(f"    {error}")
        failed |= bool(errors)
    scan_flops = [name for name, (model, pins) in netlist.cells.items() if model.startswith("SDF")]
    left = [name for name in scan_flops if name not in chained]
    print(f"scan flops: {len(scan_flops)}, on chains: {len(chained)}")
    if left:
        print(f"    {len(left)} scan flops on no chain, such as {left[0]}")
        failed = True
    if failed:
        fail("chain trace")

    # Simulation copy of the netlist, with every cell named as its model, cells without
    # connections, such as taps, left out and cells with a delay wrapped
    copy = os.path.join(args.out, "netlist.v")
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)
    text = re.sub(r"^(\s*)([A-Za-z_]\w*)(?=\s)", lambda match: match.group(1) + rename_cell(match.group(2), renames),
                  text, flags=re.M)
    netlist_files = [copy]
    if args.delays:
        wrappers = os.path.join(args.out, "netlist_delays.v")
        text = add_delays(text, read_delays(args.delays), args.models, wrappers)
        netlist_files.insert(0, wrappers)
    with open(copy, "w") as handle:
        handle.write(text)
    write_chain_table(os.path.join(args.out, "scan_chains.svh"), netlist.top, lengths, inversions)
    with open(args.list, "w") as handle:
        handle.write(f"+incdir+{args.out}\n")
        for path in args.models + netlist_files + [args.bench]:
            handle.write(path + "\n")

    # Shift
    log = os.path.join(args.out, "simulation.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = read(log)
    for line in output.splitlines():
        if line.startswith(("CHAIN", "SCAN SHIFT")):
            print(line)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in output or "FAIL" in output:
        if "SCAN SHIFT" not in output:
            print("\n".join(output.splitlines()[-20:]))
        fail(f"simulation (exit {result.returncode}, log {log})")
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
