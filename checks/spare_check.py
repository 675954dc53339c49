#!/usr/bin/env python3
# Spare cells against their plan

import glob
import math
import os
import re
import subprocess
import sys


def read_plan(path):
    """Return the plan's settings, read by sourcing it in tclsh."""
    names = ["spare_cluster_cells", "spare_tie_cell", "spare_tie_loads", "spare_prefix", "spare_reach"]
    script = f"source {{{path}}}\n" + "".join(f"puts \"{name}=[join ${name} {{ }}]\"\n" for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    plan = {}
    for line in output.splitlines():
        name, _, value = line.partition("=")
        plan[name] = value
    missing = [name for name in names if name not in plan]
    if missing:
        sys.exit(f"spare check: FAIL, the plan does not set {' '.join(missing)}")
    words = plan["spare_cluster_cells"].split()
    plan["spare_cluster_cells"] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    plan["spare_tie_loads"] = int(plan["spare_tie_loads"])
    plan["spare_reach"] = float(plan["spare_reach"])
    return plan


def read_lef_pins(lef_dir):
    """Return {master: {pin: direction}} and {master: (width, height)} from the kit's LEF files."""
    pins = {}
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins, sizes


def read_def(path):
    """Return units, outline points, {component: (master, x, y, orient)} and {net: [(inst, pin)]}."""
    components = {}
    nets = {}
    outline = None
    units = None
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0].lower()
            elif line.startswith("END "):
                section = None
                statement = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                # Keep only the connections, which come before the first '+' of a net
                stripped = line.strip()
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                if statement and ("+" in stripped or stripped.endswith(";")):
                    head = " ".join(statement).split(" + ")[0]
                    nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    statement = None
    if units is None or outline is None or not components or not nets:
        sys.exit(f"spare check: FAIL, {path} lacks units, outline, components or nets")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, outline, components, nets


def inside(point, polygon):
    """Say whether a point lies inside a rectilinear polygon (edges count as inside)."""
    x, y = point
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            return True
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and x < x0 and min(y0, y1) <= y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def read_used(path):
    """Return {spare: net} for the spares that a spare map marks as used."""
    used = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split(",") for line in handle if not line.startswith("#")]
    if not rows or rows[0][-1] != "used":
        sys.exit(f"spare check: FAIL, {path} has no used column")
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            sys.exit(f"spare check: FAIL, {path} has a line of {len(row)} fields: {','.join(row)}")
        if row[-1]:
            used[row[0]] = row[-1]
    return used


def main():
    arguments = sys.argv[1:]
    used = {}
    if len(arguments) == 6 and arguments[3] == "--used":
        used_path, used_count = arguments[4], int(arguments[5])
        used = read_used(used_path)
        arguments = arguments[:3]
        print(f"spare check: {len(used)} spares marked used in {used_path}, {used_count} planned")
        if len(used) != used_count:
            print(f"spare check: FAIL, {len(used)} spares marked used where the change plans {used_count}")
            sys.exit(1)
    if len(arguments) != 3:
        sys.exit("usage: spare_check.py PLAN.tcl FINAL.def LEF_DIR [--used MAP.csv COUNT]")
    plan_path, def_path, lef_dir = arguments
    plan = read_plan(plan_path)
    prefix = plan["spare_prefix"]
    tie_cell = plan["spare_tie_cell"]
    print(f"spare check: plan {plan_path}, layout {def_path}")
    lef_pins, lef_sizes = read_lef_pins(lef_dir)
    units, outline, components, nets = read_def(def_path)
    failures = []

    # Count the spares by cell against the plan
    spares = {name: entry for name, entry in components.items() if name.startswith(prefix)}
    clusters = {}
    for name, entry in spares.items():
        match = re.match(re.escape(prefix) + r"(c\d+)_", name)
        if not match:
            failures.append(f"{name} is not named {prefix}cNN_*")
            continue
        clusters.setdefault(match.group(1), []).append(name)
    inputs_per_cluster = sum(count * sum(1 for direction in lef_pins[cell].values() if direction == "INPUT")
                             for cell, count in plan["spare_cluster_cells"].items())
    ties_per_cluster = math.ceil(inputs_per_cluster / plan["spare_tie_loads"])
    expected = {cell: count * len(clusters) for cell, count in plan["spare_cluster_cells"].items()}
    expected[tie_cell] = expected.get(tie_cell, 0) + ties_per_cluster * len(clusters)
    found = {}
    for master, *_ in spares.values():
        found[master] = found.get(master, 0) + 1
    print(f"spare check: {len(spares)} spare cells in {len(clusters)} clusters")
    for cell in sorted(set(expected) | set(found)):
        status = "ok" if expected.get(cell, 0) == found.get(cell, 0) else "MISMATCH"
        print(f"spare check:   {cell:24s} planned {expected.get(cell, 0):5d}  found {found.get(cell, 0):5d}  {status}")
        if status != "ok":
            failures.append(f"{cell}: planned {expected.get(cell, 0)}, found {found.get(cell, 0)}")
    if not clusters:
        failures.append("no spare cluster in the layout")
    for cluster, names in clusters.items():
        counts = {}
        for name in names:
            counts[spares[name][0]] = counts.get(spares[name][0], 0) + 1
        wanted = dict(plan["spare_cluster_cells"])
        wanted[tie_cell] = wanted.get(tie_cell, 0) + ties_per_cluster
        if counts != wanted:
            failures.append(f"cluster {cluster} does not hold the planned mix")

    # Hold every spare inside the L and out of the notch
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    for name, (master, x, y, _) in spares.items():
        width, height = lef_sizes[master]
        corners = [(x, y), (x + round(width * units), y), (x, y + round(height * units)),
                   (x + round(width * units), y + round(height * units))]
        if not all(inside(corner, outline) for corner in corners):
            failures.append(f"{name} lies outside the L or in the notch")

    # Find the port band and the channel between the context macros
    macros = []
    for name, (master, x, y, _) in components.items():
        if master.startswith("fakeram"):
            width, height = lef_sizes[master]
            macros.append((master, (x / units, y / units, x / units + width, y / units + height)))
    contexts = sorted(box for master, box in macros if master == "fakeram7_2048x39")
    if len(contexts) != 2:
        sys.exit("spare check: FAIL, the layout does not hold two context macros")
    channel = (contexts[0][2], max(contexts[0][1], contexts[1][1]), contexts[1][0], min(contexts[0][3], contexts[1][3]))
    band = (min(xs) / units, min(ys) / units, max(xs) / units, min(box[1] for _, box in macros))
    print("spare check: port band %.1f..%.1f x %.1f..%.1f um, channel %.1f..%.1f x %.1f..%.1f um"
          % (band[0], band[2], band[1], band[3], channel[0], channel[2], channel[1], channel[3]))
    farthest = 0.0
    for cluster, names in sorted(clusters.items()):
        x = sum(spares[name][1] for name in names) / len(names) / units
        y = sum(spares[name][2] for name in names) / len(names) / units
        reach = max(box_distance(x, y, band), box_distance(x, y, channel))
        farthest = max(farthest, reach)
        if reach > plan["spare_reach"]:
            failures.append(f"cluster {cluster} at {x:.1f} {y:.1f} um is {reach:.1f} um from the band or the channel")
    print(f"spare check: farthest cluster {farthest:.1f} um from the band or the channel, reach {plan['spare_reach']:.0f} um")

    # Hold each used spare to its mark: its output drives the marked net, which reaches a released
    # cell, and no input is left on a tie net
    for name, marked in sorted(used.items()):
        if name not in spares:
            failures.append(f"{name} is marked used but is not in the layout")
            continue
        outputs = [pin for pin, direction in lef_pins[spares[name][0]].items() if direction == "OUTPUT"]
        connections = nets.get(marked, [])
        if not any((name, pin) in connections for pin in outputs):
            failures.append(f"{name} is marked used on {marked}, but its output does not drive it")
        if not any(not inst.startswith(prefix) for inst, _ in connections):
            failures.append(f"{name} drives {marked}, which reaches no released cell")
        for net, pins in nets.items():
            if any(inst == name for inst, _ in pins) and all(inst.startswith(prefix) for inst, _ in pins):
                failures.append(f"{name} keeps a pin on the spare net {net}")
    print(f"spare check: {len(used)} used spares checked against their marks")

    # Hold every other spare input on a tie net and every other output open
    tie_nets = 0
    for net, connections in nets.items():
        spare_pins = [(inst, pin) for inst, pin in connections if inst.startswith(prefix) and inst not in used]
        if not spare_pins:
            continue
        other_pins = [(inst, pin) for inst, pin in connections if not inst.startswith(prefix) or inst in used]
        drivers = [(inst, pin) for inst, pin in spare_pins if lef_pins[spares[inst][0]].get(pin) == "OUTPUT"]
        if other_pins:
            failures.append(f"net {net} joins unused spare pins to {other_pins[0][0]}/{other_pins[0][1]}")
        if len(drivers) != 1 or spares[drivers[0][0]][0] != tie_cell:
            failures.append(f"net {net} is not driven by one {tie_cell}: {drivers}")
        else:
            tie_nets += 1
        loads = len(spare_pins) - len(drivers)
        if loads > plan["spare_tie_loads"]:
            failures.append(f"net {net} ties {loads} inputs, more than {plan['spare_tie_loads']}")
    connected = {(inst, pin) for connections in nets.values() for inst, pin in connections}
    untied = 0
    for name, (master, *_) in spares.items():
        for pin, direction in lef_pins[master].items():
            if direction == "INPUT" and (name, pin) not in connected:
                untied += 1
                failures.append(f"{name}/{pin} is not tied")
    print(f"spare check: {tie_nets} tie nets, {untied} inputs untied")
    for net, connections in nets.items():
        if net.startswith(prefix) and not any(inst.startswith(prefix) for inst, _ in connections):
            failures.append(f"net {net} carries the spare prefix but no spare pin")

    # Report the verdict
    for failure in failures[:20]:
        print(f"spare check: {failure}")
    if len(failures) > 20:
        print(f"spare check: and {len(failures) - 20} more")
    print(f"spare check: {'PASS' if not failures else 'FAIL'} ({len(failures)} faults)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
