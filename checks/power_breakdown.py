#!/usr/bin/env python3
# Logic power by unit and class

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

NAME = "power_breakdown"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
HOLD_CELL = re.compile(r"^HB\d")
HIERARCHY = re.compile(r"^(u_intake|u_qm|u_sched|u_cpl|u_csr|u_mbist|u_clock_reset|g_grant\[\d+\])[.\[]")
REPAIR = ("rebuffer", "hold", "remap", "load_slew", "split", "wire", "max_cap", "max_length", "clone", "gate_clone")
PORT_CELLS = ("port_buffer", "input", "output", "scan_enable_", "scan_out_")
UNITS = ["u_intake", "u_qm", "u_sched", "grant ports", "u_cpl", "u_csr", "u_mbist", "u_clock_reset",
         "clock tree", "spares", "top"]
CLASSES = ["flop clock pins", "flop data", "clock gates", "clock buffers", "hold and delay", "other logic",
           "net switching", "leakage"]
CLOCK_PIN = {"flop": "CLK", "gate": "CLK", "macro": "clk"}

DESCRIPTION = """\
Break the logic power of a laid-out release down by unit and by class, measure clock-gating
coverage and list large ungated register banks.

Units come from the instance names (u_intake, u_qm, u_sched, g_grant[0..7], u_cpl, u_csr,
u_mbist, u_clock_reset), from the clock network (clock tree), from the spare_ prefix (spares)
and from the top-level cells (port and repair buffers, top-level flops). Unnamed cells take the
unit that most of the cells on their output nets have, or failing that most of their input
drivers, repeated until no cell changes. Repair and port buffers pass labels on but stay in top.

Classes: a flop's internal power is split into its clock pin and the rest. The clock pin share
is the Liberty internal energy of pin CLK (rise and fall averaged, VDD and VSS groups added,
each 'when' state weighted by the pins' duty from the activity, taken as independent) at the
--clock-slew input transition, times the CLK toggle rate, capped at the instance's internal
power. Flops whose other pins never toggle spend all their internal power on the clock pin, so
they check the estimate: a mean off by more than 10 % fails. ICG cells are clock gates. Buffers and inverters on the clock network (from the clock
ports to flop, ICG and macro clock pins) are clock buffers. Hold and delay cells are those
named hold* and every HB* cell. The switching power of every logic instance (its driven nets)
is a class of its own, and so is leakage. Fill, tap and decap rows are left out of the netlist
check and must carry no power. Macro rows (LEF class BLOCK, the fakeram* cells) are not logic.
"""


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: FAIL {message}", flush=True)
    sys.exit(1)


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        missing = [column for column in COLUMNS if not header or column not in header]
        if missing:
            fail(f"{path} lacks the column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
            instance, cell, *values = [fields[i] for i in index]
            try:
                values = [float(value) for value in values]
            except ValueError:
                fail(f"{path} line {number} has an unparsable number: {' '.join(fields[2:])}")
            if instance in rows:
                fail(f"{path} line {number} repeats the instance {instance}")
            rows[instance] = (cell, *values)
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path} line {number} is not a toggle rate and duty: {line[:80]}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path} line {number} has an unparsable number: {line[:80]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    return activity


def read_lef(lef_dir):
    """Return {master: {pin: direction}} with bus pins under their base name, and the block masters."""
    directions = {}
    blocks = set()
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        fail(f"no LEF file in {lef_dir}")
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    directions[master] = {}
                elif master and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[master].pop(pin, None)
                    pin = None
    return directions, blocks


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or re.match(r"^\d*'[bhdo]", part):
            continue
        names.append(part[1:] if part.startswith("\\") else part)
    return names


def read_netlist(path, directions):
    """Return cells {inst: master}, drivers {net: [(inst, pin)]}, loads {net: [(inst, pin)]},
    outputs {inst: [net]}, inputs {inst: [(pin, net)]} and the port directions."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    body = re.search(r"^module\s+\S+\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path} holds no module")
    ports = {}
    aliases = {}
    cells = {}
    connections = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^\s()]*)\s*\)")
    for statement in body.group(1).split(";"):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement.strip())
            name = match.group(5).lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            left, _, right = words[1].partition("=")
            left, right = net_names(left), net_names(right)
            if len(left) == 1 and len(right) == 1:
                aliases[left[0]] = right[0]
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path} holds a statement that is not understood: {statement.strip()[:80]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        if master not in directions:
            fail(f"{path}: cell {master} of {name} is in no LEF file")
        cells[name] = master
        connections[name] = [(pin, net_names(expression)) for pin, expression in pin_pattern.findall(pins)]

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = defaultdict(list)
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[resolve(port)].append((None, port))
        else:
            loads[resolve(port)].append((None, port))
    for name, pins in connections.items():
        master = cells[name]
        for pin, nets in pins:
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{path}: {name} connects pin {pin}, which {master} does not have")
            for net in nets:
                net = resolve(net)
                if direction == "OUTPUT":
                    drivers[net].append((name, pin))
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
                    inputs[name].append((pin, net))
    return cells, drivers, loads, outputs, inputs, ports


def block(text, start):
    """Return the text from start to the brace that closes the group opened after it."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in a Liberty group")


def interpolate(axis, values, point):
    if len(values) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            share = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])


def read_clock_energy(liberty_dir, master, slew):
    """Return [(when, energy fJ per transition)] for pin CLK of a flop master, both rails added."""
    threshold = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(master.rsplit("_", 1)[-1])
    paths = glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_SEQ_{threshold}_TT_nldm_*.lib*"))
    if not threshold or len(paths) != 1:
        fail(f"no single TT sequential Liberty for {master} in {liberty_dir}")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as handle:
        text = handle.read()
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
    if not start:
        fail(f"{paths[0]} has no cell {master}")
    cell = block(text, start.start())
    pin = re.search(r"\bpin\s*\(\s*\"?CLK\"?\s*\)", cell)
    if not pin:
        fail(f"{master} has no pin CLK in {paths[0]}")
    pin = block(cell, pin.start())
    states = []
    for group in re.finditer(r"internal_power\s*\(\s*\)", pin):
        group = block(pin, group.start())
        when = re.search(r'when\s*:\s*"(.*?)"', group)
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\(", group)
            if not table:
                continue
            table = block(group, table.start())
            axis = re.search(r'index_1\s*\(\s*"(.*?)"', table)
            values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
            values = [float(value) for value in re.sub(r'[\\"\s]', "", values.group(1)).split(",")]
            axis = [float(value) for value in axis.group(1).split(",")] if axis else [0.0]
            energy += interpolate(axis, values, slew) / 2
        states.append((when.group(1) if when else "", energy))
    if not states:
        fail(f"{master} has no internal power on pin CLK in {paths[0]}")
    return states


def state_probability(expression, duty):
    """Probability of a 'when' sum of products, with each pin high for its own duty."""
    if not expression:
        return 1.0
    total = 0.0
    for term in expression.replace("(", "").replace(")", "").split("+"):
        product = 1.0
        for literal in term.split("*"):
            literal = literal.strip()
            high = duty(literal.lstrip("!"))
            product *= 1.0 - high if literal.startswith("!") else high
        total += product
    return total


def trace_clocks(roots, cells, kinds, loads, outputs):
    """Walk from each clock port to the clock pins. Return {flop: (root, gate)}, {gate: root},
    the clock buffers and the other cells found on clock nets."""
    sinks = {}
    gates = {}
    buffers = set()
    others = set()
    for root in roots:
        stack = [(root, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if name is None:
                    continue
                kind = kinds[name]
                if kind in ("flop", "macro") and pin == CLOCK_PIN[kind]:
                    sinks[name] = (root, gate)
                elif kind == "gate" and pin == CLOCK_PIN[kind]:
                    gates[name] = root
                    stack.extend((out, name) for out in outputs[name])
                elif kind == "logic" and BUFFER.match(cells[name]):
                    buffers.add(name)
                    stack.extend((out, gate) for out in outputs[name])
                else:
                    others.add((name, pin))
    return sinks, gates, buffers, others


def place_units(fixed, free, outputs, inputs, drivers, loads):
    """Label the free cells with the majority unit of their loads, else of their drivers, else top
    for a cell on a port net."""
    labels = dict(fixed)
    reach = {}
    feed = {}
    ported = set()
    for name in free:
        reach[name] = [load for net in outputs[name] for load, _ in loads.get(net, []) if load != name]
        feed[name] = [driver for _, net in inputs[name] for driver, _ in drivers.get(net, []) if driver != name]
        if None in reach[name] or None in feed[name]:
            ported.add(name)

    def best(votes):
        return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]

    pending = set(free)
    how = {}
    while pending:
        # Spread by loads until still, then take one step by drivers
        while True:
            wave = {}
            for name in pending:
                votes = Counter(labels[load] for load in reach[name] if load in labels)
                if votes:
                    wave[name] = best(votes)
            if not wave:
                break
            labels.update(wave)
            pending -= set(wave)
            how.update(dict.fromkeys(wave, "loads"))
        wave = {}
        for name in pending:
            votes = Counter(labels[driver] for driver in feed[name] if driver in labels)
            if votes:
                wave[name] = best(votes)
        if wave:
            labels.update(wave)
            pending -= set(wave)
            how.update(dict.fromkeys(wave, "drivers"))
            continue
        wave = {name: "top" for name in pending & ported}
        if not wave:
            break
        labels.update(wave)
        pending -= set(wave)
        how.update(dict.fromkeys(wave, "port"))
    return labels, pending, how


def bank_names(name):
    """Return the entry bank (last index stripped) and the array bank (every other index as [*])."""
    base = re.sub(r"\$_.*$", "", name)
    entry = re.sub(r"\[\d+\]$", "", base)
    array = re.sub(r"\[\d+\]", "[*]", entry)
    return entry, array


def rst_table(header, rows, align=None):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{value:{mark}{width}}" for value, mark, width in zip(row, align, widths)).rstrip()

    text = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    return "\n".join(text)


def heading(title, mark="-"):
    return f"\n{title}\n{mark * len(title)}\n"


def write_csv(path, header, rows):
    try:
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")
    say(f"wrote {path}")


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--activity", required=True, help="activity the power was computed with (activity.tcl)")
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--report", required=True, help="sign-off report.json of the same run")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"), help="LEF files for pin directions")
    parser.add_argument("--liberty-dir", default=os.path.join(platform, "lib", "NLDM"),
                        help="NLDM Liberty files, read for the flops' CLK energy")
    parser.add_argument("--out", required=True, help="folder for the CSV tables")
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"], help="clock ports (default clk axi_clk)")
    parser.add_argument("--clock-slew", type=float, default=20.0, metavar="PS",
                        help="input transition at which the CLK energy is read (default 20 ps)")
    parser.add_argument("--tolerance", type=float, default=0.1, metavar="PERCENT",
                        help="allowed gap between the logic total and the report (default 0.1 %%)")
    parser.add_argument("--bank-size", type=int, default=8, help="smallest ungated bank listed (default 8)")
    parser.add_argument("--top", type=int, default=25, help="banks printed (default 25, the CSV has all)")
    parser.add_argument("--repair-by-connectivity", action="store_true",
                        help="place repair and hold buffers in the unit of their nets instead of top")
    options = parser.parse_args()

    # Read the inputs
    say(f"reading {options.table}")
    table = read_table(options.table)
    say(f"reading {options.activity}")
    activity = read_activity(options.activity)
    missing_clocks = [clock for clock in options.clocks if clock not in activity]
    if "clk" in missing_clocks:
        fail(f"{options.activity} sets no activity for clk")
    if missing_clocks:
        fail(f"{options.activity} sets no activity for {' '.join(missing_clocks)}")
    say(f"{len(activity):,} pins and ports with activity, clk {activity['clk'][0]:.6g} toggles/s")
    try:
        report = json.load(open(options.report))["figures"]
        reported = (report["power_mw"] - report["macro_power_mw"]) * 1e-3
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{options.report} gives no power_mw and macro_power_mw: {error}")
    directions, blocks = read_lef(options.lef_dir)
    say(f"reading {options.netlist}")
    cells, drivers, loads, outputs, inputs, ports = read_netlist(options.netlist, directions)
    say(f"{len(cells):,} instances, {len(drivers):,} driven nets, {len(ports)} port bits")

    # Match the table to the netlist
    faults = []
    physical = 0
    for name, (cell, internal, switching, leakage, total) in table.items():
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            faults.append(f"{name}: internal, switching and leakage add to {internal + switching + leakage:.6g} W, "
                          f"total_w is {total:.6g} W")
        if PHYSICAL.match(cell):
            physical += 1
            if total != 0.0:
                faults.append(f"{name} ({cell}) is a fill, tap or decap cell with {total:.3g} W, which no unit takes")
        elif name not in cells:
            faults.append(f"{name} ({cell}) is in the table but not in the netlist")
        elif cells[name] != cell:
            faults.append(f"{name} is {cell} in the table, {cells[name]} in the netlist")
    for name in cells:
        if name not in table:
            faults.append(f"{name} is in the netlist but has no power in the table")
    if faults:
        for fault in faults[:10]:
            say(fault)
        fail(f"table and netlist differ in {len(faults)} rows, first: {faults[0]}")
    say(f"{len(table) - physical:,} table rows match the netlist, {physical:,} fill, tap and decap rows left out")

    # Sort the instances into kinds
    kinds = {}
    for name, master in cells.items():
        if master in blocks:
            kinds[name] = "macro"
        elif FLOP.match(master):
            kinds[name] = "flop"
        elif GATE.match(master):
            kinds[name] = "gate"
        else:
            kinds[name] = "logic"
    logic = [name for name in cells if kinds[name] != "macro"]
    table_total = sum(row[4] for row in table.values())
    macro_total = sum(table[name][4] for name in cells if kinds[name] == "macro")
    logic_total = sum(table[name][4] for name in logic)

    # Trace the clock network
    for clock in options.clocks:
        if clock not in ports:
            fail(f"the netlist has no port {clock}")
    sinks, gates, clock_buffers, strays = trace_clocks(options.clocks, cells, kinds, loads, outputs)
    flops = [name for name in cells if kinds[name] == "flop"]
    spare_flops = {name for name in flops if name.startswith("spare_")}
    unclocked = [name for name in flops if name not in sinks and name not in spare_flops]
    if unclocked:
        fail(f"{len(unclocked)} flops are reached by no clock port, such as {unclocked[0]}")
    unclocked = [name for name in cells if kinds[name] == "macro" and name not in sinks]
    if unclocked:
        fail(f"macro {unclocked[0]} is reached by no clock port")
    say(f"clock network: {len(sinks):,} clock pins, {len(gates)} clock gates, {len(clock_buffers)} buffers and inverters")
    if strays:
        say(f"{len(strays)} other pins on clock nets, not followed: "
            + ", ".join(f"{name}/{pin}" for name, pin in sorted(strays)[:5]))

    # Estimate each flop's clock pin power
    energies = {}
    clock_pin = {}
    capped = 0
    unknown_duty = Counter()
    for name in flops:
        master = cells[name]
        if master not in energies:
            energies[master] = read_clock_energy(options.liberty_dir, master, options.clock_slew)
        key = f"{name}.CLK"
        if key not in activity:
            fail(f"the activity has no rate for {key}")

        def duty(pin):
            if f"{name}.{pin}" in activity:
                return activity[f"{name}.{pin}"][1]
            unknown_duty[pin] += 1
            return 0.5

        energy = sum(state_probability(when, duty) * value for when, value in energies[master])
        power = energy * 1e-15 * activity[key][0]
        internal = table[name][1]
        if power > internal:
            capped += 1
            power = internal
        clock_pin[name] = power
    say(f"clock pin energy read at {options.clock_slew:g} ps from the TT Liberty of "
        f"{', '.join(sorted(energies))}; {capped} flops capped at their internal power")
    if unknown_duty:
        say("pins in 'when' states without activity, taken at duty 0.5: "
            + ", ".join(f"{pin} {count}" for pin, count in sorted(unknown_duty.items())))
    quiet = [name for name in flops if activity[f"{name}.CLK"][0] > 0
             and all(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] == 0.0 for pin in ("D", "SI", "SE", "Q", "QN"))]
    if quiet:
        ratios = sorted(clock_pin[name] / table[name][1] for name in quiet)
        mean = sum(ratios) / len(ratios)
        say(f"clock pin model on {len(quiet):,} flops whose other pins never toggle: estimate / internal power "
            f"mean {mean:.3f}, range {ratios[0]:.3f} to {ratios[-1]:.3f}")
        if not 0.9 <= mean <= 1.1:
            fail(f"the clock pin model misses the table's internal power of still flops by {abs(mean - 1) * 100:.0f} %")
    else:
        say("no flop with still data pins, so the clock pin model is not checked against the table")

    # Class each logic instance
    classes = {}
    hold_names = set()
    for name in logic:
        kind = kinds[name]
        if kind == "flop":
            classes[name] = "flop"
        elif kind == "gate":
            classes[name] = "clock gates"
        elif name in clock_buffers:
            classes[name] = "clock buffers"
        elif name.startswith("hold") or HOLD_CELL.match(cells[name]):
            classes[name] = "hold and delay"
            hold_names.add(name)
        else:
            classes[name] = "other logic"

    # Place every instance in a unit
    fixed = {}
    final = {}
    free = []
    for name in cells:
        hierarchy = HIERARCHY.match(name)
        if hierarchy:
            fixed[name] = hierarchy.group(1)
        elif name.startswith("spare_"):
            final[name] = "spares"
        elif name in clock_buffers or (kinds[name] in ("gate", "macro") and name not in fixed):
            final[name] = "clock tree"
        elif kinds[name] == "flop":
            fixed[name] = "top"
        elif name.startswith(PORT_CELLS) or (name.startswith(REPAIR) and not options.repair_by_connectivity):
            final[name] = "top"
            free.append(name)
        else:
            free.append(name)
    labels, unplaced, how = place_units(fixed, free, outputs, inputs, drivers, loads)
    unplaced -= set(final)
    if unplaced:
        names = sorted(unplaced)
        for name in names[:10]:
            say(f"cannot place {name} ({cells[name]}): no placed cell on its nets")
        fail(f"{len(names)} cells cannot be placed in a unit, such as {names[0]}")
    units = {}
    for name in cells:
        units[name] = final.get(name) or labels[name]
    by_connectivity = [name for name in free if name not in final]
    how = Counter(how[name] for name in by_connectivity)
    say(f"units: {len(fixed):,} cells by name, {len(final):,} by rule, {len(by_connectivity):,} by connectivity "
        f"({how['loads']:,} through their loads, {how['drivers']:,} through their drivers, {how['port']} by a port), "
        f"{sum(table[name][4] for name in by_connectivity) * 1e3:.3f} mW placed by connectivity")

    # Add up the matrix
    def group(unit):
        return "grant ports" if unit.startswith("g_grant[") else unit

    matrix = defaultdict(lambda: defaultdict(float))
    grants = defaultdict(lambda: defaultdict(float))
    for name in logic:
        _, internal, switching, leakage, total = table[name]
        shares = {"net switching": switching, "leakage": leakage}
        if classes[name] == "flop":
            shares["flop clock pins"] = clock_pin[name]
            shares["flop data"] = internal - clock_pin[name]
        else:
            shares[classes[name]] = internal
        for target in (matrix[group(units[name])], grants[units[name]] if units[name].startswith("g_grant[") else None):
            if target is None:
                continue
            for column, value in shares.items():
                target[column] += value
    for unit in matrix:
        if unit not in UNITS:
            fail(f"unit {unit} is not in the unit list")
    matrix_total = sum(sum(row.values()) for row in matrix.values())
    if abs(matrix_total - logic_total) > 1e-6 * logic_total:
        fail(f"the matrix adds to {matrix_total * 1e3:.9f} mW, the logic rows to {logic_total * 1e3:.9f} mW")
    gap = (logic_total - reported) / reported * 100
    say(f"table total {table_total * 1e3:.3f} mW, macro rows {macro_total * 1e3:.3f} mW, "
        f"logic {logic_total * 1e3:.3f} mW")
    say(f"report power_mw - macro_power_mw = {report['power_mw']:.3f} - {report['macro_power_mw']:.3f} "
        f"= {reported * 1e3:.3f} mW, logic total {logic_total * 1e3:.3f} mW, gap {gap:+.3f} %")
    if abs(gap) > options.tolerance:
        fail(f"the logic total is {gap:+.3f} % off the report, more than {options.tolerance} %")

    # Cross-check against the report's groups
    clock_group = sum(table[name][4] for name in logic if classes[name] in ("clock gates", "clock buffers"))
    flop_group = sum(table[name][4] for name in logic if classes[name] == "flop")
    say(f"for reference: clock network cells {clock_group * 1e3:.3f} mW (report clock_power_mw "
        f"{report.get('clock_power_mw', float('nan')):.3f}), flops {flop_group * 1e3:.3f} mW "
        f"(sequential_power_mw {report.get('sequential_power_mw', float('nan')):.3f})")

    # Measure clock-gating coverage
    coverage = defaultdict(lambda: {"gated": 0, "ungated": 0, "edges": 0.0, "full": 0.0})
    for name in flops:
        if name in spare_flops:
            continue
        root, gate = sinks[name]
        entry = coverage[group(units[name])]
        entry["gated" if gate else "ungated"] += 1
        entry["edges"] += activity[f"{name}.CLK"][0]
        entry["full"] += activity[root][0]

    # Group the ungated flops into banks
    members = defaultdict(list)
    for name in flops:
        if name in spare_flops or sinks[name][1]:
            continue
        entry, array = bank_names(name)
        members[("entry", entry)].append(name)
        if array != entry:
            members[("array", array)].append(name)
    banks = []
    for (kind, bank), names in members.items():
        if len(names) < options.bank_size:
            continue
        if kind == "array" and len({bank_names(name)[0] for name in names}) < 2:
            continue
        unit_set = {units[name] for name in names}
        if len(unit_set) == 1:
            unit = unit_set.pop()
        elif all(unit.startswith("g_grant[") for unit in unit_set):
            unit = "grant ports"
        else:
            unit = "mixed"
        loads_per_cycle = []
        for name in names:
            cycle = activity[f"{name}.CLK"][0] / 2
            output = max(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in ("Q", "QN"))
            loads_per_cycle.append(output / cycle if cycle else 0.0)
        power = sum(table[name][4] for name in names)
        clock = sum(clock_pin[name] for name in names)
        banks.append((bank, kind, unit, len(names), power, clock, max(loads_per_cycle),
                      sum(loads_per_cycle) / len(loads_per_cycle)))
    banks.sort(key=lambda bank: -bank[4])

    # Print the tables
    print(heading("Logic power by unit and class (mW)", "="))
    print(f"Workload power of the logic, TT corner, from {options.table}. Macros are left out.\n")
    header = ["unit"] + CLASSES + ["total", "share %"]
    rows = []
    csv_rows = []
    for unit in UNITS:
        row = matrix.get(unit, {})
        total = sum(row.values())
        rows.append([unit] + [mw(row.get(column, 0.0)) for column in CLASSES] + [mw(total), f"{total / logic_total * 100:.1f}"])
        csv_rows.append([unit] + [f"{row.get(column, 0.0) * 1e3:.6f}" for column in CLASSES] + [f"{total * 1e3:.6f}"])
    sums = [sum(matrix[unit].get(column, 0.0) for unit in matrix) for column in CLASSES]
    rows.append(["total"] + [mw(value) for value in sums] + [mw(logic_total), "100.0"])
    csv_rows.append(["total"] + [f"{value * 1e3:.6f}" for value in sums] + [f"{logic_total * 1e3:.6f}"])
    print(rst_table(header, rows))
    print(f"\nThe logic total is {logic_total * 1e3:.3f} mW against {reported * 1e3:.3f} mW for power_mw - macro_power_mw "
          f"in the report ({gap:+.3f} %).")
    print(heading("Grant ports (mW)"))
    rows = []
    for unit in sorted(grants, key=lambda unit: int(re.search(r"\d+", unit).group())):
        row = grants[unit]
        rows.append([unit] + [mw(row.get(column, 0.0)) for column in CLASSES] + [mw(sum(row.values()))])
    print(rst_table(["port"] + CLASSES + ["total"], rows))
    grant_rows = [[row[0]] + [f"{float(value):.6f}" for value in row[1:]] for row in rows]

    print(heading("Clock-gating coverage"))
    print("Edges is the share of the un-gated clock edges of each register's domain that reach its clock pin.\n")
    rows = []
    totals = {"gated": 0, "ungated": 0, "edges": 0.0, "full": 0.0}
    for unit in UNITS:
        if unit not in coverage:
            continue
        entry = coverage[unit]
        for key in totals:
            totals[key] += entry[key]
        count = entry["gated"] + entry["ungated"]
        rows.append([unit, count, entry["gated"], entry["ungated"], f"{entry['gated'] / count * 100:.1f}",
                     f"{entry['edges'] / entry['full'] * 100:.1f}"])
    count = totals["gated"] + totals["ungated"]
    rows.append(["total", count, totals["gated"], totals["ungated"], f"{totals['gated'] / count * 100:.1f}",
                 f"{totals['edges'] / totals['full'] * 100:.1f}"])
    print(rst_table(["unit", "registers", "gated", "ungated", "gated %", "edges %"], rows))
    coverage_rows = [list(row) for row in rows]

    print(heading(f"Ungated register banks of {options.bank_size} or more flops"))
    print("Banks group flops by name with the bit index and the cell suffix taken off. An entry bank is one "
          "entry name[i], an array bank gathers every entry as name[*]. Power is the flops' own (clock pins, data, "
          "their nets and leakage), without the clock tree. The activity has no enable, so the load rate is the "
          "rate at which Q or QN changes per clock cycle. A load of an unchanged value is not visible there, so "
          "the maximum over the bits is only a lower bound of the bank's load rate.\n")
    rows = [[bank, kind, unit, count, mw(power), mw(clock), f"{peak:.4f}", f"{mean:.4f}"]
            for bank, kind, unit, count, power, clock, peak, mean in banks[:options.top]]
    print(rst_table(["bank", "kind", "unit", "flops", "mW", "clock pins mW", "changes/cycle max", "mean"], rows,
                    ["<", "<", "<", ">", ">", ">", ">", ">"]))
    print(f"\n{len(banks)} banks listed in banks.csv, the {min(options.top, len(banks))} of highest power shown.")

    print(heading("Method"))
    print(f"A flop's clock pin power is the Liberty internal energy of its pin CLK at {options.clock_slew:g} ps input "
          "transition, averaged over rise and fall, with the VDD and VSS groups added and each 'when' state weighted "
          "by the pins' duty in the activity, times the toggle rate of CLK and capped at the flop's internal power. "
          "The rest of a flop's internal power is flop data. Hold and delay cells are the cells named hold* and every "
          "HB* cell. Clock buffers are the buffers and inverters between the clock ports and the flop, clock gate "
          "and macro clock pins. Net switching is the switching power of every logic instance, leakage is a column "
          "of its own. Unnamed cells take the unit of most cells on their output nets, or else of their input "
          "drivers. Port, repair and hold buffers stay in top"
          + (" unless placed by connectivity, as in this run" if options.repair_by_connectivity else "") + ".")

    # Write the CSV files
    os.makedirs(options.out, exist_ok=True)
    write_csv(os.path.join(options.out, "units.csv"), ["unit"] + CLASSES + ["total"], csv_rows)
    write_csv(os.path.join(options.out, "grant_ports.csv"), ["port"] + CLASSES + ["total"], grant_rows)
    write_csv(os.path.join(options.out, "coverage.csv"),
              ["unit", "registers", "gated", "ungated", "gated_percent", "edges_percent"], coverage_rows)
    write_csv(os.path.join(options.out, "banks.csv"),
              ["bank", "kind", "unit", "flops", "power_mw", "clock_pin_mw", "changes_per_cycle_max", "changes_per_cycle_mean"],
              [[bank, kind, unit, count, f"{power * 1e3:.6f}", f"{clock * 1e3:.6f}", f"{peak:.6f}", f"{mean:.6f}"]
               for bank, kind, unit, count, power, clock, peak, mean in banks])
    write_csv(os.path.join(options.out, "instances.csv"), ["instance", "unit", "class", "clock_pin_w", "total_w"],
              [[name, units[name], classes[name], f"{clock_pin.get(name, 0.0):.6g}", f"{table[name][4]:.6g}"]
               for name in sorted(logic)])
    say(f"PASS logic {logic_total * 1e3:.3f} mW in {len(logic):,} instances, {len(UNITS)} units")


if __name__ == "__main__":
    main()
