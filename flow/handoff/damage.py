#!/usr/bin/env python3
# ============================================================================
# damage.py   Damaged copies of hand-off views, for the read-back checks
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal


def spef_scale(source, target, factor):
    """Every capacitance of every net times factor."""
    scaled = 0
    in_caps = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0].startswith("*"):
                in_caps = words[0] == "*CAP"
                if words[0] == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
            elif in_caps and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        raise SystemExit(f"{source}: no capacitance found")
    print(f"{target}: {scaled} capacitances times {factor}")


def lef_shift(source, target, offset):
    """The first signal pin's shapes moved in x and y, off the outline."""
    moved = 0
    pin = None
    use = None
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"] and moved == 0:
                pin, use = words[1], "SIGNAL"
            elif words[:1] == ["USE"] and pin is not None:
                use = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:1] == ["RECT"] and pin is not None and use == "SIGNAL":
                left, bottom, right, top = (float(word) for word in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                line = (f"{indent}RECT {left + offset:.4f} {bottom - offset:.4f} "
                        f"{right + offset:.4f} {top - offset:.4f} ;\n")
                moved += 1
            out.write(line)
    if moved == 0:
        raise SystemExit(f"{source}: no signal pin shape found")
    print(f"{target}: {moved} shapes of one pin moved by {offset} um in x and -{offset} um in y")


def manufacturing_grid(technology, source):
    """The technology LEF's MANUFACTURINGGRID, or else one database unit of
    the LEF itself, in um."""
    if technology:
        with open(technology) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MANUFACTURINGGRID"]:
                    return Decimal(words[1])
    with open(source) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["DATABASE", "MICRONS"]:
                return 1 / Decimal(words[2])
    raise SystemExit(f"{source}: no MANUFACTURINGGRID in {technology or 'a technology LEF'} and no DATABASE MICRONS")


def lef_step(source, target, pin_name, grid):
    """Every shape of one pin moved by one grid step in x."""
    moved = 0
    pin = None
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            words = line.split()
            if words[:2] == ["PIN", pin_name]:
                pin = pin_name
            elif words[:2] == ["END", pin_name]:
                pin = None
            elif words[:1] == ["RECT"] and pin is not None:
                left, bottom, right, top = (Decimal(word) for word in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT  {left + grid:f} {bottom:f} {right + grid:f} {top:f} ;\n"
                moved += 1
            out.write(line)
    if moved == 0:
        raise SystemExit(f"{source}: pin {pin_name} has no shape")
    print(f"{target}: {moved} shapes of {pin_name} moved by one grid step of {grid} um in x")


def read_die(path):
    """The die outline's edges from a DEF's DIEAREA, in um."""
    units = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA") and units:
                points = [(int(x) / units, int(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                raise SystemExit(f"{path}: no UNITS or DIEAREA")
        else:
            raise SystemExit(f"{path}: no DIEAREA")
    if len(points) == 2:
        (left, bottom), (right, top) = points
        points = [(left, bottom), (left, top), (right, top), (right, bottom)]
    return list(zip(points, points[1:] + points[:1]))


def outline_side(rect, edges):
    """The side of rect that lies on an edge of the outline, or None."""
    left, bottom, right, top = rect
    for (x0, y0), (x1, y1) in edges:
        if x0 == x1 and min(y0, y1) <= bottom and top <= max(y0, y1):
            if abs(right - x0) < 1e-6:
                return "right"
            if abs(left - x0) < 1e-6:
                return "left"
        if y0 == y1 and min(x0, x1) <= left and right <= max(x0, x1):
            if abs(top - y0) < 1e-6:
                return "top"
            if abs(bottom - y0) < 1e-6:
                return "bottom"
    return None


def lef_shut_in(source, target, design, pin_name, offset):
    """One pin pulled back from the outline, with its strip to the outline
    put under obstruction on the pin's layer."""
    edges = read_die(design)
    with open(source) as lef:
        lines = lef.readlines()

    # Pin shape on the outline
    pin = None
    found = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin_name]:
            pin = pin_name
        elif words[:2] == ["END", pin_name]:
            pin = None
        elif words[:1] == ["LAYER"] and pin is not None:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin is not None:
            rect = [float(word) for word in words[1:5]]
            side = outline_side(rect, edges)
            if side:
                found = (index, layer, rect, side)
                break
    if found is None:
        raise SystemExit(f"{source}: pin {pin_name} has no shape on the outline")
    index, layer, rect, side = found

    # Pulled back, and the strip obstructed
    left, bottom, right, top = rect
    strip = {"right": (right - offset, bottom, right, top),
             "left": (left, bottom, left + offset, top),
             "top": (left, top - offset, right, top),
             "bottom": (left, bottom, right, bottom + offset)}[side]
    pulled = {"right": (left, bottom, right - offset, top),
              "left": (left + offset, bottom, right, top),
              "top": (left, bottom, right, top - offset),
              "bottom": (left, bottom + offset, right, top)}[side]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + "RECT  " + " ".join(f"{value:.4f}" for value in pulled) + " ;\n"

    in_obstruction = False
    for position, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:2] == ["LAYER", layer]:
            lines.insert(position + 1, "     RECT  " + " ".join(f"{value:.4f}" for value in strip) + " ;\n")
            break
        elif in_obstruction and words[:1] == ["END"]:
            lines[position:position] = [f"    LAYER {layer} ;\n",
                                        "     RECT  " + " ".join(f"{value:.4f}" for value in strip) + " ;\n"]
            break
    else:
        raise SystemExit(f"{source}: no OBS section")

    with open(target, "w") as out:
        out.writelines(lines)
    print(f"{target}: {pin_name} on {layer} pulled back {offset} um from the outline at its {side} end, "
          f"strip {' '.join(f'{value:.4f}' for value in strip)} obstructed")


def def_move(source, target, master, offset):
    """The first placed instance of master moved along x."""
    pattern = re.compile(r"^(\s*-\s+\S+\s+" + re.escape(master)
                         + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
    units = None
    moved = None
    with open(source) as design, open(target, "w") as out:
        for line in design:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line) if moved is None else None
            if match and units:
                x = int(match.group(2)) + round(offset * units)
                line = f"{match.group(1)}{x}{match.group(3)}\n"
                moved = line.split()[1]
            out.write(line)
    if moved is None:
        raise SystemExit(f"{source}: no placed instance of {master}")
    print(f"{target}: {moved} moved by {offset} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["spef-scale", "lef-shift", "lef-shut-in", "lef-step", "def-move"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, default=3.0)
    parser.add_argument("--offset", type=float, default=1.0, help="um")
    parser.add_argument("--master", default="")
    parser.add_argument("--pin", default="")
    parser.add_argument("--def", dest="design", default="", help="DEF that gives the die outline")
    parser.add_argument("--tech", default="", help="technology LEF that gives the manufacturing grid")
    args = parser.parse_args()
    if args.kind == "spef-scale":
        spef_scale(args.source, args.target, args.factor)
    elif args.kind == "lef-shift":
        lef_shift(args.source, args.target, args.offset)
    elif args.kind == "lef-shut-in":
        if not args.pin or not args.design:
            parser.error("lef-shut-in needs --pin and --def")
        lef_shut_in(args.source, args.target, args.design, args.pin, args.offset)
    elif args.kind == "lef-step":
        if not args.pin:
            parser.error("lef-step needs --pin")
        lef_step(args.source, args.target, args.pin, manufacturing_grid(args.tech, args.source))
    else:
        def_move(args.source, args.target, args.master, args.offset)
    return 0


if __name__ == "__main__":
    sys.exit(main())
