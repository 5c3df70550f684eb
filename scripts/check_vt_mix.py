#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_cells(path):
    cell_pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|SRAM|L|R))\s+\S+\s*\(")
    counts = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = cell_pattern.match(line)
            if match:
                counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    # Count standard cells by flavour
    print(f"vt-mix: reading {args.netlist}")
    counts = count_cells(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print("vt-mix: FAIL no standard cell found")
        return 1
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        share = 100.0 * counts[flavour] / total
        print(f"vt-mix: {flavour:5s} {counts[flavour]:7d} cells {share:6.2f}%")

    # Hold SLVT to its share of all standard cells
    slvt = 100.0 * counts["SLVT"] / total
    if slvt > args.max_slvt_pct:
        print(f"vt-mix: FAIL SLVT {slvt:.2f}% of {total} cells, over {args.max_slvt_pct}%")
        return 1
    print(f"vt-mix: PASS SLVT {slvt:.2f}% of {total} cells, limit {args.max_slvt_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
