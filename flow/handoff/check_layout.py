#!/usr/bin/env python3
# ============================================================================
# check_layout.py   GDS and DEF read back, with their blocks
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def placements(layout, top, child):
    found = []
    index = layout.cell(child).cell_index()
    for instance in top.each_inst():
        if instance.cell_index != index:
            continue
        if instance.is_regular_array():
            raise SystemExit(f"{child} is placed as an array, which this check does not follow")
        trans = instance.dcplx_trans
        found.append((round(trans.disp.x, 3), round(trans.disp.y, 3), round(trans.angle), trans.is_mirror()))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--child", default="")
    parser.add_argument("--count", type=int, default=0)
    args = parser.parse_args()
    faults = []

    # GDS
    gds = db.Layout()
    gds.read(args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [args.cell]:
        faults.append(f"GDS top cells are {tops}, not {args.cell}")
    if not gds.has_cell(args.cell):
        raise SystemExit(f"{args.gds}: no cell {args.cell}")
    top = gds.cell(args.cell)
    box = top.dbbox()
    print(f"GDS {args.cell}: {gds.cells()} cells, {box.width():.3f} x {box.height():.3f} um")
    empty = sorted({gds.cell(instance.cell_index).name for instance in top.each_inst()
                    if gds.cell(instance.cell_index).is_empty()
                    or gds.cell(instance.cell_index).bbox().empty()})
    for name in empty:
        count = sum(1 for instance in top.each_inst() if gds.cell(instance.cell_index).name == name)
        print(f"GDS {name}: {count} instances with no layout")
    gds_blocks = []
    if args.child:
        if not gds.has_cell(args.child):
            faults.append(f"GDS holds no cell {args.child}")
        else:
            block = gds.cell(args.child)
            gds_blocks = placements(gds, top, args.child)
            shapes = sum(block.shapes(layer).size() for layer in gds.layer_indexes())
            print(f"GDS {args.child}: {len(gds_blocks)} instances, {shapes} shapes of its own, "
                  f"{len(list(block.each_inst()))} instances inside")
            if len(gds_blocks) != args.count:
                faults.append(f"GDS top holds {len(gds_blocks)} {args.child}, not {args.count}")
            if shapes == 0 or args.child in empty:
                faults.append(f"GDS {args.child} has no layout")

    # DEF
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.read_lef_with_def = False
    design = db.Layout()
    design.read(args.design, options)
    if not design.has_cell(args.cell):
        faults.append(f"DEF holds no cell {args.cell}")
    else:
        top = design.cell(args.cell)
        instances = sum(instance.size() for instance in top.each_inst())
        print(f"DEF {args.cell}: {instances} instances, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
        if instances == 0:
            faults.append("DEF holds no instances")
        if args.child:
            def_blocks = placements(design, top, args.child) if design.has_cell(args.child) else []
            print(f"DEF {args.child}: {len(def_blocks)} instances")
            if def_blocks != gds_blocks:
                faults.append(f"{args.child} placements differ between DEF and GDS")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{args.cell}: layout {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
