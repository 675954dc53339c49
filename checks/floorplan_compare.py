#!/usr/bin/env python3
"""Floorplan of one layout against another"""

import argparse
import hashlib
import re
import sys


def log(text):
    print(f"floorplan_compare: {text}", flush=True)


def read_floorplan(path, macros):
    """Outline, rows, macro places and a digest of the power grid's shapes"""
    plan = {"diearea": None, "rows": [], "macros": {}, "grid": hashlib.sha256(), "grid_lines": 0, "pins": 0}
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("DIEAREA"):
                plan["diearea"] = text
            elif text.startswith("ROW "):
                plan["rows"].append(text)
            elif text.startswith(("COMPONENTS", "SPECIALNETS", "PINS", "NETS")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                if re.fullmatch(macros, fields[2]):
                    plan["macros"][fields[1]] = " ".join(fields[2:])
            elif section == "SPECIALNETS":
                plan["grid"].update(text.encode() + b"\n")
                plan["grid_lines"] += 1
            elif section == "PINS" and text.startswith("- "):
                plan["pins"] += 1
    for key in ("diearea",):
        if plan[key] is None:
            raise ValueError(f"{path}: no {key.upper()}")
    if not plan["rows"] or not plan["macros"] or not plan["grid_lines"]:
        raise ValueError(f"{path}: rows {len(plan['rows'])}, macros {len(plan['macros'])}, "
                         f"grid lines {plan['grid_lines']}: a section is missing")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the layout whose floorplan is kept")
    parser.add_argument("layout", help="DEF of the new layout")
    parser.add_argument("--macros", default="fakeram.*", help="master names of the macros (regular expression)")
    args = parser.parse_args()

    try:
        reference = read_floorplan(args.reference, args.macros)
        layout = read_floorplan(args.layout, args.macros)
    except (OSError, ValueError) as error:
        log(str(error))
        log("FAIL")
        return 1

    faults = []
    if reference["diearea"] != layout["diearea"]:
        faults.append(f"outline differs: {reference['diearea']} against {layout['diearea']}")
    if reference["rows"] != layout["rows"]:
        faults.append(f"rows differ: {len(reference['rows'])} against {len(layout['rows'])}")
    for name in sorted(set(reference["macros"]) | set(layout["macros"])):
        before = reference["macros"].get(name)
        after = layout["macros"].get(name)
        if before != after:
            faults.append(f"macro {name}: {before} against {after}")
    if reference["grid"].digest() != layout["grid"].digest():
        faults.append(f"power grid differs: {reference['grid_lines']} against {layout['grid_lines']} lines")
    if reference["pins"] != layout["pins"]:
        faults.append(f"pin count differs: {reference['pins']} against {layout['pins']}")

    log(f"{len(layout['rows'])} rows, {len(layout['macros'])} macros, {layout['grid_lines']} power grid lines, "
        f"{layout['pins']} pins compared")
    for fault in faults:
        log(fault)
    if faults:
        log(f"FAIL: {len(faults)} differences")
        return 1
    log("PASS: outline, rows, macro places and power grid are those of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
