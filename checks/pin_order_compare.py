#!/usr/bin/env python3
"""Pin order of one layout against another, by the sides of the L"""

import importlib.util
import os
import sys


def log(text):
    print(f"pin_order_compare: {text}", flush=True)


def load_pin_order():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "pin_order.py")
    spec = importlib.util.spec_from_file_location("pin_order", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def sides(pin_order, path):
    """Return {side: [port, ...]} from west to east or south to north, and {port: direction}."""
    log(f"reading {path}")
    _, outline, pins = pin_order.read_def(path)
    if not pins:
        raise SystemExit(f"pin_order_compare: no pins in {path}")
    edges = pin_order.name_edges(outline)
    by_side = {}
    directions = {}
    for port, direction, _, x, y in pins:
        side, along = pin_order.nearest_edge(edges, x, y)
        by_side.setdefault(side, []).append((along, port))
        directions[port] = direction
    return {side: [port for _, port in sorted(entries)] for side, entries in by_side.items()}, directions


def main():
    if len(sys.argv) != 3:
        print("usage: pin_order_compare.py REFERENCE.def LAYOUT.def")
        return 2
    pin_order = load_pin_order()
    reference, reference_directions = sides(pin_order, sys.argv[1])
    layout, layout_directions = sides(pin_order, sys.argv[2])
    faults = []

    # Compare the ports and their directions
    missing = sorted(set(reference_directions) - set(layout_directions))
    extra = sorted(set(layout_directions) - set(reference_directions))
    if missing:
        faults.append(f"{len(missing)} ports missing: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} ports added: {', '.join(extra[:5])}")
    turned = sorted(port for port in set(reference_directions) & set(layout_directions)
                    if reference_directions[port] != layout_directions[port])
    if turned:
        faults.append(f"{len(turned)} ports changed direction: {', '.join(turned[:5])}")

    # Compare each side's ports in order
    for side in sorted(set(reference) | set(layout)):
        before = reference.get(side, [])
        after = layout.get(side, [])
        if before == after:
            log(f"{side}: {len(after)} pins in the same order")
            continue
        first = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
        was = before[first] if first < len(before) else "the end"
        now = after[first] if first < len(after) else "the end"
        faults.append(f"{side}: {len(before)} pins before, {len(after)} now, first difference at place {first + 1}"
                      f" ({was} before, {now} now)")
    for fault in faults:
        log(f"fault: {fault}")
    log("PASS: every port on the same side of the L in the same order" if not faults
        else f"FAIL: {len(faults)} faults")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
