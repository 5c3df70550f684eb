#!/usr/bin/env python3
"""Copy of a routed DEF with one clock trunk wire at default spacing."""

import re
import sys

RULE = "CLOCK_TRUNK"
LAYERS = ("M7", "M6", "M5", "M4")
MINIMUM_RUN = 500
NET = re.compile(r"^\s*- (\S+)")
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (M\d+) )\( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$")


def lef_defaults(path):
    defaults = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                defaults.setdefault(layer, {})
            elif words[0] == "END":
                layer = None
            elif layer and words[0] in ("WIDTH", "SPACING") and len(words) == 2:
                defaults[layer].setdefault(words[0], round(float(words[1]) * 1000))
    return defaults


def rule_widths(path):
    widths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*\+ LAYER (\S+) WIDTH (\d+)", line)
            if match:
                widths[match.group(1)] = int(match.group(2))
            if line.startswith("END NONDEFAULTRULES"):
                break
    return widths


def wires(path):
    """Yield (line number, net, ruled, layer, axis, cross, low, high) for straight two-point wires."""
    net = None
    ruled = False
    in_nets = False
    with open(path) as handle:
        for number, line in enumerate(handle):
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            match = NET.match(line)
            if match:
                net = match.group(1)
                ruled = f"NONDEFAULTRULE {RULE}" in line
                continue
            match = WIRE.match(line)
            if not match or match.group(2) not in LAYERS:
                continue
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if y1 == y2:
                yield number, net, ruled, match.group(2), "x", y1, min(x1, x2), max(x1, x2)
            elif x1 == x2:
                yield number, net, ruled, match.group(2), "y", x1, min(y1, y2), max(y1, y2)


def main():
    if len(sys.argv) != 4:
        print("usage: trunk_at_default_spacing.py ROUTED_DEF TECH_LEF OUT_DEF", file=sys.stderr)
        return 2
    source, lef, target = sys.argv[1:]
    defaults = lef_defaults(lef)
    widths = rule_widths(source)

    # Find a long trunk wire with a parallel wire of another net beside it
    trunks = []
    others = []
    for entry in wires(source):
        (trunks if entry[2] else others).append(entry)
    print(f"trunk_at_default_spacing: {len(trunks)} trunk wires and {len(others)} other wires on {', '.join(LAYERS)}")
    choice = None
    for trunk in sorted(trunks, key=lambda entry: entry[7] - entry[6], reverse=True):
        number, net, _, layer, axis, cross, low, high = trunk
        beside = [other for other in others
                  if other[3] == layer and other[4] == axis and other[1] != net
                  and min(high, other[7]) - max(low, other[6]) >= MINIMUM_RUN]
        if beside:
            choice = (trunk, min(beside, key=lambda other: abs(other[5] - cross)))
            break
    if choice is None:
        print("trunk_at_default_spacing: no trunk wire runs beside another net", file=sys.stderr)
        return 1

    # Move the trunk wire so its edge sits at the layer's default spacing from the other wire
    trunk, other = choice
    number, net, _, layer, axis, cross, low, high = trunk
    offset = defaults[layer]["WIDTH"] // 2 + defaults[layer]["SPACING"] + widths.get(layer, defaults[layer]["WIDTH"]) // 2
    moved = other[5] + offset if cross > other[5] else other[5] - offset
    with open(source) as routed, open(target, "w") as out:
        for index, line in enumerate(routed):
            if index == number:
                match = WIRE.match(line)
                if axis == "x":
                    line = f"{match.group(1)}( {low} {moved} ) ( {high} * )\n"
                else:
                    line = f"{match.group(1)}( {moved} {low} ) ( * {high} )\n"
            out.write(line)
    print(f"trunk_at_default_spacing: moved {net} on {layer} from {cross} to {moved}, "
          f"{defaults[layer]['SPACING']} from the edge of {other[1]} over {min(high, other[7]) - max(low, other[6])}, "
          f"in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
