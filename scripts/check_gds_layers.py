#!/usr/bin/env python3
# GDS layer check

import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    parser.add_argument("--top-metal", default="M7")
    return parser.parse_args()


def read_layer_map(path):
    """Layer numbers of the drawing purpose, by name."""
    numbers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 4 or line.lstrip().startswith("#"):
                continue
            name, purpose, number = fields[0], fields[1], fields[2]
            if purpose == "drawing" and number.isdigit():
                numbers.setdefault(name, int(number))
    return numbers


def main():
    args = parse_args()
    numbers = read_layer_map(args.layer_map)
    top_index = int(args.top_metal[1:])

    # A via above the top metal is Vn with n at least the top metal's index
    above = {}
    for name, number in numbers.items():
        if not re.fullmatch(r"[MV][0-9]+", name):
            continue
        index = int(name[1:])
        if (name[0] == "M" and index > top_index) or (name[0] == "V" and index >= top_index):
            above[number] = name
    names = {number: name for name, number in numbers.items()}
    print(f"check_gds_layers: layers above {args.top_metal} in the layer map: "
          + ", ".join(f"{name} ({number})" for number, name in sorted(above.items())))

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    print(f"check_gds_layers: {args.gds}, top cells {' '.join(cell.name for cell in tops)}")

    # Count the shapes of each layer in every cell that the top cells use
    used = set()
    for top in tops:
        used.add(top.cell_index())
        used.update(top.called_cells())
    counts = {}
    cells_with = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = 0
        for cell_index in used:
            size = layout.cell(cell_index).shapes(layer_index).size()
            if size:
                total += size
                cells_with.setdefault((info.layer, info.datatype), []).append(layout.cell(cell_index).name)
        if total:
            counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + total

    failures = 0
    for (layer, datatype), total in sorted(counts.items()):
        name = names.get(layer, "-")
        status = "FAIL" if layer in above else "ok"
        print(f"check_gds_layers: {status:4} {layer:3d}/{datatype:<3d} {name:8} {total:9d} shapes "
              f"in {len(cells_with[(layer, datatype)])} cells")
        if layer in above:
            failures += 1
            print(f"check_gds_layers: FAIL layer {name} above {args.top_metal}, "
                  f"for example in {' '.join(sorted(cells_with[(layer, datatype)])[:5])}")

    # The top metal itself must carry the supply straps and pins
    if not any(layer == numbers[args.top_metal] for layer, _ in counts):
        failures += 1
        print(f"check_gds_layers: FAIL no shape on {args.top_metal}")

    if failures:
        print(f"check_gds_layers: FAIL, {failures} checks failed")
        return 1
    print(f"check_gds_layers: PASS, no shape or via above {args.top_metal}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
