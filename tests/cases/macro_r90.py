#!/usr/bin/env python3
"""Copy of a placed DEF with one SRAM turned by 90 degrees."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: macro_r90.py PLACED_DEF OUT_DEF", file=sys.stderr)
        return 2
    source, target = sys.argv[1], sys.argv[2]

    # Turn the first SRAM to W, which is R90 in DEF terms
    pattern = re.compile(r"^(\s*- \S+ fakeram7_256x34 .*\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )"
                         r"(N|FN)\b(.*)$")
    turned = None
    with open(source) as placed, open(target, "w") as out:
        for line in placed:
            match = pattern.match(line)
            if match and turned is None:
                turned = line.split()[1]
                line = f"{match.group(1)}W{match.group(3)}\n"
            out.write(line)
    if turned is None:
        print(f"macro_r90: no SRAM in N or FN in {source}", file=sys.stderr)
        return 1
    print(f"macro_r90: turned {turned} to R90 in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
