#!/usr/bin/env python3
"""Copy of a placed DEF with two signal pins of one edge swapped, so that the
edge keeps its pins but not their order."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: pin_swap.py PLACED_DEF OUT_DEF PIN_A PIN_B", file=sys.stderr)
        return 2
    source, target, first, second = sys.argv[1:]
    text = open(source).read()
    places = {}
    for name in (first, second):
        match = re.search(r"\n    - " + re.escape(name) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                          text)
        if not match:
            print(f"pin_swap: no placed pin {name} in {source}", file=sys.stderr)
            return 1
        places[name] = match
    a, b = places[first], places[second]
    if a.start() > b.start():
        a, b = b, a
    # Give each the other's place, from the later match backwards so offsets hold
    out = text
    for match, other in ((b, a), (a, b)):
        start, end = match.span(1)[0], match.span(2)[1]
        out = out[:start] + f"{other.group(1)} {other.group(2)}" + out[end:]
    open(target, "w").write(out)
    print(f"pin_swap: {first} and {second} swapped in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
