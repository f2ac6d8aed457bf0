#!/usr/bin/env python3
# ============================================================================
# damage.py   Damaged copies of hand-off views, for the read-back checks
# ============================================================================

import argparse
import re
import sys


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
    parser.add_argument("kind", choices=["spef-scale", "lef-shift", "def-move"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, default=3.0)
    parser.add_argument("--offset", type=float, default=1.0, help="um")
    parser.add_argument("--master", default="")
    args = parser.parse_args()
    if args.kind == "spef-scale":
        spef_scale(args.source, args.target, args.factor)
    elif args.kind == "lef-shift":
        lef_shift(args.source, args.target, args.offset)
    else:
        def_move(args.source, args.target, args.master, args.offset)
    return 0


if __name__ == "__main__":
    sys.exit(main())
