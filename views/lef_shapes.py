import re


def read_facts(path):
    facts = {"layers": {}, "obstructions": {}, "ports": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("die", "core"):
            facts[key] = tuple(float(value) for value in words[1:5])
        elif key == "keepout_size":
            facts[key] = float(words[1])
        elif key == "layer":
            facts["layers"][words[1]] = words[2]
        elif key == "obstruction":
            facts["obstructions"].setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
        elif key == "port":
            facts["ports"][words[1]] = {"use": words[2], "direction": words[3], "layers": set(words[4:])}
        else:
            raise ValueError(f"{path}: unknown line: {line.strip()}")
    for key in ("die", "core", "keepout_size"):
        if key not in facts:
            raise ValueError(f"{path}: no {key} line")
    return facts


def parse_lef(text):
    """Macro name, class, size, pins {name: {direction, use, shapes {layer: [rect]}}} and obstructions {layer: [rect]}."""
    lef = {"macro": None, "class": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    shapes = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            lef["macro"] = words[1]
        elif key == "CLASS" and pin is None and shapes is None:
            lef["class"] = words[1]
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": {}}
            lef["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            pin = None
            shapes = lef["obs"]
        elif key == "LAYER":
            layer = words[1]
            if shapes is None:
                raise ValueError(f"line {number}: LAYER outside a pin or OBS")
            shapes.setdefault(layer, [])
        elif key == "RECT":
            if shapes is None or layer is None:
                raise ValueError(f"line {number}: RECT outside a pin or OBS")
            shapes[layer].append(tuple(float(value) for value in words[1:5]))
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in lef["pins"]:
            pin = None
            shapes = None
            layer = None
        elif key == "END" and len(words) == 1 and shapes is lef["obs"]:
            shapes = None
            layer = None
    return lef


def uncovered_area(box, rects):
    """Area of box that no rect covers, by coordinate compression of the clipped rects."""
    x0, y0, x1, y1 = box
    clipped = []
    for rx0, ry0, rx1, ry1 in rects:
        cx0, cy0, cx1, cy1 = max(x0, rx0), max(y0, ry0), min(x1, rx1), min(y1, ry1)
        if cx0 < cx1 and cy0 < cy1:
            clipped.append((cx0, cy0, cx1, cy1))
    xs = sorted({x0, x1, *[r[0] for r in clipped], *[r[2] for r in clipped]})
    ys = sorted({y0, y1, *[r[1] for r in clipped], *[r[3] for r in clipped]})
    missing = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for r in clipped):
                missing += (right - left) * (top - bottom)
    return missing
