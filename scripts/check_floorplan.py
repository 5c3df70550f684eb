#!/usr/bin/env python3
"""Floorplan and scan check of the placed operand network."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 47.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.01
MACRO_ORIENTATIONS = {"N", "FN"}
ROTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
             "FN": "MY", "FW": "MX90", "FS": "MX", "FE": "MY90"}
TOP_LAYER = "M7"
BOTTOM_LAYER = "M2"
CHAIN_COUNT = 16
CONTROL_CHAIN = 15
PIN_SIDE_SLACK_UM = 0.5
SPARE_GROUPS = 48
SPARE_PREFIX = "spare_"

# Pin edges by port name
PIN_SIDES = [
    (re.compile(r"^(res|opd)_c[0-3]_"), "north"),
    (re.compile(r"^(res|opd)_c[4-7]_"), "south"),
    (re.compile(r"^ring_"), "east"),
    (re.compile(r"^(ctl_|scan_)|^(seq_start|clk|rst_n|test_mode)$"), "west"),
]

# First stages of opn_sync and opn_reset_sync
FIRST_STAGE = re.compile(r"(^|\.)stage1(_n)?([^A-Za-z0-9_]|$)")

# Registers, latches and clock gates by master name
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1
        return ok


# LEF reading

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    macros = {}
    layers = []
    for path in paths:
        layer = None
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "TYPE" and layer is not None:
                        layers.append((layer, words[1]))
                        layer = None
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = Macro(words[1])
                        macros[macro.name] = macro
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = words[1]
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro.pins[pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros, layers


# DEF reading

def statements(lines):
    """Yield each statement of a DEF section as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}
        self.route_layers = set()
        self.via_layers = set()
        self.special_layers = set()


def read_def(path):
    design = Design()
    section = None
    body = []
    sections = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    parse_section(design, section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            if words[0] in sections:
                section = words[0]
            elif words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]),
                              max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design.rows.append((words[2], int(words[3]), int(words[4]),
                                    int(words[7]), int(words[11])))
    return design


def parse_section(design, section, lines):
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            parse_component(design, name, words)
        elif section == "PINS":
            parse_pin(design, name, words)
        elif section == "NETS":
            parse_net(design, name, words)
            design.route_layers.update(routed_layers(words))
        elif section == "SPECIALNETS":
            design.special_layers.update(routed_layers(words))
        elif section == "VIAS":
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and index + 1 < len(words):
                    design.via_layers.add(words[index + 1])
                elif word == "LAYERS":
                    design.via_layers.update(words[index + 1:index + 4])
        elif section == "BLOCKAGES" and name == "LAYER":
            design.route_layers.add(words[2])


def parse_component(design, name, words):
    component = {"master": words[2], "status": None, "x": 0, "y": 0,
                 "orient": "N", "halo": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component["status"] = word
            component["x"] = int(words[index + 2])
            component["y"] = int(words[index + 3])
            component["orient"] = words[index + 5]
            index += 6
        elif word == "HALO":
            start = index + 1
            if words[start] == "SOFT":
                start += 1
            component["halo"] = tuple(int(value) for value in words[start:start + 4])
            index = start + 4
        else:
            index += 1
    design.components[name] = component


def parse_pin(design, name, words):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [],
           "rects": [], "places": []}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "LAYER":
                pin["layers"].append(words[index + 2])
                numbers = [int(value) for value in words[index + 3:index + 11]
                           if re.fullmatch(r"-?\d+", value)]
                pin["rects"].append(tuple(numbers[:4]))
            elif key in ("PLACED", "FIXED", "COVER"):
                pin["places"].append((int(words[index + 3]), int(words[index + 4]),
                                      words[index + 6]))
        index += 1
    design.pins[name] = pin


def parse_net(design, name, words):
    connections = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets[name] = connections
    for connection in connections:
        design.pin_net[connection] = name


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            following = words[index + 1]
            if following not in ("(", "+"):
                layers.add(following)
    return layers


# Netlist reading

def netlist_masters(path, macros):
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in macros:
                counts[match.group(1)] += 1
    return counts


# Settings reading

def flow_settings(paths):
    """Routing layers and the macro halo that the flow's scripts set."""
    settings = {}
    patterns = [
        (r"-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", ("min_layer", "max_layer")),
        (r"\bMIN_ROUTING_LAYER\s*[:?]?=\s*(\w+)", ("min_layer",)),
        (r"\bMAX_ROUTING_LAYER\s*[:?]?=\s*(\w+)", ("max_layer",)),
        (r"-halo_width_x\s+([0-9.]+)", ("halo_x",)),
        (r"-halo_width_y\s+([0-9.]+)", ("halo_y",)),
    ]
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for pattern, keys in patterns:
            for match in re.finditer(pattern, text):
                settings.update(zip(keys, match.groups()))
    return settings


# Chain list reading

def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is not None:
                chains[current].append(words[0])
    return chains


# Unscanned list reading

def read_unscanned(path):
    """Name patterns of the registers kept out of the chains, a glob a line"""
    patterns = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(glob_expression(line))
    return patterns


def glob_expression(pattern):
    """Expression that matches a name as Tcl's string match, which the scan
    swap step uses, matches it with the pattern"""
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            parts.append(re.escape(pattern[index + 1]))
            index += 2
            continue
        end = pattern.find("]", index + 1) if char == "[" else -1
        if end > index:
            members = pattern[index + 1:end].replace("\\", "")
            parts.append("[" + "".join(member if member == "-" else re.escape(member) for member in members) + "]")
            index = end + 1
            continue
        parts.append({"*": ".*", "?": "."}.get(char, re.escape(char)))
        index += 1
    return re.compile("".join(parts), re.DOTALL)


# Connectivity

def is_buffer(macro):
    inputs = [pin for pin, direction in macro.pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in macro.pins.items() if direction == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1, inputs, outputs


def net_driver(design, macros, net):
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                return instance, pin
            continue
        master = macros.get(design.components.get(instance, {}).get("master"))
        if master is not None and master.pins.get(pin) == "OUTPUT":
            return instance, pin
    return None


def clock_port(design, macros, net, cache):
    if net in cache:
        return cache[net]
    cache[net] = None
    port = None
    driver = net_driver(design, macros, net)
    if driver is not None:
        instance, pin = driver
        if instance == "PIN":
            port = pin
        else:
            macro = macros[design.components[instance]["master"]]
            buffer, inputs, _ = is_buffer(macro)
            source = "CLK" if "GCLK" in macro.pins else (inputs[0] if buffer else None)
            upstream = design.pin_net.get((instance, source)) if source else None
            if upstream is not None:
                port = clock_port(design, macros, upstream, cache)
    cache[net] = port
    return port


def scan_successors(design, macros, net, seen):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                found.append(("PIN", pin))
            continue
        macro = macros.get(design.components.get(instance, {}).get("master"))
        if macro is None or macro.pins.get(pin) != "INPUT":
            continue
        if pin == "SI" and "SE" in macro.pins:
            found.append((instance, pin))
            continue
        buffer, _, outputs = is_buffer(macro)
        if buffer and not SEQUENTIAL.match(macro.name):
            output_net = design.pin_net.get((instance, outputs[0]))
            if output_net is not None:
                found.extend(scan_successors(design, macros, output_net, seen))
    return found


def trace_chain(design, macros, chain):
    start = design.pins.get(f"scan_in[{chain}]", {}).get("net")
    if start is None:
        return None, f"scan_in[{chain}] has no net"
    cells = []
    net = start
    visited = set()
    while True:
        found = [item for item in scan_successors(design, macros, net, set())
                 if not (item[0] == "PIN" and not item[1].startswith("scan_out"))]
        if len(found) != 1:
            names = ", ".join(f"{instance}/{pin}" for instance, pin in found) or "nothing"
            return cells, f"net {net} after {len(cells)} cells reaches {names}"
        instance, pin = found[0]
        if instance == "PIN":
            if pin != f"scan_out[{chain}]":
                return cells, f"ends on {pin}"
            return cells, None
        if instance in visited:
            return cells, f"loops at {instance}"
        visited.add(instance)
        cells.append(instance)
        net = design.pin_net.get((instance, "QN"))
        if net is None:
            return cells, f"{instance} QN is unconnected"


# Checks

def check_size(report, design, macros, netlist, target=UTILIZATION, sites=None, rows=None):
    die = design.die
    width = (die[2] - die[0]) / design.dbu
    height = (die[3] - die[1]) / design.dbu
    ratio = width / height
    report.check(abs(ratio / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE, "outline",
                 f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f} "
                 f"(target {ASPECT_RATIO} within {ASPECT_TOLERANCE:.0%})")

    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.dbu ** 2
    counts = netlist_masters(netlist, macros)
    cell_area = sum(count * macros[name].width * macros[name].height
                    for name, count in counts.items() if macros[name].kind != "BLOCK")
    macro_area = sum(count * macros[name].width * macros[name].height
                     for name, count in counts.items() if macros[name].kind == "BLOCK")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check(bool(counts) and abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "starting utilization",
                 f"{utilization:.2f}% = ({cell_area:.0f} um2 cells + {macro_area:.0f} um2 macros) "
                 f"/ {core_area:.0f} um2 core, {sum(counts.values())} instances "
                 f"(target {target}% +-{UTILIZATION_TOLERANCE})")

    # An outline fixed in rows and sites: every row that many sites long
    if sites is not None or rows is not None:
        lengths = sorted({count for _, _, _, count, _ in design.rows})
        row_count = len({y for _, _, y, _, _ in design.rows})
        core_sites = round((core[2] - core[0]) / design.rows[0][4])
        core_rows = round((core[3] - core[1]) / row_pitch(design))
        report.check(core_sites == sites and core_rows == rows, "outline in rows and sites",
                     f"core {core_sites} sites x {core_rows} rows, {row_count} row places, "
                     f"{(core[2] - core[0]) / design.dbu:.3f} x {(core[3] - core[1]) / design.dbu:.3f} um "
                     f"(wanted {sites} x {rows}); row lengths {lengths[0]} to {lengths[-1]} sites")

    spares = {name: component for name, component in design.components.items()
              if name.startswith(SPARE_PREFIX)}
    spare_area = sum(macros[component["master"]].width * macros[component["master"]].height
                     for component in spares.values())
    with_spares = 100.0 * (cell_area + macro_area + spare_area) / core_area
    print(f"check_floorplan: utilization {utilization:.2f}% without spare cells, {with_spares:.2f}% "
          f"with {len(spares)} spare cells of {spare_area:.1f} um2", flush=True)


def core_box(design):
    boxes = [(x, y, x + count * step, y) for _, x, y, count, step in design.rows]
    row_height = row_pitch(design)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes) + row_height)


def row_pitch(design):
    heights = sorted({row[2] for row in design.rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    return min(steps) if steps else 0


def component_box(component, macro, dbu):
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_macros(report, design, macros, halo_x, halo_y):
    core = core_box(design)
    site_step = design.rows[0][4]
    row_height = row_pitch(design)
    blocks = {name: component for name, component in design.components.items()
              if macros.get(component["master"]) and macros[component["master"]].kind == "BLOCK"}
    report.check(bool(blocks), "macros found", f"{len(blocks)} macros")
    cells = []
    for name, component in design.components.items():
        macro = macros.get(component["master"])
        if macro is not None and macro.kind == "CORE" and component["status"]:
            cells.append((component_box(component, macro, design.dbu), name))

    bad_orient = []
    off_grid = []
    outside = []
    crowded = []
    for name, component in sorted(blocks.items()):
        macro = macros[component["master"]]
        box = component_box(component, macro, design.dbu)
        if component["orient"] not in MACRO_ORIENTATIONS:
            orient = component["orient"]
            bad_orient.append(f"{name} {orient} ({ROTATIONS.get(orient, '?')})")
        if (box[0] - core[0]) % site_step or (box[1] - core[1]) % row_height:
            off_grid.append(f"{name} at ({box[0] / design.dbu:.3f}, {box[1] / design.dbu:.3f})")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
        if component["halo"] is not None:
            left, bottom, right, top = component["halo"]
        else:
            left = right = round(halo_x * design.dbu)
            bottom = top = round(halo_y * design.dbu)
        keep_out = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        inside = [cell for cell_box, cell in cells
                  if cell_box[0] < keep_out[2] and cell_box[2] > keep_out[0]
                  and cell_box[1] < keep_out[3] and cell_box[3] > keep_out[1]]
        if inside:
            crowded.append(f"{name} ({len(inside)} cells, first {inside[0]})")

    report.check(not bad_orient, "macro orientation",
                 f"all {len(blocks)} in N or FN" if not bad_orient
                 else "; ".join(bad_orient[:5]))
    report.check(not off_grid, "macro placement grid",
                 f"site {site_step / design.dbu} um, row {row_height / design.dbu} um"
                 + ("" if not off_grid else ": " + "; ".join(off_grid[:5])))
    report.check(not outside, "macros inside core",
                 "all inside" if not outside else ", ".join(outside[:5]))
    report.check(not crowded, "macro keep-out",
                 f"no standard cell within the halo ({halo_x} x {halo_y} um unless the DEF "
                 "gives one)"
                 if not crowded else f"{len(crowded)} macros: " + "; ".join(crowded[:5]))


def check_pins(report, design):
    die = design.die
    slack = PIN_SIDE_SLACK_UM * design.dbu
    wrong = []
    unplaced = []
    unknown = []
    sides = defaultdict(int)
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        wanted = next((side for pattern, side in PIN_SIDES if pattern.search(base)), None)
        if wanted is None:
            unknown.append(name)
            continue
        if not pin["places"]:
            unplaced.append(name)
            continue
        for (x, y, _), rect in zip(pin["places"], pin["rects"] or [(0, 0, 0, 0)]):
            box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                         "south": box[1] - die[1], "north": die[3] - box[3]}
            side = min(distances, key=distances.get)
            if distances[side] > slack or side != wanted:
                wrong.append(f"{name} on {side} (wanted {wanted})")
            else:
                sides[side] += 1
    summary = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    report.check(not unknown, "pin names", "every signal pin has a side"
                 if not unknown else "no side for " + ", ".join(unknown[:10]))
    report.check(not unplaced, "pins placed", "all placed" if not unplaced
                 else f"{len(unplaced)} unplaced, first {unplaced[0]}")
    report.check(not wrong, "pin sides", summary if not wrong
                 else f"{len(wrong)} wrong: " + "; ".join(wrong[:10]))


def pin_edges(design):
    """Signal pins by edge, in order along it (west to east, south to north)."""
    die = design.die
    edges = defaultdict(list)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["places"]:
            continue
        x, y, _ = pin["places"][0]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        edges[side].append((x if side in ("north", "south") else y, name))
    return {side: [name for _, name in sorted(places)] for side, places in edges.items()}


def check_pin_order(report, design, reference_path):
    """Each edge holds the same pins in the same order as the reference layout."""
    reference = read_def(reference_path)
    wanted = pin_edges(reference)
    found = pin_edges(design)
    differences = []
    for side in ("north", "south", "east", "west"):
        mine = found.get(side, [])
        theirs = wanted.get(side, [])
        if mine != theirs:
            first = next((index for index, (a, b) in enumerate(zip(mine, theirs)) if a != b),
                         min(len(mine), len(theirs)))
            differences.append(f"{side}: {len(mine)} pins against {len(theirs)}, first difference at "
                               f"place {first} ({mine[first] if first < len(mine) else '-'} against "
                               f"{theirs[first] if first < len(theirs) else '-'})")
    counts = ", ".join(f"{len(found.get(side, []))} {side}" for side in ("north", "south", "east", "west"))
    report.check(bool(found) and not differences, "pin order",
                 f"{counts}, each edge in the order of {reference_path}" if not differences
                 else "; ".join(differences))


def check_layers(report, design, layers, minimum, maximum):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    names = [name for name, _ in layers]
    report.check(bool(routing) and routing[-1] == TOP_LAYER, "technology top layer",
                 f"routing layers {routing[0] if routing else '?'} to {routing[-1] if routing else '?'}")
    above = names[names.index(TOP_LAYER) + 1:] if TOP_LAYER in names else names
    report.check(not above, "technology layers above M7",
                 "none" if not above else ", ".join(above))

    report.check(maximum == TOP_LAYER and minimum == BOTTOM_LAYER, "flow routing layers",
                 f"signal {minimum} to {maximum} (wanted {BOTTOM_LAYER} to {TOP_LAYER})")

    order = {name: index for index, name in enumerate(names)}
    top = order.get(TOP_LAYER, -1)
    used = design.route_layers | design.special_layers | design.via_layers
    for pin in design.pins.values():
        used.update(pin["layers"])
    strange = sorted(layer for layer in used if order.get(layer, top + 1) > top)
    report.check(not strange, "layout layers",
                 f"{len(used)} layers used, none above {TOP_LAYER}" if not strange
                 else "above the top or unknown: " + ", ".join(strange))
    low_pins = sorted({layer for pin in design.pins.values() for layer in pin["layers"]
                       if order.get(layer, top) < order.get(BOTTOM_LAYER, 0)})
    report.check(not low_pins, "pin layers",
                 f"within {BOTTOM_LAYER} to {TOP_LAYER}" if not low_pins
                 else "below " + BOTTOM_LAYER + ": " + ", ".join(low_pins))


def check_spares(report, design, macros, spare_groups=SPARE_GROUPS):
    """Spare groups: each with its tie, inputs tied low, outputs open."""
    groups = defaultdict(list)
    for name in design.components:
        match = re.match(rf"^{SPARE_PREFIX}(\d+)_(\d+)_", name)
        if match:
            groups[match.groups()].append(name)
    faults = []
    for group, names in sorted(groups.items()):
        tie = f"{SPARE_PREFIX}{group[0]}_{group[1]}_tie"
        low = design.pin_net.get((tie, "L"))
        if low is None or not design.components.get(tie, {}).get("master", "").startswith("TIELO"):
            faults.append(f"group {group} has no tie-low net")
            continue
        for name in names:
            if name == tie:
                continue
            macro = macros[design.components[name]["master"]]
            for pin, direction in macro.pins.items():
                net = design.pin_net.get((name, pin))
                if direction == "INPUT" and pin != "CLK" and net != low:
                    faults.append(f"{name}/{pin} on {net}, not {low}")
                if direction == "OUTPUT" and net is not None:
                    faults.append(f"{name}/{pin} drives {net}")
    count = sum(len(names) for names in groups.values())
    report.check(len(groups) == spare_groups and not faults, "spare cells",
                 f"{len(groups)} groups, {count} cells, inputs tied low, outputs open"
                 if len(groups) == spare_groups and not faults
                 else f"{len(groups)} groups of {spare_groups}; " + "; ".join(faults[:5]))


def check_chains(report, design, macros, chain_file, unscanned_file):
    scan_cells = {name for name, component in design.components.items()
                  if "SI" in macros[component["master"]].pins
                  and "SE" in macros[component["master"]].pins
                  and not name.startswith(SPARE_PREFIX)}
    plain = sorted(name for name, component in design.components.items()
                   if SEQUENTIAL.match(component["master"])
                   and not component["master"].startswith(("SDF", "ICG")))

    # List the registers that the unscanned list names
    patterns = read_unscanned(unscanned_file) if unscanned_file else []
    listed = sorted(name for name, component in design.components.items()
                    if SEQUENTIAL.match(component["master"]) and not component["master"].startswith("ICG")
                    and not name.startswith(SPARE_PREFIX)
                    and any(pattern.fullmatch(name) for pattern in patterns))
    if unscanned_file:
        print(f"check_floorplan: {unscanned_file} has {len(patterns)} patterns, "
              + (f"matching {len(listed)} {'register' if len(listed) == 1 else 'registers'}:" if listed
                 else "matching no register of this layout"),
              flush=True)
    for name in listed:
        print(f"check_floorplan:   {name} {design.components[name]['master']}", flush=True)

    unlisted = [name for name in plain if name not in listed]
    report.check(not unlisted, "all registers scanned",
                 f"{len(scan_cells)} scan cells"
                 + (f", {len(plain)} plain registers, all on the unscanned list" if plain else ", no plain register")
                 if not unlisted
                 else f"{len(unlisted)} without scan and not on the unscanned list, first {unlisted[0]}")

    cache = {}
    domain = {}
    for name in scan_cells:
        net = design.pin_net.get((name, "CLK"))
        domain[name] = clock_port(design, macros, net, cache) if net else None
    strays = sorted(name for name, port in domain.items() if port not in ("clk", "ctl_clk"))
    report.check(not strays, "scan clock domains",
                 f"{sum(port == 'clk' for port in domain.values())} on clk, "
                 f"{sum(port == 'ctl_clk' for port in domain.values())} on ctl_clk"
                 if not strays else f"{len(strays)} traced to neither, first {strays[0]}")

    chains = {}
    broken = []
    for chain in range(CHAIN_COUNT):
        cells, problem = trace_chain(design, macros, chain)
        chains[chain] = cells or []
        if problem:
            broken.append(f"chain {chain}: {problem}")
    report.check(not broken, "chain tracing", f"{CHAIN_COUNT} chains traced from scan_in to scan_out"
                 if not broken else "; ".join(broken[:5]))

    crossing = []
    for chain, cells in chains.items():
        wanted = "ctl_clk" if chain == CONTROL_CHAIN else "clk"
        others = [cell for cell in cells if domain.get(cell) != wanted]
        if others:
            crossing.append(f"chain {chain} has {len(others)} cells off {wanted}, first {others[0]}")
    report.check(not crossing, "chain domains",
                 f"chain {CONTROL_CHAIN} on ctl_clk, chains 0 to {CONTROL_CHAIN - 1} on clk"
                 if not crossing else "; ".join(crossing))

    placed = defaultdict(int)
    for cells in chains.values():
        for cell in cells:
            placed[cell] += 1
    twice = sorted(cell for cell, count in placed.items() if count > 1)
    missing = sorted(scan_cells - set(placed))
    report.check(not twice and not missing, "chain membership",
                 f"{len(placed)} of {len(scan_cells)} scan cells, each in exactly one chain"
                 if not twice and not missing
                 else f"{len(missing)} in no chain, {len(twice)} in several")

    # A listed register must stay a plain flop, in no chain
    scanned = [name for name in listed if name in placed or name in scan_cells]
    report.check(not scanned, "unscanned registers",
                 (f"{len(listed)} listed registers, each a plain flop in no chain" if listed
                  else "no listed register in the layout")
                 if not scanned else f"{len(scanned)} listed registers scanned or in a chain, first {scanned[0]}")

    spare_flops = sorted(name for name in design.components
                         if name.startswith(SPARE_PREFIX) and SEQUENTIAL.match(design.components[name]["master"]))
    chained = [name for name in spare_flops if name in placed]
    report.check(bool(spare_flops) and not chained, "spare flops out of chains",
                 f"{len(spare_flops)} spare flops, none in a chain" if spare_flops and not chained
                 else f"{len(spare_flops)} spare flops, {len(chained)} in a chain")

    lengths = [len(chains[chain]) for chain in range(CONTROL_CHAIN)]
    report.check(max(lengths) - min(lengths) <= 1, "chain balance",
                 f"core chains {min(lengths)} to {max(lengths)} cells, "
                 f"chain {CONTROL_CHAIN} {len(chains[CONTROL_CHAIN])}")

    ends = [f"chain {chain} ends on {cells[-1]}" for chain, cells in chains.items()
            if cells and FIRST_STAGE.search(cells[-1])]
    report.check(not ends, "chain ends", "no chain ends on a synchronizer first stage"
                 if not ends else "; ".join(ends))

    if chain_file:
        listed = read_chain_file(chain_file)
        differ = [str(chain) for chain in range(CHAIN_COUNT)
                  if listed.get(chain) != chains[chain]]
        report.check(not differ, "chain list", f"{chain_file} matches the layout"
                     if not differ else "chains differ from the layout: " + ", ".join(differ))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the flow")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--netlist", required=True, help="netlist that entered the floorplan")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow script that sets the routing layers or the macro halo")
    parser.add_argument("--halo", type=float, nargs="+", default=None,
                        help="macro keep-out in um, x and y, in place of the settings")
    parser.add_argument("--chains", help="chain list written by the stitching step")
    parser.add_argument("--unscanned", help="name patterns of the registers kept out of the chains")
    parser.add_argument("--grade", default="1000", help="speed grade of the layout in MHz")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="starting utilization in percent, held within one point")
    parser.add_argument("--core-sites", type=int, help="sites in each row of a fixed outline")
    parser.add_argument("--core-rows", type=int, help="rows of a fixed outline")
    parser.add_argument("--pin-order", help="layout whose pins each edge must hold in the same order")
    parser.add_argument("--spare-groups", type=int, default=SPARE_GROUPS, help="spare-cell groups expected")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: grade {args.grade} MHz, starting utilization from {args.netlist}", flush=True)
    macros, layers = read_lef([args.tech_lef] + args.lef)
    print(f"check_floorplan: read {len(macros)} masters and {len(layers)} layers", flush=True)
    design = read_def(args.def_file)
    print(f"check_floorplan: read {args.def_file}: {len(design.components)} components, "
          f"{len(design.pins)} pins, {len(design.nets)} nets", flush=True)
    unknown = sorted({component["master"] for component in design.components.values()
                      if component["master"] not in macros})
    if not report.check(not unknown, "views", "every master has a LEF view" if not unknown
                        else "no LEF for " + ", ".join(unknown[:10])):
        return 1
    if not report.check(design.die is not None and bool(design.rows), "outline and rows",
                        f"{len(design.rows)} rows"):
        return 1

    check_size(report, design, macros, args.netlist, args.utilization, args.core_sites, args.core_rows)
    settings = flow_settings(args.settings)
    halo = args.halo or [float(settings.get("halo_x", 0.0)), float(settings.get("halo_y", 0.0))]
    halos = [component["halo"] for component in design.components.values() if component["halo"]]
    if not args.halo and "halo_x" not in settings and not halos:
        report.check(False, "macro keep-out", "no halo in the DEF, the settings or the options")
    check_macros(report, design, macros, halo[0], halo[-1])
    check_pins(report, design)
    if args.pin_order:
        check_pin_order(report, design, args.pin_order)
    check_layers(report, design, layers, settings.get("min_layer"), settings.get("max_layer"))
    check_spares(report, design, macros, args.spare_groups)
    check_chains(report, design, macros, args.chains, args.unscanned)

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
