#!/usr/bin/env python3
# ============================================================================
# check_pins.py   Abstract pins against the layout's pin shapes
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

from lef_macro import read_macro

PIN_DATATYPE = 251
LABEL_DATATYPE = 2
METAL_NUMBERS = {f"M{index}": index * 10 for index in range(2, 10)}
METAL_NUMBERS["M1"] = 19
OUTLINE_LAYER = (235, 0)


def reachable(box, outline, blocked, reach):
    """Whether a strip from one end of the pin to the outline, as wide as
    the pin and at most reach long, is free of obstruction."""
    ends = [db.Box(box.left - reach, box.bottom, box.left, box.top),
            db.Box(box.right, box.bottom, box.right + reach, box.top),
            db.Box(box.left, box.bottom - reach, box.right, box.bottom),
            db.Box(box.left, box.top, box.right, box.top + reach)]
    for strip in ends:
        if (db.Region(strip) - outline).is_empty():
            continue
        inside = (db.Region(strip) & outline).sized(-1)
        if (inside & blocked).is_empty():
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    size, pins, obstructions = read_macro(args.lef, args.cell)
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.cell):
        raise SystemExit(f"{args.gds}: no cell {args.cell}")
    cell = layout.cell(args.cell)
    dbu = layout.dbu

    # Pin shapes and labels of the cell itself, by metal
    shapes = {}
    labels = {}
    for metal, number in METAL_NUMBERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is not None:
            shapes[metal] = db.Region(cell.shapes(pin_layer))
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((metal, shape.text.trans.disp))
    outline_layer = layout.find_layer(*OUTLINE_LAYER)
    if outline_layer is None or cell.shapes(outline_layer).is_empty():
        raise SystemExit(f"{args.gds}: {args.cell} has no outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    outline = db.Region(cell.shapes(outline_layer)).merged()
    boundary = outline.edges()

    blocked = {layer: db.Region([db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))
                                 for left, bottom, right, top in rects]).merged()
               for layer, rects in obstructions.items()}
    reach = round(0.5 / dbu)

    faults = []
    width = outline.bbox().width() * dbu
    height = outline.bbox().height() * dbu
    if abs(width - size[0]) > 0.001 or abs(height - size[1]) > 0.001:
        faults.append(f"LEF size {size[0]} x {size[1]} differs from the outline {width:.3f} x {height:.3f}")
    signal_count = 0
    supply_count = 0
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            faults.append(f"{name}: no shape in the LEF")
            continue
        supply = pin["use"] in ("POWER", "GROUND")
        if supply:
            supply_count += 1
        else:
            signal_count += 1
        for layer, (left, bottom, right, top) in pin["rects"]:
            if layer not in METAL_NUMBERS:
                faults.append(f"{name}: shape on {layer}, which is no metal")
                continue
            if supply and layer != args.supply_layer:
                faults.append(f"{name}: supply shape on {layer}, not {args.supply_layer}")
            box = db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))
            found = shapes.get(layer, db.Region()).interacting(db.Region(box))
            if not any(polygon.bbox() == box for polygon in found.each()):
                faults.append(f"{name}: no {layer} pin shape at {left} {bottom} {right} {top} in the GDS")
            if not supply and boundary.interacting(db.Region(box)).is_empty():
                faults.append(f"{name}: {layer} shape at {left} {bottom} {right} {top} is not on the outline")
                if not reachable(box, outline, blocked.get(layer, db.Region()), reach):
                    faults.append(f"{name}: {layer} shape at {left} {bottom} {right} {top} is shut in "
                                  f"by the LEF's obstruction")
        if not supply:
            placed = labels.get(name, [])
            inside = [metal for metal, point in placed
                      if any(metal == layer and left / dbu <= point.x <= right / dbu and bottom / dbu <= point.y <= top / dbu
                             for layer, (left, bottom, right, top) in pin["rects"])]
            if not inside:
                faults.append(f"{name}: no GDS label inside its LEF shape")

    for name in sorted(set(labels) - set(pins)):
        faults.append(f"{name}: labelled in the GDS but no pin of the LEF")

    print(f"{args.cell}: {signal_count} signal pins, {supply_count} supply pins on {args.supply_layer}, "
          f"outline {width:.3f} x {height:.3f} um, "
          f"LEF size {size[0]:.3f} x {size[1]:.3f} um")
    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if len(faults) > 50:
        print(f"FAULT and {len(faults) - 50} more")
    classes = {}
    for fault in faults:
        kind = fault.split(": ", 1)[-1]
        kind = "not on the outline" if kind.endswith("is not on the outline") else \
               "shut in by the obstruction" if kind.endswith("by the LEF's obstruction") else "other"
        classes[kind] = classes.get(kind, 0) + 1
    if faults:
        print("faults by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(classes.items())))
    if signal_count == 0 or supply_count == 0:
        faults.append("no signal or no supply pin")
        print("FAULT the LEF lacks signal or supply pins")
    print(f"{args.cell}: pins {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
