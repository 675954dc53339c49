#!/usr/bin/env python3
# Liberty model against the block's port timing

import argparse
import bisect
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_compare import LibertyError, number, numbers, parse, pin_groups, read_units, single  # noqa: E402

GROUPS = [
    (r"scan_in", "scan inputs"),
    (r"scan_out", "scan outputs"),
    (r"test_mode|scan_en", "test pins"),
    (r"(axi_)?rst_n", "resets"),
    (r"(axi_)?clk", "clocks"),
    (r"s_axi_\w+", "AXI4-Lite"),
    (r"db_\w+", "descriptor"),
    (r"gnt\d+_\w+", "grant"),
    (r"cpl\d+_\w+", "completion"),
]
KINDS = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early",
         "through_late": "input to output, late", "through_early": "input to output, early",
         "min_period": "minimum period", "min_pulse_width": "minimum pulse width",
         "clock_tree_min": "clock tree path, min", "clock_tree_max": "clock tree path, max"}

# Figures that every clock pin must carry, in the model and in the timing
# A rise figure of the pulse width is the high pulse, and a clock tree path goes from an edge at the
# port to the same edge at the registers.
CLOCK_FIGURES = [("min_period", "rise", "-"), ("min_period", "fall", "-"),
                 ("min_pulse_width", "rise", "-"), ("min_pulse_width", "fall", "-"),
                 ("clock_tree_min", "rise", "rise"), ("clock_tree_min", "fall", "fall"),
                 ("clock_tree_max", "rise", "rise"), ("clock_tree_max", "fall", "fall")]
CLOCK_KINDS = {kind for kind, _, _ in CLOCK_FIGURES}


def port_group(name):
    base = name.split("[")[0]
    return next((group for pattern, group in GROUPS if re.fullmatch(pattern, base)), "other")


def lookup(table, template, point, where):
    """Interpolate a table of one or two axes at the given variable values, as a timer does."""
    axes = []
    for axis in (1, 2, 3):
        key = f"index_{axis}"
        index = table.complex.get(key) or (template.complex.get(key) if template else None)
        if not index:
            break
        variable = single(table, f"variable_{axis}") or (single(template, f"variable_{axis}") if template else None)
        if variable not in point:
            raise LibertyError(f"line {where}: table variable {variable!r} has no operating point")
        axes.append((numbers(index[0], where), point[variable]))
    if len(table.complex.get("values", [])) != 1:
        raise LibertyError(f"line {where}: {table.name} has no single values()")
    values = numbers(table.complex["values"][0], where)
    if not axes:
        if len(values) != 1:
            raise LibertyError(f"line {where}: scalar table with {len(values)} values")
        return values[0]
    sizes = [len(index) for index, _ in axes]
    expected = 1
    for size in sizes:
        expected *= size
    if len(values) != expected:
        raise LibertyError(f"line {where}: {len(values)} values for {expected} index points")

    # linear weights along each axis, extrapolating beyond the ends
    weights = []
    for index, value in axes:
        if len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        fraction = (value - index[lower]) / (index[upper] - index[lower])
        weights.append([(lower, 1.0 - fraction), (upper, fraction)])
    total = 0.0
    if len(axes) == 1:
        for position, weight in weights[0]:
            total += weight * values[position]
    else:
        for row, row_weight in weights[0]:
            for column, column_weight in weights[1]:
                total += row_weight * column_weight * values[row * sizes[1] + column]
    return total


def read_model(path, load):
    """Return {(kind, port, related, from_edge, to_edge): (value, line)}, the arcs left out, pins, clock pins."""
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
    time_text, _, time_scale, cap_scale = read_units(library)
    templates = {group.args[0]: group for group in library.groups if group.name.endswith("_template") and group.args}
    cells = [group for group in library.groups if group.name == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"expected one cell, found {len(cells)}")

    figures = {}
    left_out = defaultdict(int)
    pins = {}
    clocks = []
    for name, pin in pin_groups(cells[0]):
        direction = single(pin, "direction", "")
        pins[name] = direction
        if single(pin, "clock", "false") == "true":
            clocks.append(name)
        own_load = number(single(pin, "capacitance", "0"), pin.line) * cap_scale
        for timing in pin.groups:
            if timing.name != "timing":
                continue
            kind_text = single(timing, "timing_type", "combinational")
            related = single(timing, "related_pin")
            early = single(timing, "sdf_cond") is not None
            if kind_text in ("setup_rising", "hold_rising"):
                kind = kind_text.split("_")[0]
                tables = {"rise_constraint": ("rise", "-"), "fall_constraint": ("fall", "-")}
            elif kind_text == "rising_edge":
                kind = "early" if early else "late"
                tables = {"cell_rise": ("-", "rise"), "cell_fall": ("-", "fall")}
            elif kind_text == "combinational":
                kind = "through_early" if early else "through_late"
                sense = single(timing, "timing_sense", "non_unate")
                tables = {}
                for table_name, to_edge, other in (("cell_rise", "rise", "fall"), ("cell_fall", "fall", "rise")):
                    from_edges = {"positive_unate": to_edge, "negative_unate": other}.get(sense, "rise|fall")
                    tables[table_name] = (from_edges, to_edge)
            elif kind_text in ("minimum_period", "min_pulse_width"):
                kind = "min_period" if kind_text == "minimum_period" else kind_text
                tables = {"rise_constraint": ("rise", "-"), "fall_constraint": ("fall", "-")}
            elif kind_text in ("min_clock_tree_path", "max_clock_tree_path"):
                # the clock tree path of a pin has no related pin of its own
                kind = "clock_tree_" + kind_text[:3]
                related = related or name
                sense = single(timing, "timing_sense", "non_unate")
                tables = {}
                for table_name, to_edge, other in (("cell_rise", "rise", "fall"), ("cell_fall", "fall", "rise")):
                    from_edges = {"positive_unate": to_edge, "negative_unate": other}.get(sense, "rise|fall")
                    tables[table_name] = (from_edges, to_edge)
            else:
                left_out[kind_text] += 1
                continue
            if not related:
                raise LibertyError(f"line {timing.line}: {kind_text} arc of {name} has no related_pin")
            for table in timing.groups:
                if table.name not in tables:
                    continue
                template = templates.get(table.args[0]) if table.args else None
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                         "input_net_transition": 0.0,
                         "total_output_net_capacitance": (own_load + load) / cap_scale}
                value = lookup(table, template, point, table.line) * time_scale
                key = (kind, name, related) + tables[table.name]
                if key in figures:
                    raise LibertyError(f"line {table.line}: {' '.join(key)} is given twice")
                figures[key] = (value, table.line)
    if not pins:
        raise LibertyError("the cell has no pins")
    return figures, left_out, pins, clocks, time_text


def read_timing(path):
    figures = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            expected = {"kind", "port", "related", "from_edge", "to_edge", "value_ps"}
            if not reader.fieldnames or not expected <= set(reader.fieldnames):
                raise LibertyError(f"header {reader.fieldnames} lacks {sorted(expected)}")
            for row in reader:
                try:
                    value = float(row["value_ps"])
                except (TypeError, ValueError):
                    raise LibertyError(f"line {reader.line_num}: value {row['value_ps']!r} is not a number") from None
                figures[(row["kind"], row["port"], row["related"], row["from_edge"], row["to_edge"])] = value
    except OSError as error:
        raise LibertyError(f"cannot read: {error.strerror}") from None
    if not figures:
        raise LibertyError("no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare a block's Liberty model with its port timing.")
    parser.add_argument("model")
    parser.add_argument("timing", help="figures written by liberty_mode_check.tcl")
    parser.add_argument("--label", default="", help="name of the model in the report")
    parser.add_argument("--load", type=float, required=True, help="load on every output, in fF")
    parser.add_argument("--optimistic", type=float, required=True,
                        help="largest amount, in ps, by which the model may be more optimistic than the timing")
    parser.add_argument("--pessimistic", type=float, required=True,
                        help="largest amount, in ps, by which the model may be more pessimistic than the timing")
    parser.add_argument("--clock-bound", type=float, required=True,
                        help="largest amount, in ps, by which a clock pin's figure may differ from the timing "
                             "either way")
    parser.add_argument("--csv", help="write every compared figure to this file")
    options = parser.parse_args()
    label = options.label or os.path.basename(options.model)

    # read the model and the timing
    print(f"liberty_mode_check: {label}: {options.model} against {options.timing}", flush=True)
    try:
        model, left_out, pins, clocks, time_text = read_model(options.model, options.load)
    except LibertyError as error:
        print(f"liberty_mode_check: {label}: ERROR {options.model}: {error}")
        print(f"liberty_mode_check: {label}: FAIL")
        return 1
    try:
        timing = read_timing(options.timing)
    except LibertyError as error:
        print(f"liberty_mode_check: {label}: ERROR {options.timing}: {error}")
        print(f"liberty_mode_check: {label}: FAIL")
        return 1
    print(f"  model: {len(pins):,} pins, clock pins {', '.join(clocks) or 'none'}, {len(model):,} figures, "
          f"units {time_text}; not compared: "
          f"{', '.join(f'{count} {kind}' for kind, count in sorted(left_out.items())) or 'none'}")
    print(f"  timing: {len(timing):,} figures")

    # find the clock-pin figures that either side lacks
    # Each clock pin of the model and each clock of the timing must carry every figure, so that a
    # figure left out on both sides still fails.
    timing_clocks = sorted({key[1] for key in timing if key[0] in CLOCK_KINDS})
    lacking = []
    for side, names, figures in (("model", clocks, model), ("timing", timing_clocks, timing)):
        if not names:
            lacking.append(f"the {side} has no clock pin")
        for name in names:
            for kind, from_edge, to_edge in CLOCK_FIGURES:
                if (kind, name, name, from_edge, to_edge) not in figures:
                    lacking.append(f"the {side} has no {KINDS[kind]} ({from_edge}) for {name}")

    # pair the figures
    # A non-unate arc stands for both input edges, so the timing's worse edge is taken.
    rows = []
    unmatched_model = []
    used = set()
    for arc, (value, line) in sorted(model.items()):
        kind, port, related, from_edges, to_edge = arc
        candidates = [(kind, port, related, edge, to_edge) for edge in from_edges.split("|")]
        present = [(key, timing[key]) for key in candidates if key in timing]
        if not present:
            unmatched_model.append((arc, value, line))
            continue
        late = kind not in ("hold", "through_early", "clock_tree_min")
        measured_key, measured = (max if late else min)(present, key=lambda item: item[1])
        used.update(candidates)
        rows.append((measured_key, value, measured, line))
    unmatched_timing = sorted(key for key in timing if key not in used)

    # judge each figure
    # A larger setup, hold or late delay, or a smaller early delay, is pessimistic for the chip, and so
    # is a larger minimum period or pulse width. A clock tree path's min above the timer's earliest
    # arrival hides a setup miss on a path into the block and a hold miss on a path out of it, and a
    # max below the latest arrival hides the reverse, so both count as optimistic.
    def pessimism(key, value, measured):
        early = key[0] in ("early", "through_early", "clock_tree_min")
        return (measured - value) if early else (value - measured)

    def bounds(key):
        if key[0] in CLOCK_KINDS:
            return options.clock_bound, options.clock_bound
        return options.optimistic, options.pessimistic

    def within(key, value, measured):
        optimistic, pessimistic = bounds(key)
        return -optimistic <= pessimism(key, value, measured) <= pessimistic

    over = [row for row in rows if not within(*row[:3])]
    summary = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for key, value, measured, _ in rows:
        if key[0] in CLOCK_KINDS:
            continue
        entry = summary[(port_group(key[1]), key[0], key[2])]
        amount = pessimism(key, value, measured)
        entry[0] += 1
        entry[1] = min(entry[1], amount)
        entry[2] = max(entry[2], amount)
        entry[3] += not within(key, value, measured)

    # print the table by port group, kind and related pin
    print(f"  {'port group':<14} {'arc':<24} {'related':<10} {'figures':>7} {'optimistic':>13} "
          f"{'pessimistic':>13} {'over':>5}")
    for (group, kind, related), (count, lowest, highest, failed) in sorted(summary.items()):
        print(f"  {group:<14} {KINDS.get(kind, kind):<24} {related:<10} {count:>7} {max(0.0, -lowest):>10.2f} ps "
              f"{max(0.0, highest):>10.2f} ps {failed:>5}")

    # print every clock-pin figure
    order = [(kind, from_edge) for kind, from_edge, _ in CLOCK_FIGURES]
    clock_rows = sorted((row for row in rows if row[0][0] in CLOCK_KINDS),
                        key=lambda row: (row[0][1], order.index((row[0][0], row[0][3]))))
    print(f"  {'clock pin':<10} {'figure':<22} {'edge':<5} {'model':>12} {'timing':>12} {'difference':>12}")
    for key, value, measured, _ in clock_rows:
        amount = round(pessimism(key, value, measured), 3)
        verdict = "" if not amount else "pessimistic" if amount > 0 else "optimistic"
        if not within(key, value, measured):
            verdict += ", over"
        print(f"  {key[1]:<10} {KINDS[key[0]]:<22} {key[3]:<5} {value:>9.3f} ps {measured:>9.3f} ps "
              f"{round(value - measured, 3) + 0.0:>+9.3f} ps {verdict}")

    # print what fails
    for key, value, measured, line in sorted(over, key=lambda row: -abs(row[1] - row[2]))[:20]:
        print(f"  over: {' '.join(key)}: model {value:.2f} ps (line {line}), timing {measured:.2f} ps, "
              f"{'pessimistic' if pessimism(key, value, measured) > 0 else 'optimistic'} by "
              f"{abs(value - measured):.2f} ps")
    for key, value, line in unmatched_model[:20]:
        print(f"  model only: {' '.join(key)}: {value:.2f} ps (line {line}), no such path in the timing")
    for key in unmatched_timing[:20]:
        print(f"  timing only: {' '.join(key)}: {timing[key]:.2f} ps, no such arc in the model")
    for text in lacking:
        print(f"  lacking: {text}")

    # write every pair to the CSV
    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["kind", "port", "related", "from_edge", "to_edge", "model_ps", "timing_ps",
                             "difference_ps", "group"])
            for key, value, measured, _ in rows:
                writer.writerow(list(key) + [f"{value:.3f}", f"{measured:.3f}", f"{value - measured:.3f}",
                                             port_group(key[1])])
        print(f"  wrote {len(rows):,} pairs to {options.csv}")

    # summarize
    clock_amounts = [pessimism(*row[:3]) for row in clock_rows]
    amounts = [pessimism(*row[:3]) for row in rows if row[0][0] not in CLOCK_KINDS]
    failures = len(over) + len(unmatched_model) + len(unmatched_timing) + len(lacking)
    print(f"  clock pins: {len(clock_rows)} figures compared, most optimistic "
          f"{max([0.0] + [-amount for amount in clock_amounts]):.3f} ps, most pessimistic "
          f"{max([0.0] + clock_amounts):.3f} ps (bound {options.clock_bound:g} either way), "
          f"{sum(not within(*row[:3]) for row in clock_rows)} over, {len(lacking)} lacking")
    print(f"liberty_mode_check: {label}: {len(rows):,} figures compared, port arcs most optimistic "
          f"{max([0.0] + [-amount for amount in amounts]):.2f} ps (bound {options.optimistic:g}), most pessimistic "
          f"{max([0.0] + amounts):.2f} ps (bound {options.pessimistic:g}), {len(over)} over, "
          f"{len(unmatched_model)} only in the model, {len(unmatched_timing)} only in the timing, "
          f"{len(lacking)} clock-pin figures lacking")
    if not rows or failures:
        print(f"liberty_mode_check: {label}: FAIL")
        return 1
    print(f"liberty_mode_check: {label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
