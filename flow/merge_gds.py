#!/usr/bin/env python3
# GDS merge

import argparse
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro that has no layout, left as an empty cell")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    # Take the layer map from the kit's technology, but name every LEF by its
    # full path: the technology's own LEF paths count from the DEF's folder,
    # and a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1

    # Read the routed DEF, with every cell drawn from its LEF for now
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: top cell {top.name}, {len(list(top.each_inst()))} instances")

    # Replace each cell's LEF drawing by its layout from the GDS files
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        count = 0
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)
            count += 1
        print(f"merge_gds: {count} cells from {path}")

    # Every placed master must now have its layout, but for the named black
    # boxes. Their LEF pins are not drawn, because the fake SRAM's own pins
    # break the metal spacing rules where the router's wires meet them.
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in replaced or cell.name.startswith(config.via_cellname_prefix or "VIA"):
            continue
        if cell.name in args.black_box:
            cell.clear()
            print(f"merge_gds: {cell.name} left empty, with no layout of its own")
            continue
        missing.append(cell.name)
    if missing:
        print(f"merge_gds: FAIL {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
