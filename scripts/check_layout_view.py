#!/usr/bin/env python3
# GDS view check

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from check_gds_layers import read_layer_map

TOP_CELL = "opn"
SRAM_CELL = "fakeram7_256x34"
SRAM_COUNT = 18
TOP_METAL = "M7"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check_layout: {'PASS' if ok else 'FAIL'} {text}", flush=True)
        if not ok:
            self.failures += 1


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("view_dir", type=Path)
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    return parser.parse_args()


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", path.read_text(), re.MULTILINE)
    return (float(match.group(1)), float(match.group(2))) if match else None


def main():
    args = parse_args()
    report = Report()
    numbers = read_layer_map(args.layer_map)
    names = {number: name for name, number in numbers.items()}
    top_index = int(TOP_METAL[1:])

    # Read the layout
    layout = db.Layout()
    layout.read(str(args.view_dir / "opn.gds"))
    tops = layout.top_cells()
    top_names = [cell.name for cell in tops]
    print(f"check_layout: {args.view_dir / 'opn.gds'}, database unit {layout.dbu} um", flush=True)
    report.check(top_names == [TOP_CELL], f"opn.gds top cell is {TOP_CELL}: top cells {' '.join(top_names)}")
    if not tops:
        print("check_layout: FAIL, the layout is empty")
        return 1
    top = tops[0]

    # Compare the outline with the abstract
    box = top.dbbox()
    size = lef_size(args.view_dir / "opn.lef")
    tolerance = layout.dbu
    matches = (size is not None and abs(box.left) <= tolerance and abs(box.bottom) <= tolerance
               and abs(box.width() - size[0]) <= tolerance and abs(box.height() - size[1]) <= tolerance)
    report.check(matches, f"opn.gds bounding box {box} equals the LEF SIZE {size} from the origin")

    # List the layers above the top metal that carry any shape
    used = set()
    for cell in tops:
        used.add(cell.cell_index())
        used.update(cell.called_cells())
    above = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = names.get(info.layer, "")
        if not re.fullmatch(r"[MV][0-9]+", name):
            continue
        index = int(name[1:])
        if index < top_index or (name[0] == "M" and index == top_index):
            continue
        shapes = sum(layout.cell(cell_index).shapes(layer_index).size() for cell_index in used)
        if shapes:
            above[f"{name} ({info.layer}/{info.datatype})"] = shapes
    listed = ", ".join(f"{name} {shapes} shapes" for name, shapes in above.items())
    report.check(not above, f"opn.gds has no shape above {TOP_METAL}: {listed or 'none found'}")

    # The kit has no SRAM layout, so the SRAM must be an empty cell that
    # the chip's merge fills or treats as a black box
    sram = layout.cell(SRAM_CELL)
    if sram is None:
        report.check(False, f"opn.gds SRAM cell {SRAM_CELL} present and empty: missing")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
        shapes = sum(sram.shapes(layer_index).size() for layer_index in layout.layer_indexes())
        children = sram.child_cells()
        report.check(placed == SRAM_COUNT and shapes == 0 and children == 0,
                     f"opn.gds SRAM cell {SRAM_CELL} present and empty: {placed} placed (want {SRAM_COUNT}), "
                     f"{shapes} shapes, {children} child cells")

    if report.failures:
        print(f"check_layout: FAIL, {report.failures} checks failed")
        return 1
    print("check_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
