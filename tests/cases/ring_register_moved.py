#!/usr/bin/env python3
"""Copy of a placed DEF with one ring station register (S) moved to the west
side of the core, away from the ring pins."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: ring_register_moved.py PLACED_DEF OUT_DEF", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()
    match = re.search(r"(\n\s*- u_ring\.ring_out_data\\\[0\\\]\S* \S+[^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", text)
    if not match:
        print(f"ring_register_moved: no placed ring_out_data[0] register in {source}", file=sys.stderr)
        return 1
    moved = f"{match.group(1)}20000 {match.group(3)}{match.group(4)}"
    open(target, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"ring_register_moved: u_ring.ring_out_data[0] moved from x = {int(match.group(2)) / 1000} um "
          f"to 20 um in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
