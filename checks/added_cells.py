#!/usr/bin/env python3
"""Cells added after placement, by class"""

import re
import sys
from collections import Counter, defaultdict

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Name prefixes of the cells that each stage adds
CLASSES = [
    ("clock tree", ("clkbuf", "clkload", "macro_clock", "gated_leaf", "axi_clk_delay")),
    ("setup and slew repair", ("rebuffer", "split", "load_slew", "remap", "wire", "max_cap", "max_length", "gate_clone", "clone")),
    ("port buffers", ("port_buffer", "input", "output")),
    ("scan output inverters", ("scan_out_inverter",)),
    ("spare cells", ("spare_",)),
]


def fail(message):
    print(f"added_cells: FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"{path} has no {name} section")
        sections[name] = match.group(1)
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", sections["COMPONENTS"], re.M):
        cells[match.group(1)] = match.group(2)
    loads = defaultdict(list)
    drivers = {}
    for record in sections["NETS"].split(";"):
        head = record.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if not pins:
            continue
        outputs = [inst for inst, pin in pins if pin in ("Y", "QN", "GCLK")]
        for inst in outputs:
            drivers[inst] = pins
    return cells, drivers


def logic(cells):
    return {name: master for name, master in cells.items() if not master.startswith(PHYSICAL)}


def feeds_scan_only(name, drivers, cells, seen):
    # Follow a hold cell's output through further hold cells to the pins it reaches
    if name in seen:
        return True
    seen.add(name)
    pins = drivers.get(name)
    if pins is None:
        fail(f"no net found on the output of {name}")
    for inst, pin in pins:
        if inst == name:
            continue
        if inst.startswith("hold"):
            if not feeds_scan_only(inst, drivers, cells, seen):
                return False
        elif pin != "SI":
            return False
    return True


def main():
    if len(sys.argv) != 3:
        fail("usage: added_cells.py PLACED_DEF FINAL_DEF")
    placed_path, final_path = sys.argv[1:]
    print(f"added_cells: reading {placed_path}")
    placed, _ = read_def(placed_path)
    print(f"added_cells: reading {final_path}")
    final, drivers = read_def(final_path)
    placed = logic(placed)
    final = logic(final)
    added = [name for name in final if name not in placed]
    removed = [name for name in placed if name not in final]

    # Sort the added cells into classes
    counts = Counter()
    unknown = []
    for name in added:
        bare = name.lstrip("\\")
        if bare.startswith("hold"):
            kind = "hold, scan inputs" if feeds_scan_only(name, drivers, final, set()) else "hold, functional paths"
        else:
            kind = next((label for label, prefixes in CLASSES if bare.startswith(prefixes)), None)
        if kind is None:
            unknown.append(name)
        else:
            counts[kind] += 1
    if unknown:
        fail(f"{len(unknown)} added cells of no known class, first {unknown[0]}")

    # Print the table
    order = ["hold, scan inputs", "hold, functional paths", "clock tree", "setup and slew repair", "port buffers",
             "scan output inverters", "spare cells"]
    print(f"{'class':<26} {'cells':>7}")
    for kind in order:
        print(f"{kind:<26} {counts[kind]:>7}")
    print(f"{'added':<26} {len(added):>7}")
    print(f"{'removed by repair':<26} {len(removed):>7}")
    print(f"{'placed':<26} {len(placed):>7}")
    print(f"{'final':<26} {len(final):>7}")
    macros = sum(1 for master in final.values() if master.startswith("fakeram"))
    print(f"added_cells: {len(final)} logic instances in the final layout, {macros} of them macros")


main()
