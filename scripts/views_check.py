#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from layout_session import provenance, run_session

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PORT_TIMING = pathlib.Path(__file__).with_name("port_timing.tcl").resolve()
SCRATCH_TOP = pathlib.Path(__file__).with_name("scratch_top.tcl").resolve()

# Ports whose paths an exception bounds in place of the clock relation. The model keeps only their
# plain clock arcs, so they are listed with their difference but not judged.
EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")

# Port constraints that the top applies to the model as the block applies them. The model's
# clock-to-output arcs are written without the derates and its setup and hold arcs with them, so the
# top's own 5% on every cell delay gives back the block's timing. The SRAMs' own derates name cells
# that the top doesn't have.
PORT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                 "set_output_delay", "set_load", "set_case_analysis", "set_input_transition", "set_timing_derate")


def fail(message):
    sys.exit(f"views_check: {message}")


def model_ports(library):
    """Scalar and bus ports of the model's cell, with their directions, from the Liberty text."""
    text = pathlib.Path(library).read_text()
    ports = {}
    for name, direction in re.findall(r'\n\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[name] = direction
    if "core_clk" not in ports or "out_valid" not in ports:
        fail(f"{library} has no core_clk or out_valid pin")
    scalars = {}
    buses = {}
    for name, direction in ports.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            buses.setdefault(found.group(1), (direction, []))[1].append(int(found.group(2)))
        else:
            scalars[name] = direction
    return scalars, {name: (direction, max(bits), min(bits)) for name, (direction, bits) in buses.items()}


def clock_tree_latency(library):
    """Early and late insertion delay of core_clk in the model at zero input slew, in ps."""
    text = pathlib.Path(library).read_text()
    start = text.index('pin("core_clk")')
    block = text[start:text.index("\n    pin(", start + 1)]
    times = {}
    for kind in ("min", "max"):
        found = re.search(kind + r"_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-0-9.]+)", block)
        if not found:
            fail(f"{library} has no {kind}_clock_tree_path arc on core_clk")
        times[kind] = float(found.group(1))
    return times["min"], times["max"]


def write_wrapper(library, path, block):
    scalars, buses = model_ports(library)
    names = sorted(scalars) + sorted(buses)
    lines = [f"module ulrx_model_top ({', '.join(names)});"]
    for name, direction in sorted(scalars.items()):
        lines.append(f"  {direction} {name};")
    for name, (direction, high, low) in sorted(buses.items()):
        lines.append(f"  {direction} [{high}:{low}] {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {block} u_block ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def port_constraints(sdc, path):
    kept = [line for line in pathlib.Path(sdc).read_text().splitlines()
            if line.split(" ", 1)[0] in PORT_COMMANDS and not re.search(r"get_(pins|cells|lib_cells)", line)]
    path.write_text("\n".join(kept) + "\n")


def exception_ports(sdc):
    """Every port that an exception in the hand-off constraints names, and every clock port."""
    text = pathlib.Path(sdc).read_text().replace("\\\n", " ")
    ports = set()
    clocks = set()
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        if command in EXCEPTION_COMMANDS:
            ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
        if command == "create_clock":
            clocks.update(re.findall(r"get_ports \{([^}]+)\}", line))
    return ports, clocks


def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        port, direction, setup, hold = line.split("\t")
        slacks[port] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    if not slacks:
        fail(f"{path} lists no ports")
    return slacks


def corner_libraries(corner):
    return f"source {PORT_TIMING}\nread_corner_libraries {corner}"


def block_session(arguments, corner, out):
    views = pathlib.Path(arguments.views).resolve()
    table = out / f"block_{corner}.tsv"
    script = (f"{corner_libraries(corner)}\n"
              f"read_db {pathlib.Path(arguments.layout).resolve()}\n"
              f"source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl\n"
              f"read_spef {views}/{arguments.block}_{corner}.spef\n"
              f"read_sdc {views}/{arguments.block}_func_{corner}.sdc\n"
              f"read_spef {views}/{arguments.block}_{corner}.spef\n"
              f"write_port_slacks {table}\n"
              f"write_macro_ports {out.resolve()}/macro_ports_{corner}.tsv")
    run_session(out, script, f"block_{corner}")
    return table


def model_session(arguments, corner, library, out):
    views = pathlib.Path(arguments.views).resolve()
    wrapper = out / f"model_top_{corner}.v"
    write_wrapper(library, wrapper, arguments.block)
    constraints = out / f"model_ports_{corner}.sdc"
    port_constraints(views / f"{arguments.block}_func_{corner}.sdc", constraints)
    table = out / f"model_{corner}.tsv"
    script = (f"source {PORT_TIMING}\n"
              f"read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef\n"
              f"read_lef {views}/{arguments.block}.lef\n"
              f"read_liberty {pathlib.Path(library).resolve()}\n"
              f"read_verilog {wrapper.resolve()}\n"
              f"link_design ulrx_model_top\n"
              f"read_sdc {constraints.resolve()}\n"
              f"write_port_slacks {table}")
    run_session(out, script, f"model_{corner}")
    return table


def scratch_session(arguments, corner, library, out):
    views = pathlib.Path(arguments.views).resolve()
    early, late = clock_tree_latency(library)
    table = out / f"scratch_{corner}.tsv"
    settings = {"SCRATCH_CORNER": corner, "SCRATCH_LIB": str(pathlib.Path(library).resolve()),
                "SCRATCH_LEF": str(views / f"{arguments.block}.lef"), "SCRATCH_BLOCK": arguments.block,
                "SCRATCH_OUT": str(out.resolve()),
                "SCRATCH_TABLE": str(table.resolve())}
    run_session(out, f"source {PORT_TIMING}\nsource {SCRATCH_TOP}", f"scratch_{corner}", settings)
    rows = {}
    for line in table.read_text().splitlines():
        path, check, slack = line.split("\t")
        rows[(path, check)] = float(slack)
    if len(rows) != 4:
        fail(f"{table} holds {len(rows)} of the four checks")
    return rows, early, late


def static_checks(views, block):
    failures = []
    lines = []
    needed = [f"{block}.gds", f"{block}.lef", f"{block}.v"]
    needed += [f"{block}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    needed += [f"{block}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    for name in needed:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"view {name} is missing or empty")
    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{block}_{mode}_{corner}.sdc"
            if not path.is_file():
                continue
            text = path.read_text()
            for pattern, what in ((r"(?m)^\s*source\b", "a source line"), (r"-reference_pin", "a reference pin"),
                                  (r"at_mean_arrival|mean_clock_arrival", "a call of the machine's procedures"),
                                  (r"/opt/", "a path on the machine")):
                if re.search(pattern, text):
                    failures.append(f"{block}_{mode}_{corner}.sdc holds {what}")
            if not re.search(r"(?m)^create_clock -name (core_clk|scan_clk) ", text):
                failures.append(f"{block}_{mode}_{corner}.sdc creates no clock")
    netlist = views / f"{block}.v"
    if netlist.is_file() and not re.search(rf"(?m)^module {block}\b", netlist.read_text()):
        failures.append(f"{block}.v has no module {block}")
    lef = views / f"{block}.lef"
    if lef.is_file():
        found = re.search(rf"MACRO {block}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", lef.read_text(), re.S)
        if not found:
            failures.append(f"{block}.lef has no MACRO {block} with a SIZE")
        else:
            width, height = float(found.group(1)), float(found.group(2))
            lines.append(f"LEF: MACRO {block}, {width:.3f} by {height:.3f} um")
            gds = views / f"{block}.gds"
            if gds.is_file():
                import klayout.db
                layout = klayout.db.Layout()
                layout.read(str(gds))
                cells = [cell for cell in layout.top_cells() if cell.name == block]
                if not cells:
                    failures.append(f"{block}.gds has no top cell {block}")
                else:
                    box = cells[0].dbbox()
                    lines.append(f"GDS: top cell {block}, {box.width():.3f} by {box.height():.3f} um")
                    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
                        failures.append(f"{block}.gds is {box.width():.3f} by {box.height():.3f} um, the LEF {width:.3f} by {height:.3f}")
    return lines, failures


def compare(corner, block, model, original, exceptions, tolerance):
    lines = [f"{'port':<16} {'dir':<6} {'check':<5} {'block':>8} {'model':>8} {'diff':>7}  judged"]
    failures = []
    worst = {}
    for port in sorted(block, key=lambda name: (block[name][0], name)):
        direction = block[port][0]
        judged = port not in exceptions
        for index, check in ((1, "setup"), (2, "hold")):
            own = block[port][index]
            theirs = model.get(port, (direction, None, None))[index]
            if own is None and theirs is None:
                continue
            if own is None or theirs is None:
                text = f"{port:<16} {direction:<6} {check:<5} {own if own is not None else 'none':>8} " \
                       f"{theirs if theirs is not None else 'none':>8} {'':>7}  {'yes' if judged else 'no'}"
                lines.append(text)
                if judged:
                    failures.append(f"{corner} {port} {check}: timed {'only in the block' if theirs is None else 'only in the model'}")
                continue
            difference = theirs - own
            key = (direction, check, judged)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (port, difference)
            lines.append(f"{port:<16} {direction:<6} {check:<5} {own:>8.1f} {theirs:>8.1f} {difference:>+7.1f}  "
                         f"{'yes' if judged else 'no'}")
            if judged and abs(difference) > tolerance:
                failures.append(f"{corner} {port} {check}: model slack {theirs:.1f} ps, block {own:.1f} ps, "
                                f"{difference:+.1f} ps beyond {tolerance:.0f} ps")
    summary = []
    for (direction, check, judged), (port, difference) in sorted(worst.items()):
        summary.append(f"{corner} {direction:<6} {check:<5} {'judged' if judged else 'exception ports, not judged':<28} "
                       f"worst {difference:+.1f} ps at {port}")

    # The hand-off constraints against the block's own: equal at inputs, a few ps tighter at outputs
    shifts = {}
    for port, (direction, setup, hold) in block.items():
        if port not in original or port in exceptions:
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            own, handed = original[port][index], block[port][index]
            if own is None or handed is None:
                continue
            key = (direction, check)
            difference = handed - own
            if key not in shifts or abs(difference) > abs(shifts[key][1]):
                shifts[key] = (port, difference)
    for (direction, check), (port, difference) in sorted(shifts.items()):
        summary.append(f"{corner} {direction:<6} {check:<5} hand-off SDC against the block's own: worst {difference:+.1f} ps at {port}")
        if direction == "input" and abs(difference) > 0.5:
            failures.append(f"{corner} {port} {check}: the hand-off SDC moves an input's slack by {difference:+.1f} ps")
    return summary, lines, failures


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back as the top reads them")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--work", required=True, help="folder of the views sessions, with the block's own port timing")
    parser.add_argument("--layout", required=True, help="routed database that the views were written from")
    parser.add_argument("--block", default="ulrx", help="the block's top module, which names its views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest model-to-block slack difference, ps")
    parser.add_argument("--model", action="append", default=[], help="CORNER=LIB: read this model in place of the view")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    work = pathlib.Path(arguments.work)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not pathlib.Path(arguments.layout).is_file():
        fail(f"missing input {arguments.layout}")
    models = {corner: views / f"{arguments.block}_{corner}.lib" for corner in arguments.corners}
    for entry in arguments.model:
        corner, _, library = entry.partition("=")
        if corner not in models:
            fail(f"--model {entry} names no corner being checked")
        models[corner] = pathlib.Path(library)

    static_lines, failures = static_checks(views, arguments.block)
    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        fail("views are missing or not stand-alone")

    summary = []
    detail = []
    sram = []
    scratch = [f"{'corner':<6} {'path':<34} {'check':<5} {'slack':>7}   model's insertion delay (early, late)"]
    for corner in arguments.corners:
        library = models[corner]
        original_table = work / f"ports_func_{corner}.tsv"
        for path in (library, original_table):
            if not path.is_file():
                fail(f"missing input {path}")
        block = read_slacks(block_session(arguments, corner, out))
        for line in (out / f"macro_ports_{corner}.tsv").read_text().splitlines():
            port, *macros = line.split("\t")
            sram.append(f"{corner:<6} {port:<16} {len(macros):>3} macros")
        model = read_slacks(model_session(arguments, corner, library, out))
        original = read_slacks(original_table)
        exceptions, clocks = exception_ports(views / f"{arguments.block}_func_{corner}.sdc")
        for clock in clocks:
            for table in (block, model, original):
                table.pop(clock, None)
        corner_summary, corner_lines, corner_failures = compare(corner, block, model, original, exceptions,
                                                                arguments.tolerance)
        summary += corner_summary
        detail += ["", f"{corner}: port slack in ps, block on the routed database and model in a wrapper, "
                   "both with the hand-off SDC", ""] + corner_lines
        failures += corner_failures

        rows, early, late = scratch_session(arguments, corner, library, out)
        for (path, check), slack in sorted(rows.items()):
            scratch.append(f"{corner:<6} {path:<34} {check:<5} {slack:>7.1f}   {early:.1f}, {late:.1f} ps")
            if slack < 0:
                failures.append(f"{corner} scratch top {path} {check} slack {slack:.1f} ps")

    inputs = [arguments.layout] + [models[corner] for corner in arguments.corners]
    text = provenance("scripts/views_check.py", inputs) + [
        f"Hand-off views in {views}, read back at {', '.join(arguments.corners)}.",
        f"Model slack against block slack at each port, tolerance {arguments.tolerance:.0f} ps on ports without exceptions.",
        ""] + static_lines + ["", "Scratch top: a register before out_ready and one after out_valid, placed, "
                              "estimated wires", ""] + scratch + ["", "Worst differences, model minus block", ""] + summary + [
        "", "Ports with a timed path to or from an SRAM, whose figures rest on its typical-only view", ""] + (sram or ["none"])
    text += [""] + [f"FAIL {failure}" for failure in failures]
    text.append("views check: FAIL" if failures else "views check: PASS")
    text += ["", "Every port"] + detail
    print("\n".join(text[:text.index("Every port")]))
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(text) + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
