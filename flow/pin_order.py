#!/usr/bin/env python3
# Pin order of the layout

import hashlib
import re
import sys
import textwrap

GROUP = re.compile(r"^(gnt|cpl)(\d+)_")
KIND = {"gnt": "grant", "cpl": "completion"}
DIRECTION = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
EDGES = ["south", "west", "north", "east", "notch south-facing", "notch west-facing", "notch north-facing",
         "notch east-facing"]
HORIZONTAL = {"south", "north", "notch south-facing", "notch north-facing"}


def read_def(path):
    """Return the units, the outline as points and [(port, direction, layer, x, y)] with centres in DEF units."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)(?:\s+MASK \d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not layer or not place:
            raise SystemExit(f"pin_order: {match.group(1)} has no placed rectangle in {path}")
        # Turn the rectangle's centre by the pin's orientation
        signs = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1), "E": None, "W": None, "FE": None, "FW": None}
        sign = signs.get(place.group(3))
        if sign is None:
            raise SystemExit(f"pin_order: {match.group(1)} is placed {place.group(3)}, which this script does not turn")
        x = int(place.group(1)) + sign[0] * (int(layer.group(2)) + int(layer.group(4))) // 2
        y = int(place.group(2)) + sign[1] * (int(layer.group(3)) + int(layer.group(5))) // 2
        pins.append((match.group(1), DIRECTION.get(direction.group(1) if direction else "INPUT"), layer.group(1), x, y))
    return units, outline, pins


def name_edges(outline):
    """Return [(name, vertical, fixed, low, high)] for each side of a rectilinear outline."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    area = sum(ax * by - bx * ay for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]))
    turn = 1 if area > 0 else -1
    edges = []
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx:
            # A counterclockwise outline has the block on its left
            outward_east = (by > ay) == (turn > 0)
            if ax == min(xs):
                name = "west"
            elif ax == max(xs):
                name = "east"
            else:
                name = "notch west-facing" if outward_east else "notch east-facing"
            edges.append((name, True, ax, min(ay, by), max(ay, by)))
        else:
            outward_north = (bx < ax) == (turn > 0)
            if ay == min(ys):
                name = "south"
            elif ay == max(ys):
                name = "north"
            else:
                name = "notch south-facing" if outward_north else "notch north-facing"
            edges.append((name, False, ay, min(ax, bx), max(ax, bx)))
    return edges


def nearest_edge(edges, x, y):
    """Return the name of the side nearest to a point and the point's place along it."""
    best = None
    for name, vertical, fixed, low, high in edges:
        along, across = (y, x) if vertical else (x, y)
        gap = abs(across - fixed) + max(0, low - along, along - high)
        if best is None or gap < best[0]:
            best = (gap, name, along)
    return best[1], best[2]


def check_engine_order(south):
    """Return the faults in the south edge's order: grant e then completion e, e from 0 at the west end."""
    runs = []
    for port, *_ in south:
        match = GROUP.match(port)
        key = (int(match.group(2)), KIND[match.group(1)]) if match else ("other", port)
        if not runs or runs[-1][0] != key:
            runs.append([key, 0, port])
        runs[-1][1] += 1
    engines = sorted({key[0] for key, _, _ in runs if key[0] != "other"})
    expected = [(engine, kind) for engine in range(len(engines)) for kind in ("grant", "completion")]
    faults = []
    if engines != list(range(len(engines))):
        faults.append(f"engines {engines} are not numbered from 0 without a gap")
    if [key for key, _, _ in runs] != expected:
        seen = ", ".join(f"{key[1]} {key[0]} ({count} from {first})" for key, count, first in runs[:24])
        faults.append(f"the south edge runs {seen}, not grant then completion of each engine from 0")
    return faults, len(engines)


def format_table(header, rows):
    """Return a reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 3:
        print("usage: pin_order.py LAYOUT.def OUTPUT.rst")
        return 2
    def_path, output = sys.argv[1:]
    print(f"pin_order: reading {def_path}", flush=True)
    with open(def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    units, outline, pins = read_def(def_path)
    edges = name_edges(outline)

    # Sort each edge's pins along it
    # Horizontal sides run from west to east and vertical ones from south to north.
    by_edge = {}
    for port, direction, layer, x, y in pins:
        edge, along = nearest_edge(edges, x, y)
        by_edge.setdefault(edge, []).append((port, direction, layer, x, y, along))
    for edge in by_edge:
        by_edge[edge].sort(key=lambda pin: (pin[5], pin[0]))

    # Check the engine order of the south edge
    south = by_edge.get("south", [])
    faults, engines = check_engine_order(south)
    stray = [pin[0] for edge, listed in by_edge.items() if edge != "south" for pin in listed if GROUP.match(pin[0])]
    if stray:
        faults.append(f"{len(stray)} grant or completion pins are off the south edge, first {stray[:5]}")
    if faults:
        for fault in faults:
            print(f"pin_order: {fault}")
        print("pin_order: FAIL, the south edge is not in engine order")
        return 1
    print(f"pin_order: south edge in engine order, {engines} engines, {len(south)} pins")

    # Write the document
    x0 = min(x for x, _ in outline)
    y0 = min(y for _, y in outline)

    def microns(value):
        return f"{value / units:.3f}"

    lines = [
        ".. Generated by flow/pin_order.py; edit the layout, not this file.",
        "",
        "=========",
        "Pin order",
        "=========",
        "",
        f"This list is generated by ``flow/pin_order.py`` from ``{def_path}``",
        f"(SHA-256 {digest}). It gives every port of ``jorunna_qps`` as placed in",
        "that layout, edge by edge. Horizontal edges are listed from west to east and",
        "vertical edges from south to north. Positions are the centre of the pin in",
        "microns from the lower left corner of the block.",
    ]
    notch = sorted(((name, fixed) for name, _, fixed, _, _ in edges if name.startswith("notch")),
                   key=lambda side: EDGES.index(side[0]))
    if notch:
        sides = " and the ".join(f"{name[6:]} edge at {'y' if name in HORIZONTAL else 'x'} = "
                             f"{microns(fixed - (y0 if name in HORIZONTAL else x0))} um" for name, fixed in notch)
        lines += [""] + textwrap.wrap(f"The notch edges are the sides of the block along the notch, the {sides}.", 78)
    lines += [
        "",
        "On the south edge each engine's grant pins come before its completion",
        "pins, engine 0 at the west end. The script fails when they do not.",
    ]
    summary = []
    for edge in sorted(by_edge, key=EDGES.index):
        listed = by_edge[edge]
        start = x0 if edge in HORIZONTAL else y0
        summary.append((edge, len(listed), ", ".join(sorted({pin[2] for pin in listed})),
                        microns(listed[0][5] - start), microns(listed[-1][5] - start)))
    lines += ["", "Edges", "=====", ""]
    lines += format_table(("Edge", "Pins", "Layers", "First (um)", "Last (um)"), summary)
    for edge in sorted(by_edge, key=EDGES.index):
        title = edge[0].upper() + edge[1:] + " edge"
        lines += ["", title, "=" * len(title), ""]
        rows = []
        for order, (port, direction, layer, x, y, _) in enumerate(by_edge[edge], 1):
            row = [order, f"``{port}``", direction, edge, layer, microns(x - x0), microns(y - y0)]
            if edge == "south":
                row.append(GROUP.match(port).group(2))
            rows.append(row)
        header = ["Order", "Port", "Direction", "Edge", "Layer", "x (um)", "y (um)"]
        if edge == "south":
            header.append("Engine")
        lines += format_table(header, rows)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: wrote {output}, {len(pins)} pins on {len(by_edge)} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
