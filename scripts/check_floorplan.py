#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

# Bounds that the placed design is held to, beside those in the flow settings.
UTILIZATION_TARGET = 0.53
UTILIZATION_PLACED = (0.51, 0.60)
ASPECT_TARGET = 1.6
ASPECT_TOLERANCE = 0.05
# Per block: macros placed and the tallest macro column (None: the core's height).
BLOCKS = {"ulrx": {"macros": 19, "column": 126.0}, "ulrx10": {"macros": 22, "column": None}}
STREAMS_PER_LANE = 4
HOLD_CELLS = 2500
HOLD_CELL = "BUFx2_ASAP7_75t_R"
CHANNEL_FILL_MAX = 0.75
SCAN_CHAINS = 16
SCAN_LANE_CHAINS = 4
SIGNAL_LAYER_TOP = "M7"
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX"}
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB|TAPCELL)")
CLOCK_PINS = ("core_clk", "scan_clk", "lane_rclk0", "lane_rclk1", "lane_rclk2", "lane_rclk3")
TECHNOLOGY_LEF = "asap7_tech_1x_201209.lef"


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+(?:\{([^{}]*)\}|(\S+))[ \t]*$", open(path).read(), re.MULTILINE):
        name, listed, value = match.groups()
        settings[name] = " ".join(listed.split()) if listed is not None else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if "CLASS BLOCK" in body:
                xs = []
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.DOTALL):
                    if "USE SIGNAL" not in pin.group(2):
                        continue
                    for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin.group(2)):
                        xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
                pin_edges[name] = "west" if sum(xs) / len(xs) < width / 2 else "east"
    return sizes, pin_edges


def read_pitches(path):
    pitches = {}
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1\b", open(path).read(), re.MULTILINE | re.DOTALL):
        pitch = re.search(r"^\s*PITCH ([\d.]+) ;", match.group(2), re.MULTILINE)
        if pitch:
            pitches[match.group(1)] = float(pitch.group(1))
    return pitches


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.MULTILINE)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.MULTILINE | re.DOTALL):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.MULTILINE | re.DOTALL):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if layer and place:
            pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.MULTILINE | re.DOTALL):
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
    return units, die, rows, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="hold the placed design and the flow settings to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones overriding earlier ones")
    parser.add_argument("--block", default="ulrx", choices=sorted(BLOCKS))
    arguments = parser.parse_args()
    block = BLOCKS[arguments.block]

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fake*.lef")))
    if not lefs:
        sys.exit(f"check_floorplan: no LEF files under {platform}")
    sizes, pin_edges = read_lef_sizes(lefs)
    technology = os.path.join(platform, TECHNOLOGY_LEF)
    if not os.path.exists(technology):
        sys.exit(f"check_floorplan: no technology LEF {technology}")
    pitches = read_pitches(technology)
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    units, die, rows, components, pins, nets = read_def(arguments.def_path)
    failures = Failures()

    # SETTINGS
    failures.check(float(settings.get("core_utilization", 0)) == UTILIZATION_TARGET,
                   f"settings: core_utilization {settings.get('core_utilization')} is not {UTILIZATION_TARGET}")
    failures.check(float(settings.get("core_aspect", 0)) == ASPECT_TARGET,
                   f"settings: core_aspect {settings.get('core_aspect')} is not {ASPECT_TARGET}")
    failures.check(settings.get("signal_layer_top") == SIGNAL_LAYER_TOP,
                   f"settings: signal_layer_top {settings.get('signal_layer_top')} is not {SIGNAL_LAYER_TOP}")
    failures.check(int(settings.get("scan_chains", 0)) == SCAN_CHAINS and int(settings.get("scan_lane_chains", 0)) == SCAN_LANE_CHAINS,
                   "settings: scan chains are not 16 with 4 lane chains")
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])

    # CORE AND UTILIZATION
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    failures.check(abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE, f"core: aspect {aspect:.3f}, not {ASPECT_TARGET}")
    failures.check(core_width > core_height, "core: the long side is not east-west")
    cell_area = 0.0
    macros = {}
    unplaced = []
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes:
            failures.check(False, f"cells: no LEF size for {master}")
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros[name] = (master, x, y, width, height, orientation)
        cell_area += width * height
    failures.check(not unplaced, f"cells: {len(unplaced)} unplaced, first {unplaced[:3]}")
    utilization = cell_area / (core_width * core_height)
    failures.check(UTILIZATION_PLACED[0] <= utilization <= UTILIZATION_PLACED[1],
                   f"core: placed utilization {utilization:.3f} outside {UTILIZATION_PLACED}")
    failures.check(len(macros) == block["macros"], f"macros: {len(macros)} placed, not {block['macros']}")
    column_max = core_height if block["column"] is None else block["column"]

    # MACROS
    for name, (master, x, y, width, height, orientation) in macros.items():
        failures.check(orientation in MACRO_ORIENTATIONS, f"macro {unescape(name)}: orientation {orientation} is not R0, MY or MX")
        failures.check(core[0] - 1e-6 <= x and x + width <= core[2] + 1e-6 and core[1] - 1e-6 <= y and y + height <= core[3] + 1e-6,
                       f"macro {unescape(name)}: outside the core")
        edge = pin_edges[master]
        if orientation == "FN":
            edge = "east" if edge == "west" else "west"
        front = halo + channel
        if edge == "west":
            strip = (x - front, y, x, y + height)
        else:
            strip = (x + width, y, x + width + front, y + height)
        failures.check(strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6,
                       f"macro {unescape(name)}: its pin edge faces the core boundary with no channel")
        for other, (_, ox, oy, owidth, oheight, _) in macros.items():
            if other == name:
                continue
            overlaps = x < ox + owidth and ox < x + width and y < oy + oheight and oy < y + height
            failures.check(not overlaps, f"macro {unescape(name)}: overlaps {unescape(other)}")
            blocks = strip[0] < ox + owidth and ox < strip[2] and strip[1] < oy + oheight and oy < strip[3]
            failures.check(not blocks, f"macro {unescape(name)}: {unescape(other)} stands in its pin channel")
        column = sum(oheight for _, ox, _, owidth, oheight, _ in macros.values() if x < ox + owidth and ox < x + width)
        failures.check(column <= column_max + 1e-6, f"macro {unescape(name)}: its column holds {column:.1f} um of macros")

    # HEAD-HOLD GROUPS
    # A canceller lane's group reaches from its tail macro's east edge west to the next tail's east
    # edge. Each head hold must stand in the group of its stream's lane, stream index / 4.
    tails = {}
    for name, (master, x, y, width, height, orientation) in macros.items():
        match = re.match(r"u_canceller\.g_lane\[(\d+)\]\.", unescape(name))
        if master == "fakeram_256x128" and failures.check(match, f"macro {unescape(name)}: no lane in its name"):
            tails[int(match.group(1))] = x + width
    grouped = 0
    for name, (master, x, y, width, height, orientation) in sorted(macros.items()):
        if master != "fakeram7_256x32":
            continue
        match = re.match(r"g_stream\[(\d+)\]\.", unescape(name))
        if not failures.check(match, f"head hold {unescape(name)}: no stream in its name"):
            continue
        stream = int(match.group(1))
        lane = stream // STREAMS_PER_LANE
        east = [(tail_east, tail_lane) for tail_lane, tail_east in tails.items() if tail_east >= x + width - 1e-6]
        group = min(east)[1] if east else None
        if group is None:
            failures.check(False, f"head hold {unescape(name)}: east of every tail, in no lane's group (stream {stream}, lane {lane})")
        else:
            grouped += failures.check(group == lane, f"head hold {unescape(name)}: in lane {group}'s group, not lane {lane}'s (stream {stream})")

    # KEEP-OUTS
    # No cell but taps in a macro's halo. The channels in front of the pin edges must keep room for
    # the hold cells: each at most CHANNEL_FILL_MAX full, and together with room for HOLD_CELLS at
    # half density.
    channels = {}
    for macro, (master, mx, my, mwidth, mheight, orientation) in macros.items():
        edge = pin_edges[master]
        if orientation == "FN":
            edge = "east" if edge == "west" else "west"
        if edge == "west":
            channels[macro] = [mx - halo - channel, my, mx - halo, my + mheight, 0.0]
        else:
            channels[macro] = [mx + mwidth + halo, my, mx + mwidth + halo + channel, my + mheight, 0.0]
    tolerance = 1e-4
    for name, (master, x, y, orientation) in components.items():
        if x is None or master.startswith("fake"):
            continue
        width, height = sizes[master]
        for macro, (_, mx, my, mwidth, mheight, _) in macros.items():
            if (x + tolerance < mx + mwidth + halo and mx - halo < x + width - tolerance
                    and y + tolerance < my + mheight + halo and my - halo < y + height - tolerance):
                failures.check(master.startswith("TAPCELL"), f"keep-out: {master} {unescape(name)} in the halo of {unescape(macro)}")
        for strip in channels.values():
            overlap_x = min(x + width, strip[2]) - max(x, strip[0])
            overlap_y = min(y + height, strip[3]) - max(y, strip[1])
            if overlap_x > 0 and overlap_y > 0:
                strip[4] += overlap_x * overlap_y
    free = 0.0
    for macro, (x0, y0, x1, y1, used) in channels.items():
        area = (x1 - x0) * (y1 - y0)
        failures.check(used <= CHANNEL_FILL_MAX * area, f"keep-out: the pin channel of {unescape(macro)} is {used / area:.0%} full")
        free += area - used
    hold_area = HOLD_CELLS * sizes[HOLD_CELL][0] * sizes[HOLD_CELL][1] / 0.5
    failures.check(free >= hold_area, f"keep-out: {free:.0f} um2 free in the pin channels, under {hold_area:.0f} um2 for {HOLD_CELLS} hold cells")

    # PIN SIDES
    def side(x, y):
        if abs(x - die[0]) < 0.5:
            return "west"
        if abs(x - die[2]) < 0.5:
            return "east"
        if abs(y - die[1]) < 0.5:
            return "south"
        if abs(y - die[3]) < 0.5:
            return "north"
        return "inside"

    expected = [
        (r"lane_(rclk|data|ctrl|lock|rst_n)(\d)", "west"),
        (r"(out_valid|out_ready|out_data|out_tag|ret_valid|ret_ready|ret_data)", "east"),
        (r"reg_", "north"),
        (r"(core_clk|core_rst_n|scan_clk|scan_mode|scan_en|scan_in|scan_out)", "south"),
    ]
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        failures.check(int(layer.lstrip("M")) <= int(SIGNAL_LAYER_TOP.lstrip("M")), f"pin {name}: on {layer}, above {SIGNAL_LAYER_TOP}")
        found = side(x, y)
        for pattern, wanted in expected:
            match = re.match(pattern, name)
            if match:
                failures.check(found == wanted, f"pin {name}: on the {found} edge, not {wanted}")
                if wanted == "west":
                    lane = int(match.group(2))
                    band = (die[3] - die[1]) / 4
                    failures.check(lane * band <= y - die[1] <= (lane + 1) * band, f"pin {name}: outside lane {lane}'s quarter")
                break
        else:
            failures.check(False, f"pin {name}: no side is planned for it")

    # BUS ORDER
    # Every bus keeps its bits together on one edge, lowest index to the west on the north and south
    # edges and to the south on the west and east edges.
    edge_pins = {}
    buses = {}
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        found = side(x, y)
        position = y if found in ("west", "east") else x
        edge_pins.setdefault(found, []).append((position, name))
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), found, position))
    ordered = 0
    for bus, bits in sorted(buses.items()):
        bits.sort()
        edges = sorted({found for _, found, _ in bits})
        if not failures.check(len(edges) == 1, f"bus {bus}: bits on the {' and '.join(edges)} edges"):
            continue
        toward = "south" if edges[0] in ("west", "east") else "west"
        swapped = [(index, position, following, next_position)
                   for (index, _, position), (following, _, next_position) in zip(bits, bits[1:]) if position >= next_position]
        if swapped:
            more = f", {len(swapped) - 1} more steps out of order" if len(swapped) > 1 else ""
            failures.check(False, "bus %s: bit %d at %.3f um is not %s of bit %d at %.3f um%s"
                           % (bus, swapped[0][0], swapped[0][1], toward, swapped[0][2], swapped[0][3], more))
        low = min(position for _, _, position in bits)
        high = max(position for _, _, position in bits)
        members = {f"{bus}[{index}]" for index, _, _ in bits}
        between = sorted((position, name) for position, name in edge_pins[edges[0]] if low < position < high and name not in members)
        if between:
            more = f" and {len(between) - 1} more pins" if len(between) > 1 else ""
            failures.check(False, f"bus {bus}: not contiguous, {between[0][1]}{more} between its bits")
        ordered += not swapped and not between

    # PIN SEQUENCE
    # Each edge holds its entries, a bus as one, in the order that the settings declare, south to
    # north on the west and east edges and west to east on the north and south edges. No pin of an
    # entry may lie beyond any pin of the next.
    in_sequence = 0
    for edge in ("west", "east", "north", "south"):
        declared = settings.get(f"pin_sequence_{edge}")
        if not failures.check(declared is not None, f"settings: pin_sequence_{edge} is missing"):
            continue
        declared = declared.split()
        spans = {}
        for position, name in edge_pins.get(edge, []):
            entry = re.sub(r"\[\d+\]$", "", name)
            low, high = spans.get(entry, (position, position))
            spans[entry] = (min(low, position), max(high, position))
        undeclared = sorted(set(spans) - set(declared))
        failures.check(not undeclared, f"pin sequence {edge}: {', '.join(undeclared)} not in pin_sequence_{edge}")
        toward = "north" if edge in ("west", "east") else "east"
        present = [entry for entry in declared if entry in spans]
        steps = [(before, after) for before, after in zip(present, present[1:]) if spans[before][1] >= spans[after][0]]
        for before, after in steps:
            failures.check(False, "pin sequence %s: %s at %.3f-%.3f um is not %s of %s at %.3f-%.3f um"
                           % (edge, after, *spans[after], toward, before, *spans[before]))
        in_sequence += not steps and not undeclared

    # CLOCK PIN KEEP-OUT
    # The keep-out is counted in tracks of the clock pin's own layer.
    keepout_tracks = settings.get("clock_pin_keepout_tracks")
    nearest_clock = None
    if failures.check(keepout_tracks is not None, "settings: clock_pin_keepout_tracks is missing"):
        for clock in CLOCK_PINS:
            if not failures.check(clock in pins, f"clock pin {clock}: not placed"):
                continue
            layer, x, y = pins[clock]
            if not failures.check(layer in pitches, f"clock pin {clock}: no pitch for {layer}"):
                continue
            keepout = float(keepout_tracks) * pitches[layer]
            distance, other = min((math.hypot(x - ox, y - oy), name) for name, (_, ox, oy) in pins.items()
                                  if name not in (clock, "VDD", "VSS"))
            failures.check(distance >= keepout - 1e-6,
                           f"clock pin {clock}: {other} is {distance:.3f} um away, under the {keepout:.3f} um keep-out")
            if nearest_clock is None or distance < nearest_clock[0]:
                nearest_clock = (distance, clock, other)

    # SCAN CHAINS
    by_pin = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
    pin_net = {name: net for net, connections in nets.items() for instance, name in connections if instance == "PIN"}
    loads = {}
    for net, connections in nets.items():
        loads[net] = [(instance, pin) for instance, pin in connections]
    chained = set()
    complete = 0

    # Repair puts buffers and inverters on chain nets, so a chain is followed through them.
    def reached(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if pin == "SI" or instance == "PIN":
                    found.append((instance, pin))
                elif pin == "A" and BUFFER_CELLS.match(components.get(instance, ("",))[0]):
                    following = by_pin.get((instance, "Y"))
                    if following:
                        queue.append(following)
        return found

    for index in range(SCAN_CHAINS):
        net = pin_net.get(f"scan_in[{index}]")
        flops = []
        ends = False
        while net is not None and len(flops) <= len(components):
            following = reached(net)
            ends = ("PIN", f"scan_out[{index}]") in following
            following = [instance for instance, pin in following if pin == "SI"]
            if ends or not following:
                break
            flops.append(following[0])
            net = by_pin.get((following[0], "QN"))
        if not failures.check(flops and ends, f"scan: chain {index} does not run from scan_in[{index}] to scan_out[{index}]"):
            continue
        complete += 1
        chained.update(flops)
        names = [unescape(flop) for flop in flops]
        failures.check(not any("stage_meta" in name for name in names), f"scan: chain {index} holds a synchronizer first stage")
        if index < SCAN_LANE_CHAINS:
            failures.check(all(name.startswith(f"g_lane[{index}].") for name in names), f"scan: chain {index} leaves lane {index}")
        else:
            failures.check(not any(re.match(r"g_lane\[\d\]\.", name) for name in names), f"scan: core chain {index} holds lane flops")
    scan_flops = {name for name, (master, *_ ) in components.items() if master.startswith("SDFH")}
    failures.check(not scan_flops - chained, f"scan: {len(scan_flops - chained)} scan flops in no chain")

    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, placed utilization {utilization:.3f}")
    print(f"macros {len(macros)}, pins {len(pins)}, scan chains {complete}, scan flops {len(scan_flops)}")
    print(f"head holds in their lane's group {grouped}, tallest macro column allowed {column_max:.1f} um")
    print(f"pin channels {free:.0f} um2 free, {hold_area:.0f} um2 needed for {HOLD_CELLS} hold cells")
    print(f"buses {len(buses)}, {ordered} in bit order and contiguous")
    print(f"pin sequence as declared on {in_sequence} of 4 edges")
    if nearest_clock:
        print(f"closest pin to a clock pin {nearest_clock[0]:.3f} um ({nearest_clock[2]} from {nearest_clock[1]})")
    if failures.items:
        for item in failures.items:
            print(f"FAIL {item}")
        print(f"check_floorplan: {len(failures.items)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
