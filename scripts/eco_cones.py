#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import random
import re
import subprocess
import sys

WIDTH = 4096
SLICES = 16
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
CLOCK_PINS = {"CLK", "wclk", "rclk", "clk"}


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|[(),;.{}]", text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.cells = {}           # name: (master, {pin: net})
        self.inputs = []
        self.outputs = []
        stream = list(tokens(pathlib.Path(path).read_text()))
        position = 0
        while position < len(stream):
            token = stream[position]
            if token in ("input", "output"):
                position += 1
                width = None
                if stream[position].startswith("["):
                    high, low = map(int, stream[position][1:-1].split(":"))
                    width = (high, low)
                    position += 1
                name = stream[position]
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
                (self.inputs if token == "input" else self.outputs).extend(bits)
                position += 1
            elif token in ("wire", "module", "endmodule"):
                while stream[position] != ";" and token != "endmodule":
                    position += 1
                position += 1
            elif token == ";":
                position += 1
            elif position + 2 < len(stream) and stream[position + 2] == "(":
                master, name = token, stream[position + 1]
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    assert stream[position] == ".", f"unparsed netlist at {stream[position:position + 5]}"
                    pin = stream[position + 1]
                    assert stream[position + 2] == "("
                    if stream[position + 3] == ")":
                        position += 4
                        continue
                    if stream[position + 3] == "{":
                        # A concatenation lists the bus from its highest bit down.
                        end = stream.index("}", position + 3)
                        bits = [token for token in stream[position + 4:end] if token != ","]
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                        position = end + 1
                    else:
                        pins[pin] = stream[position + 3]
                        position += 4
                    assert stream[position] == ")", f"unparsed connection at {stream[position - 4:position + 2]}"
                    position += 1
                position += 1
                assert stream[position] == ";"
                position += 1
                self.cells[name] = (master, pins)
            else:
                raise SystemExit(f"eco_cones: unparsed netlist text near {stream[position:position + 6]} in {path}")


# LIBERTY
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            direction = {}
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    # Python's ~ binds tighter than &, | and ^, as ! does in Liberty; the result is masked after.
    if "'" in text:
        raise SystemExit(f"eco_cones: postfix negation in function {text} is not read")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
    return compile(expression.strip(), text, "eval")


def smt_function(text, inputs):
    """A Liberty function of only !, * and + as an SMT-LIB term over the given input terms."""
    items = re.findall(r"[()!*+]|\w+", text)
    position = 0

    def expression():
        nonlocal position
        terms = [term()]
        while position < len(items) and items[position] == "+":
            position += 1
            terms.append(term())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def term():
        nonlocal position
        factors = [factor()]
        while position < len(items) and items[position] == "*":
            position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

    def factor():
        nonlocal position
        item = items[position]
        position += 1
        if item == "!":
            return f"(not {factor()})"
        if item == "(":
            inner = expression()
            assert items[position] == ")", f"unbalanced function {text}"
            position += 1
            return inner
        return inputs[item]

    result = expression()
    if position != len(items):
        raise SystemExit(f"eco_cones: function {text} not read to its end")
    return result


# SIMULATION
class Simulator:
    def __init__(self, netlist, functions, boundary_values):
        self.netlist = netlist
        self.functions = functions
        self.values = dict(boundary_values)
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if pin in functions.get(master, {}) or SEQUENTIAL.match(master) and is_output(master, pin):
                    self.driver[net] = (name, pin)

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net not in self.driver:
                raise SystemExit(f"eco_cones: net {net} has no driver")
            name, pin = self.driver[net]
            master, pins = self.netlist.cells[name]
            if SEQUENTIAL.match(master):
                self.values[net] = boundary_value(f"{name}/{pin}")
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in pins if input_pin not in self.functions[master]
                       and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins[input_pin]] for input_pin in pins if input_pin not in self.functions[master]}
            function = self.functions[master][pin]
            self.values[net] = eval(compiled(function), {"MASK": MASK, "value": inputs}) & MASK if function else 0
            stack.pop()
        return self.values[net]


compiled_cache = {}


def compiled(function):
    if function not in compiled_cache:
        compiled_cache[function] = compile_function(function)
    return compiled_cache[function]


def is_output(master, pin):
    return pin in ("QN", "Q", "GCLK") or pin.startswith("rd_out") or pin.startswith("rdata_out")


boundary_cache = {}


def boundary_value(key):
    # Each slice of the patterns has its own density of ones, so that wide decodes such as a register
    # address also see their rare values.
    if key not in boundary_cache:
        generator = random.Random(key)
        value = 0
        for slice_index in range(SLICES):
            density = (slice_index + 0.5) / SLICES
            for bit in range(WIDTH // SLICES):
                value = value << 1 | (generator.random() < density)
        boundary_cache[key] = value
    return boundary_cache[key]


def sinks(netlist):
    """Every register and macro input pin but clocks, and every output port."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if not is_output(master, pin) and pin not in CLOCK_PINS:
                    result[(name, pin)] = net
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


# CONE
def cone(netlist, functions, simulator, net, cells):
    stack = [net]
    boundary = set()
    while stack:
        net = stack.pop()
        if net in netlist.inputs:
            boundary.add(net)
            continue
        name, pin = simulator.driver[net]
        master, pins = netlist.cells[name]
        if SEQUENTIAL.match(master):
            boundary.add(net)
            continue
        if name in cells:
            continue
        cells.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in functions[master]:
                stack.append(input_net)
    return boundary


# PROOF
def smt_name(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


def define_cone(netlist, functions, simulator, net, prefix, defined, lines):
    """Defines every net of a cone as an SMT function of the boundary, which both netlists share."""
    stack = [net]
    while stack:
        net = stack[-1]
        if (prefix, net) in defined:
            stack.pop()
            continue
        if net in netlist.inputs:
            defined[(prefix, net)] = smt_name("port/" + net)
            stack.pop()
            continue
        name, pin = simulator.driver[net]
        master, pins = netlist.cells[name]
        if SEQUENTIAL.match(master):
            defined[(prefix, net)] = smt_name(f"{name}/{pin}")
            stack.pop()
            continue
        inputs = {input_pin: input_net for input_pin, input_net in pins.items() if input_pin not in functions[master]}
        missing = [input_net for input_net in inputs.values() if (prefix, input_net) not in defined]
        if missing:
            stack.extend(missing)
            continue
        function = functions[master][pin]
        term = smt_function(function, {input_pin: defined[(prefix, input_net)] for input_pin, input_net in inputs.items()}) \
            if function else "false"
        name = smt_name(f"{prefix}/{net}")
        lines.append(f"(define-fun {name} () Bool {term})")
        defined[(prefix, net)] = name
        stack.pop()
    return defined[(prefix, net)]


def prove_equal(pairs, old, new, functions, old_simulator, new_simulator, work, timeout_ms):
    """Proves each pair of old and new nets equal; returns the verdict of each, sat meaning they differ."""
    defined = {}
    definitions = []
    queries = []
    for old_net, new_net in pairs:
        old_term = define_cone(old, functions, old_simulator, old_net, "old", defined, definitions)
        new_term = define_cone(new, functions, new_simulator, new_net, "new", defined, definitions)
        queries.append(f"(push 1)\n(assert (not (= {old_term} {new_term})))\n(check-sat)\n(pop 1)")
    boundary = sorted({term for key, term in defined.items() if not term.startswith("|old/") and not term.startswith("|new/")})
    text = [f"(set-option :timeout {timeout_ms})"]
    text += [f"(declare-const {name} Bool)" for name in boundary]
    text += definitions + queries
    work.write_text("\n".join(text) + "\n")
    result = subprocess.run(["z3", "-smt2", str(work)], capture_output=True, text=True)
    verdicts = result.stdout.split()
    if len(verdicts) != len(pairs) or any(verdict not in ("sat", "unsat", "unknown") for verdict in verdicts):
        raise SystemExit(f"eco_cones: the solver gave {len(verdicts)} verdicts for {len(pairs)} queries: "
                         f"{result.stdout[:300]} {result.stderr[:300]}")
    return verdicts


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="changed registers and their fan-in cones between two netlists")
    parser.add_argument("old", help="netlist that the routed database was built from")
    parser.add_argument("new", help="netlist of the patched design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", type=pathlib.Path, required=True, help="the cones, as Tcl data for the ECO script")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the units that the patch changes; other pins are taken as unchanged")
    parser.add_argument("--timeout-ms", type=int, default=20000, help="time the solver may take on one pin")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    for netlist in (old, new):
        for name, (master, pins) in netlist.cells.items():
            if not SEQUENTIAL.match(master) and master not in functions:
                raise SystemExit(f"eco_cones: no function for cell {master} ({name})")

    def boundaries(netlist):
        values = {port: boundary_value(f"port/{port}") for port in netlist.inputs}
        return values

    old_simulator = Simulator(old, functions, boundaries(old))
    new_simulator = Simulator(new, functions, boundaries(new))
    old_sinks = sinks(old)
    new_sinks = sinks(new)

    removed = sorted(set(old_sinks) - set(new_sinks))
    old_registers = {name for name, (master, _) in old.cells.items() if SEQUENTIAL.match(master)}
    new_registers = {name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    if removed_registers:
        raise SystemExit(f"eco_cones: registers removed by the patch are not handled: {removed_registers[:5]}")

    # Pins are compared as functions of register outputs, macro outputs and input ports, which keep their
    # names. Pins whose values differ are changed. Every other pin in scope is proved equal; one that the
    # solver can't decide stops the ECO. Pins outside the scope are taken as unchanged, which the
    # equivalence checks of the patched layout then prove.
    changed = []
    to_prove = []
    in_scope = [sink for sink in sorted(new_sinks) if sink[0].startswith(tuple(arguments.scope))]
    for sink in in_scope:
        net = new_sinks[sink]
        if sink not in old_sinks or new_simulator.value(net) != old_simulator.value(old_sinks[sink]):
            changed.append(sink)
        else:
            to_prove.append(sink)
    verdicts = prove_equal([(old_sinks[sink], new_sinks[sink]) for sink in to_prove], old, new, functions,
                           old_simulator, new_simulator, arguments.tcl.with_suffix(".smt2"), arguments.timeout_ms)
    undecided = [sink for sink, verdict in zip(to_prove, verdicts) if verdict == "unknown"]
    if undecided:
        raise SystemExit(f"eco_cones: {len(undecided)} pins undecided, first {undecided[:3]}")
    proved_different = [sink for sink, verdict in zip(to_prove, verdicts) if verdict == "sat"]
    changed = sorted(changed + proved_different)
    if any(sink[0] == "port" for sink in changed):
        raise SystemExit(f"eco_cones: changed output ports are not handled: {[s for s in changed if s[0] == 'port']}")

    # Copied cells get names of their own; their nets are renamed alike, boundary nets become the pin
    # or port that drives them, which the ECO script finds in the database by name.
    cells = set()
    cone_sizes = []
    for sink in changed:
        before = len(cells)
        cone(new, functions, new_simulator, new_sinks[sink], cells)
        cone_sizes.append((sink, len(cells) - before))

    def net_reference(net):
        if net in new.inputs:
            return f"port {tcl_word(net)}"
        name, pin = new_simulator.driver[net]
        master, _ = new.cells[name]
        if SEQUENTIAL.match(master):
            return f"pin {tcl_word(name)} {pin}"
        return f"net {tcl_word('eco_' + net.strip('_'))}"

    lines = ["# Generated by scripts/eco_cones.py from the two netlists; do not edit."]
    lines.append("set eco_registers {")
    for name in added_registers:
        master, pins = new.cells[name]
        lines.append(f"    {{{tcl_word(name)} {master}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cells):
        master, pins = new.cells[name]
        connections = " ".join(f"{pin} {{{net_reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{tcl_word('eco_' + name.strip('_'))} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for name, pin in changed:
        lines.append(f"    {{{tcl_word(name)} {pin} {{{net_reference(new_sinks[(name, pin)])}}}}}")
    lines.append("}")
    # The new registers' clock is found in the database through registers of the changed units that
    # share their clock net in the new netlist.
    lines.append("set eco_clock_peers {")
    for name in added_registers:
        master, pins = new.cells[name]
        clock = pins["CLK"]
        peers = sorted(peer for peer, (peer_master, peer_pins) in new.cells.items()
                       if peer in old.cells and peer_pins.get("CLK") == clock and peer.startswith(tuple(arguments.scope)))
        if not peers:
            raise SystemExit(f"eco_cones: no register of the changed units shares the clock of {name}")
        lines.append(f"    {tcl_word(name)} {{{' '.join(tcl_word(peer) for peer in peers)}}}")
    lines.append("}")
    lines.append("set eco_register_outputs {")
    for name in added_registers:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                lines.append(f"    {{{tcl_word(name)} {pin}}}")
    lines.append("}")
    arguments.tcl.parent.mkdir(parents=True, exist_ok=True)
    arguments.tcl.write_text("\n".join(lines) + "\n")

    report = [f"old netlist {arguments.old}: {len(old.cells)} cells, {len(old_registers)} registers and macros",
              f"new netlist {arguments.new}: {len(new.cells)} cells, {len(new_registers)} registers and macros",
              f"registers added: {len(added_registers)}",
              *[f"  {name} {new.cells[name][0]}" for name in added_registers],
              f"pins in the changed units {' '.join(arguments.scope)}: {len(in_scope)}, "
              f"{len(in_scope) - len(to_prove)} differing in simulation, {len(to_prove)} sent to the solver, "
              f"{len(proved_different)} of them found different",
              f"pins whose fan-in changed: {len(changed)}",
              *[f"  {name}/{pin}: {size} cells new to the cone" for (name, pin), size in cone_sizes],
              f"cells copied: {len(cells)}",
              f"cells of the cones with the added registers: {len(cells) + len(added_registers)}",
              f"nets of the cones with the added registers: "
              f"{len({net for name in list(cells) + added_registers for net in new.cells[name][1].values()})}",
              f"pins that only the old netlist has: {len(removed)}"]
    arguments.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
