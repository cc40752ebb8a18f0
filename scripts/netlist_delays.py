import re
import sys
import tomllib

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+)?([^;\[]*);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"netlist delays: FAIL: {message}")
    sys.exit(1)


def read_delays(config):
    with open(config, "rb") as handle:
        table = tomllib.load(handle).get("sim", {}).get("delay_ps", {})
    if not table:
        fail(f"{config} gives no [sim] delay_ps")
    for key, delay in table.items():
        if not isinstance(delay, (int, float)) or delay <= 0:
            fail(f"delay_ps {key} is {delay}, not a time above zero")
    return table


# Only * is special in a pattern, which must match a whole instance or cell name.
def matcher(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def cell_ports(models, cells):
    ports = {}
    for path in models:
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                if match.group(1) in cells:
                    pins = [pin.strip() for pin in match.group(2).split(",")]
                    if not all(re.fullmatch(r"[A-Za-z_]\w*", pin) for pin in pins):
                        fail(f"{match.group(1)} in {path} does not list its ports by name alone")
                    outputs = {pin.strip() for line in OUTPUT.findall(match.group(3)) for pin in line.split(",")}
                    ports[match.group(1)] = (pins, outputs)
    missing = sorted(cells - ports.keys())
    if missing:
        fail(f"no port list in the models for {', '.join(missing)}")
    return ports


# DELAYED CELLS
# An instance whose name or cell matches a pattern of the table becomes a wrapper of its cell, which
# holds the cell's model and passes each output on after the delay. The text's cells must already be
# named as their models.
def add_delays(text, table, models, wrapper_path):
    patterns = [(matcher(key), delay) for key, delay in table.items()]
    wrapped = {}

    def replace(match):
        cell, name = match.group(2), match.group(4).lstrip("\\").rstrip()
        if cell in KEYWORDS:
            return match.group(0)
        for pattern, delay in patterns:
            if pattern.fullmatch(name) or pattern.fullmatch(cell):
                wrapper = f"{cell}_delay_{str(delay).replace('.', 'p')}ps"
                wrapped.setdefault((cell, delay), [wrapper, 0])[1] += 1
                return match.group(1) + wrapper + match.group(3) + match.group(4) + match.group(5)
        return match.group(0)

    text = INSTANCE.sub(replace, text)
    if not wrapped:
        fail(f"no instance or cell matches the delay patterns {', '.join(table)}")
    ports = cell_ports(models, {cell for cell, _ in wrapped})
    lines = ["`timescale 1ns/1ps", ""]
    for (cell, delay), (wrapper, count) in sorted(wrapped.items()):
        pins, outputs = ports[cell]
        inputs = [pin for pin in pins if pin not in outputs]
        connections = ", ".join(f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines += [f"module {wrapper} ({', '.join(pins)});",
                  f"  output {', '.join(sorted(outputs))};",
                  f"  input {', '.join(inputs)};",
                  f"  wire {', '.join(f'{pin}_model' for pin in sorted(outputs))};",
                  f"  {cell} model ({connections});"]
        lines += [f"  assign #{delay / 1000:g} {pin} = {pin}_model;" for pin in sorted(outputs)]
        lines += ["endmodule", ""]
        print(f"{count} instances of {cell} take {delay} ps at their outputs")
    with open(wrapper_path, "w") as handle:
        handle.write("\n".join(lines))
    return text
