#!/usr/bin/env python3
"""Congestion map of a global route"""

import os
import re
import struct
import sys
import zlib

TILE_UM = 2.5
SCALE = 3
PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
MACRO_BLOCKED = {"M2", "M3", "M4"}


def fail(message):
    print(f"congestion_map: FAIL {message}")
    sys.exit(1)


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels, note):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_def(path):
    """Return the units, the die box and the macro boxes in DEF units."""
    units = die = None
    macros = []
    section = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
                       max(y for _, y in points), points)
            elif text.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif text.startswith("END COMPONENTS"):
                break
            elif section == "COMPONENTS" and text.startswith("- ") and "fakeram" in text:
                match = re.search(r"- \S+ (\S+) .*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                macros.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if units is None or die is None:
        fail(f"no units or die area in {path}")
    return units, die, macros


def macro_sizes(lef_dir, names, units):
    sizes = {}
    for name in names:
        with open(os.path.join(lef_dir, f"{name}.lef")) as stream:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
        sizes[name] = (round(float(match.group(1)) * units), round(float(match.group(2)) * units))
    return sizes


def main():
    if len(sys.argv) != 5:
        fail("usage: congestion_map.py ROUTE.guide LAYOUT.def LEF_DIR OUT.png")
    guide_path, def_path, lef_dir, out_path = sys.argv[1:]
    units, (left, bottom, right, top, outline), macros = read_def(def_path)
    sizes = macro_sizes(lef_dir, {name for name, _, _ in macros}, units)
    tile = int(TILE_UM * units)
    columns = (right - left + tile - 1) // tile
    rows = (top - bottom + tile - 1) // tile

    # Add up the guides' length on each layer in each tile, a net once per tile and layer
    print(f"congestion_map: reading {guide_path}", flush=True)
    used = {direction: [[0.0] * columns for _ in range(rows)] for direction in ("H", "V")}
    nets = 0
    boxes = 0
    with open(guide_path) as stream:
        seen = set()
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                nets += 1
                seen = set()
                continue
            if len(fields) != 5 or fields[4] not in PITCH_UM:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            layer = fields[4]
            boxes += 1
            horizontal = layer in HORIZONTAL
            for row in range(max(0, (y0 - bottom) // tile), min(rows, (y1 - 1 - bottom) // tile + 1)):
                for column in range(max(0, (x0 - left) // tile), min(columns, (x1 - 1 - left) // tile + 1)):
                    if (layer, row, column) in seen:
                        continue
                    seen.add((layer, row, column))
                    tile_x0, tile_y0 = left + column * tile, bottom + row * tile
                    if horizontal:
                        length = min(x1, tile_x0 + tile) - max(x0, tile_x0)
                    else:
                        length = min(y1, tile_y0 + tile) - max(y0, tile_y0)
                    used["H" if horizontal else "V"][row][column] += max(length, 0) / units
    if nets == 0 or boxes == 0:
        fail(f"no routed guides in {guide_path}")
    print(f"congestion_map: {nets} nets, {boxes} guide boxes, {columns} x {rows} tiles of {TILE_UM} um", flush=True)

    # Take each tile's track length on its layers, with M2 to M4 closed over the macros
    covered = [[0.0] * columns for _ in range(rows)]
    for name, x, y in macros:
        width, height = sizes[name]
        for row in range(max(0, (y - bottom) // tile), min(rows, (y + height - 1 - bottom) // tile + 1)):
            for column in range(max(0, (x - left) // tile), min(columns, (x + width - 1 - left) // tile + 1)):
                tile_x0, tile_y0 = left + column * tile, bottom + row * tile
                overlap_x = min(x + width, tile_x0 + tile) - max(x, tile_x0)
                overlap_y = min(y + height, tile_y0 + tile) - max(y, tile_y0)
                covered[row][column] += max(overlap_x, 0) * max(overlap_y, 0) / tile / tile
    ratio = [[0.0] * columns for _ in range(rows)]
    worst = (0.0, 0, 0)
    over = 0
    for row in range(rows):
        for column in range(columns):
            share = min(covered[row][column], 1.0)
            for direction, layers in (("H", HORIZONTAL), ("V", set(PITCH_UM) - HORIZONTAL)):
                tracks = sum((TILE_UM / PITCH_UM[layer]) * TILE_UM * ((1 - share) if layer in MACRO_BLOCKED else 1)
                             for layer in layers)
                value = used[direction][row][column] / tracks if tracks else 0.0
                ratio[row][column] = max(ratio[row][column], value)
            if ratio[row][column] > worst[0]:
                worst = (ratio[row][column], column, row)
            over += ratio[row][column] > 0.5
    print(f"congestion_map: worst tile {100 * worst[0]:.0f}% of its tracks at "
          f"({worst[1] * TILE_UM:.0f}, {worst[2] * TILE_UM:.0f}) um, {over} of {rows * columns} tiles over 50%")

    # Draw the tiles on a scale from 0 to 60% of the tracks, the notch grey and macros outlined,
    # north up
    inner = [(x, y) for x, y in outline if x not in (left, right) and y not in (bottom, top)]
    notch = inner[0] if inner else (right, top)
    width, height = columns * SCALE, rows * SCALE
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            centre_x = left + column * tile + tile // 2
            centre_y = bottom + row * tile + tile // 2
            in_notch = centre_x > notch[0] and centre_y > notch[1]
            rgb = (90, 90, 90) if in_notch else colour(ratio[row][column] / 0.6)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[height - 1 - (row * SCALE + dy)][column * SCALE + dx] = rgb
    for name, x, y in macros:
        w, h = sizes[name]
        x0, x1 = (x - left) * SCALE // tile, (x + w - left) * SCALE // tile
        y0, y1 = (y - bottom) * SCALE // tile, (y + h - bottom) * SCALE // tile
        for px in range(x0, min(x1 + 1, width)):
            for py in (y0, y1):
                if 0 <= py < height:
                    pixels[height - 1 - py][px] = (255, 255, 255)
        for py in range(y0, min(y1 + 1, height)):
            for px in (x0, x1):
                if 0 <= px < width:
                    pixels[height - 1 - py][px] = (255, 255, 255)
    write_png(out_path, width, height, pixels,
                     f"global route guide use, {TILE_UM} um tiles, 0 to 60% of tracks, from {os.path.basename(guide_path)}")
    print(f"congestion_map: wrote {out_path}")


if __name__ == "__main__":
    main()
