#!/usr/bin/env python3
# Map of the logic power over the floorplan

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db

import power_breakdown

NAME = "power_picture"
SCALE = 3
MARGIN = 40
TEXT_PX = 13
INK = (0, 0, 0)
OUTSIDE = (205, 205, 205)
EMPTY = (255, 255, 255)
MACRO = (30, 60, 150)
RAMP = [(255, 247, 205), (254, 214, 118), (253, 141, 60), (227, 26, 28), (150, 0, 38), (45, 0, 20)]
HIDDEN_LABELS = ("clock tree", "spares", "top")
LABEL_SHARE = 0.02

DESCRIPTION = """\
Draw the workload's logic power of one or two releases as a heat map of mW per tile over the
floorplan, side by side on one colour scale. Each instance's total power from the power table
is put in the tile under the centre of its cell. Macros are outlined and their power is left
out. With the per-instance units that power_breakdown.py writes (instances.csv), the units'
power is listed under each map and the units are named at the power-weighted centre of their
cells (units under 2 % of the logic and the clock tree, spares and top are only listed).
"""


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: FAIL {message}", flush=True)
    sys.exit(1)


def write_png(path, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    try:
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[EMPTY] * width for _ in range(height)]
        self.glyphs = db.TextGenerator.default_generator()

    def fill(self, left, top, right, bottom, rgb):
        # Pixel box with the origin at the upper left
        left, right = max(0, int(left)), min(self.width, int(right))
        for row in range(max(0, int(top)), min(self.height, int(bottom))):
            if right > left:
                self.pixels[row][left:right] = [rgb] * (right - left)

    def frame(self, left, top, right, bottom, rgb, thickness=2):
        self.fill(left, top, right, top + thickness, rgb)
        self.fill(left, bottom - thickness, right, bottom, rgb)
        self.fill(left, top, left + thickness, bottom, rgb)
        self.fill(right - thickness, top, right, bottom, rgb)

    def text(self, string, left, baseline, rgb=INK, size=TEXT_PX):
        # Draw KLayout's stroke font at eight steps a pixel and blend by the covered area
        steps = 8
        region = self.glyphs.text(string, self.glyphs.dheight() / (size * steps))
        bounds = region.bbox()
        columns = bounds.width() // steps + 2
        rows = bounds.height() // steps + 2
        areas = region.rasterize(db.Point(0, bounds.bottom), db.Vector(steps, steps), db.Vector(steps, steps), columns, rows)
        for row, line in enumerate(areas):
            for column, area in enumerate(line):
                weight = min(1.0, area / (steps * steps))
                x, y = int(left) + column, int(baseline) - row
                if weight > 0.05 and 0 <= x < self.width and 0 <= y < self.height:
                    old = self.pixels[y][x]
                    self.pixels[y][x] = tuple(round(o + (n - o) * weight) for o, n in zip(old, rgb))

    def text_width(self, string, size=TEXT_PX):
        return self.glyphs.text(string, self.glyphs.dheight() / (size * 8)).bbox().width() / 8


def colour(share):
    # Square-root scale through the ramp, so that the many small tiles keep some colour
    position = math.sqrt(max(0.0, min(1.0, share))) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def inside(x, y, polygon):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and x < x0 and min(y0, y1) <= y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not area or not section:
        fail(f"{path} lacks the units, the die area or the components")
    units = int(units.group(1))
    outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    components = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section.group(1), re.M):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return outline, components


def read_units(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or "instance" not in rows[0] or "unit" not in rows[0]:
        fail(f"{path} has no instance and unit columns")
    return {row["instance"]: "grant ports" if row["unit"].startswith("g_grant[") else row["unit"] for row in rows}


def load_release(label, def_path, table_path, units_path, sizes, blocks, tile):
    say(f"release {label}: reading {def_path} and {table_path}")
    outline, components = read_def(def_path)
    table = power_breakdown.read_table(table_path)
    units = read_units(units_path) if units_path else {}
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    columns, rows = math.ceil(width / tile), math.ceil(height / tile)
    grid = [[0.0] * columns for _ in range(rows)]
    macros = []
    unit_power = {}
    centres = {}
    total = 0.0
    for name, (cell, _, _, _, power) in table.items():
        if power_breakdown.PHYSICAL.match(cell):
            continue
        if name not in components:
            fail(f"{name} of {table_path} is not placed in {def_path}")
        master, x, y, orient = components[name]
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master in blocks:
            macros.append((name, x, y, x + cell_width, y + cell_height))
            continue
        centre_x, centre_y = x + cell_width / 2, y + cell_height / 2
        column = min(columns - 1, max(0, int(centre_x / tile)))
        row = min(rows - 1, max(0, int(centre_y / tile)))
        grid[row][column] += power * 1e3
        total += power
        if units:
            if name not in units:
                fail(f"{name} has no unit in {units_path}")
            unit = units[name]
            unit_power[unit] = unit_power.get(unit, 0.0) + power
            weight = centres.setdefault(unit, [0.0, 0.0, 0.0])
            weight[0] += power * centre_x
            weight[1] += power * centre_y
            weight[2] += power
    peak = max(max(row) for row in grid)
    say(f"release {label}: logic {total * 1e3:.3f} mW in {len(components):,} components, "
        f"{len(macros)} macros, hottest {tile:g} um tile {peak:.4f} mW")
    return {"label": label, "outline": outline, "width": width, "height": height, "grid": grid, "macros": macros,
            "total": total, "units": unit_power, "centres": centres, "peak": peak}


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", help="PNG file to write")
    parser.add_argument("--release", action="append", nargs="+", required=True, metavar="ITEM",
                        help="LABEL DEF TABLE [INSTANCES_CSV]; give it once or twice (before, after)")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"), help="LEF files for the cell sizes")
    parser.add_argument("--tile", type=float, default=5.0, help="tile edge in um (default 5)")
    options = parser.parse_args()
    power_breakdown.NAME = NAME
    if len(options.release) > 2 or any(len(items) not in (3, 4) for items in options.release):
        fail("give one or two --release LABEL DEF TABLE [INSTANCES_CSV]")

    # Read the cell sizes and the releases
    sizes = {}
    blocks = set()
    for path in sorted(os.listdir(options.lef_dir)):
        if not path.endswith(".lef"):
            continue
        master = None
        with open(os.path.join(options.lef_dir, path)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["CLASS"] and words[1].startswith("BLOCK"):
                    blocks.add(master)
    if not sizes:
        fail(f"no cell size in {options.lef_dir}")
    releases = [load_release(items[0], items[1], items[2], items[3] if len(items) == 4 else None,
                             sizes, blocks, options.tile) for items in options.release]
    peak = max(release["peak"] for release in releases)
    if peak <= 0:
        fail("no tile carries power")

    # Lay out the panels, the legend strip and the colour bar
    die_width = max(release["width"] for release in releases)
    die_height = max(release["height"] for release in releases)
    panel_width = round(die_width * SCALE)
    panel_height = round(die_height * SCALE)
    listing = 4 * (TEXT_PX + 7) + 30
    bar_width = 210
    width = MARGIN + len(releases) * (panel_width + MARGIN) + bar_width
    height = MARGIN + 30 + panel_height + listing
    canvas = Canvas(width, height)
    tile_px = options.tile * SCALE

    for index, release in enumerate(releases):
        left = MARGIN + index * (panel_width + MARGIN)
        top = MARGIN + 30

        def pixel(x, y):
            return left + x * SCALE, top + panel_height - y * SCALE

        # Shade outside the outline, then the tiles inside it
        for row, values in enumerate(release["grid"]):
            for column, value in enumerate(values):
                x, y = (column + 0.5) * options.tile, (row + 0.5) * options.tile
                if not inside(x, y, release["outline"]):
                    rgb = OUTSIDE
                elif value > 0:
                    rgb = colour(value / peak)
                else:
                    rgb = EMPTY
                x0, y1 = pixel(column * options.tile, row * options.tile)
                canvas.fill(x0, y1 - tile_px, min(x0 + tile_px, left + panel_width), y1, rgb)
        points = release["outline"]
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            a, b = pixel(x0, y0), pixel(x1, y1)
            canvas.fill(min(a[0], b[0]) - 1, min(a[1], b[1]) - 1, max(a[0], b[0]) + 1, max(a[1], b[1]) + 1, INK)

        # Outline the macros and name them
        for name, x0, y0, x1, y1 in release["macros"]:
            a, b = pixel(x0, y1), pixel(x1, y0)
            canvas.frame(a[0], a[1], b[0], b[1], MACRO)
            label = re.sub(r"\.u_(macro|bank)$", "", re.sub(r"\.u_macro$", "", name)).split(".")[-1]
            size = min(10, 10 * (b[0] - a[0] - 6) / canvas.text_width(label, 10))
            canvas.text(label, a[0] + 4, a[1] + 6 + size, MACRO, size)

        # Name the larger units at the power-weighted centre of their cells, moving a label down
        # until it clears the ones already drawn
        taken = []
        for unit, (sum_x, sum_y, power) in sorted(release["centres"].items(), key=lambda item: -item[1][2]):
            if unit in HIDDEN_LABELS or power < LABEL_SHARE * release["total"]:
                continue
            x, y = pixel(sum_x / power, sum_y / power)
            span = canvas.text_width(unit)
            box = [x - span / 2 - 3, y - TEXT_PX, x + span / 2 + 3, y + 5]
            while any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in taken):
                box[1] += 4
                box[3] += 4
            taken.append(box)
            canvas.fill(*box, EMPTY)
            canvas.text(unit, box[0] + 3, box[3] - 4)

        # Write the title and the units' power below the map
        canvas.text(f"release {release['label']}: logic {release['total'] * 1e3:.3f} mW", left, MARGIN + 12, INK, 16)
        if release["units"]:
            order = sorted(release["units"].items(), key=lambda item: -item[1])
            column_width = panel_width / 3
            for place, (unit, power) in enumerate(order):
                x = left + (place // 4) * column_width
                y = top + panel_height + 26 + (place % 4) * (TEXT_PX + 7)
                canvas.text(f"{unit} {power * 1e3:.3f} mW", x, y)
        else:
            canvas.text("units not given", left, top + panel_height + 26)

    # Draw the common colour bar
    bar_left = width - bar_width + 10
    bar_top = MARGIN + 30
    bar_height = panel_height
    for step in range(bar_height):
        share = 1.0 - step / bar_height
        canvas.fill(bar_left, bar_top + step, bar_left + 22, bar_top + step + 1, colour(share))
    canvas.frame(bar_left, bar_top, bar_left + 22, bar_top + bar_height, INK, 1)
    for share in (1.0, 0.5, 0.25, 0.1, 0.02, 0.0):
        y = bar_top + bar_height * (1.0 - math.sqrt(share))
        canvas.fill(bar_left + 22, y, bar_left + 28, y + 1, INK)
        canvas.text(f"{share * peak:.3f}", bar_left + 32, y + 5)
    canvas.text(f"mW per {options.tile:g} um tile", bar_left - 4, bar_top - 12)
    canvas.text("macros outlined,", bar_left - 4, bar_top + bar_height + 24)
    canvas.text("their power left out", bar_left - 4, bar_top + bar_height + 24 + TEXT_PX + 5)

    write_png(options.out, canvas.pixels)
    say(f"wrote {options.out}, {width} x {height} px, one scale up to {peak:.4f} mW per tile")


if __name__ == "__main__":
    main()
