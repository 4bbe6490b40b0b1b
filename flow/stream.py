#!/usr/bin/env python3
"""Stream the final DEF to GDS with the platform's layer map and the cell libraries' layouts."""

import argparse
import sys

import klayout.db as db

PHANTOM_HELP = """masters streamed as phantom cells: an empty structure under the master's name, placed and
oriented as in the DEF. The kit ships no layout for its SRAMs, and the chip-level merge puts the memory's own
layout under that name, so the block must not draw the LEF abstract there."""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell library layouts")
    parser.add_argument("--phantom", action="append", default=[], help=PHANTOM_HELP)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are replaced by absolute ones.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cell views from the DEF are cleared and filled from the libraries' GDS, except vias.
    # A phantom is cleared too and gets no layout, so its pins and supply stripes from the LEF are not streamed.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Empty cells other than the phantoms
    errors = 0
    phantoms = {name: 0 for name in args.phantom}
    for cell in result.each_cell():
        if cell.name in phantoms:
            if not cell.is_empty():
                print(f"stream: phantom {cell.name} has layout from the cell libraries")
                errors += 1
            phantoms[cell.name] = cell.parent_cells()
        elif cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
    for cell in result.top_cells():
        if cell.name != args.top:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
    for name, parents in phantoms.items():
        if not parents:
            print(f"stream: phantom {name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors")

    result.write(args.out)
    placed = sum(1 for inst in result.cell(args.top).each_inst() if inst.cell.name in phantoms)
    print(f"stream: {args.out} written, {sum(1 for _ in result.each_cell())} cells, {placed} phantom instances")


if __name__ == "__main__":
    main()
