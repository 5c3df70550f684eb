#!/usr/bin/env python3
"""Nets that an ECO routed again, with their lengths, and the spare cells that it
used and left, by kind and by region, from the DEFs before and after it."""

import argparse
import re
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)_\d+$")
OUTPUT_PINS = {"Y", "QN", "Q"}


def read_def(path):
    """Return the DEF units, each net's routing text and pins, and the spare cells."""
    units = 1000
    nets = {}
    spares = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else "special"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                if SPARE.match(name):
                    spares[name] = SPARE.match(name).groups()
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = {"pins": [], "route": []}
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if not re.fullmatch(r"-?\d+|\*", instance):
                        nets[current]["pins"].append((instance.replace("\\", ""), pin))
                if "ROUTED" in text or "NEW" in text or nets[current]["route"]:
                    nets[current]["route"].append(text)
                if text.endswith(";"):
                    current = None
    return units, nets, spares


def length(route, units):
    """Sum the Manhattan lengths of the wire segments of a net, in um."""
    total = 0
    for text in route:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--after", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    units, before, spares = read_def(arguments.before)
    _, after, _ = read_def(arguments.after)

    lines = [f"# Written by flow/eco_nets.py from {arguments.before} and {arguments.after}", ""]
    rerouted = []
    for name, net in sorted(after.items()):
        old = before.get(name)
        if old is None or old["route"] != net["route"] or sorted(old["pins"]) != sorted(net["pins"]):
            rerouted.append((name, "new" if old is None else "changed",
                             length(old["route"], units) if old else 0.0, length(net["route"], units)))
    gone = sorted(name for name in before if name not in after)
    lines.append(f"nets routed again: {len(rerouted)}, {sum(r[3] for r in rerouted):.1f} um of wire after, "
                 f"{sum(r[2] for r in rerouted):.1f} um before; nets gone: {len(gone)}")
    lines.append(f"{'net':48s} {'state':8s} {'um_before':>9s} {'um_after':>9s}")
    for name, state, old_length, new_length in rerouted:
        lines.append(f"{name:48s} {state:8s} {old_length:9.1f} {new_length:9.1f}")
    for name in gone:
        lines.append(f"{name:48s} gone")

    # Spares: used when an output pin is on a net
    used = set()
    for net in after.values():
        for instance, pin in net["pins"]:
            if instance in spares and pin in OUTPUT_PINS:
                used.add(instance)
    kinds = sorted({kind for _, _, kind in spares.values() if kind != "tie"})
    rows = sorted({int(row) for row, _, _ in spares.values()})
    columns = sorted({int(column) for _, column, _ in spares.values()})
    lines.append("")
    lines.append(f"spares used: {len(used)}")
    for kind in kinds:
        total = sum(1 for s in spares.values() if s[2] == kind)
        taken = sum(1 for name in used if spares[name][2] == kind)
        lines.append(f"  {kind:5s} {taken:3d} used, {total - taken:3d} of {total} left")
    lines.append("")
    lines.append("spares left by region: free cells of each kind in each group (row from south, column from west)")
    for kind in kinds:
        lines.append(f"  {kind}:")
        for row in reversed(rows):
            cells = []
            for column in columns:
                names = [name for name, s in spares.items() if s == (str(row), str(column), kind)]
                cells.append(str(sum(1 for name in names if name not in used)))
            lines.append(f"    row {row}: " + " ".join(cells))
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
