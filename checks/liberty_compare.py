#!/usr/bin/env python3
# Liberty model comparison

import argparse
import csv
import math
import os
import re
import sys
import time

TOKEN = re.compile(
    r'(?P<skip>(?:\s+|\\\r?\n|/\*.*?\*/)*)'
    r'(?:(?P<string>"[^"\\]*(?:\\.[^"\\]*)*")'
    r'|(?P<punct>[{}();:,])'
    r'|(?P<word>(?!/\*)[^\s{}();:,"\\]+)'
    r'|(?P<end>\Z))',
    re.S,
)

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("name", "args", "line", "simple", "complex", "groups")

    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        line += match.group("skip").count("\n")
        kind = match.lastgroup
        if kind == "end":
            return tokens
        value = match.group(kind)
        if kind == "string":
            tokens.append((kind, value[1:-1], line))
            line += value.count("\n")
        else:
            tokens.append((kind, value, line))
    rest = text[position:].lstrip()
    line += text.count("\n", position, len(text) - len(rest))
    if rest.startswith('"'):
        raise LibertyError(f"line {line}: string is not closed before the end of the file")
    if rest.startswith("/*"):
        raise LibertyError(f"line {line}: comment is not closed before the end of the file")
    raise LibertyError(f"line {line}: cannot read {rest[:20]!r}")


def parse(text):
    tokens = tokenize(text)
    count = len(tokens)

    def line_of(index):
        return tokens[index][2] if index < count else text.count("\n") + 1

    def expect(index, value):
        if index >= count:
            raise LibertyError(f"line {line_of(index)}: file ends where {value!r} was expected")
        if tokens[index][0] != "punct" or tokens[index][1] != value:
            raise LibertyError(f"line {line_of(index)}: expected {value!r}, found {tokens[index][1]!r}")
        return index + 1

    root = Group("", [], 0)
    stack = [root]
    index = 0
    while index < count:
        kind, value, _ = tokens[index]

        # close a group
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line_of(index)}: unmatched '}}'")
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        if kind == "punct":
            raise LibertyError(f"line {line_of(index)}: unexpected {value!r}")
        name = value
        start = index
        index += 1
        if index >= count:
            raise LibertyError(f"line {line_of(start)}: file ends after {name!r}")
        kind, value, _ = tokens[index]

        # read a simple attribute
        if kind == "punct" and value == ":":
            index += 1
            words = []
            while index < count and tokens[index][1] != ";":
                if tokens[index][0] == "punct":
                    raise LibertyError(f"line {line_of(index)}: attribute {name!r} is not closed by ';'")
                words.append(tokens[index][1])
                index += 1
            index = expect(index, ";")
            stack[-1].simple.setdefault(name, []).append(" ".join(words))
            continue

        # read a complex attribute or open a group
        index = expect(index, "(")
        args = []
        while index < count and tokens[index][1] != ")":
            if tokens[index][0] != "punct":
                args.append(tokens[index][1])
            elif tokens[index][1] != ",":
                raise LibertyError(f"line {line_of(index)}: unexpected {tokens[index][1]!r} in {name!r}")
            index += 1
        index = expect(index, ")")
        if index < count and tokens[index][1] == "{":
            group = Group(name, args, line_of(start))
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex.setdefault(name, []).append(args)

    if len(stack) > 1:
        raise LibertyError(f"file ends inside {stack[-1].name}({', '.join(stack[-1].args)}) "
                           f"opened at line {stack[-1].line}")
    return root


def single(group, name, default=None):
    values = group.simple.get(name)
    if not values:
        return default
    if len(values) > 1:
        raise LibertyError(f"line {group.line}: {name} is given {len(values)} times in {group.name}")
    return values[0]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"line {where}: {text!r} is not a number") from None


def numbers(strings, where):
    return [number(item, where) for string in strings for item in string.split(",") if item.strip()]


def read_units(library):
    time_text = single(library, "time_unit")
    cap_args = library.complex.get("capacitive_load_unit")
    if time_text is None or not cap_args:
        raise LibertyError("the header gives no time_unit or capacitive_load_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", time_text)
    if not match or match.group(2).lower() not in TIME_SCALE:
        raise LibertyError(f"time_unit {time_text!r} is not understood")
    time_scale = float(match.group(1)) * TIME_SCALE[match.group(2).lower()]
    if len(cap_args[0]) != 2 or cap_args[0][1].lower() not in CAP_SCALE:
        raise LibertyError(f"capacitive_load_unit {cap_args[0]} is not understood")
    cap_scale = number(cap_args[0][0], library.line) * CAP_SCALE[cap_args[0][1].lower()]
    return time_text.strip(), f"{cap_args[0][0]}{cap_args[0][1]}", time_scale, cap_scale


def pin_groups(cell):
    for group in cell.groups:
        if group.name == "pin":
            for name in group.args:
                yield name, group
        elif group.name in ("bus", "bundle"):
            yield from pin_groups(group)


def table_figures(table, templates, time_scale, cap_scale):
    """Yield (point, unit, value) for one table, in ps and fF."""
    where = table.line
    template_name = table.args[0] if table.args else "scalar"
    template = templates.get(template_name)
    if template is None and template_name != "scalar":
        raise LibertyError(f"line {where}: template {template_name!r} is not defined")
    values_args = table.complex.get("values")
    if not values_args or len(values_args) > 1:
        raise LibertyError(f"line {where}: {table.name} has no single values()")
    values = numbers(values_args[0], where)
    if not values:
        raise LibertyError(f"line {where}: {table.name} has empty values()")

    # size the table from its own indexes, else the template's
    size = 1
    for axis in (1, 2, 3):
        key = f"index_{axis}"
        index_args = table.complex.get(key) or (template.complex.get(key) if template else None)
        if not index_args:
            continue
        breakpoints = numbers(index_args[0], where)
        size *= len(breakpoints)
        variable = (single(table, f"variable_{axis}") or
                    (single(template, f"variable_{axis}") if template else None) or "")
        if "capacitance" in variable:
            yield f"{key}[0]", "fF", breakpoints[0] * cap_scale
    if len(values) != size:
        raise LibertyError(f"line {where}: {table.name} has {len(values)} values for {size} index points")

    if len(values) == 1:
        yield "value", "ps", values[0] * time_scale
        return
    yield "first", "ps", values[0] * time_scale
    yield "last", "ps", values[-1] * time_scale
    yield "max", "ps", max(values) * time_scale


def read_library(path):
    started = time.monotonic()
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read: {error.strerror}") from None
    root = parse(text)
    libraries = [group for group in root.groups if group.name == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"expected one library group, found {len(libraries)}")
    library = libraries[0]
    time_text, cap_text, time_scale, cap_scale = read_units(library)
    templates = {group.args[0]: group for group in library.groups
                 if group.name.endswith("_template") and group.args}
    cells = [group for group in library.groups if group.name == "cell"]

    pins = {}
    arcs = {}
    figures = {}
    for cell in cells:
        prefix = f"{cell.args[0]}/" if len(cells) > 1 else ""
        for pin_name, pin in pin_groups(cell):
            pin_label = prefix + pin_name
            if pin_label in pins:
                raise LibertyError(f"line {pin.line}: pin {pin_label} is defined twice")
            pins[pin_label] = single(pin, "direction", "")

            # collect pin loads and limits
            for name in pin.simple:
                unit = "fF" if "capacitance" in name else "ps" if "transition" in name else None
                if unit:
                    scale = cap_scale if unit == "fF" else time_scale
                    figures[(pin_label, name)] = (unit, number(single(pin, name), pin.line) * scale)
            for name, arguments in pin.complex.items():
                if name.endswith("capacitance_range"):
                    if len(arguments) != 1 or len(arguments[0]) != 2:
                        raise LibertyError(f"line {pin.line}: {name} of pin {pin_label} is not one pair")
                    low, high = (number(item, pin.line) * cap_scale for item in arguments[0])
                    figures[(pin_label, name + " low")] = ("fF", low)
                    figures[(pin_label, name + " high")] = ("fF", high)

            # reduce every table of every timing group
            for timing in pin.groups:
                if timing.name != "timing":
                    continue
                related = single(timing, "related_pin")
                arc = [f"{related} -> {pin_label}" if related else pin_label,
                       single(timing, "timing_type", "combinational")]
                if single(timing, "timing_sense"):
                    arc.append(single(timing, "timing_sense"))
                # The model writes early and late groups with the same key, the early one
                # carrying an sdf_cond, so the condition is kept in the key to tell them apart.
                for condition in ("sdf_cond", "when"):
                    if single(timing, condition) is not None:
                        arc.append(f"{condition}={single(timing, condition)}")
                arc = " ".join(arc)
                if arc in arcs:
                    raise LibertyError(f"line {timing.line}: timing group {arc} is defined twice")
                arcs[arc] = pin_label
                for table in timing.groups:
                    if "values" not in table.complex:
                        continue
                    for point, unit, value in table_figures(table, templates, time_scale, cap_scale):
                        key = (arc, f"{table.name} {point}")
                        if key in figures:
                            raise LibertyError(f"line {table.line}: table {table.name} is repeated in {arc}")
                        figures[key] = (unit, value)

    if not pins:
        raise LibertyError("the library has no pins")
    corner = tuple(single(library, name) for name in ("nom_process", "nom_voltage", "nom_temperature"))
    seconds = time.monotonic() - started
    print(f"  read {path}: library {library.args[0] if library.args else '?'}, "
          f"cell {', '.join(cell.args[0] for cell in cells)}, {len(pins):,} pins, {len(arcs):,} arcs, "
          f"{len(figures):,} figures, units {time_text} and {cap_text} ({seconds:.1f} s)", flush=True)
    return {"units": (time_text, cap_text), "corner": corner,
            "pins": pins, "arcs": arcs, "figures": figures}


def plain(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty models of one block.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--csv", help="write every compared figure to this file")
    parser.add_argument("--ps", type=float, default=0.5,
                        help="absolute bound, in ps for times and fF for loads (default 0.5)")
    parser.add_argument("--percent", type=float, default=1.0, help="relative bound in %% (default 1)")
    options = parser.parse_args()

    # read both models
    for path in (options.old, options.new):
        if not os.path.isfile(path):
            print(f"liberty_compare: ERROR {path}: no such file")
            return 2
    print(f"liberty_compare: {options.old} -> {options.new}", flush=True)
    models = []
    for path in (options.old, options.new):
        try:
            models.append(read_library(path))
        except LibertyError as error:
            print(f"liberty_compare: ERROR {path}: {error}", flush=True)
            return 2
    old, new = models

    # refuse models in different units
    if old["units"] != new["units"]:
        print(f"liberty_compare: ERROR units differ: {old['units']} against {new['units']}")
        return 2
    if old["corner"] != new["corner"]:
        print(f"  note: nominal process, voltage and temperature differ: "
              f"{old['corner']} against {new['corner']}")

    # list pins and arcs found in one model only
    mismatches = 0
    for kind in ("pins", "arcs"):
        for name in sorted(old[kind].keys() - new[kind].keys()):
            print(f"  {kind[:-1]} only in old: {name}")
            mismatches += 1
        for name in sorted(new[kind].keys() - old[kind].keys()):
            print(f"  {kind[:-1]} only in new: {name}")
            mismatches += 1
    for pin in sorted(old["pins"].keys() & new["pins"].keys()):
        if old["pins"][pin] != new["pins"][pin]:
            print(f"  pin {pin} changed direction: {old['pins'][pin]} -> {new['pins'][pin]}")
            mismatches += 1
    for key in sorted(old["figures"].keys() ^ new["figures"].keys()):
        if key[0] in old["arcs"] and key[0] in new["arcs"] or key[0] in old["pins"] and key[0] in new["pins"]:
            side = "old" if key in old["figures"] else "new"
            print(f"  figure only in {side}: {key[0]} {key[1]}")
            mismatches += 1

    # compare the figures both models carry
    rows = []
    moved = []
    for key in sorted(old["figures"].keys() & new["figures"].keys()):
        unit, before = old["figures"][key]
        after = new["figures"][key][1]
        change = after - before
        percent = abs(change) / abs(before) * 100 if before else (math.inf if change else 0.0)
        over = abs(change) > options.ps and percent > options.percent
        rows.append((key, unit, before, after, change, percent, over))
        if over:
            moved.append(rows[-1])
    moved.sort(key=lambda row: (-abs(row[4]), row[0]))

    # print the moved figures, largest first
    if moved:
        print(f"  {'change':>10} {'old':>10} {'new':>10} {'%':>7}  figure")
    for key, unit, before, after, change, percent, _ in moved:
        print(f"  {plain(change):>7} {unit} {plain(before):>10} {plain(after):>10} {percent:>7.2f}  "
              f"{key[0]}  {key[1]}")

    # write every figure to the CSV
    if options.csv:
        try:
            with open(options.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["item", "figure", "unit", "old", "new", "change", "percent", "moved"])
                for key, unit, before, after, change, percent, over in rows:
                    writer.writerow([key[0], key[1], unit, before, after, f"{change:.6g}",
                                     f"{percent:.4g}", int(over)])
        except OSError as error:
            print(f"liberty_compare: ERROR {options.csv}: {error.strerror}")
            return 2
        print(f"  wrote {len(rows):,} figures to {options.csv}")

    # summarize
    summary = (f"liberty_compare: {len(moved):,} of {len(rows):,} figures moved by more than "
               f"{plain(options.ps)} ps and {plain(options.percent)}%")
    if moved:
        key, unit, before, after, change = moved[0][:5]
        summary += f"; largest {plain(change)} {unit} on {key[0]} {key[1]} ({plain(before)} -> {plain(after)})"
    if mismatches:
        summary += f"; {mismatches} pin or arc mismatch{'es' if mismatches > 1 else ''}, listed above"
    print(summary, flush=True)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
