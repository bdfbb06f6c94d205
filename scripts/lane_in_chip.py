#!/usr/bin/env python3
"""The lane inside the chip's GDS is the lane's own GDS, shape for shape.

The chip's sign-off takes the lane as a proven macro: it keeps the lane's
metal for spacing and shorts and relies on the lane's own DRC and LVS of its
GDS. This check holds the copy that the flow's merge put into the chip's GDS
to that file. For every cell below the lane's top cell it compares, layer by
layer, the merged shapes drawn in the cell itself, and the set of child
instances with their transformations. The merge reads a cell of a shared
name (a kit cell, a via) twice and keeps both copies, so shapes are compared
merged and instances as sets; a copy held twice is counted and printed, not
failed.

Exit status 0 when the two agree, 1 on any difference, 2 when a file or the
lane's cell is missing.
"""

import argparse
import sys

import klayout.db as db


def instances(cell):
    found = set()
    count = 0
    for inst in cell.each_inst():
        count += 1
        name = inst.cell.name
        found.add((name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b)))
    return found, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chip_gds")
    parser.add_argument("lane_gds")
    parser.add_argument("--cell", default="ingoda_lane")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    chip = db.Layout()
    lane = db.Layout()
    try:
        chip.read(args.chip_gds)
        lane.read(args.lane_gds)
    except RuntimeError as error:
        print(f"ERROR: {error}")
        return 2
    if chip.cell(args.cell) is None or lane.cell(args.cell) is None:
        print(f"ERROR: cell {args.cell} missing from {'the chip' if chip.cell(args.cell) is None else 'the lane'}")
        return 2
    if abs(chip.dbu - lane.dbu) > 1e-12:
        print(f"FAIL: database units differ ({chip.dbu} and {lane.dbu})")
        return 1

    lane_layers = {str(lane.get_info(li)): li for li in lane.layer_indexes()}
    chip_layers = {str(chip.get_info(li)): li for li in chip.layer_indexes()}

    failures = []
    doubled = 0
    cells = 0
    queue = [args.cell]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        cells += 1
        ours = chip.cell(name)
        theirs = lane.cell(name)
        if theirs is None or ours is None:
            failures.append(f"cell {name}: in {'the lane' if ours is None else 'the chip'}'s GDS only")
            continue
        for layer in sorted(set(lane_layers) | set(chip_layers)):
            a = db.Region(ours.shapes(chip_layers[layer])) if layer in chip_layers else db.Region()
            b = db.Region(theirs.shapes(lane_layers[layer])) if layer in lane_layers else db.Region()
            if a.is_empty() and b.is_empty():
                continue
            if a.count() != b.count():
                doubled += 1
            diff = a ^ b
            if not diff.is_empty():
                box = diff.bbox()
                failures.append(
                    f"cell {name} layer {layer}: {diff.area() * chip.dbu * chip.dbu:.4f} um2 differ "
                    f"({a.count()} shapes in the chip's copy, {b.count()} in the lane's GDS), "
                    f"first near {box.left * chip.dbu:.3f} {box.bottom * chip.dbu:.3f} um")
        ours_insts, ours_count = instances(ours)
        theirs_insts, theirs_count = instances(theirs)
        if ours_count != len(ours_insts):
            doubled += 1
        for item in sorted(ours_insts - theirs_insts)[: args.show]:
            failures.append(f"cell {name}: instance {item[0]} at {item[1]} in the chip's copy only")
        for item in sorted(theirs_insts - ours_insts)[: args.show]:
            failures.append(f"cell {name}: instance {item[0]} at {item[1]} in the lane's GDS only")
        queue.extend(child[0] for child in ours_insts)
        queue.extend(child[0] for child in theirs_insts)

    print(f"lane in chip: {cells} cells compared below {args.cell}, "
          f"{doubled} cell layers or instance lists with another count of shapes or instances "
          f"in the chip's copy (the merge holds a cell of a shared name twice)")
    for line in failures[: args.show * 4]:
        print(f"FAIL: {line}")
    if failures:
        print(f"FAIL: {len(failures)} differences between the chip's copy of {args.cell} and {args.lane_gds}")
        return 1
    print(f"PASS: the chip's copy of {args.cell} equals {args.lane_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
