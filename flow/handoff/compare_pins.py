#!/usr/bin/env python3
# ============================================================================
# compare_pins.py   Abstract pins and outline against a reference LEF
# ============================================================================

import argparse
import math
import os
import sys
from collections import Counter
from decimal import Decimal

from lef_macro import read_abstract


def on_grid(values, units, scale):
    """values in um as integers of 1/scale um, or None where a value is off
    the LEF's own database grid."""
    counts = [value * units for value in values]
    if any(abs(count - round(count)) > 1e-6 for count in counts):
        return None
    return tuple(round(count) * (scale // units) for count in counts)


def microns(counts, scale):
    return " ".join(f"{Decimal(count) / Decimal(scale):f}" for count in counts)


def shape_text(shapes, scale):
    return ", ".join(f"{layer} {microns(rect, scale)}" for layer, rect in sorted(shapes.elements())) or "none"


def verdict(cell, faults):
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{cell}: pin compatibility {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    missing = [f"no LEF {path}" for path in (args.lef, args.reference) if not os.path.isfile(path)]
    if missing:
        return verdict(args.cell, missing)
    ours = read_abstract(args.lef, args.cell)
    theirs = read_abstract(args.reference, args.cell)

    # Database units
    faults = [f"{path}: no DATABASE MICRONS" for path, abstract in ((args.lef, ours), (args.reference, theirs))
              if abstract["units"] is None]
    if faults:
        return verdict(args.cell, faults)
    if ours["units"] != theirs["units"]:
        faults.append(f"database units {ours['units']} per um against {theirs['units']} of the reference")
    scale = math.lcm(ours["units"], theirs["units"])

    def grid(values, abstract, what):
        found = on_grid(values, abstract["units"], scale)
        if found is None:
            side = "" if abstract is ours else " of the reference"
            faults.append(f"{what}{side} is off its database grid: {' '.join(str(value) for value in values)}")
        return found

    # Outline
    for key, name in (("size", "SIZE"), ("origin", "ORIGIN")):
        mine = grid(ours[key], ours, name)
        other = grid(theirs[key], theirs, name)
        if mine is not None and other is not None and mine != other:
            faults.append(f"{name} {microns(mine, scale)} against {microns(other, scale)} of the reference")

    # Pins
    for name in sorted(set(theirs["pins"]) - set(ours["pins"])):
        faults.append(f"{name}: missing, the reference has it")
    for name in sorted(set(ours["pins"]) - set(theirs["pins"])):
        faults.append(f"{name}: added, the reference has no such pin")
    if not theirs["pins"]:
        faults.append("the reference has no pins")
    for name in sorted(set(ours["pins"]) & set(theirs["pins"])):
        mine = ours["pins"][name]
        other = theirs["pins"][name]
        for key in ("direction", "use"):
            if mine[key] != other[key]:
                faults.append(f"{name}: {key} {mine[key] or 'not given'} against {other[key] or 'not given'} "
                              f"of the reference")
        for pin, side in ((mine, ""), (other, " of the reference")):
            if pin["unread"]:
                faults.append(f"{name}{side}: {', '.join(sorted(set(pin['unread'])))} shapes, "
                              f"which this check does not read")
            if not pin["rects"]:
                faults.append(f"{name}{side}: no shape")
        layers = sorted({layer for layer, _ in mine["rects"]})
        reference_layers = sorted({layer for layer, _ in other["rects"]})
        if layers != reference_layers:
            faults.append(f"{name}: layers {' '.join(layers)} against {' '.join(reference_layers)} of the reference")
        shapes = [(layer, grid(values, ours, f"{name}: {layer} shape")) for layer, values in mine["rects"]]
        reference_shapes = [(layer, grid(values, theirs, f"{name}: {layer} shape")) for layer, values in other["rects"]]
        if any(rect is None for _, rect in shapes + reference_shapes):
            continue
        extra = Counter(shapes) - Counter(reference_shapes)
        lacking = Counter(reference_shapes) - Counter(shapes)
        if extra or lacking:
            faults.append(f"{name}: shapes {shape_text(extra, scale)} against {shape_text(lacking, scale)} "
                          f"of the reference")

    print(f"{args.cell}: {len(ours['pins'])} pins against {len(theirs['pins'])} of the reference, "
          f"size {ours['size'][0]:.3f} x {ours['size'][1]:.3f} um, "
          f"origin {ours['origin'][0]:g} {ours['origin'][1]:g}, {ours['units']} database units per um")
    return verdict(args.cell, faults)


if __name__ == "__main__":
    sys.exit(main())
