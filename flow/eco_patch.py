#!/usr/bin/env python3
"""Netlist difference and spare-cell plan for metal-only ECOs."""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}


def say(text):
    print(f"eco_patch: {text}", flush=True)


def fail(text):
    print(f"eco_patch: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty cells: pin directions, output functions and the kind of storage

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.storage = None
        self.state_pair = None
        self.inverted_state = False


def parse_expression(text):
    """Parse a Liberty function into a tree of ('var', n), ('not', a), ('and', a, b), ..."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def to_verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], names)} {operator} {to_verilog(tree[2], names)})"


def read_liberty(paths, wanted):
    """Return the cells with output functions, and the output pins of the rest (macros)."""
    cells = {}
    boxes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells or name in boxes:
                continue
            depth = 1
            index = match.end()
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[match.end():index]
            cell = Cell(name)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0])
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = parse_expression(function.group(1)) if function else None
            storage = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if storage:
                cell.storage = storage.group(1)
                cell.state_pair = (storage.group(2), storage.group(3))
                next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", body[storage.end():])
                if next_state:
                    tree = parse_expression(next_state.group(2))
                    names = set(re.findall(r"[A-Za-z_]\w*", next_state.group(2)))
                    cell.inverted_state = evaluate(tree, {name: MASK if name == "D" else 0 for name in names}) == 0
            elif "clock_gating_integrated_cell" in body or "statetable" in body:
                cell.storage = "gate"
            # A macro has no output function, and is simulated as a box
            if any(tree is not None for tree in cell.outputs.values()) or cell.storage:
                cells[name] = cell
            else:
                outputs = set(cell.outputs)
                for bus in re.finditer(r"\bbus\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                    direction = re.search(r"direction\s*:\s*(\w+)", body[bus.end():bus.end() + 2000])
                    if direction and direction.group(1) == "output":
                        outputs.add(bus.group(1))
                boxes[name] = outputs
    return cells, boxes


# Flat gate-level Verilog

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhBDH][0-9a-fA-FxXzZ_]+)|(\[\d+(?::\d+)?\])|([{}(),.;=])")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, plain, number, select, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif plain is not None:
            tokens.append(("id", plain))
        elif number is not None:
            tokens.append(("num", number))
        elif select is not None:
            tokens.append(("sel", select))
        else:
            tokens.append(("sym", symbol))
    return tokens


def read_netlist(path):
    tokens = tokenize(Path(path).read_text())
    netlist = Netlist()
    ranges = {}
    position = 0

    def expression():
        """Return a list of bit names, most significant first."""
        nonlocal position
        kind, value = tokens[position]
        if kind == "sym" and value == "{":
            position += 1
            bits = []
            while tokens[position] != ("sym", "}"):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        if kind == "num":
            position += 1
            size, radix_digits = value.split("'")
            digits = int(radix_digits[1:], {"b": 2, "d": 10, "h": 16}[radix_digits[0].lower()])
            return [f"1'b{(digits >> bit) & 1}" for bit in reversed(range(int(size)))]
        position += 1
        if position < len(tokens) and tokens[position][0] == "sel":
            select = tokens[position][1]
            position += 1
            if ":" in select:
                high, low = map(int, select[1:-1].split(":"))
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{value}{select}"]
        if value in ranges:
            high, low = ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    while position < len(tokens):
        kind, value = tokens[position]
        if kind == "id" and value in ("module", "endmodule"):
            if value == "module":
                while tokens[position] != ("sym", ";"):
                    position += 1
            position += 1
            continue
        if kind == "id" and value in ("input", "output", "wire", "inout"):
            position += 1
            bit_range = None
            if tokens[position][0] == "sel":
                high, low = map(int, tokens[position][1][1:-1].split(":"))
                bit_range = (high, low)
                position += 1
            names = []
            while tokens[position] != ("sym", ";"):
                if tokens[position][0] == "id":
                    names.append(tokens[position][1])
                position += 1
            position += 1
            for name in names:
                if bit_range:
                    ranges[name] = bit_range
                    step = -1 if bit_range[0] >= bit_range[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(bit_range[0], bit_range[1] + step, step)]
                else:
                    bits = [name]
                if value == "input":
                    netlist.inputs.extend(bits)
                elif value == "output":
                    netlist.outputs.extend(bits)
            continue
        if kind == "id" and value == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            netlist.assigns.extend(zip(left, right))
            continue
        if kind == "id":
            master = value
            name = tokens[position + 1][1]
            position += 3
            pins = {}
            while tokens[position] != ("sym", ")"):
                if tokens[position] == ("sym", "."):
                    pin = tokens[position + 1][1]
                    position += 3
                    bits = [] if tokens[position] == ("sym", ")") else expression()
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                else:
                    position += 1
            position += 2
            netlist.instances[name] = (master, pins)
            continue
        position += 1
    return netlist


def base_name(instance):
    return instance.split("$")[0]


# Simulation of one netlist on shared random leaves

class Leaves:
    """Random values by leaf name, the same in both netlists."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def value(self, name):
        if name not in self.values:
            self.values[name] = self.draw()
        return self.values[name]

    def draw(self):
        # Mix even and biased stretches, so that wide ANDs and ORs toggle too
        result = 0
        stretch = WIDTH // 8
        for index, depth in enumerate((0, 0, 0, 1, -1, 3, -3, 5)):
            bits = self.random.getrandbits(stretch)
            for _ in range(abs(depth)):
                more = self.random.getrandbits(stretch)
                bits = bits & more if depth > 0 else bits | more
            result |= bits << (index * stretch)
        return result


class Design:
    def __init__(self, netlist, cells, boxes, leaves, constants):
        self.netlist = netlist
        self.cells = cells
        self.boxes = boxes
        self.leaves = leaves
        self.values = {}
        self.driver = {}
        self.waiting_on = {}
        self.leaf_of = {}
        self.order = {}
        for name in netlist.inputs:
            self.values[name] = MASK if constants.get(name) else (0 if name in constants else leaves.value(name))
            self.leaf_of[name] = ("port", name)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    is_output = self.is_box_output(master, pin)
                else:
                    is_output = pin.split("[")[0] in cell.outputs
                if is_output:
                    self.driver[net] = (name, pin)
        self.evaluate()

    def is_box_output(self, master, pin):
        return pin.split("[")[0] in self.boxes.get(master, ())

    def storage_value(self, name, cell, pin):
        if cell.storage == "ff":
            state = self.leaves.value("reg:" + base_name(name))
            first, second = cell.state_pair
            first_value = state ^ MASK if cell.inverted_state else state
            values = {first: first_value, second: first_value ^ MASK}
            return evaluate(cell.outputs[pin], values), ("reg", base_name(name))
        return self.leaves.value(f"out:{name}/{pin}"), ("out", f"{name}/{pin}")

    def evaluate(self):
        for net in ("1'b0", "1'b1"):
            self.values[net] = MASK if net.endswith("1") else 0
        pending = []
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                for pin, net in pins.items():
                    if self.is_box_output(master, pin):
                        self.values[net] = self.leaves.value(f"out:{name}/{pin}")
                        self.leaf_of[net] = ("out", f"{name}/{pin}")
                continue
            if cell.storage:
                for pin in cell.outputs:
                    if pin in pins:
                        value, leaf = self.storage_value(name, cell, pin)
                        self.values[pins[pin]] = value
                        self.leaf_of[pins[pin]] = leaf
                continue
            pending.append(name)
        for left, right in self.netlist.assigns:
            pending.append(("assign", left, right))

        # Evaluate gates in order of their inputs
        waiting = {}
        ready = []
        for item in pending:
            if isinstance(item, tuple):
                needs = [item[2]]
            else:
                master, pins = self.netlist.instances[item]
                needs = [pins[pin] for pin in self.cells[master].inputs if pin in pins]
            # A net that nobody drives reads as a free leaf
            for net in needs:
                if net not in self.values and net not in self.driver:
                    self.values[net] = self.leaves.value("free:" + net)
            missing = [net for net in needs if net not in self.values]
            if missing:
                waiting[id(item)] = [item, len(set(missing))]
                for net in set(missing):
                    self.waiting_on.setdefault(net, []).append(id(item))
            else:
                ready.append(item)
        while ready:
            item = ready.pop()
            for net in self.compute(item):
                for key in self.waiting_on.pop(net, []):
                    waiting[key][1] -= 1
                    if waiting[key][1] == 0:
                        ready.append(waiting.pop(key)[0])
        # Cut a combinational loop with free leaves, and say so
        for item, _ in waiting.values():
            if isinstance(item, tuple):
                outputs = [item[1]]
            else:
                master, pins = self.netlist.instances[item]
                outputs = [pins[pin] for pin in self.cells[master].outputs if pin in pins]
            for net in outputs:
                self.values.setdefault(net, self.leaves.value("free:" + net))
        if waiting:
            say(f"{len(waiting)} gates on combinational loops, read as free values")

    def compute(self, item):
        if isinstance(item, tuple):
            _, left, right = item
            self.values[left] = self.values[right]
            self.driver.setdefault(left, ("assign", right))
            return [left]
        master, pins = self.netlist.instances[item]
        cell = self.cells[master]
        values = {pin: self.values[pins[pin]] for pin in cell.inputs if pin in pins}
        done = []
        for pin, tree in cell.outputs.items():
            if pin in pins and tree is not None:
                self.values[pins[pin]] = evaluate(tree, values)
                done.append(pins[pin])
        self.order[item] = len(self.order)
        return done


# Points of comparison: storage and macro inputs, and output ports

def points_of(design):
    points = {}
    for name, (master, pins) in design.netlist.instances.items():
        cell = design.cells.get(master)
        if cell is not None and not cell.storage:
            continue
        for pin, net in pins.items():
            if pin in CLOCK_PINS or pin in SCAN_PINS or pin in ("VDD", "VSS"):
                continue
            if cell is None and design.is_box_output(master, pin):
                continue
            if cell is not None and pin.split("[")[0] in cell.outputs:
                continue
            points[(base_name(name), pin)] = (name, net)
    for port in design.netlist.outputs:
        points[("port", port)] = ("port", port)
    return points


def read_locations(def_path):
    """Return each placed cell's origin, and the masters of the spare gates."""
    locations = {}
    spare_masters = set()
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        in_components = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
                    if re.fullmatch(r"spare_\d+_\d+_[a-z]+_\d+", name):
                        spare_masters.add(match.group(2))
    return locations, spare_masters


def clock_port(design, net):
    """Follow a clock net back through buffers and clock gates to its port."""
    seen = set()
    while net is not None and net not in design.netlist.inputs and net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "assign":
            net = driver[1]
            continue
        master, pins = design.netlist.instances[driver[0]]
        if "CLK" in pins:
            net = pins["CLK"]
        else:
            inputs = [pins[pin] for pin in ("A",) if pin in pins]
            if not inputs:
                return None
            net = inputs[0]
    return net


def rewire_search(frozen, new, frozen_points, new_points, changed, added, cells):
    """Find frozen gate pins that, moved from a frozen net to that net combined
    with a new register, make the changed points equal.

    The candidates are the gate pins on the frozen nets that the new registers
    read, and each may take the net OR or AND one new register's output, in
    either polarity. Pins whose fan-out reaches the same points are tried
    together, by coordinate descent on the number of differing pattern bits
    at those points, and a set is kept only if it makes every changed point
    it reaches equal and breaks none."""
    import heapq
    netlist = frozen.netlist
    if not changed:
        return []

    # Gate loads of every frozen net, and the points that read each net
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.storage:
            continue
        for pin in cell.inputs:
            if pin in pins:
                loads.setdefault(pins[pin], []).append((name, pin))
    assign_loads = {}
    for left, right in netlist.assigns:
        assign_loads.setdefault(right, []).append(left)
    points_on = {}
    for key, (name, net) in frozen_points.items():
        if key in new_points:
            points_on.setdefault(net, []).append(key)
    changed_set = set(changed)

    # The new registers, their output nets, and the frozen nets that their
    # next-state logic reads
    frozen_by_value = {}
    for net, value in frozen.values.items():
        if net in frozen.driver or net in netlist.inputs:
            frozen_by_value.setdefault(value, net)
    registers = {}
    register_clocks = {}
    read_nets = set()
    for key in added:
        name, net = new_points[key]
        if name == "port" or key[1] != "D":
            continue
        master, pins = new.netlist.instances[name]
        if "QN" not in pins:
            continue
        registers[base_name(name)] = new.values[pins["QN"]]
        register_clocks[base_name(name)] = clock_port(new, pins.get("CLK"))
        stack, seen = [net], set()
        while stack:
            item = stack.pop()
            if item in seen or len(seen) > 50:
                continue
            seen.add(item)
            value = new.values.get(item)
            if value is None or value in (0, MASK):
                continue
            for wanted in (value, value ^ MASK):
                if wanted in frozen_by_value:
                    read_nets.add(frozen_by_value[wanted])
                    break
            else:
                driver = new.driver.get(item)
                if driver is None:
                    continue
                if driver[0] == "assign":
                    stack.append(driver[1])
                    continue
                d_master, d_pins = new.netlist.instances[driver[0]]
                d_cell = cells.get(d_master)
                if d_cell is None or d_cell.storage:
                    continue
                stack.extend(d_pins[pin] for pin in d_cell.inputs if pin in d_pins)
    if not registers or not read_nets:
        return []

    # Fan-out of a pin through gates, as nets
    def reach(instance):
        master, pins = netlist.instances[instance]
        nets = [pins[pin] for pin in cells[master].outputs if pin in pins]
        seen = set(nets)
        index = 0
        while index < len(nets):
            net = nets[index]
            index += 1
            following = [n for item, _ in loads.get(net, []) for n in
                         (netlist.instances[item][1][pin] for pin in cells[netlist.instances[item][0]].outputs
                          if pin in netlist.instances[item][1])]
            following += assign_loads.get(net, [])
            for other in following:
                if other not in seen:
                    seen.add(other)
                    nets.append(other)
        return seen

    # Clock of each register point, to match a pin with the new registers of
    # the clock its fan-out reaches
    def point_clock(key):
        name = frozen_points[key][0]
        if name == "port":
            return None
        master, pins = netlist.instances[name]
        return clock_port(frozen, pins.get("CLK")) if "CLK" in pins else None

    pins_tried = []
    for net in sorted(read_nets):
        for instance, pin in loads.get(net, []):
            nets = reach(instance)
            keys = {key for n in nets for key in points_on.get(n, [])}
            if keys & changed_set:
                clocks = {point_clock(key) for key in keys & changed_set} - {None}
                pins_tried.append(((instance, pin), net, keys, clocks))
    if not pins_tried:
        return []

    # Join pins whose reach shares a changed point
    parent = list(range(len(pins_tried)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index
    owner = {}
    for index, (_, _, keys, _) in enumerate(pins_tried):
        for key in keys & changed_set:
            if key in owner:
                parent[root(index)] = root(owner[key])
            else:
                owner[key] = index
    groups = {}
    for index in range(len(pins_tried)):
        groups.setdefault(root(index), []).append(index)

    def simulate(overrides):
        overlay = {}
        heap = []
        queued = set()
        for instance, _ in overrides:
            if instance not in queued:
                queued.add(instance)
                heapq.heappush(heap, (frozen.order.get(instance, 0), instance))
        while heap:
            _, instance = heapq.heappop(heap)
            master, pins = netlist.instances[instance]
            cell = cells[master]
            values = {}
            for pin in cell.inputs:
                if pin in pins:
                    values[pin] = overrides.get((instance, pin), overlay.get(pins[pin], frozen.values.get(pins[pin])))
            for pin, tree in cell.outputs.items():
                if pin not in pins or tree is None:
                    continue
                net = pins[pin]
                value = evaluate(tree, values)
                if value == overlay.get(net, frozen.values.get(net)):
                    continue
                todo = [(net, value)]
                while todo:
                    changed_net, changed_value = todo.pop()
                    overlay[changed_net] = changed_value
                    todo.extend((left, changed_value) for left in assign_loads.get(changed_net, []))
                    for load, _ in loads.get(changed_net, []):
                        if load not in queued:
                            queued.add(load)
                            heapq.heappush(heap, (frozen.order.get(load, 0), load))
        return overlay

    def target(key):
        return new.values.get(new_points[key][1])

    def distance(overlay, keys):
        total = 0
        for key in keys:
            net = frozen_points[key][1]
            value = overlay.get(net, frozen.values.get(net))
            wanted = target(key)
            if value is None or wanted is None:
                return 1 << 60
            total += (value ^ wanted).bit_count()
        return total

    candidates = []
    for register, value in sorted(registers.items()):
        for inverted in (False, True):
            term = value ^ MASK if inverted else value
            for operator in ("|", "&"):
                candidates.append((register, inverted, operator, term))

    found = []
    for members in groups.values():
        members = members[:16]
        keys = set().union(*(pins_tried[index][2] for index in members))
        choice = {index: None for index in members}

        def overrides_of(choice):
            result = {}
            for index, candidate in choice.items():
                if candidate is None:
                    continue
                (instance, pin), net, _, _ = pins_tried[index]
                _, _, operator, term = candidate
                base = frozen.values[net]
                result[(instance, pin)] = base | term if operator == "|" else base & term
            return result

        # Moves: one pin, or two pins of gates next to each other, such as the
        # two gates of a multiplexer, which must change together
        def outputs_of(index):
            instance = pins_tried[index][0][0]
            master, pins = netlist.instances[instance]
            return {pins[pin] for pin in cells[master].outputs if pin in pins}

        def inputs_of(index):
            instance = pins_tried[index][0][0]
            master, pins = netlist.instances[instance]
            return {pins[pin] for pin in cells[master].inputs if pin in pins}

        def next_nets(nets):
            return {n for net in nets for item, _ in loads.get(net, [])
                    for n in outputs_of_instance(item)}

        def outputs_of_instance(instance):
            master, pins = netlist.instances[instance]
            return {pins[pin] for pin in cells[master].outputs if pin in pins}

        moves = [(index,) for index in members]
        for first in members:
            for second in members:
                if first >= second:
                    continue
                a, b = outputs_of(first), outputs_of(second)
                if a & inputs_of(second) or b & inputs_of(first) or next_nets(a) & next_nets(b):
                    moves.append((first, second))

        best = distance(simulate(overrides_of(choice)), keys)
        start = best
        for _ in range(6):
            improved = False
            for move in moves:
                clocks = set().union(*(pins_tried[index][3] for index in move))
                for candidate in [None] + [c for c in candidates if not clocks or register_clocks[c[0]] in clocks]:
                    if all(choice[index] == candidate for index in move):
                        continue
                    trial = dict(choice)
                    for index in move:
                        trial[index] = candidate
                    score = distance(simulate(overrides_of(trial)), keys)
                    if score < best:
                        best, choice, improved = score, trial, True
            if not improved or best == 0:
                break
        # Drop each rewire that the rest makes needless
        for index in members:
            if choice[index] is None:
                continue
            trial = dict(choice)
            trial[index] = None
            if distance(simulate(overrides_of(trial)), keys) <= best:
                choice = trial
        overlay = simulate(overrides_of(choice))
        still = [key for key in keys if overlay.get(frozen_points[key][1], frozen.values.get(frozen_points[key][1]))
                 != target(key)]
        broken = [key for key in still if key not in changed_set]
        fixed = [key for key in keys & changed_set if key not in still]
        used = [index for index in members if choice[index] is not None]
        for index in members:
            (instance, pin), net, _, clocks = pins_tried[index]
            say(f"rewire:   pin {instance}/{pin} on {net}, reaching {', '.join(sorted(clocks)) or 'ports'}")
        say(f"rewire: {len(members)} pins reaching {len(keys)} points, distance {start} -> {best}, "
            f"{len(fixed)} changed points fixed, {len(still)} still differ, {len(broken)} broken")
        if broken or not fixed or not used:
            continue
        for index in used:
            (instance, pin), net, _, _ = pins_tried[index]
            register, inverted, operator, _ = choice[index]
            found.append({"instance": instance, "pin": pin, "operator": operator,
                          "terms": [(("net", net), False), (("register", register), inverted)]})
            say(f"rewire: {instance}/{pin} from {net} to {net} {operator} {'~' if inverted else ''}{register}")

    # Take the rewires into the frozen values, so that the rest of the cut
    # sees the layout as it will be
    if found:
        overrides = {}
        for rewire in found:
            net = rewire["terms"][0][0][1]
            register, inverted = rewire["terms"][1][0][1], rewire["terms"][1][1]
            term = registers[register] ^ MASK if inverted else registers[register]
            base = frozen.values[net]
            overrides[(rewire["instance"], rewire["pin"])] = base | term if rewire["operator"] == "|" else base & term
        frozen.values.update(simulate(overrides))
    return found


def diff(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    constants = {name: int(value) for name, value in (item.split("=") for item in arguments.const)}

    # Read both netlists and the cells they use
    say(f"reading {arguments.frozen} and {arguments.new}")
    frozen_netlist = read_netlist(arguments.frozen)
    new_netlist = read_netlist(arguments.new)
    masters = {master for netlist in (frozen_netlist, new_netlist) for master, _ in netlist.instances.values()}
    cells, boxes = read_liberty(arguments.lib, masters)
    unknown = sorted(master for master in masters if master not in cells and master not in boxes)
    if unknown:
        fail(f"no Liberty view of {', '.join(unknown[:5])}")
    say(f"{len(cells)} cell kinds, boxes: {', '.join(sorted(boxes)) or 'none'}")

    # Simulate both on the same leaves
    leaves = Leaves(arguments.seed)
    frozen = Design(frozen_netlist, cells, boxes, leaves, constants)
    new = Design(new_netlist, cells, boxes, leaves, constants)
    say(f"simulated {len(frozen_netlist.instances)} frozen and {len(new_netlist.instances)} new cells "
        f"on {WIDTH} patterns")

    # Compare every point of the new netlist with the frozen one
    def ignored(key):
        return key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_port)

    frozen_points = {key: value for key, value in points_of(frozen).items() if not ignored(key)}
    new_points = {key: value for key, value in points_of(new).items() if not ignored(key)}
    changed = []
    added = []
    for key, (name, net) in sorted(new_points.items()):
        if key not in frozen_points:
            added.append(key)
        elif new.values.get(net) != frozen.values.get(frozen_points[key][1]):
            changed.append(key)
    removed = sorted(key for key in frozen_points
                     if key not in new_points and not re.fullmatch(r"spare_\d+_\d+_[a-z]+_\d+", key[0]))
    say(f"{len(new_points)} points compared, {len(changed)} changed, {len(added)} new, {len(removed)} gone")

    # Where the change moves a frozen signal at a few gate pins, as a new term
    # on an input does, rewire those pins rather than rebuild every register
    # behind them
    rewires = rewire_search(frozen, new, frozen_points, new_points, changed, added, cells)
    if rewires:
        changed = [key for key, (name, net) in sorted(new_points.items())
                   if key in frozen_points and new.values.get(net) != frozen.values.get(frozen_points[key][1])]
        say(f"after {len(rewires)} rewired pins, {len(changed)} points changed")

    # Index the frozen nets by value
    locations, spare_masters = read_locations(arguments.frozen_def)
    (out / "spare_masters.txt").write_text("\n".join(sorted(spare_masters)) + "\n")
    by_value = {}
    redriven = {key[1] for key in changed + added if key[0] == "port"}
    for net, value in frozen.values.items():
        if net.startswith("1'b") or net.startswith("spare_") or value in (0, MASK) or net in redriven:
            continue
        if net not in frozen.driver and net not in frozen_netlist.inputs:
            continue
        by_value.setdefault(value, []).append(net)

    def place_of_net(net):
        driver = frozen.driver.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    # New registers take spare flops: find each one's clock port
    new_registers = {}
    for key in added:
        name, net = new_points[key]
        if name == "port":
            fail(f"new output port {key[1]}: ports are frozen")
        master, pins = new_netlist.instances[name]
        cell = cells.get(master)
        if cell is None or cell.storage != "ff" or key[1] != "D":
            fail(f"new {master} {name}: only plain flip-flops can take a spare")
        clock = pins.get("CLK")
        while clock in new.driver and new.driver[clock][0] != "assign":
            driver_name, _ = new.driver[clock]
            driver_master, driver_pins = new_netlist.instances[driver_name]
            driver_cell = cells.get(driver_master)
            if driver_cell is None or driver_cell.storage or len(driver_cell.inputs) != 1:
                fail(f"new register {name} is clocked through {driver_master} {driver_name}: "
                     "spare flops hang on the ungated clocks only")
            clock = driver_pins[driver_cell.inputs[0]]
        if clock not in new_netlist.inputs:
            fail(f"new register {name} has no clock port")
        if "QN" not in pins or any(pin not in ("QN", "D", "CLK") for pin in pins):
            fail(f"new register {name} ({master}) does not match a spare flop's D, CLK and QN")
        new_registers[base_name(name)] = {"instance": name, "clock": clock}

    # Cut each changed cone at the nets whose value the frozen netlist has,
    # taking of equal nets the one whose driver lies nearest the point
    inputs = {}
    gates = []
    wire_names = {}
    outputs = []

    def leaf_for(net, anchor):
        value = new.values[net]
        for wanted, inverted in ((value, False), (value ^ MASK, True)):
            candidates = by_value.get(wanted)
            if not candidates:
                continue
            # Take a port's buffered copy where the layout has one, so that
            # no new gate sits on a port without its buffer
            inner = [candidate for candidate in candidates if candidate not in frozen_netlist.inputs]
            candidates = inner or candidates
            if anchor is None:
                return candidates[0], inverted

            def distance(candidate):
                place = place_of_net(candidate)
                if place is None:
                    return 1 << 40
                return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            return min(candidates, key=distance), inverted
        return None

    def input_name(key, entry):
        if key not in inputs:
            inputs[key] = dict(entry, name=f"leaf{len(inputs)}")
        return inputs[key]["name"]

    def signal(net, anchor):
        if net in wire_names:
            return wire_names[net]
        value = new.values.get(net)
        if value == 0 or value == MASK:
            wire_names[net] = "1'b1" if value else "1'b0"
            return wire_names[net]
        leaf = new.leaf_of.get(net)
        if leaf and leaf[0] == "reg" and leaf[1] in new_registers:
            wire_names[net] = input_name("register:" + leaf[1], {"kind": "register", "register": leaf[1]})
            return wire_names[net]
        found = leaf_for(net, anchor)
        if found:
            frozen_net, inverted = found
            name = input_name(frozen_net, {"kind": "net", "net": frozen_net, "place": place_of_net(frozen_net)})
            wire_names[net] = f"~{name}" if inverted else name
            return wire_names[net]
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver and no equal in the frozen one")
        if driver[0] == "assign":
            wire_names[net] = signal(driver[1], anchor)
            return wire_names[net]
        name, _ = driver
        master, pins = new_netlist.instances[name]
        cell = cells.get(master)
        if cell is None or cell.storage:
            fail(f"the cone reaches {master} {name}, which the frozen netlist lacks")
        wire = f"w{len(wire_names)}"
        wire_names[net] = wire
        names = {pin: signal(pins[pin], anchor) for pin in cell.inputs if pin in pins}
        for pin, tree in cell.outputs.items():
            if pins.get(pin) == net:
                gates.append(f"  assign {wire} = {to_verilog(tree, names)};")
        return wire

    class Unreachable(Exception):
        pass

    def cone_cost(net, counted, limit):
        """Collect the new gates that signal() would add for a net, up to a limit."""
        if net in wire_names or net in counted or len(counted) > limit:
            return
        value = new.values.get(net)
        if value in (0, MASK) or value in by_value or (value ^ MASK) in by_value:
            return
        leaf = new.leaf_of.get(net)
        if leaf and leaf[0] == "reg" and leaf[1] in new_registers:
            return
        driver = new.driver.get(net)
        if driver is None:
            raise Unreachable
        if driver[0] == "assign":
            cone_cost(driver[1], counted, limit)
            return
        master, pins = new_netlist.instances[driver[0]]
        cell = cells.get(master)
        if cell is None or cell.storage:
            raise Unreachable
        counted.add(net)
        for pin in cell.inputs:
            if pin in pins:
                cone_cost(pins[pin], counted, limit)

    def cost(net, limit=1 << 30):
        counted = set()
        try:
            cone_cost(net, counted, limit)
        except Unreachable:
            return 1 << 30
        return len(counted)

    def fan_in(net, most=400):
        found = [net]
        index = 0
        while index < len(found) and len(found) < most:
            driver = new.driver.get(found[index])
            index += 1
            if driver is None or driver[0] == "assign":
                continue
            master, pins = new_netlist.instances[driver[0]]
            cell = cells.get(master)
            if cell is None or cell.storage:
                continue
            for pin in cell.inputs:
                if pin in pins and pins[pin] not in found:
                    found.append(pins[pin])
        return found

    def resubstitute(net, old_net, anchor):
        """Build a changed pin's value from its old net and a smaller term, old | term or old & term."""
        new_value = new.values[net]
        old_value = frozen.values.get(old_net)
        if old_value is None:
            return None
        if old_value & (new_value ^ MASK) == 0:
            low, high, operator = new_value & (old_value ^ MASK), new_value, "|"
        elif new_value & (old_value ^ MASK) == 0:
            low, high, operator = new_value, new_value | (old_value ^ MASK), "&"
        else:
            return None
        def fits(value):
            return value is not None and value & low == low and value & (high ^ MASK) == 0

        # Try each net of the new cone, and each gate of it with one input held
        # constant, which takes one term out of an AND-OR gate
        best, best_cost = None, cost(net) - 1
        for candidate in fan_in(net):
            if fits(new.values.get(candidate)):
                candidate_cost = cost(candidate, best_cost)
                if candidate_cost < best_cost:
                    best, best_cost = (candidate, None, None), candidate_cost
            driver = new.driver.get(candidate)
            if driver is None or driver[0] == "assign":
                continue
            master, pins = new_netlist.instances[driver[0]]
            cell = cells.get(master)
            if cell is None or cell.storage or pins.get("Y") != candidate or "Y" not in cell.outputs:
                continue
            inputs = [pin for pin in cell.inputs if pin in pins]
            for held in inputs:
                for constant in (0, MASK):
                    values = {pin: new.values[pins[pin]] for pin in inputs}
                    values[held] = constant
                    if not fits(evaluate(cell.outputs["Y"], values)):
                        continue
                    counted = set()
                    try:
                        for pin in inputs:
                            if pin != held:
                                cone_cost(pins[pin], counted, best_cost)
                    except Unreachable:
                        continue
                    if len(counted) + 1 < best_cost:
                        best, best_cost = (candidate, held, constant), len(counted) + 1
        if best is None:
            return None
        candidate, held, constant = best
        old_name = input_name(old_net, {"kind": "net", "net": old_net, "place": place_of_net(old_net)})
        if held is None:
            return f"({old_name} {operator} {signal(candidate, anchor)})"
        master, pins = new_netlist.instances[new.driver[candidate][0]]
        cell = cells[master]
        names = {pin: signal(pins[pin], anchor) for pin in cell.inputs if pin in pins and pin != held}
        names[held] = "1'b1" if constant else "1'b0"
        return f"({old_name} {operator} {to_verilog(cell.outputs['Y'], names)})"

    report = []
    for rewire in rewires:
        anchor = locations.get(rewire["instance"])
        terms = []
        for term, inverted in rewire["terms"]:
            if term[0] == "net":
                name = input_name(term[1], {"kind": "net", "net": term[1], "place": place_of_net(term[1])})
            else:
                name = input_name("register:" + term[1], {"kind": "register", "register": term[1]})
            terms.append(f"~{name}" if inverted else name)
        expression = f"({terms[0]} {rewire['operator']} {terms[1]})"
        output = f"point{len(outputs)}"
        target = {"kind": "pin", "instance": rewire["instance"], "pin": rewire["pin"], "place": anchor,
                  "output": output}
        outputs.append((output, expression, target))
        report.append(f"{'rewire':9s} {rewire['instance']} {rewire['pin']} = {expression}")
    for key in changed + added:
        name, net = new_points[key]
        if name == "port":
            frozen_driver = frozen.driver.get(key[1])
            anchor = locations.get(frozen_driver[0]) if frozen_driver else None
            target = {"kind": "port", "port": key[1], "place": anchor}
            # Keep the port's output buffer, and move its input instead
            if frozen_driver and frozen_driver[0] != "assign":
                buffer_master, buffer_pins = frozen_netlist.instances[frozen_driver[0]]
                buffer_cell = cells.get(buffer_master)
                if (buffer_cell is not None and not buffer_cell.storage and buffer_cell.inputs == ["A"]
                        and buffer_cell.outputs.get(frozen_driver[1]) == ("var", "A")):
                    target = {"kind": "pin", "instance": frozen_driver[0], "pin": "A", "place": anchor,
                              "port": key[1]}
        elif key in frozen_points:
            frozen_name = frozen_points[key][0]
            anchor = locations.get(frozen_name)
            target = {"kind": "pin", "instance": frozen_name, "pin": key[1], "place": anchor}
        else:
            anchor = None
            target = {"kind": "register", "register": key[0], "clock": new_registers[key[0]]["clock"]}
        expression = None
        if target["kind"] == "pin" and name != "port":
            expression = resubstitute(net, frozen_points[key][1], anchor)
        if expression is None:
            expression = signal(net, anchor)
        output = f"point{len(outputs)}"
        target["output"] = output
        outputs.append((output, expression, target))
        report.append(f"{target['kind']:9s} {key[0]} {key[1]}")

    # Write the patch module, its map and the report
    with open(out / "patch.v", "w") as stream:
        ports = [entry["name"] for entry in inputs.values()] + [output for output, _, _ in outputs]
        stream.write(f"module eco_patch ({', '.join(ports)});\n")
        for entry in inputs.values():
            stream.write(f"  input {entry['name']};\n")
        for output, _, _ in outputs:
            stream.write(f"  output {output};\n")
        wires = sorted({value for value in wire_names.values() if value.startswith("w")}, key=lambda w: int(w[1:]))
        for wire in wires:
            stream.write(f"  wire {wire};\n")
        stream.write("".join(line + "\n" for line in gates))
        for output, expression, _ in outputs:
            stream.write(f"  assign {output} = {expression};\n")
        stream.write("endmodule\n")
    patch = {
        "inputs": {entry["name"]: entry for entry in inputs.values()},
        "outputs": [target for _, _, target in outputs],
        "registers": new_registers,
    }
    (out / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")
    with open(out / "diff.txt", "w") as stream:
        stream.write(f"# {len(changed)} changed and {len(added)} new points, {len(removed)} frozen points gone\n")
        stream.write("".join(line + "\n" for line in report))
        for key in removed:
            stream.write(f"gone      {key[0]} {key[1]}\n")
    for line in report[:20]:
        say(line)
    if len(report) > 20:
        say(f"... {len(report) - 20} more points in {out}/diff.txt")
    say(f"cone of {len(gates)} gates over {len(inputs)} frozen signals into {len(outputs)} points, in {out}/patch.v")
    if not outputs:
        fail("the changed RTL gives the same netlist function as the frozen layout: nothing to patch")


def plan(arguments):
    """Turn the mapped patch into the list of spare cells and connections for the layout."""
    out = Path(arguments.out)
    patch = json.loads((out / "patch.json").read_text())
    mapped = read_netlist(arguments.mapped)
    prefix = f"eco_{arguments.name}_"

    # Signals: frozen nets, new nets and the outputs of new registers
    signals = {}
    for name, entry in patch["inputs"].items():
        if entry["kind"] == "net":
            signals[name] = ("net", entry["net"])
        else:
            signals[name] = ("new", prefix + "q_" + re.sub(r"\W", "_", entry["register"]))
    for instance, (master, pins) in mapped.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                signals.setdefault(net, ("new", prefix + re.sub(r"\W", "_", net)))

    def signal_of(net):
        if net == "1'b0":
            return ("tie",)
        if net == "1'b1":
            fail("the mapped patch needs a constant 1, which no spare group holds")
        for left, right in mapped.assigns:
            if left == net:
                return signal_of(right)
        if net not in signals:
            fail(f"net {net} of the mapped patch has no source")
        return signals[net]

    # Spare cells: the mapped gates, a flop for each new register, and a
    # buffer for each port that a frozen net now drives
    cells = []
    for instance, (master, pins) in sorted(mapped.instances.items()):
        cells.append({"kind": "gate", "master": master, "pins": {pin: signal_of(net) for pin, net in pins.items()}})
    points = []
    port_buffers = []
    for target in patch["outputs"]:
        source = signal_of(target["output"])
        if target["kind"] == "register":
            points.append(target)
            instance = patch["registers"][target["register"]]["instance"]
            cells.append({"kind": "flop", "register": instance, "clock": target["clock"],
                          "pins": {"D": source,
                                   "QN": ("new", prefix + "q_" + re.sub(r"\W", "_", target["register"]))}})
        elif target["kind"] == "port" and source[0] != "new":
            buffer_net = ("new", prefix + "port_" + re.sub(r"\W", "_", target["port"]))
            port_buffers.append({"kind": "gate", "master": None, "buffer": True, "pins": {"A": source, "Y": buffer_net}})
            points.append(dict(target, signal=buffer_net))
        else:
            points.append(dict(target, signal=source))
    cells.extend(port_buffers)

    # Group cells joined by new nets, and pull each group to the mean of its fixed places
    places = {}
    for entry in patch["inputs"].values():
        if entry["kind"] == "net" and entry.get("place"):
            places[("net", entry["net"])] = entry["place"]
    for target in patch["outputs"]:
        if target.get("place"):
            places[("point", target["output"])] = target["place"]
    parent = list(range(len(cells)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_net = {}
    for index, cell in enumerate(cells):
        for value in cell["pins"].values():
            if value[0] == "new":
                by_net.setdefault(value[1], []).append(index)
    for members in by_net.values():
        for other in members[1:]:
            parent[root(other)] = root(members[0])
    pulls = {}
    for index, cell in enumerate(cells):
        for value in cell["pins"].values():
            if value in places:
                pulls.setdefault(root(index), []).append(places[value])
    for target in points:
        place = target.get("place")
        source = target.get("signal")
        if place and source and source[0] == "new":
            for index in by_net.get(source[1], []):
                pulls.setdefault(root(index), []).append(place)
    for index, cell in enumerate(cells):
        group = pulls.get(root(index)) or list(places.values()) or [[0, 0]]
        cell["anchor"] = [sum(place[0] for place in group) // len(group), sum(place[1] for place in group) // len(group)]

    # Write the plan as Tcl lists
    def tcl_signal(value):
        return "{" + " ".join(value) + "}"

    lines = ["# ECO plan: spare cells to use and points to rewire", "set eco_cells {"]
    for cell in cells:
        pins = " ".join(f"{pin} {tcl_signal(value)}" for pin, value in cell["pins"].items())
        if cell["kind"] == "flop":
            what = f"flop {{{cell['register']}}} {cell['clock']}"
        elif cell.get("buffer"):
            what = "gate buf"
        else:
            what = f"gate {cell['master']}"
        lines.append(f"    {{{what} {{{cell['anchor'][0]} {cell['anchor'][1]}}} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_points {")
    for target in points:
        if target["kind"] == "pin":
            lines.append(f"    {{pin {{{target['instance']}}} {target['pin']} {tcl_signal(target['signal'])}}}")
        elif target["kind"] == "port":
            lines.append(f"    {{port {{{target['port']}}} {tcl_signal(target['signal'])}}}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    flops = sum(cell["kind"] == "flop" for cell in cells)
    say(f"plan: {len(cells) - flops} gates and {flops} flops on spares, {len(points)} points rewired, "
        f"in {out}/plan.tcl")


def design(arguments):
    """Write the design description of the patched copy, its files under the copy's folder."""
    description = json.loads(Path(arguments.design).read_text())
    source = arguments.source.rstrip("/")
    description["files"] = [f"{source}/{name}" for name in description["files"]]
    bench = description.get("bench")
    if bench:
        bench["files"] = [f"{source}/{name}" if name.startswith("tb/") else name for name in bench["files"]]
    if str(description.get("model", "")).startswith("tb/"):
        description["model"] = f"{source}/{description['model']}"
    Path(arguments.out).write_text(json.dumps(description, indent=2) + "\n")
    say(f"design of the patched copy in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("design", help="write the design description of the patched copy")
    command.add_argument("--design", required=True, help="the frozen design's description")
    command.add_argument("--source", required=True, help="folder of the patched rtl/ and tb/")
    command.add_argument("--out", required=True)
    command = commands.add_parser("diff", help="compare the netlists and write the patch module")
    command.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    command.add_argument("--frozen-def", required=True, help="DEF of the frozen layout, for cell places")
    command.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    command.add_argument("--lib", action="append", default=[], help="Liberty files")
    command.add_argument("--const", action="append", default=[], help="input held at a value, NAME=0|1")
    command.add_argument("--ignore-port", action="append", default=[], help="output ports left out, as patterns")
    command.add_argument("--out", required=True, help="folder for patch.v, patch.json and diff.txt")
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("plan", help="turn the mapped patch into the layout's plan")
    command.add_argument("--mapped", required=True, help="the patch mapped onto spare cells")
    command.add_argument("--name", required=True, help="the ECO's name, for new nets")
    command.add_argument("--out", required=True, help="folder of patch.json, for plan.tcl")
    arguments = parser.parse_args()
    {"design": design, "diff": diff, "plan": plan}[arguments.command](arguments)


if __name__ == "__main__":
    main()
