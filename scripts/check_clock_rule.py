#!/usr/bin/env python3
"""Clock trunk spacing check."""

import argparse
import re
import sys
import time
from collections import defaultdict

BUCKET = 4000
LISTED = 20
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def say(message):
    print(f"check_clock_rule: {message}", flush=True)


def lef_lines(path):
    with open(path) as handle:
        text = handle.read()

    # Blank out quoted properties and comments, whose words look like statements
    text = re.sub(r'"[^"]*"', '""', text, flags=re.DOTALL)
    text = re.sub(r"#[^\n]*", "", text)
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words:
            yield words


def read_lef(path):
    layers = {}
    vias = {}
    block = None
    name = None
    via_layer = None

    for words in lef_lines(path):
        keyword = words[0]
        if block is None:
            if keyword in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE",
                           "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = keyword
                name = words[1] if len(words) > 1 else keyword
                if block == "LAYER":
                    layers[name] = {"type": None, "width": None, "spacing": None, "pitch": None}
                elif block == "VIA":
                    vias[name] = []
            continue

        if keyword == "END" and len(words) > 1 and words[1] == name:
            block = None
            continue

        if block == "LAYER":
            layer = layers[name]
            if keyword == "TYPE":
                layer["type"] = words[1]
            elif keyword == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif keyword == "SPACING" and len(words) == 2:
                value = float(words[1])
                layer["spacing"] = value if layer["spacing"] is None else min(layer["spacing"], value)
            elif keyword == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = float(words[1])
        elif block == "VIA":
            if keyword == "LAYER":
                via_layer = words[1]
            elif keyword == "RECT":
                vias[name].append((via_layer, tuple(float(value) for value in words[1:5])))

    return layers, vias


def routing_layers(layers, dbu):
    result = {}
    for name, layer in layers.items():
        if layer["type"] != "ROUTING":
            continue
        if layer["width"] is None or layer["spacing"] is None:
            raise InputError(f"layer {name} has no WIDTH or SPACING in the LEF")
        result[name] = {"width": round(layer["width"] * dbu),
                        "spacing": round(layer["spacing"] * dbu)}
    if not result:
        raise InputError("the LEF has no routing layers")
    return result


def lef_via_shapes(vias, dbu):
    shapes = {}
    for name, rects in vias.items():
        shapes[name] = [(layer, tuple(round(value * dbu) for value in rect)) for layer, rect in rects]
    return shapes


def def_via_shapes(words):
    words = [word for word in words if word != ";"]
    name = words[1]
    shapes = []
    fields = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            keyword = words[index + 1]
            if keyword == "RECT":
                layer = words[index + 2]
                numbers = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
                shapes.append((layer, tuple(numbers[:4])))
                index += 11
                continue
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[keyword] = values
            continue
        index += 1

    # Build the metal of a generated via from its cut array and enclosures
    if "CUTSIZE" in fields:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom, _, top = fields["LAYERS"]
        enclosure = [int(value) for value in fields["ENCLOSURE"]]
        origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, extra_x, extra_y, shift_x, shift_y in (
                (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            center_x = origin[0] + shift_x
            center_y = origin[1] + shift_y
            shapes.append((layer, (round(center_x - half_x - extra_x), round(center_y - half_y - extra_y),
                                   round(center_x + half_x + extra_x), round(center_y + half_y + extra_y))))
    return name, shapes


class Design:
    def __init__(self):
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.nets = []


def def_records(handle):
    words = []
    for line in handle:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[0] == "END":
            yield words
            words = []


def read_def(path, collect):
    design = Design()
    start = time.time()

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.dbu = int(line.split()[3])
            elif line.startswith(("VIAS ", "NONDEFAULTRULES ", "SPECIALNETS ", "NETS ")):
                section = line.split()[0]
                read_section(design, section, handle, collect)
                say(f"read {section} after {time.time() - start:.1f} s")
    if design.dbu is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS statement")
    return design


def read_section(design, section, handle, collect):
    for record in def_records(handle):
        if record[0] == "END":
            if len(record) > 1 and record[1] == section:
                return
            raise InputError(f"unexpected END {' '.join(record[1:])} in {section}")
        if record[0] != "-":
            continue
        if section == "VIAS":
            name, shapes = def_via_shapes(record)
            design.vias[name] = shapes
        elif section == "NONDEFAULTRULES":
            design.rules[record[1]] = read_rule(record)
        elif section == "NETS":
            collect(design, record, special=False)
        elif section == "SPECIALNETS":
            collect(design, record, special=True)
    raise InputError(f"the DEF ends inside its {section} section")


def read_rule(record):
    rule = {}
    index = 2
    while index < len(record):
        if record[index] == "+" and record[index + 1] == "LAYER":
            layer = record[index + 2]
            entry = {}
            index += 3
            while index < len(record) and record[index] not in ("+", ";"):
                entry[record[index]] = int(record[index + 1])
                index += 2
            rule[layer] = entry
            continue
        index += 1
    return rule


def net_statements(record):
    """Split a net record into its properties and its wiring statements."""
    properties = {}
    statements = []
    current = None
    index = 2
    while index < len(record):
        word = record[index]
        if word == "+" and index + 1 < len(record):
            keyword = record[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                current = []
                statements.append(current)
                index += 2
                continue
            if keyword in ("SHAPE", "MASK", "STYLE") and current is not None:
                current.extend(record[index + 1:index + 3])
                index += 3
                continue
            current = None
            if index + 2 < len(record):
                properties[keyword] = record[index + 2]
            index += 2
            continue
        if word == "NEW" and current is not None:
            current = []
            statements.append(current)
        elif current is not None and word != ";":
            current.append(word)
        index += 1
    return properties, statements


def points_and_extras(words, start):
    """Yield points, vias and patches of one statement, in order."""
    index = start
    last_x = last_y = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last_x if values[0] == "*" else int(values[0])
            y = last_y if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
            last_x, last_y = x, y
            yield ("point", x, y, extension)
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            values = [int(value) for value in words[index + 2:close]]
            yield ("patch", last_x, last_y, tuple(values))
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last_x = last_x if values[0] == "*" else int(values[0])
            last_y = last_y if values[1] == "*" else int(values[1])
            yield ("virtual", last_x, last_y, None)
            index = close + 1
        elif word in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ORIENTATIONS:
            if word != "N":
                raise InputError(f"via orientation {word} is not supported")
            index += 1
        else:
            yield ("via", last_x, last_y, word)
            index += 1


def segment_box(x1, y1, x2, y2, width, extension1, extension2):
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            x1, x2, extension1, extension2 = x2, x1, extension2, extension1
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + width - half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, extension1, extension2 = y2, y1, extension2, extension1
        return (x1 - half, y1 - extension1, x1 + width - half, y2 + extension2)
    return None


class Collector:
    """Keep the shapes that the check needs while the DEF streams past."""

    def __init__(self, rule_name, layers, lef_vias, checked_layers):
        self.rule_name = rule_name
        self.layers = layers
        self.lef_vias = lef_vias
        self.checked = checked_layers
        self.ruled = []
        self.others = defaultdict(list)
        self.special = defaultdict(list)
        self.ruled_net_names = []
        self.ruled_segments = 0
        self.ruled_taper_segments = 0
        self.skipped_diagonal = 0
        self.net_count = 0
        self.special_count = 0
        self.use_counts = defaultdict(int)

    def via_shapes(self, design, name):
        if name in design.vias:
            return design.vias[name]
        if name in self.lef_vias:
            return self.lef_vias[name]
        raise InputError(f"via {name} is defined in neither the DEF nor the LEF")

    def __call__(self, design, record, special):
        name = record[1]
        properties, statements = net_statements(record)
        if special:
            self.special_count += 1
            self.collect_special(design, name, statements)
            return

        self.net_count += 1
        net_index = len(design.nets)
        design.nets.append(name)
        rule_name = properties.get("NONDEFAULTRULE")
        self.use_counts[properties.get("USE", "SIGNAL")] += 1
        if rule_name is not None and rule_name not in design.rules:
            raise InputError(f"net {name} names the rule {rule_name}, which the DEF does not define")
        is_ruled = rule_name == self.rule_name
        if is_ruled:
            self.ruled_net_names.append(name)
        net_rule = design.rules.get(rule_name, {}) if rule_name else {}

        for words in statements:
            layer = words[0]
            tapered = "TAPER" in words or "TAPERRULE" in words
            width_rule = {} if "TAPER" in words else net_rule
            if "TAPERRULE" in words:
                width_rule = design.rules.get(words[words.index("TAPERRULE") + 1], {})
            self.collect_statement(design, net_index, layer, words, width_rule,
                                   is_ruled and not tapered, is_ruled and tapered)

    def width(self, layer, rule):
        if layer not in self.layers:
            raise InputError(f"layer {layer} is not a routing layer of the LEF")
        return rule.get(layer, {}).get("WIDTH", self.layers[layer]["width"])

    def collect_statement(self, design, net_index, layer, words, rule, ruled, tapered):
        previous = None
        for kind, x, y, extra in points_and_extras(words, 1):
            if kind == "point":
                if previous is not None and (previous[0], previous[1]) != (x, y):
                    width = self.width(layer, rule)
                    half = width // 2
                    start_extension = half if previous[2] is None else previous[2]
                    end_extension = half if extra is None else extra
                    box = segment_box(previous[0], previous[1], x, y, width,
                                      start_extension, end_extension)
                    if box is None:
                        self.skipped_diagonal += 1
                    else:
                        if ruled:
                            self.ruled_segments += 1
                        elif tapered:
                            self.ruled_taper_segments += 1
                        self.add(layer, box, net_index, "wire", ruled)
                previous = (x, y, extra)
            elif kind == "virtual":
                previous = (x, y, None)
            elif kind == "patch":
                box = (x + extra[0], y + extra[1], x + extra[2], y + extra[3])
                self.add(layer, box, net_index, "patch", ruled)
            elif kind == "via":
                metals = []
                for via_layer, rect in self.via_shapes(design, extra):
                    if via_layer in self.layers:
                        metals.append(via_layer)
                        box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                        self.add(via_layer, box, net_index, "via", ruled)

                # Continue on the far metal of the via
                layer = next((metal for metal in metals if metal != layer), layer)
                previous = (x, y, None)

    def add(self, layer, box, net_index, kind, ruled):
        if layer not in self.checked:
            return
        if ruled:
            self.ruled.append((layer, box, net_index, kind))
        self.others[layer].append((box, net_index, kind))

    def collect_special(self, design, name, statements):
        for words in statements:
            layer = words[0]
            width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
            previous = None
            for kind, x, y, extra in points_and_extras(words, 2):
                if kind == "point":
                    # Special wires end flush at their points, as the database reads them
                    if previous is not None and previous != (x, y) and width > 0:
                        box = segment_box(previous[0], previous[1], x, y, width, 0, 0)
                        if box is not None and layer in self.checked:
                            self.special[layer].append((box, name, "wire"))
                    previous = (x, y)
                elif kind == "via":
                    for via_layer, rect in self.via_shapes(design, extra):
                        if via_layer in self.checked:
                            box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                            self.special[via_layer].append((box, name, "via"))


def build_index(shapes):
    index = defaultdict(list)
    for number, entry in enumerate(shapes):
        box = entry[0]
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                index[(column, row)].append(number)
    return index


def neighbours(index, box, reach):
    found = set()
    for column in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
        for row in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
            found.update(index.get((column, row), ()))
    return found


def edge_gap(first, second):
    """Return (gap, parallel run) or None where the boxes only meet at a corner."""
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    if overlap_x > 0 and overlap_y > 0:
        return 0, max(overlap_x, overlap_y)
    if overlap_x > 0:
        return -overlap_y, overlap_x
    if overlap_y > 0:
        return -overlap_x, overlap_y
    return None


def describe(box, dbu):
    return "(" + " ".join(f"{value / dbu:.3f}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="Hold the clock trunks to their non-default spacing.")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--tech-lef", default="build/platform/asap7_tech_m7.lef")
    parser.add_argument("--rule", default="CLOCK_TRUNK")
    args = parser.parse_args()

    try:
        return run(args)
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        say(f"FAIL cannot read the input: {error}")
        return 1


def run(args):
    start = time.time()

    # Read the technology
    say(f"reading {args.tech_lef}")
    lef_layers, lef_vias = read_lef(args.tech_lef)
    dbu = 1000
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
                break
            if line.startswith("COMPONENTS"):
                raise InputError(f"{args.def_file} has no UNITS DISTANCE MICRONS statement")
    layers = routing_layers(lef_layers, dbu)
    say("routing layers " + ", ".join(
        f"{name} width {layer['width']} spacing {layer['spacing']}" for name, layer in layers.items()))

    # Read the rule ahead of the nets, so only the checked layers are kept
    rules = {}
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("NONDEFAULTRULES"):
                for record in def_records(handle):
                    if record[0] == "END":
                        break
                    if record[0] == "-":
                        rules[record[1]] = read_rule(record)
                break
            if line.startswith(("SPECIALNETS", "NETS")):
                break
    if args.rule not in rules:
        raise InputError(f"the DEF defines no non-default rule {args.rule}")
    rule = rules[args.rule]
    missing = [name for name in layers if name not in rule]
    if missing:
        say(f"FAIL rule {args.rule} lacks the layers {', '.join(missing)}")
        return 1
    checked = {}
    for name, layer in layers.items():
        spacing = rule[name].get("SPACING", layer["spacing"])
        width = rule[name].get("WIDTH", layer["width"])
        say(f"rule {args.rule} {name}: width {width} spacing {spacing} "
            f"(default {layer['width']} and {layer['spacing']})")
        if spacing > layer["spacing"]:
            checked[name] = spacing
    if not checked:
        say(f"FAIL rule {args.rule} asks for no spacing beyond the default on any layer")
        return 1
    say(f"checking {', '.join(checked)}")

    # Read the layout
    say(f"reading {args.def_file}")
    collector = Collector(args.rule, layers, lef_via_shapes(lef_vias, dbu), checked)
    design = read_def(args.def_file, collector)
    say(f"read {collector.net_count} nets ({', '.join(f'{count} {use}' for use, count in sorted(collector.use_counts.items()))}) "
        f"and {collector.special_count} special nets in {time.time() - start:.1f} s")
    if collector.net_count == 0:
        raise InputError("the DEF has no routed nets")
    if not collector.ruled_net_names:
        say(f"FAIL no net names the rule {args.rule}")
        return 1

    ruled_wires = sum(1 for entry in collector.ruled if entry[3] == "wire")
    ruled_other = len(collector.ruled) - ruled_wires
    say(f"{len(collector.ruled_net_names)} nets carry {args.rule}: {collector.ruled_segments} ruled wire segments "
        f"({ruled_wires} on the checked layers), {collector.ruled_taper_segments} tapered segments at default width "
        f"(not checked), {ruled_other} ruled via pads and patches on the checked layers")
    if collector.skipped_diagonal:
        say(f"FAIL {collector.skipped_diagonal} wire segments are neither horizontal nor vertical")
        return 1

    # Index the shapes of the other nets
    say("indexing " + ", ".join(
        f"{name} {len(collector.others[name])} signal and {len(collector.special[name])} power shapes"
        for name in checked))
    signal_index = {name: build_index(collector.others[name]) for name in checked}
    special_index = {name: build_index(collector.special[name]) for name in checked}

    # Measure every ruled shape against its neighbours
    findings = []
    power = []
    seen = set()
    closest = {name: None for name in checked}
    nearest_signal = {name: None for name in checked}
    for layer, box, net_index, kind in collector.ruled:
        spacing = checked[layer]
        for number in neighbours(signal_index[layer], box, 2 * spacing):
            other_box, other_net, other_kind = collector.others[layer][number]
            if other_net == net_index:
                continue
            measured = edge_gap(box, other_box)
            if measured is None:
                continue
            if nearest_signal[layer] is None or measured[0] < nearest_signal[layer]:
                nearest_signal[layer] = measured[0]
            if measured[0] >= spacing:
                continue
            key = (layer, min(box, other_box), max(box, other_box))
            if key in seen:
                continue
            seen.add(key)
            findings.append((layer, design.nets[net_index], kind, box,
                             design.nets[other_net], other_kind, other_box, measured, spacing))
        for number in neighbours(special_index[layer], box, 2 * spacing):
            other_box, other_net, other_kind = collector.special[layer][number]
            measured = edge_gap(box, other_box)
            if measured is None:
                continue
            if closest[layer] is None or measured[0] < closest[layer]:
                closest[layer] = measured[0]
            if measured[0] >= spacing:
                continue
            power.append((layer, design.nets[net_index], kind, box, other_net, other_kind, other_box,
                          measured, spacing))

    # Report
    for layer, net, kind, box, other, other_kind, other_box, (gap, run), spacing in findings[:LISTED]:
        say(f"{layer} {net} {kind} {describe(box, dbu)} and {other} {other_kind} {describe(other_box, dbu)}: "
            f"gap {gap / dbu:.3f} um below {spacing / dbu:.3f} um over a run of {run / dbu:.3f} um")
    if len(findings) > LISTED:
        say(f"... {len(findings) - LISTED} more findings not listed")
    for layer in checked:
        reach = 2 * checked[layer] / dbu
        signal = "none" if nearest_signal[layer] is None else f"{nearest_signal[layer] / dbu:.3f} um"
        special = "none" if closest[layer] is None else f"{closest[layer] / dbu:.3f} um"
        count = sum(1 for entry in power if entry[0] == layer)
        say(f"{layer}: nearest signal gap {signal}, nearest power gap {special} (within {reach:.3f} um), "
            f"{count} power pairs below {checked[layer] / dbu:.3f} um")
    for layer, net, kind, box, other, other_kind, other_box, (gap, run), spacing in power[:5]:
        say(f"power {layer} {net} {kind} {describe(box, dbu)} and {other} {other_kind} {describe(other_box, dbu)}: "
            f"gap {gap / dbu:.3f} um over a run of {run / dbu:.3f} um")
    say("shapes: wires at their DEF width with half-width end extensions, patches and via pads of every "
        "net are measured, power wires end flush, corner-to-corner distance is not counted")
    say(f"finished in {time.time() - start:.1f} s")

    if findings:
        say(f"FAIL {len(findings)} signal or clock shapes closer to {args.rule} nets than the rule allows, "
            f"{len(power)} power figures (not failing)")
        return 1
    say(f"PASS {len(collector.ruled_net_names)} nets with {args.rule}, {ruled_wires} ruled segments checked, "
        f"0 signal or clock findings, {len(power)} power figures (not failing)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
