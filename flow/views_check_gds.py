#!/usr/bin/env python3
"""Read back the block's GDS and find every phantom memory at its place and orientation in the DEF."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# KLayout rotation codes (r0, r180, m90, m0) of the DEF orientations that a macro may take
ORIENTATIONS = {"N": 0, "S": 2, "FN": 6, "FS": 4}


def lef_sizes(paths, masters):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if name not in masters:
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
            if not size:
                sys.exit(f"views_check_gds: no SIZE for {name} in {path}")
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                sys.exit(f"views_check_gds: {name} has an origin off 0 0, which this check does not handle")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    missing = set(masters) - set(sizes)
    if missing:
        sys.exit(f"views_check_gds: no LEF macro for {', '.join(sorted(missing))}")
    return sizes


def def_placements(path, masters):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"views_check_gds: no UNITS or COMPONENTS in {path}")
    scale = float(units.group(1))
    placements = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not match:
            sys.exit(f"views_check_gds: {words[1]} is not placed in {path}")
        x, y, orientation = int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3)
        placements.append((words[1], words[2], x, y, orientation))
    return placements


def expected_trans(master, x, y, orientation, sizes):
    """Cell origin and orientation in the GDS for a DEF place, which is the lower left of the turned outline."""
    width, height = sizes[master]
    if orientation not in ORIENTATIONS:
        sys.exit(f"views_check_gds: orientation {orientation} of a {master} is not handled")
    shift_x = width if orientation in ("S", "FN") else 0.0
    shift_y = height if orientation in ("S", "FS") else 0.0
    return ORIENTATIONS[orientation], round(x + shift_x, 3), round(y + shift_y, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the phantom masters")
    parser.add_argument("--phantom", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--count", type=int, required=True, help="phantom instances the block must hold")
    parser.add_argument("--list", required=True, help="table of the phantom instances for integration")
    args = parser.parse_args()

    masters = set(args.phantom)
    sizes = lef_sizes(args.lef, masters)
    placements = def_placements(args.def_file, masters)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"views_check_gds: no cell {args.top} in {args.gds}")

    # Phantom cells in the GDS
    errors = 0
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            print(f"views_check_gds: no cell {name} in the GDS")
            errors += 1
        elif not cell.is_empty():
            print(f"views_check_gds: {name} is not empty in the GDS")
            errors += 1
    found = Counter()
    for inst in top.each_inst():
        if inst.cell.name not in masters:
            continue
        if inst.is_regular_array() or inst.cplx_trans.is_mag() or not inst.cplx_trans.is_ortho():
            print(f"views_check_gds: {inst.cell.name} placed as an array or magnified")
            errors += 1
            continue
        origin = inst.dcplx_trans.disp
        found[(inst.cell.name, inst.trans.rot, round(origin.x, 3), round(origin.y, 3))] += 1

    # DEF places
    expected = Counter()
    lines = []
    for name, master, x, y, orientation in sorted(placements):
        code, origin_x, origin_y = expected_trans(master, x, y, orientation, sizes)
        expected[(master, code, origin_x, origin_y)] += 1
        lines.append(f"{name} {master} {x:.3f} {y:.3f} {orientation}")
    for key in sorted(expected - found):
        print(f"views_check_gds: {key[0]} at ({key[2]}, {key[3]}) code {key[1]} is in the DEF, not in the GDS")
        errors += 1
    for key in sorted(found - expected):
        print(f"views_check_gds: {key[0]} at ({key[2]}, {key[3]}) code {key[1]} is in the GDS, not in the DEF")
        errors += 1
    if len(placements) != args.count:
        print(f"views_check_gds: the DEF places {len(placements)} phantom instances, not {args.count}")
        errors += 1
    if errors:
        sys.exit(f"views_check_gds: {errors} errors")

    with open(args.list, "w") as table:
        table.write("# instance master x_um y_um orientation (DEF lower left of the placed outline)\n")
        table.write("\n".join(lines) + "\n")
    print(f"readback gds: {sum(found.values())} phantom instances of {', '.join(sorted(masters))} "
          f"at the DEF's places and orientations, empty structures")


if __name__ == "__main__":
    main()
