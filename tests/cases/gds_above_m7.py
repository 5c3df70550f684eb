#!/usr/bin/env python3
"""Copy of a GDS with an M8 strap and a V7 via added to its top cell"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds_above_m7.py GDS OUT_GDS", file=sys.stderr)
        return 2
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # Draw the strap and its via at the lower left of the die, in microns
    strap = layout.layer(80, 0)
    via = layout.layer(75, 0)
    top.shapes(strap).insert(db.DBox(1.0, 1.0, 21.0, 1.544))
    top.shapes(via).insert(db.DBox(1.2, 1.2, 1.272, 1.272))
    layout.write(target)
    print(f"gds_above_m7: added M8 (80/0) and V7 (75/0) to {top.name} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
