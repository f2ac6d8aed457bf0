# ============================================================================
# lef_macro.py   Size, pins and obstructions of a LEF macro
# ============================================================================


def read_macro(path, macro=None):
    """(size, pins, obstructions) of the macro, or of the first one. Pins map
    a name to its use and (layer, [left, bottom, right, top]) shapes in um;
    obstructions map a layer to its rectangles."""
    size = None
    pins = {}
    obstructions = {}
    inside = False
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = macro is None and size is None or words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                pin = None
                in_obstruction = True
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (pin is not None or in_obstruction):
                values = [float(word) for word in words[1:5]]
                if pin is not None:
                    pin["rects"].append((layer, values))
                else:
                    obstructions.setdefault(layer, []).append(values)
            elif words[0] == "END" and pin is not None and words[1:2] == [pin["name"]]:
                pin = None
            elif words[0] == "END" and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and words[1:2] == [macro]:
                inside = False
    if size is None:
        raise SystemExit(f"{path}: no MACRO {macro or ''}".rstrip())
    return size, pins, obstructions
