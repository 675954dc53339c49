#!/usr/bin/env python3
# Abstract against layout

import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    """Return the units, the outline as points and {pin: (direction, {(layer, rect)})}."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        shapes = set()
        ports = [[]]
        placement = [None]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if ports[-1] or placement[-1]:
                    ports.append([])
                    placement.append(None)
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = []
                index += 2
                while len(numbers) < 4:
                    if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                        continue
                    if re.fullmatch(r"-?\d+", words[index]):
                        numbers.append(int(words[index]))
                    index += 1
                ports[-1].append((layer, numbers))
                continue
            elif word in ("POLYGON", "VIA"):
                ports[-1].append((word, None))
            elif word in ("PLACED", "FIXED", "COVER"):
                placement[-1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
                continue
            index += 1
        for port, place in zip(ports, placement):
            for layer, numbers in port:
                if numbers is None or place is None:
                    shapes.add((layer, None))
                    continue
                x, y, orientation = place
                turn = ORIENTATIONS[orientation]
                ax, ay = turn(numbers[0], numbers[1])
                bx, by = turn(numbers[2], numbers[3])
                shapes.add((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
        pins[name] = (direction, shapes)
    return units, outline, pins


def read_lef(path, units):
    """Return {pin: (direction, use, {(layer, rect)})} and [(layer, points)] of the obstructions."""
    def scale(value):
        return round(float(value) * units)

    with open(path) as handle:
        lines = handle.read().split("\n")
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "PIN" and pin is None and not in_obstruction:
            pin = words[1]
            pins[pin] = ["INPUT", "SIGNAL", set()]
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif pin is not None and keyword == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin is not None and keyword == "USE":
            pins[pin][1] = words[1]
        elif keyword == "LAYER" and (pin is not None or in_obstruction):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON", "VIA") and (pin is not None or in_obstruction):
            numbers = [word for word in words[1:-1] if word not in ("MASK", "ITERATE")]
            if keyword == "VIA":
                if pin is not None:
                    pins[pin][2].add(("VIA", None))
                continue
            values = [scale(value) for value in numbers[-4:]] if keyword == "RECT" else [scale(value) for value in numbers]
            if pin is not None:
                shape = tuple(values) if keyword == "RECT" else None
                pins[pin][2].add((layer if keyword == "RECT" else "POLYGON", shape))
            else:
                if keyword == "RECT":
                    x0, y0, x1, y1 = values
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                else:
                    points = list(zip(values[0::2], values[1::2]))
                obstructions.append((layer, points))
    return {name: tuple(value) for name, value in pins.items()}, obstructions


def inside(point, outline):
    """Tell whether a point lies in a rectilinear outline or on its boundary."""
    x, y = point
    count = len(outline)
    for index in range(count):
        (ax, ay), (bx, by) = outline[index], outline[(index + 1) % count]
        if min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by) and (ax - x) * (by - y) == (bx - x) * (ay - y):
            return True
    crossings = 0
    for index in range(count):
        (ax, ay), (bx, by) = outline[index], outline[(index + 1) % count]
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def main():
    if len(sys.argv) != 3:
        print("usage: lef_abstract.py LAYOUT.def ABSTRACT.lef")
        return 2
    def_path, lef_path = sys.argv[1:]
    print(f"lef_abstract: reading {def_path}", flush=True)
    units, outline, def_pins = read_def(def_path)
    print(f"lef_abstract: reading {lef_path}", flush=True)
    lef_pins, obstructions = read_lef(lef_path, units)
    x0 = min(x for x, _ in outline)
    y0 = min(y for _, y in outline)
    failures = []

    # Compare every pin of the layout
    # The abstract's origin is the die's lower left corner.
    for name, (direction, shapes) in sorted(def_pins.items()):
        if name not in lef_pins:
            failures.append(f"{name}: in the layout, missing from the abstract")
            continue
        lef_direction, _, lef_shapes = lef_pins[name]
        moved = {(layer, None if rect is None else (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0))
                 for layer, rect in shapes}
        if lef_direction != direction:
            failures.append(f"{name}: direction {lef_direction} in the abstract, {direction} in the layout")
        if lef_shapes != moved:
            failures.append(f"{name}: abstract {sorted(lef_shapes, key=str)} against layout {sorted(moved, key=str)}")

    # Allow only supply pins beyond the layout's pins
    # The layout carries its supplies as special nets, not as pins.
    supplies = 0
    for name, (_, use, _) in sorted(lef_pins.items()):
        if name in def_pins:
            continue
        if use in ("POWER", "GROUND"):
            supplies += 1
        else:
            failures.append(f"{name}: in the abstract, missing from the layout")

    # Keep every obstruction within the outline
    # The notch of the L belongs to the neighbor and must stay free on every layer.
    outside = 0
    local = [(x - x0, y - y0) for x, y in outline]
    for layer, points in obstructions:
        if not all(inside(point, local) for point in points):
            outside += 1
            failures.append(f"obstruction on {layer} reaches outside the outline: {points}")

    print(f"lef_abstract: {len(def_pins)} layout pins, {len(lef_pins)} abstract pins ({supplies} supply), "
          f"{len(obstructions)} obstructions, {outside} outside the outline of {len(outline)} corners")
    for failure in failures[:20]:
        print(f"lef_abstract: {failure}")
    if failures:
        print(f"lef_abstract: FAIL, {len(failures)} difference{'' if len(failures) == 1 else 's'}")
        return 1
    print("lef_abstract: PASS, every pin matches the layout in name, direction, layer and rectangle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
