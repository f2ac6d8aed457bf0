#!/usr/bin/env python3
# ============================================================================
# clip_obstructions.py   Abstract obstructions cut to the die outline
# ============================================================================

import argparse
import re

import klayout.db as db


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die = read_die(args.design)
    pieces = [polygon.bbox() for polygon in die.decompose_convex_to_region().each()]
    clipped = 0
    lines = []
    in_obstruction = False
    with open(args.lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obstruction = True
            elif words[:1] == ["END"] and in_obstruction:
                in_obstruction = False
            if not (in_obstruction and words[:1] == ["RECT"]):
                lines.append(line)
                continue
            indent = line[:len(line) - len(line.lstrip())]
            box = db.Box(*[round(float(word) * units) for word in words[1:5]])
            parts = (db.Region(box) & die).decompose_convex_to_region()
            if parts.count() != 1 or next(parts.each()).bbox() != box:
                clipped += 1
            for part in sorted(polygon.bbox() for polygon in parts.each()):
                values = [part.left, part.bottom, part.right, part.top]
                lines.append(indent + "RECT  " + " ".join(f"{value / units:g}" for value in values) + " ;\n")

    with open(args.out, "w") as out:
        out.write("# Obstructions cut to the die outline by flow/handoff/clip_obstructions.py\n")
        out.writelines(lines)
    print(f"{args.out}: {clipped} obstruction rectangles cut to {len(pieces)} outline pieces")


if __name__ == "__main__":
    main()
