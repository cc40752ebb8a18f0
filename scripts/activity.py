#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import signal
import subprocess
import sys

PROBE_MODULE = "ulrx_activity_probe"
PROBE_INSTANCE = "u_activity_probe"
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
ALWAYS_LOADED = ("$dff", "$sdff")
ENABLED = ("$dffe", "$sdffe", "$sdffce")
DIRECTION = re.compile(r"(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(\[[^\]]*\])?\s*(.*)$")

# Access pins of each macro kind, by the clock pin that samples them.
MACRO_PORTS = {
    "fakeram": [("clk", "ce_in", "we_in")],
    "fakeregfile": [("wclk", "wen_in", None), ("rclk", "ren_in", None)],
}


def fail(message):
    print(f"activity: FAIL: {message}")
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        return json.load(handle)


def top_instance(name, top):
    parts = name.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return top


def unit_of(instance):
    return re.sub(r"\[\d+\]", "[N]", instance)


# The index in the source of bit number position of a wire.
def bit_index(net, position):
    offset = net.get("offset", 0)
    return offset + len(net["bits"]) - 1 - position if net.get("upto", 0) else offset + position


# ELABORATION
# The RTL is read flat, with the macros and kit cells as black boxes, and written back as a
# simulation netlist that keeps the internal names, so that the probe can reach every enable.
def elaborate(args):
    design = read_json(args.design)
    sources = design["files"]
    missing = [path for path in args.models + sources if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)
    stand_ins = os.path.join(args.out, "stand_ins.v")
    boxes = write_stand_ins(args.models, stand_ins)
    read = " ".join(f"--blackboxed-module {box}" for box in boxes) + f" {stand_ins} " + " ".join(sources)
    netlist_json = os.path.join(args.out, "netlist.json")
    netlist = os.path.join(args.out, "netlist.v")
    script = os.path.join(args.out, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top {design['top']} {read}\n")
        handle.write(f"script {args.script}\n")
        handle.write(f"write_json {netlist_json}\n")
        handle.write(f"write_verilog -norename -noattr {netlist}\n")
    run_yosys(script, os.path.join(args.out, "elaborate.log"))

    # A second reading keeps the hierarchy, only to tell which module each instance is.
    hierarchy_json = os.path.join(args.out, "hierarchy.json")
    script = os.path.join(args.out, "hierarchy.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --keep-hierarchy --top {design['top']} {read}\n")
        handle.write(f"write_json {hierarchy_json}\n")
    run_yosys(script, os.path.join(args.out, "hierarchy.log"))
    modules = {"": design["top"]}
    for name in read_json(hierarchy_json)["modules"]:
        match = re.match(rf"(\w+)\${re.escape(design['top'])}\.(.+)$", name)
        if match:
            modules[match.group(2)] = match.group(1)
    if len(modules) < 2:
        fail(f"no instance found in {hierarchy_json}")
    return design, read_json(netlist_json), modules


# STAND-INS
# Yosys reads every model as its ports alone. The kit's sequential models do not parse there (edge
# paths in ifnone specify entries, and primitives that the other kit files define again), while the
# simulation takes the models themselves.
def write_stand_ins(models, path):
    modules = {}
    for model in models:
        with open(model) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            if name in modules:
                continue
            if re.match(r"\s*(input|output|inout)\b", header):
                declarations = header.split(",")
            else:
                declarations = []
                for statement in re.findall(r"\b(?:input|output|inout)\b[^;]*", body):
                    declarations += statement.split(",")
            ports = []
            direction = None
            for declaration in declarations:
                declaration = " ".join(declaration.split())
                found = DIRECTION.match(declaration)
                if found:
                    direction, width, port = found.group(1), found.group(2) or "", found.group(3)
                else:
                    port = declaration
                if direction is None or not re.fullmatch(r"[A-Za-z_]\w*", port):
                    fail(f"port declaration '{declaration}' of {name} in {model} does not parse")
                ports.append((direction, width, port))
            if not ports:
                fail(f"{name} in {model} declares no port")
            modules[name] = ports
    if not modules:
        fail(f"no module in {', '.join(models)}")
    with open(path, "w") as handle:
        for name, ports in modules.items():
            handle.write(f"module {name} (" + ", ".join(port for _, _, port in ports) + ");\n")
            for direction, width, port in ports:
                handle.write(f"  {direction} {width + ' ' if width else ''}{port};\n")
            handle.write("endmodule\n\n")
    return list(modules)


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"elaboration failed, see {log}")


class Design:
    def __init__(self, netlist, top, modules):
        self.top = top
        self.modules = modules
        if top not in netlist["modules"]:
            fail(f"no module {top} in the elaborated netlist")
        module = netlist["modules"][top]
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, net))
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.sources = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = (name, cell)

    # A bit as the probe names it: an upward reference to a wire of the flat module.
    def reference(self, bit, top):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit not in self.names:
            fail(f"net bit {bit} has no name")
        name, position, net = min(self.names[bit], key=lambda entry: (entry[2].get("hide_name", 0), len(entry[0])))
        if len(net["bits"]) == 1 and net.get("offset", 0) == 0:
            return f"{top}.\\{name} "
        return f"{top}.\\{name} [{bit_index(net, position)}]"

    # The register that a flop bit belongs to is the deepest name of its output in an instance of the
    # module that the flop's source file holds. A memory's read register has only the memory's name, in
    # its cell's name.
    def register(self, bit, source, cell_name, position):
        candidates = [entry for entry in self.names.get(bit, []) if not entry[2].get("hide_name", 0)]
        if not candidates:
            if cell_name.startswith("$auto"):
                fail(f"flop {cell_name} has no name")
            return cell_name.lstrip("$\\"), position
        module = self.module_of_source(source)
        own = [entry for entry in candidates if self.module_of_instance(entry[0]) == module]
        name, index, net = max(own or candidates, key=lambda entry: (entry[0].count("."), -len(entry[0])))
        return name, bit_index(net, index)

    def module_of_source(self, source):
        path = source.split(":")[0]
        if path not in self.sources:
            text = open(path).read() if os.path.isfile(path) else ""
            self.sources[path] = MODULE.findall(text)[:1]
        return self.sources[path][0] if self.sources[path] else None

    # Generate scopes below an instance belong to its module.
    def module_of_instance(self, name):
        parts = name.split(".")[:-1]
        while parts and ".".join(parts) not in self.modules:
            parts.pop()
        return self.modules[".".join(parts)]

    # Clocks are the top's clock ports, directly, through their root mux or through clock gates. The
    # gates passed on the way are returned with the port, nearest the sink first.
    def clock(self, bit):
        gates = []
        start = bit
        while bit not in self.ports:
            driver = self.drivers.get(bit)
            kind = driver[1]["type"] if driver else ""
            if kind.startswith("AO22"):
                bit = driver[1]["connections"]["A1"][0]
            elif kind.startswith("ICG"):
                gates.append(driver[0])
                bit = driver[1]["connections"]["CLK"][0]
            else:
                fail(f"clock net {self.reference(start, self.top)} traces to no clock port, root mux or clock gate")
        return self.ports[bit], gates


def polarity(cell, parameter):
    return int(str(cell["parameters"].get(parameter, "1")), 2) & 1


def build_probe(args):
    design, netlist, modules = elaborate(args)
    top = design["top"]
    view = Design(netlist, top, modules)

    # REGISTERS
    clocks = {}
    banks = {}
    always = collections.defaultdict(lambda: collections.defaultdict(list))
    flops = collections.Counter()
    for name, cell in sorted(view.cells.items()):
        kind = cell["type"]
        if "dff" not in kind and "dlatch" not in kind and not kind.startswith("$ff"):
            continue
        if kind not in ALWAYS_LOADED + ENABLED:
            fail(f"{name} is a {kind}, which the count does not know")
        if not polarity(cell, "CLK_POLARITY"):
            fail(f"{name} samples on the falling edge")
        clock_bit = cell["connections"]["CLK"][0]
        clock, gates = view.clock(clock_bit)
        if gates:
            fail(f"{name} is clocked through the clock gate {gates[0]}, which the register count does not follow")
        clocks[clock] = view.reference(clock_bit, top)
        condition = None
        if kind in ENABLED:
            enable = view.reference(cell["connections"]["EN"][0], top)
            terms = [enable if polarity(cell, "EN_POLARITY") else f"!{enable}"]
            if kind == "$sdffe":
                reset = view.reference(cell["connections"]["SRST"][0], top)
                terms.append(reset if polarity(cell, "SRST_POLARITY") else f"!{reset}")
            condition = " || ".join(terms)
        for position, bit in enumerate(cell["connections"]["Q"]):
            register, index = view.register(bit, cell["attributes"].get("src", ""), name, position)
            instance = top_instance(register, top)
            flops[instance] += 1
            if condition is None:
                always[(instance, clock)][register].append(index)
                continue
            banks.setdefault((instance, clock, condition), collections.defaultdict(list))[register].append(index)
    if not banks:
        fail("no register with a load enable found")

    # CLOCK GATES
    # A gate is open at a rising edge of its clock when its enable or test enable was high just before.
    gates = {}
    for name, cell in sorted(view.cells.items()):
        if not cell["type"].startswith("ICG"):
            continue
        connections = cell["connections"]
        clock, outer = view.clock(connections["CLK"][0])
        if outer:
            fail(f"{name} is clocked through the clock gate {outer[0]}, which the count does not follow")
        gates[name] = {
            "instance": name,
            "cell": cell["type"],
            "clock": clock,
            "condition": f"{view.reference(connections['ENA'][0], top)} || {view.reference(connections['SE'][0], top)}",
            "output": view.reference(connections["GCLK"][0], top),
            "pins": [],
        }

    # MACROS
    # A port behind a gate is counted at the edges of the clock ahead of the gate, and it is accessed
    # only when the gate is open too.
    macros = []
    for name, cell in sorted(view.cells.items()):
        kind = cell["type"]
        family = next((family for family in MACRO_PORTS if kind.startswith(family)), None)
        if family is None:
            continue
        for clock_pin, access_pin, write_pin in MACRO_PORTS[family]:
            connections = cell["connections"]
            if clock_pin not in connections or access_pin not in connections:
                fail(f"{name} ({kind}) has no {clock_pin} or {access_pin} pin")
            clock, through = view.clock(connections[clock_pin][0])
            if len(through) > 1:
                fail(f"{name} {clock_pin} is clocked through {len(through)} clock gates, which the count does not follow")
            gate = through[0] if through else None
            if gate:
                gates[gate]["pins"].append(f"{name}.{clock_pin}")
            macros.append({
                "instance": name,
                "macro": kind,
                "clock_pin": clock_pin,
                "access_pin": access_pin,
                "write_pin": write_pin,
                "clock": clock,
                "gate": gate,
            })
    if not macros:
        fail("no SRAM macro found")

    # PROBE
    # Every signal is a load, access or open condition, active high, or a clock. The gated clocks are
    # recorded as well, to count the edges that the gates pass.
    signals = {}
    lines = [f"module {PROBE_MODULE};", "  string path;"]
    for clock, reference in sorted(clocks.items()):
        wire = f"clock_{clock}"
        signals[wire] = clock
        lines.append(f"  wire {wire} = {reference};")
    bank_list = []
    for number, ((instance, clock, condition), registers) in enumerate(sorted(banks.items())):
        wire = f"bank_{number:04d}"
        signals[wire] = clock
        lines.append(f"  wire {wire} = {condition};")
        bank_list.append({"signal": wire, "instance": instance, "clock": clock, "width": bits(registers),
                          "registers": dict(sorted(registers.items())), "condition": condition})
    gate_list = list(gates.values())
    for number, gate in enumerate(gate_list):
        gate["signal"] = f"gate_{number:02d}_open"
        gate["pulse_signal"] = f"gate_{number:02d}_clock"
        signals[gate["signal"]] = gate["clock"]
        lines.append(f"  wire {gate['signal']} = {gate['condition']};")
        lines.append(f"  wire {gate['pulse_signal']} = {gate['output']};")
    for number, macro in enumerate(macros):
        path = f"{top}.\\{macro['instance']} "
        access = f"{path}.{macro['access_pin']}"
        if macro["gate"]:
            access = f"{access} && ({gates[macro['gate']]['condition']})"
        wire = f"macro_{number:02d}_access"
        signals[wire] = macro["clock"]
        macro["signal"] = wire
        lines.append(f"  wire {wire} = {access};")
        if macro["write_pin"]:
            macro["write_signal"] = f"macro_{number:02d}_write"
            signals[macro["write_signal"]] = macro["clock"]
            lines.append(f"  wire {macro['write_signal']} = {access} && {path}.{macro['write_pin']};")
    lines += [
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"activity_vcd=%s\", path))",
        "      path = \"activity.vcd\";",
        "    $dumpfile(path);",
        f"    $dumpvars(1, {PROBE_MODULE});",
        "  end",
        "",
        "endmodule",
        "",
        f"bind {top} {PROBE_MODULE} {PROBE_INSTANCE} ();",
    ]
    with open(os.path.join(args.out, "probe.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    always_list = [{"instance": instance, "clock": clock, "registers": dict(sorted(registers.items()))}
                   for (instance, clock), registers in sorted(always.items())]
    with open(os.path.join(args.out, "banks.json"), "w") as handle:
        json.dump({"signals": signals, "banks": bank_list, "always": always_list, "macros": macros,
                   "gates": gate_list, "flops": dict(sorted(flops.items()))}, handle, indent=1)
    return design


# SIMULATION
# The workload run of the bench on the elaborated netlist, with the probe bound in.
def simulate(args, design):
    command = os.environ.get("ACTIVITY_COMMAND", "")
    if "{list}" not in command:
        fail("ACTIVITY_COMMAND, the simulator command with {list}, is not set")
    runs = design["bench"]["plusargs"]
    run = next((arguments for arguments in runs if "workload" in arguments), runs[0])
    period = design["clocks"][0]["period_ns"]
    vcd = os.path.join(args.out, "workload.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(args.models + [os.path.join(args.out, "netlist.v"), os.path.join(args.out, "probe.sv")]
                               + design["bench"]["files"]) + "\n")
    full = f"{command.replace('{list}', file_list)} {run} +period_ns={period} +activity_vcd={vcd}"
    log = os.path.join(args.out, "workload.log")
    with open(log, "w") as handle:
        handle.write(full + "\n")
        handle.flush()
        process = subprocess.Popen(full, shell=True, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            fail(f"the workload run took more than {args.timeout} s")
    with open(log) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.startswith("BENCH")]
    if process.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or any("FAIL" in line for line in lines):
        print(text[-3000:])
        fail(f"the workload run on the elaborated netlist did not pass, see {log}")
    return vcd, log, f"{run} +period_ns={period}"


# VCD
# Each signal holds its value from the time step in which it changes, so a flop that samples at a
# rising edge sees the value from before that step. Counts run per interval between changes. Pulses
# are the rising edges of the gated clocks.
def count_edges(vcd, signals, pulsed):
    if not os.path.isfile(vcd):
        fail(f"{vcd} does not exist")
    codes = collections.defaultdict(list)
    scope = []
    with open(vcd) as handle:
        tokens = []
        for line in handle:
            tokens += line.split()
            if "$enddefinitions" in tokens:
                break
        else:
            fail(f"{vcd} has no $enddefinitions")
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "$scope":
                scope.append(tokens[position + 2])
            elif token == "$upscope":
                scope.pop()
            elif token == "$var":
                code, name = tokens[position + 3], tokens[position + 4]
                if scope and scope[-1] == PROBE_INSTANCE and (name in signals or name in pulsed):
                    codes[code].append(name)
            position += 1
        found = {name for names in codes.values() for name in names}
        missing = sorted(set(signals).union(pulsed) - found)
        if missing:
            fail(f"{len(missing)} of the probe's signals not in {vcd}: {', '.join(missing[:8])}")

        clock_codes = {code for code, names in codes.items() if any(name.startswith("clock_") for name in names)}
        clock_of = {name: f"clock_{clock}" for name, clock in signals.items()}
        edges = collections.Counter()
        value = {name: "x" for name in signals}
        since = {name: 0 for name in signals}
        ones = collections.Counter()
        unknown = collections.Counter()
        pulses = collections.Counter()
        level = {name: "x" for name in pulsed}

        def close(name, new):
            old = value[name]
            if old == new:
                return
            held = edges[clock_of[name]] - since[name]
            if old == "1":
                ones[name] += held
            elif old != "0":
                unknown[name] += held
            since[name] = edges[clock_of[name]]
            value[name] = new

        def step(changes):
            for code, new in changes:
                if code in clock_codes and new == "1":
                    for name in codes[code]:
                        if name.startswith("clock_") and value[name] == "0":
                            edges[name] += 1
            for code, new in changes:
                for name in codes.get(code, []):
                    if name in level:
                        if level[name] == "0" and new == "1":
                            pulses[name] += 1
                        level[name] = new
                    else:
                        close(name, new)

        changes = []
        for line in handle:
            if not line or line[0] in "$\n ":
                continue
            if line[0] == "#":
                step(changes)
                changes = []
            elif line[0] in "01xXzZ":
                changes.append((line[1:].strip(), line[0].lower()))
            elif line[0] in "bBrR":
                bits, code = line[1:].split()
                changes.append((code, bits[-1].lower()))
        step(changes)
        for name in signals:
            close(name, "end")
    for clock in sorted({f"clock_{clock}" for clock in signals.values()}):
        if edges[clock] == 0:
            fail(f"no rising edge of {clock[6:]} in {vcd}")
    return edges, ones, unknown, pulses


# REPORT
# A name without the scopes that it shares with another, such as u_macro_clk_gate.u_cell beside u_macro.
def relative(name, beside):
    parts = name.split(".")
    shared = 0
    for part, other in zip(parts[:-1], beside.split(".")[:-1]):
        if part != other:
            break
        shared += 1
    return ".".join(parts[shared:])


def share(loads, edges):
    return loads / edges if edges else 0.0


def bits(registers):
    return sum(len(indices) for indices in registers.values())


# Registers with their bit ranges, such as phase[1][31:0] or count[7:4,1:0].
def describe(registers, prefix):
    parts = []
    for name, indices in registers.items():
        indices = sorted(set(indices), reverse=True)
        ranges = []
        for index in indices:
            if ranges and ranges[-1][1] == index + 1:
                ranges[-1][1] = index
            else:
                ranges.append([index, index])
        text = ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)
        parts.append(f"{name.removeprefix(prefix)}[{text}]")
    return ", ".join(parts)


def report(banks, vcd, run, log, minimum_bank, out):
    edges, ones, unknown, pulses = count_edges(vcd, banks["signals"], [gate["pulse_signal"] for gate in banks["gates"]])
    figure = ""
    if log and os.path.isfile(log):
        with open(log) as handle:
            match = re.search(r"^FIGURE cycles (\d+)", handle.read(), re.M)
        figure = f", the bench counts {match.group(1)}" if match else ""
    lines = [f"Activity of the workload run ({run}) on the elaborated RTL.",
             "Edges counted: " + ", ".join(f"{clock[6:]} {count}" for clock, count in sorted(edges.items())) + figure
             + ".", ""]

    def edges_of(clock):
        return edges[f"clock_{clock}"]

    # SUMMARY BY UNIT
    units = collections.defaultdict(lambda: collections.Counter())
    weighted = collections.Counter()
    for instance, count in banks["flops"].items():
        units[unit_of(instance)]["flops"] += count
    for bank in banks["banks"]:
        unit = units[unit_of(bank["instance"])]
        unit["enabled"] += bank["width"]
        unit["unknown"] = max(unit["unknown"], unknown[bank["signal"]])
        if bank["width"] >= minimum_bank:
            unit["banked"] += bank["width"]
            unit["banks"] += 1
            weighted[unit_of(bank["instance"])] += bank["width"] * share(ones[bank["signal"]], edges_of(bank["clock"]))
    for entry in banks["always"]:
        units[unit_of(entry["instance"])]["always"] += bits(entry["registers"])
    total = collections.Counter()
    lines.append("SUMMARY BY UNIT")
    lines.append(f"{'unit':28} {'flops':>7} {'enabled':>8} {'always':>7} {'banks>=' + str(minimum_bank):>9} "
                 f"{'flops':>7} {'mean load':>10}")
    for unit, counts in sorted(units.items(), key=lambda item: -item[1]["flops"]):
        mean = weighted[unit] / counts["banked"] if counts["banked"] else 0.0
        lines.append(f"{unit:28} {counts['flops']:7} {counts['enabled']:8} {counts['always']:7} {counts['banks']:9} "
                     f"{counts['banked']:7} {mean:10.3f}")
        total.update(counts)
    mean = sum(weighted.values()) / total["banked"] if total["banked"] else 0.0
    lines.append(f"{'total':28} {total['flops']:7} {total['enabled']:8} {total['always']:7} {total['banks']:9} "
                 f"{total['banked']:7} {mean:10.3f}")
    lines.append("")

    # MACRO PORTS
    lines.append("MACRO PORTS")
    lines.append(f"{'instance':46} {'macro':20} {'pin':5} {'clock':11} {'edges':>7} {'accesses':>8} {'share':>6} "
                 f"{'writes':>7}  gate")
    for macro in banks["macros"]:
        accesses = ones[macro["signal"]]
        writes = str(ones[macro["write_signal"]]) if "write_signal" in macro else "-"
        gate = relative(macro["gate"], macro["instance"]) if macro["gate"] else "-"
        lines.append(f"{macro['instance']:46} {macro['macro']:20} {macro['clock_pin']:5} {macro['clock']:11} "
                     f"{edges_of(macro['clock']):7} {accesses:8} {share(accesses, edges_of(macro['clock'])):6.3f} "
                     f"{writes:>7}  {gate}")
    lines.append("")

    # CLOCK GATES
    lines.append("CLOCK GATES")
    lines.append(f"{'gate':60} {'cell':18} {'clock':11} {'edges':>7} {'open':>7} {'share':>6} {'pulses':>7} "
                 f"{'unknown':>7}  macro pins")
    for gate in banks["gates"]:
        opened = ones[gate["signal"]]
        pins = ", ".join(relative(pin, gate["instance"]) for pin in gate["pins"]) or "-"
        lines.append(f"{gate['instance']:60} {gate['cell']:18} {gate['clock']:11} {edges_of(gate['clock']):7} "
                     f"{opened:7} {share(opened, edges_of(gate['clock'])):6.3f} {pulses[gate['pulse_signal']]:7} "
                     f"{unknown[gate['signal']]:7}  {pins}")
    if not banks["gates"]:
        lines.append("none")
    lines.append("")

    # REGISTER BANKS
    lines.append("REGISTER BANKS WITH A LOAD ENABLE")
    lines.append(f"{'bank':9} {'instance':28} {'clock':11} {'width':>5} {'loads':>7} {'share':>6} {'unknown':>7}  registers")
    for bank in sorted(banks["banks"], key=lambda bank: (bank["instance"], -bank["width"], bank["signal"])):
        loads = ones[bank["signal"]]
        prefix = bank["instance"] + "."
        registers = describe(bank["registers"], prefix)
        lines.append(f"{bank['signal']:9} {bank['instance']:28} {bank['clock']:11} {bank['width']:5} {loads:7} "
                     f"{share(loads, edges_of(bank['clock'])):6.3f} {unknown[bank['signal']]:7}  {registers}")
    lines.append("")

    # ALWAYS LOADED
    lines.append("REGISTERS LOADED IN EVERY CYCLE")
    lines.append(f"{'instance':28} {'clock':11} {'width':>5}  registers")
    for entry in banks["always"]:
        prefix = entry["instance"] + "."
        registers = describe(entry["registers"], prefix)
        lines.append(f"{entry['instance']:28} {entry['clock']:11} {bits(entry['registers']):5}  {registers}")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)

    # The same shares for the power estimates
    shares = {
        "edges": {clock[6:]: count for clock, count in edges.items()},
        "banks": [dict(bank, loads=ones[bank["signal"]], share=share(ones[bank["signal"]], edges_of(bank["clock"])))
                  for bank in banks["banks"]],
        "macros": [dict(macro, accesses=ones[macro["signal"]],
                        share=share(ones[macro["signal"]], edges_of(macro["clock"]))) for macro in banks["macros"]],
        "always": banks["always"],
        "gates": [dict(gate, opened=ones[gate["signal"]], pulses=pulses[gate["pulse_signal"]],
                       share=share(ones[gate["signal"]], edges_of(gate["clock"]))) for gate in banks["gates"]],
    }
    with open(os.path.splitext(out)[0] + ".json", "w") as handle:
        json.dump(shares, handle, indent=1)
    print("\n".join(lines[:lines.index("MACRO PORTS") - 1]))
    print(f"activity: report in {out}")

    # A gate that passes other edges than its enable asks for makes every share behind it wrong.
    for gate in banks["gates"]:
        opened = ones[gate["signal"]]
        passed = pulses[gate["pulse_signal"]]
        if abs(passed - opened) > unknown[gate["signal"]]:
            fail(f"{gate['instance']} passed {passed} edges of {gate['clock']} but was open at {opened}")


def main():
    parser = argparse.ArgumentParser(
        description="Load-enable and macro access shares in the bench's workload run, from a probe bound into a flat "
                    "simulation netlist of the RTL.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="elaborate, simulate the workload and report")
    run.add_argument("--design", default="design.json")
    run.add_argument("--script", default="scripts/activity.ys", help="the elaboration passes")
    run.add_argument("--models", nargs="+", required=True, help="macro and kit cell models, read as black boxes")
    run.add_argument("--out", required=True)
    run.add_argument("--timeout", type=int, default=900, help="seconds for the workload run")
    run.add_argument("--minimum-bank", type=int, default=8)
    again = commands.add_parser("count", help="report from a probe map and a VCD")
    again.add_argument("--banks", required=True)
    again.add_argument("--vcd", required=True)
    again.add_argument("--run", default="workload")
    again.add_argument("--log")
    again.add_argument("--report", required=True)
    again.add_argument("--minimum-bank", type=int, default=8)
    args = parser.parse_args()

    if args.command == "run":
        design = build_probe(args)
        vcd, log, plusargs = simulate(args, design)
        report(read_json(os.path.join(args.out, "banks.json")), vcd, plusargs, log, args.minimum_bank,
               os.path.join(args.out, "activity.rpt"))
    else:
        report(read_json(args.banks), args.vcd, args.run, args.log, args.minimum_bank, args.report)


if __name__ == "__main__":
    main()
