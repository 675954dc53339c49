#!/usr/bin/env python3
"""GDS layers that differ between two layouts"""

import argparse
import csv
import glob
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Front-end layers, by the first word of their name in the layer map
# Every purpose of these layers (drawing, pin, label, blockage) counts. V0 is the contact from
# the local interconnect up to M1, so a metal-only change never touches it either.
BASE_LAYERS = ("well", "P_SUB", "fin", "Active", "Gate", "Dummy", "GCut", "Nselect", "Pselect",
               "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "LIG", "LISD", "V0")


def fail(message):
    print(f"gds_layers: ERROR {message}", flush=True)
    sys.exit(2)


def read_layer_names(platform_dir):
    names = {}

    # Take the names from the layer properties
    properties = sorted(glob.glob(os.path.join(platform_dir, "KLayout", "*.lyp")))
    if not properties:
        fail(f"no layer properties file in {platform_dir}/KLayout")
    for entry in ElementTree.parse(properties[0]).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(name.group(1).split()))

    # Add the few that only the reader's layer map names
    # The DEF reader writes the die area on 235/0, which the properties file lists as 235/5.
    for technology in sorted(glob.glob(os.path.join(platform_dir, "KLayout", "*.lyt"))):
        text = open(technology).read()
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    print(f"gds_layers: {len(names)} layer names from {properties[0]}", flush=True)
    return names


def is_base(name, base_layers):
    word = name.split()[0].split(".")[0].lower()
    return word in base_layers


def is_metal(name):
    # Metal and via layers above the contact, every purpose
    word = name.split()[0].split(".")[0]
    return re.fullmatch(r"[MV][1-9]", word) is not None


def read_gds(path, top_name):
    print(f"gds_layers: reading {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        if not layout.has_cell(top_name):
            fail(f"{path} has no cell {top_name}")
        return layout, layout.cell(top_name)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, name one with --top")
    return layout, tops[0]


class Side:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.inside = set(top.called_cells()) | {top.cell_index()}
        self.placed = {top.cell_index(): 1}
        self.drawn = {}

    def placements(self, cell_index):
        # Count the cell's places in the flat top cell
        if cell_index not in self.placed:
            total = 0
            for parent in self.layout.cell(cell_index).each_parent_inst():
                if parent.parent_cell_index() in self.inside:
                    total += parent.child_inst().cell_inst.size() * self.placements(parent.parent_cell_index())
            self.placed[cell_index] = total
        return self.placed[cell_index]

    def shapes_drawn(self, cell_index):
        # Count the cell's flat shapes on each layer
        if cell_index not in self.drawn:
            cell = self.layout.cell(cell_index)
            counts = {}
            for layer_index in self.layout.layer_indexes():
                if cell.bbox_per_layer(layer_index).empty():
                    continue
                count = sum(1 for _ in cell.begin_shapes_rec(layer_index))
                if count:
                    info = self.layout.get_info(layer_index)
                    counts[(info.layer, info.datatype)] = count
            self.drawn[cell_index] = counts
        return self.drawn[cell_index]


def compare(old, new):
    differing = Counter()
    shapes = {"a": defaultdict(Counter), "b": defaultdict(Counter)}
    moved_empty = Counter()
    boxes = defaultdict(db.Box)
    instances = 0
    state = {"cells": None, "layer": None}
    problems = []
    errors = []

    # The diff only warns when a callback raises, so every callback keeps its error for the end
    # The diff reads a callback's argument count, so each wrapper takes exactly that many.
    def guarded(callback):
        def call(arguments):
            try:
                callback(*arguments)
            except Exception as error:
                errors.append(f"{type(error).__name__}: {error}")
        if callback.__code__.co_argcount == 3:
            return lambda first, second, third: call((first, second, third))
        return lambda first, second: call((first, second))

    def begin_cell(cell_a, cell_b):
        state["cells"] = (cell_a.cell_index() if cell_a else None, cell_b.cell_index() if cell_b else None)

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    # Keep each shape that only one side has, as a polygon or a text
    # Boxes, paths and polygons are compared as polygons afterwards, which is much faster than
    # letting the diff convert every shape of both layouts.
    def record(side, kind):
        def callback(shape, property_id):
            key = (state["cells"], state["layer"])
            cell = state["cells"][0 if side == "a" else 1]
            top = (old if side == "a" else new).top.cell_index()
            boxes[state["layer"]] += shape.bbox() if cell == top else (old if side == "a" else new).top.bbox()
            if kind == "text":
                shapes[side][key][("text", shape.string, str(shape.trans))] += 1
            else:
                polygon = db.Polygon(shape) if kind == "box" else shape.polygon() if kind == "path" else shape.dup()
                shapes[side][key][polygon] += 1
        return callback

    def record_instance(side_name):
        def callback(instance, property_id):
            nonlocal instances
            side = old if side_name == "a" else new
            parent = state["cells"][0 if side_name == "a" else 1]
            repeat = instance.size() * side.placements(parent)
            drawn = side.shapes_drawn(instance.cell_index)
            instances += repeat
            if not drawn:
                moved_empty[side.layout.cell(instance.cell_index).name] += repeat
            place = instance.bbox(side.layout) if parent == side.top.cell_index() else side.top.bbox()
            for layer, count in drawn.items():
                differing[layer] += count * repeat
                boxes[layer] += place
        return callback

    diff = db.LayoutDiff()
    diff.on_begin_cell = guarded(begin_cell)
    diff.on_begin_layer = guarded(begin_layer)
    diff.on_dbu_differs = lambda dbu_a, dbu_b: problems.append(f"database units differ ({dbu_a} and {dbu_b} um)")
    for side in ("a", "b"):
        for kind in ("polygon", "box", "path", "text"):
            setattr(diff, f"on_{kind}_in_{side}_only", guarded(record(side, kind)))
        setattr(diff, f"on_instance_in_{side}_only", guarded(record_instance(side)))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(old.top, new.top, flags)
    if problems:
        fail(problems[0])
    if errors:
        fail(f"the comparison stopped in a callback: {errors[0]}")

    # Cancel shapes that only changed their kind, then count the rest in every place of the cell
    for key in set(shapes["a"]) | set(shapes["b"]):
        only_old = shapes["a"][key] - shapes["b"][key]
        only_new = shapes["b"][key] - shapes["a"][key]
        (cell_a, cell_b), layer = key
        if only_old:
            differing[layer] += sum(only_old.values()) * old.placements(cell_a)
        if only_new:
            differing[layer] += sum(only_new.values()) * new.placements(cell_b)
    return differing, instances, moved_empty, boxes


def mask_difference(old, new, layer, box):
    """Return the area in um2 where the merged shapes of a layer differ, inside the box of its changes.

    Outside that box both layouts draw the same shapes, so the difference there is zero.
    """
    box = box.enlarged(1, 1)
    regions = []
    for side in (old, new):
        index = side.layout.find_layer(*layer)
        region = db.Region()
        if index is not None:
            region = db.Region(side.top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        regions.append(region.merged())
    return (regions[0] ^ regions[1]).area() * old.layout.dbu ** 2


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--base-layers", nargs="+", default=list(BASE_LAYERS), metavar="NAME",
                        help="layers that must not differ, by the first word of their name")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail also when a layer other than a metal or via layer differs")
    parser.add_argument("--allowed", nargs="+", metavar="NAME",
                        help="fail also when a layer outside these differs, by the first word of its name")
    parser.add_argument("--csv", help="write the differing layers to this file")
    parser.add_argument("--top", help="top cell name, when a file has more than one")
    options = parser.parse_args()
    start = time.time()

    # Name every layer
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                  "platforms", "asap7")
    names = read_layer_names(platform_dir)
    base_layers = {name.lower() for name in options.base_layers}
    known = {name.split()[0].split(".")[0].lower() for name in names.values()}
    for name in sorted(base_layers - known):
        fail(f"base layer {name} is not in the layer map")

    old = Side(*read_gds(options.old, options.top))
    new = Side(*read_gds(options.new, options.top))
    unnamed = set()
    for side in (old, new):
        for layer_index in side.layout.layer_indexes():
            info = side.layout.get_info(layer_index)
            if (info.layer, info.datatype) not in names:
                unnamed.add(f"{info.layer}/{info.datatype}")
    if unnamed:
        fail(f"layers not in the layer map: {', '.join(sorted(unnamed))}")
    print(f"gds_layers: comparing top cells {old.top.name} and {new.top.name}, read in {time.time() - start:.1f} s",
          flush=True)

    # Compare and list
    differing, instances, moved_empty, boxes = compare(old, new)
    rows = []
    for layer, count in sorted(differing.items()):
        if count:
            area = mask_difference(old, new, layer, boxes[layer])
            rows.append((layer, names[layer], count, area, is_base(names[layer], base_layers)))
    print(f"gds_layers: {instances} instances and {len(rows)} layers differ", flush=True)
    for (layer, datatype), name, count, area, base in rows:
        print(f"  {layer:>3}/{datatype:<3}  {name:<16} {count:>8} shapes  merged {area:9.4f} um2"
              f"{'  base layer' if base else ''}")
    masks = [name for _, name, _, area, _ in rows if area > 0]
    print(f"gds_layers: {len(masks)} layers differ once merged: {', '.join(masks) if masks else 'none'}")
    if options.csv:
        with open(options.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["layer", "datatype", "name", "shapes", "merged_um2", "base"])
            for (layer, datatype), name, count, area, base in rows:
                writer.writerow([layer, datatype, name, count, f"{area:.4f}", int(base)])
        print(f"gds_layers: wrote {options.csv}")

    # Judge
    # A macro is an empty cell in this GDS, so a moved macro shows no shape. It fails all the
    # same because its own layout would move with it.
    elapsed = f"{time.time() - start:.1f} s"
    failures = [name for _, name, _, _, base in rows if base]
    if failures:
        print(f"gds_layers: FAIL base layers differ: {', '.join(failures)}")
    others = [name for _, name, _, _, base in rows if options.metal_only and not base and not is_metal(name)]
    if others:
        print(f"gds_layers: FAIL layers other than metal and via differ: {', '.join(others)}")
    if moved_empty:
        print(f"gds_layers: FAIL instances of cells without layout differ: "
              + ", ".join(f"{name} ({count})" for name, count in sorted(moved_empty.items())))
    allowed = {name.lower() for name in options.allowed or []}
    outside = [name for _, name, _, _, _ in rows if allowed and name.split()[0].split(".")[0].lower() not in allowed]
    if outside:
        print(f"gds_layers: FAIL layers outside {', '.join(options.allowed)} differ: {', '.join(outside)}")
    if failures or others or moved_empty or outside:
        print(f"gds_layers: FAIL ({elapsed})")
        sys.exit(1)
    if options.metal_only and options.allowed:
        print(f"gds_layers: PASS only layers among {', '.join(options.allowed)} differ ({elapsed})")
    elif options.metal_only:
        print(f"gds_layers: PASS only metal and via layers differ ({elapsed})")
    else:
        print(f"gds_layers: PASS no base layer differs ({elapsed})")


if __name__ == "__main__":
    # Exit 2 on a crash as well, because exit 1 is kept for a base layer that differs
    try:
        main()
    except Exception:
        traceback.print_exc()
        fail("crashed")
