# ============================================================================
# lef_macro.py   Size, pins and obstructions of a LEF macro
# ============================================================================


def read_abstract(path, macro=None):
    """Database units, origin, size, pins and obstructions of the macro, or
    of the first one. Pins map a name to its direction, use and
    (layer, [left, bottom, right, top]) shapes in um, and list the POLYGON,
    PATH and VIA statements that are not read. Obstructions map a layer to
    its rectangles."""
    units = None
    origin = None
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
            elif words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": [], "unread": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                pin = None
                in_obstruction = True
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] in ("POLYGON", "PATH", "VIA") and pin is not None:
                pin["unread"].append(words[0])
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

    # LEF puts the origin of a macro without ORIGIN at 0 0
    return {"units": units, "origin": origin or (0.0, 0.0), "size": size,
            "pins": pins, "obstructions": obstructions}


def read_macro(path, macro=None):
    """(size, pins, obstructions) of the macro, or of the first one, as
    read_abstract gives them."""
    abstract = read_abstract(path, macro)
    return abstract["size"], abstract["pins"], abstract["obstructions"]
