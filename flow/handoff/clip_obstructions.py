#!/usr/bin/env python3
# ============================================================================
# clip_obstructions.py   Abstract obstructions cut to the die outline
# ============================================================================

import argparse
import re

import klayout.db as db

from lef_macro import read_macro


def read_die(path):
    units = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                raise SystemExit(f"{path}: no DIEAREA")
    if len(points) == 2:
        return units, db.Region(db.Box(points[0], points[1]))
    return units, db.Region(db.Polygon(points))


def pin_shapes(path, units):
    """Signal pin shapes by layer, in database units."""
    shapes = {}
    for name, pin in read_macro(path)[1].items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, values in pin["rects"]:
            shapes.setdefault(layer, []).append((name, db.Box(*[round(value * units) for value in values])))
    return shapes


def channels(pins, die, reach, margin):
    """For a pin that stops short of the outline, the strip between them on
    the pin's layer, as wide as the pin and margin on either side, with the
    number of pin ends that got one. A pin set back from the outline would
    otherwise be shut in by the obstruction over the strip."""
    found = {}
    opened = 0
    boundary = die.edges()
    for layer, shapes in pins.items():
        for pin, box in shapes:
            if not (db.Region(box) - die).is_empty():
                continue

            # A pin on the outline is reached from outside the die
            if not boundary.interacting(db.Region(box)).is_empty():
                continue
            ends = [(db.Box(box.left - reach, box.bottom, box.left, box.top),
                     db.Box(box.left - reach, box.bottom - margin, box.left, box.top + margin)),
                    (db.Box(box.right, box.bottom, box.right + reach, box.top),
                     db.Box(box.right, box.bottom - margin, box.right + reach, box.top + margin)),
                    (db.Box(box.left, box.bottom - reach, box.right, box.bottom),
                     db.Box(box.left - margin, box.bottom - reach, box.right + margin, box.bottom)),
                    (db.Box(box.left, box.top, box.right, box.top + reach),
                     db.Box(box.left - margin, box.top, box.right + margin, box.top + reach))]
            for strip, channel in ends:
                beyond = db.Region(strip) - die
                if beyond.is_empty() or beyond.area() == strip.area():
                    continue
                found.setdefault(layer, db.Region())
                found[layer] += db.Region(channel) & die
                found[layer].merge()
                opened += 1
    return found, opened


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=0.5,
                        help="um from a pin to the outline that still gets a channel")
    parser.add_argument("--margin", type=float, default=0.04,
                        help="um of channel beside the pin, the layer's end-of-line reach")
    args = parser.parse_args()

    units, die = read_die(args.design)
    pieces = [polygon.bbox() for polygon in die.decompose_convex_to_region().each()]
    cuts, opened = channels(pin_shapes(args.lef, units), die, round(args.reach * units), round(args.margin * units))
    clipped = 0
    lines = []
    in_obstruction = False
    layer = None
    with open(args.lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obstruction = True
            elif words[:1] == ["END"] and in_obstruction:
                in_obstruction = False
            elif words[:1] == ["LAYER"] and in_obstruction:
                layer = words[1]
            if not (in_obstruction and words[:1] == ["RECT"]):
                lines.append(line)
                continue
            indent = line[:len(line) - len(line.lstrip())]
            box = db.Box(*[round(float(word) * units) for word in words[1:5]])
            kept = db.Region(box) & die
            if layer in cuts:
                kept -= cuts[layer]
            parts = kept.decompose_convex_to_region()
            if parts.count() != 1 or next(parts.each()).bbox() != box:
                clipped += 1
            for part in sorted(polygon.bbox() for polygon in parts.each()):
                values = [part.left, part.bottom, part.right, part.top]
                lines.append(indent + "RECT  " + " ".join(f"{value / units:g}" for value in values) + " ;\n")

    with open(args.out, "w") as out:
        out.write("# Obstructions cut to the die outline, with a channel from each pin that\n"
                  "# stops short of it, by flow/handoff/clip_obstructions.py\n")
        out.writelines(lines)
    print(f"{args.out}: {clipped} obstruction rectangles cut to {len(pieces)} outline pieces; "
          f"{opened} pin channels opened on {', '.join(sorted(cuts)) or 'no layer'}")


if __name__ == "__main__":
    main()
