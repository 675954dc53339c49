#!/usr/bin/env python3
# Clock gates to load enables

import argparse
import re
import sys

GATE = "\\qps_clock_gate"


class RewriteError(Exception):
    pass


def read_blocks(path):
    """Split an RTLIL file into top-level items, each with the attribute lines above it."""
    items = []
    pending = []
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                if stripped.startswith("attribute ") or not stripped or stripped.startswith("#"):
                    pending.append(line)
                    continue
                if stripped.startswith("module "):
                    current = {"name": stripped.split()[1], "head": pending + [line], "body": []}
                    pending = []
                    continue
                items.append({"name": None, "head": pending + [line], "body": []})
                pending = []
            elif stripped == "end" and not line.startswith(" "):
                current["end"] = line
                items.append(current)
                current = None
            else:
                current["body"].append(line)
    if current is not None:
        raise RewriteError("%s: module %s does not end" % (path, current["name"]))
    return items


def split_cells(body):
    """Split a module body into plain lines and cells, keeping attribute lines with their cell."""
    parts = []
    pending = []
    cell = None
    for line in body:
        stripped = line.strip()
        if cell is not None:
            cell["lines"].append(line)
            if stripped == "end" and line.startswith("  end"):
                parts.append(cell)
                cell = None
            continue
        if stripped.startswith("attribute "):
            pending.append(line)
            continue
        if stripped.startswith("cell "):
            words = stripped.split()
            cell = {"type": words[1], "name": words[2], "attrs": pending, "lines": [line]}
            pending = []
            continue
        parts.extend({"text": text} for text in pending + [line])
        pending = []
    if cell is not None:
        raise RewriteError("cell %s does not end" % cell["name"])
    return parts


def ports(cell):
    found = {}
    for line in cell["lines"]:
        match = re.match(r"\s+connect (\S+) (.*)$", line.rstrip("\n"))
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def set_port(cell, port, value):
    for k, line in enumerate(cell["lines"]):
        if re.match(r"\s+connect %s " % re.escape(port), line):
            cell["lines"][k] = "    connect %s %s\n" % (port, value)
            return
    cell["lines"].insert(len(cell["lines"]) - 1, "    connect %s %s\n" % (port, value))


def set_parameter(cell, name, value):
    for k, line in enumerate(cell["lines"]):
        if re.match(r"\s+parameter %s " % re.escape(name), line):
            cell["lines"][k] = "    parameter %s %s\n" % (name, value)
            return
    cell["lines"].insert(1, "    parameter %s %s\n" % (name, value))


def logic_cell(kind, name, a, b, y):
    lines = ["  cell %s %s\n" % (kind, name)]
    for param, value in (("A_SIGNED", 0), ("A_WIDTH", 1), ("B_SIGNED", 0), ("B_WIDTH", 1), ("Y_WIDTH", 1)):
        lines.append("    parameter \\%s %d\n" % (param, value))
    lines += ["    connect \\A %s\n" % a, "    connect \\B %s\n" % b, "    connect \\Y %s\n" % y, "  end\n"]
    return {"type": kind, "name": name, "attrs": [], "lines": lines}


def rewrite(module, clocks, aliases, report):
    parts = split_cells(module["body"])
    cells = [p for p in parts if "type" in p]
    wires = {}
    for part in parts:
        match = re.match(r"\s+wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?(?:signed )?(\S+)\s*$",
                         part.get("text", ""))
        if match:
            wires[match.group(2)] = int(match.group(1) or 1)

    # Find each gate's clock, load enable and gated clock
    gates = {}
    added = []
    for number, cell in enumerate(c for c in cells if c["type"] == GATE):
        connected = ports(cell)
        missing = [p for p in ("\\clk", "\\en", "\\test_en", "\\gclk") if p not in connected]
        if missing:
            raise RewriteError("gate %s has no %s" % (cell["name"], ", ".join(missing)))
        if connected["\\clk"] not in clocks:
            raise RewriteError("gate %s is clocked by %s" % (cell["name"], connected["\\clk"]))
        load = "$gate_load$%d" % number
        added.append({"text": "  wire %s\n" % load})
        added.append(logic_cell("$or", "$gate_load_or$%d" % number, connected["\\en"], connected["\\test_en"], load))
        gates[connected["\\gclk"]] = (cell["name"], connected["\\clk"], load)
    report.append("gates %d" % len(gates))

    # Move every flop behind a gate onto the gate's clock with the gate's load as its enable
    behind = {name: 0 for name, _, _ in gates.values()}
    kept = []
    for cell in cells:
        if cell["type"] == GATE:
            continue
        connected = ports(cell)
        if cell["type"] == "$dff":
            clock = connected.get("\\CLK")
            if clock in gates:
                name, source, load = gates[clock]
                cell["lines"][0] = "  cell $dffe %s\n" % cell["name"]
                set_parameter(cell, "\\EN_POLARITY", "1")
                set_port(cell, "\\CLK", source)
                set_port(cell, "\\EN", load)
                behind[name] += 1
                report.append("flop %s %s gate %s" % (connected.get("\\Q"), source, name))
            elif clock in clocks:
                report.append("flop %s %s" % (connected.get("\\Q"), clock))
            else:
                raise RewriteError("flop %s is clocked by %s, which is no clock and no gate" % (cell["name"], clock))
        elif cell["type"].startswith("$") and ("ff" in cell["type"] or "latch" in cell["type"] or "mem" in cell["type"]):
            raise RewriteError("cell %s of type %s is not handled" % (cell["name"], cell["type"]))
        else:
            for port, value in connected.items():
                if value in gates:
                    raise RewriteError("cell %s takes the gated clock %s on %s" % (cell["name"], value, port))
        kept.append(cell)
    for name, count in sorted(behind.items()):
        report.append("gate %s flops %d" % (name, count))
        if count == 0:
            raise RewriteError("gate %s has no flop behind it" % name)

    # Name each listed counterpart on the register that holds its value
    for register, counterpart in aliases:
        if register not in wires:
            raise RewriteError("the register %s is not in %s" % (register, module["name"]))
        if counterpart in wires:
            raise RewriteError("the counterpart %s is already a wire of %s" % (counterpart, module["name"]))
        added.append({"text": "  wire width %d %s\n" % (wires[register], counterpart)})
        added.append({"text": "  connect %s %s\n" % (counterpart, register)})
        report.append("alias %s %s" % (register, counterpart))

    # Write the wires and connections first, then the cells
    lines = [part["text"] for part in parts + added if "type" not in part]
    for cell in kept + [part for part in added if "type" in part]:
        lines.extend(cell["attrs"])
        lines.extend(cell["lines"])
    module["body"] = lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--alias", action="append", default=[], help="register=counterpart")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    clocks = {"\\" + c for c in args.clock}
    aliases = [tuple("\\" + word for word in a.split("=", 1)) for a in args.alias]
    report = []
    try:
        items = read_blocks(args.source)
        tops = [i for i in items if i["name"] == "\\" + args.top]
        if len(tops) != 1:
            raise RewriteError("no module %s in %s" % (args.top, args.source))
        rewrite(tops[0], clocks, aliases, report)
    except RewriteError as error:
        print("rewrite_gates: %s" % error, file=sys.stderr)
        return 1

    # Drop the gate model, which nothing instantiates now
    with open(args.output, "w") as handle:
        for item in items:
            if item["name"] == GATE:
                continue
            handle.writelines(item["head"])
            handle.writelines(item["body"])
            if "end" in item:
                handle.write(item["end"])
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
