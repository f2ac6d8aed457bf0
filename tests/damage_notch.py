#!/usr/bin/env python3
# ============================================================================
# damage_notch.py   Faulty copies of the top layout for the notch check
# ============================================================================
"""Writes deliberately faulty copies of a top layout, for checking the check.

Each copy moves one stream pin, or the end of one stream wire on the pin's
layer, so that it crosses the notch's edge by exactly one manufacturing grid
step. tests/check_floorplan.py must fail on each copy and name the object.
"""

import argparse
import os
import re
import sys
from fractions import Fraction
from pathlib import Path

TECHNOLOGY_LEF = "asap7_tech_1x_201209.lef"

# Copy, object moved, pin or net name
CASES = [
    ("res_pin",  "pin",  "res_data[0]"),
    ("wr_pin",   "pin",  "wr_data[0]"),
    ("res_wire", "wire", "res_data[0]"),
]

POINT   = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
SEGMENT = re.compile(rf"^(\s*(?:\+ ROUTED|NEW) (\S+) ){POINT}(\s*){POINT}(.*)$")


def technology(path):
    """Manufacturing grid and routing widths, in microns."""
    text = Path(path).read_text()
    grid = Fraction(re.search(r"^\s*MANUFACTURINGGRID\s+(\S+)\s*;", text, re.M).group(1))
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            widths[name] = Fraction(re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M).group(1))
    return grid, widths


def find_targets(path, names):
    """Units, outline, and the numbered lines of the named pins and nets."""
    units = die = None
    pins, nets = {}, {}
    section = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] in ("PINS", "NETS") and words[-1] == ";":
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section and words[0] == "-" and words[1] in names:
                current = (pins if section == "PINS" else nets).setdefault(words[1], [])
            if section and current is not None:
                current.append((number, line))
            if words[-1] == ";":
                current = None
    return units, die, pins, nets


def notch_of(die):
    """The notch: the corner of the outline's box that the outline leaves out."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    corners = [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys)) if (x, y) not in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(die) != 6 or len(corners) != 1 or len(inner) != 1:
        sys.exit("damage_notch: the outline is not an L")
    (x1, y1), (x2, y2) = corners[0], inner[0]
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def pin_move(lines, notch, step):
    """A pin's placement moved one step across the notch's nearest edge."""
    text = " ".join(line for _, line in lines)
    shape = re.search(rf"\+ LAYER (\S+) {POINT} {POINT}", text)
    place = re.search(rf"\+ (PLACED|FIXED|COVER) {POINT} (\S+)", text)
    if not shape or not place or place.group(5) != "N":
        sys.exit("damage_notch: pin without one north-facing rectangle")
    x1, y1, x2, y2 = (int(shape.group(i)) for i in (2, 3, 5, 6))
    x, y = int(place.group(2)), int(place.group(3))
    if notch[0] <= x + x1 and x + x2 <= notch[2]:
        dx, dy = 0, (notch[1] + step - (y + y2) if y + y2 <= notch[1] else notch[3] - step - (y + y1))
    else:
        dx, dy = (notch[0] + step - (x + x2) if x + x2 <= notch[0] else notch[2] - step - (x + x1)), 0
    keyword = re.compile(rf"(\+ {place.group(1)}\s+){POINT}")
    for number, line in lines:
        if keyword.search(line):
            moved = keyword.sub(lambda m: f"{m.group(1)}( {x + dx} {y + dy} )", line, count=1)
            return shape.group(1), number, moved, (dx, dy)
    sys.exit("damage_notch: pin placement not found")


def wire_move(lines, layer, direction, notch, step, half_width):
    """The wire end on the pin's layer nearest the notch, moved one step across its edge."""
    axis = 1 if direction[1] else 0
    sense = 1 if direction[axis] > 0 else -1
    target = (notch[axis] + step) if sense > 0 else (notch[axis + 2] - step)
    best = None
    for number, line in lines:
        match = SEGMENT.match(line.rstrip("\n"))
        if not match or match.group(2) != layer:
            continue
        first = [int(match.group(3)), int(match.group(4)), match.group(5)]
        second = [first[0] if match.group(7) == "*" else int(match.group(7)),
                  first[1] if match.group(8) == "*" else int(match.group(8)), match.group(9)]
        across = 1 - axis
        if first[across] != second[across] or not notch[across] < first[across] < notch[across + 2]:
            continue
        far = max(first, second, key=lambda point: sense * point[axis])
        reach = far[axis] + sense * (int(far[2]) if far[2] else half_width)
        if best is None or abs(target - reach) < abs(best[0]):
            best = (target - reach, number, match, first, second, far)
    if best is None:
        sys.exit(f"damage_notch: no wire on {layer} that runs toward the notch")
    shift, number, match, first, second, far = best
    far[axis] += shift
    points = " ".join(f"( {p[0]} {p[1]}{' ' + p[2] if p[2] else ''} )" for p in (first, second))
    return number, f"{match.group(1)}{points}{match.group(10)}\n", shift


def main():
    parser = argparse.ArgumentParser(description="faulty copies of a top layout for the notch check")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / TECHNOLOGY_LEF
    grid, widths = technology(lef)
    units, die, pins, nets = find_targets(args.def_file, {name for _, _, name in CASES})
    step = grid * units
    if step.denominator != 1:
        sys.exit("damage_notch: the DEF's units do not resolve the manufacturing grid")
    step = int(step)
    notch = notch_of(die)

    # Changes by copy
    changes = {}
    for copy, kind, name in CASES:
        if name not in pins:
            sys.exit(f"damage_notch: no pin {name}")
        layer, number, moved, direction = pin_move(pins[name], notch, step)
        if kind == "pin":
            changes[copy] = {number: moved}
            print(f"{copy}: pin {name} moved by {direction}, one grid step across the notch's edge")
            continue
        half_width = widths[layer] * units / 2
        if name not in nets or half_width.denominator != 1:
            sys.exit(f"damage_notch: no net {name}, or an odd width on {layer}")
        number, moved, shift = wire_move(nets[name], layer, direction, notch, step, int(half_width))
        changes[copy] = {number: moved}
        print(f"{copy}: net {name} wire end on {layer} moved by {shift}, one grid step across the notch's edge")

    # Copies
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    outputs = {copy: open(out_dir / f"{copy}.def", "w") for copy in changes}
    with open(args.def_file) as stream:
        for number, line in enumerate(stream, 1):
            for copy, output in outputs.items():
                output.write(changes[copy].get(number, line))
    for output in outputs.values():
        output.close()


if __name__ == "__main__":
    main()
