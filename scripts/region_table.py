#!/usr/bin/env python3
"""Cell area by floorplan region of a placed compact-outline layout.

The regions follow from the SRAMs of the "stacks" arrangement: the IO bands
above and below the cluster tables, the crossbar column between the west and
east stacks, the middle gaps between the north and south pairs of each side,
and the stacks' own channels and gaps. Each region gets its free area (the
region less its SRAMs), the standard-cell area placed in it (by cell centre)
and that as a share, with the units that fill it most. A region above the
limit fails the check. The ring station's S and E registers must stand at
the middle of the east edge beside the ring pins: within the reach of the
east core edge and of the ring pins' span."""

import argparse
import re
import sys
from collections import defaultdict

UNIT_PATTERNS = [
    (re.compile(r"^u_xbar\."), "crossbar"),
    (re.compile(r"^g_rf\[(\d)\]\.u_regfile\.opd_"), "O registers"),
    (re.compile(r"^g_rf\[(\d)\]\."), "register files"),
    (re.compile(r"^u_result_in\."), "R1 registers"),
    (re.compile(r"^g_table\[8\]\."), "ring table"),
    (re.compile(r"^g_table\[(\d)\]\."), "cluster tables"),
    (re.compile(r"^u_ring\."), "ring station"),
    (re.compile(r"^u_ctl\."), "control port"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^(TAP|PHY_)"), "taps"),
]


def read_lef(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"\n\s*CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    macros = []
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        if master not in sizes:
            raise SystemExit(f"region_table: no LEF size for {master}")
        width, height, kind = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        box = (x, y, x + width, y + height)
        if kind == "BLOCK":
            macros.append((name, box))
        else:
            cells.append((name, box))
    pins = {}
    pin_section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"\n\s*- (\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin_section):
        pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return cells, macros, pins


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        if pattern.search(name):
            return unit
    return "other logic"


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core", type=float, nargs=4, required=True, help="core x0 y0 x1 y1 in um")
    parser.add_argument("--limit", type=float, default=70.0, help="highest share of a region's free area")
    parser.add_argument("--ring-reach", type=float, default=10.0,
                        help="farthest S or E register from the east core edge and the ring pins' span, um")
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    cells, macros, pins = read_def(args.def_file, sizes)
    x0, y0, x1, y1 = args.core
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    cluster = [box for name, box in macros if not name.startswith("g_table[8]")]
    ring = [box for name, box in macros if name.startswith("g_table[8]")]
    if len(cluster) != 16 or len(ring) != 2:
        raise SystemExit(f"region_table: found {len(cluster)} cluster banks and {len(ring)} ring banks")
    top = max(box[3] for box in cluster)
    bottom = min(box[1] for box in cluster)
    north_bottom = min(box[1] for box in cluster if box[1] > middle_y)
    south_top = max(box[3] for box in cluster if box[3] < middle_y)
    west = [box for box in cluster if box[2] < middle_x]
    east = [box for box in cluster if box[0] > middle_x]
    column_x0 = max(box[2] for box in west)
    column_x1 = min(box[0] for box in east)
    if not west or not east or column_x1 <= column_x0 or north_bottom <= south_top:
        raise SystemExit("region_table: the SRAMs are not in the stacks arrangement")

    regions = [
        ("north IO band", [(x0, top, x1, y1)]),
        ("south IO band", [(x0, y0, x1, bottom)]),
        ("crossbar column", [(column_x0, bottom, column_x1, top)]),
        ("west middle gap", [(x0, south_top, column_x0, north_bottom)]),
        ("east middle gap and ring station", [(column_x1, south_top, x1, north_bottom)]),
        ("west stacks' channels", [(x0, bottom, column_x0, south_top), (x0, north_bottom, column_x0, top)]),
        ("east stacks' and ring table's channels",
         [(column_x1, bottom, x1, south_top), (column_x1, north_bottom, x1, top)]),
    ]

    print(f"region_table: {args.def_file}, {len(cells)} cells, {len(macros)} SRAMs")
    print(f"region_table: crossbar column {column_x0:.2f} to {column_x1:.2f} um, tables from {bottom:.2f} "
          f"to {top:.2f} um, middle gap {south_top:.2f} to {north_bottom:.2f} um")
    header = f"{'Region':40s} {'Area':>8s} {'SRAMs':>8s} {'Free':>8s} {'Cells':>8s} {'Share':>6s}  Units (um2)"
    print(header)
    failed = 0
    placed = 0.0
    for name, boxes in regions:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        sram = sum(overlap(box, macro) for box in boxes for _, macro in macros)
        units = defaultdict(float)
        for cell_name, cell in cells:
            cx = (cell[0] + cell[2]) / 2
            cy = (cell[1] + cell[3]) / 2
            if any(box[0] <= cx < box[2] and box[1] <= cy < box[3] for box in boxes):
                units[unit_of(cell_name)] += (cell[2] - cell[0]) * (cell[3] - cell[1])
        cell_area = sum(units.values())
        placed += cell_area
        free = area - sram
        share = 100.0 * cell_area / free if free > 0 else 0.0
        top_units = ", ".join(f"{unit} {value:.0f}" for unit, value in
                              sorted(units.items(), key=lambda item: -item[1])[:4])
        mark = "" if share <= args.limit else "  over"
        failed += share > args.limit
        print(f"{name:40s} {area:8.0f} {sram:8.0f} {free:8.0f} {cell_area:8.0f} {share:5.1f}%  {top_units}{mark}")
    # The ring station beside the ring pins
    ring_pins = [place[1] for name, place in pins.items() if name.startswith("ring_")]
    station = [cell for name, cell in cells
               if re.match(r"^u_ring\.(ring_out_(data|tag)|g_extract\[\d\]\.data)\[", name)]
    if len(ring_pins) != 144 or len(station) != 136:
        print(f"region_table: FAIL, found {len(ring_pins)} ring pins and {len(station)} S and E registers "
              f"(want 144 and 136)")
        return 1
    low, high = min(ring_pins), max(ring_pins)
    far_x = max(x1 - cell[0] for cell in station)
    far_y = max(max(low - cell[1], cell[3] - high, 0.0) for cell in station)
    near = far_x <= args.ring_reach and far_y <= args.ring_reach
    print(f"region_table: ring station: {len(station)} S and E registers at most {far_x:.1f} um from the east "
          f"core edge and {far_y:.1f} um beyond the ring pins ({low:.1f} to {high:.1f} um); reach "
          f"{args.ring_reach:.0f} um: {'PASS' if near else 'FAIL'}")
    failed += not near

    total = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for _, cell in cells)
    if abs(placed - total) > 1.0:
        print(f"region_table: FAIL, the regions hold {placed:.0f} of {total:.0f} um2 of cells")
        return 1
    if failed:
        print(f"region_table: FAIL, {failed} regions above {args.limit:.0f}% or the ring station away from its pins")
        return 1
    print(f"region_table: PASS, every region at or under {args.limit:.0f}%, the ring station beside its pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
