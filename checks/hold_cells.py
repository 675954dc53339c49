#!/usr/bin/env python3
"""Hold and delay cells of a netlist, by what their chain ends on"""

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def log(text):
    print(f"hold_cells: {text}", flush=True)


def nets_of(text):
    """Net names of one pin connection, a concatenation included"""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [name.strip().lstrip("\\") for name in text.split(",") if name.strip()]


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    ports = set()
    text = open(path).read()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M):
        ports.add(match.group(1).lstrip("\\"))
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: nets_of(value) for pin, value in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return cells, loads, drivers, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--csv", help="one row for each hold cell")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair cells (default hold)")
    args = parser.parse_args()

    try:
        cells, loads, drivers, ports = read_netlist(args.netlist)
    except OSError as error:
        log(f"FAIL {error}")
        return 1
    holds = [name for name in cells if name.startswith(args.prefix)]
    log(f"{len(cells):,} instances, {len(holds):,} named {args.prefix}*")
    if not cells or not holds:
        log("FAIL no instances or no hold cells found")
        return 1

    # Follow each chain of hold cells to the pins it ends on
    def ends(name, depth=0):
        found = []
        for net in cells[name][1].get("Y", []):
            for load, pin in loads.get(net, []):
                if load.startswith(args.prefix) and depth < 50:
                    found += ends(load, depth + 1)
                else:
                    found.append((load, pin))
        return found

    # Follow a chain back to where it starts
    def source(name, depth=0):
        for net in cells[name][1].get("A", []):
            if net.split("[")[0] in ports:
                return "port"
            driver = drivers.get(net)
            if driver is None:
                return "unknown"
            master = cells[driver][0]
            if driver.startswith(args.prefix) or (master.startswith("BUF") and depth < 50):
                return source(driver, depth + 1)
            return "logic"
        return "unknown"

    classes = collections.Counter()
    rows = []
    unplaced = []
    for name in holds:
        targets = ends(name)
        if not targets:
            unplaced.append(name)
            continue
        kinds = set()
        for load, pin in targets:
            master = cells[load][0]
            if pin == "SI":
                kinds.add("scan input")
            elif master.startswith("fakeram"):
                kinds.add("macro input")
            elif master.startswith(("SDF", "DFF", "ICG")):
                kinds.add("register from a port" if source(name) == "port" else "register")
            else:
                kinds.add("combinational logic")
        kind = " and ".join(sorted(kinds))
        classes[kind] += 1
        rows.append((name, cells[name][0], kind))
    if unplaced:
        log(f"FAIL {len(unplaced)} hold cells drive nothing, such as {unplaced[0]}")
        return 1

    for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
        log(f"{count:6,} {kind}")
    functional = sum(count for kind, count in classes.items() if kind != "scan input")
    log(f"{len(holds):,} hold cells, {functional:,} of them off the scan inputs")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "ends_on"])
            writer.writerows(rows)
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
