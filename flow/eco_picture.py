#!/usr/bin/env python3
# Picture of the used spares and their new routes

import csv
import glob
import os
import re
import sys

import klayout.db as db

from spare_picture import write_png

WIDTH = 1000
STRIP = 200
MARGIN_UM = 4.0
TEXT_PX = 11
OUTSIDE = (70, 70, 70)
DIE = (255, 255, 255)
CORE = (243, 243, 232)
MACRO = (160, 160, 160)
REGISTER = (196, 218, 244)
SPARE = (60, 60, 60)
USED = (235, 0, 190)
INK = (0, 0, 0)
VIA = (30, 30, 30)
LAYER_COLOURS = {
    "M1": (40, 90, 230), "M2": (220, 40, 40), "M3": (0, 150, 60), "M4": (250, 140, 0), "M5": (130, 60, 200),
    "M6": (140, 90, 40), "M7": (0, 170, 190), "M8": (120, 120, 0), "M9": (90, 90, 160),
}


def fail(message):
    print(f"eco_picture: FAIL {message}")
    sys.exit(1)


def read_lefs(lef_dir):
    sizes = {}
    widths = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, layer = words[1], None
                elif words[:1] == ["LAYER"] and macro is None and len(words) == 2:
                    layer = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif layer and words[:1] == ["WIDTH"]:
                    widths.setdefault(layer, float(words[1]))
    return sizes, widths


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section, re.M):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    return units, die, rows, components, nets


def net_records(nets, wanted):
    records = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s", nets, re.M):
        name = match.group(1).replace("\\", "")
        if name in wanted:
            end = nets.index(";\n", match.end())
            records[name] = nets[match.end():end]
    return records


def parse_routes(name, record, units, widths):
    wires = []
    vias = []
    if "+ ROUTED" not in record:
        fail(f"net {name} has no routing")
    tokens = ["NEW"] + record.split("+ ROUTED", 1)[1].replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    point = None
    index = 0

    def number(token, previous):
        return previous if token == "*" else int(token) / units

    # Walk the points, vias and patches of each routing statement
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            tokens[index + 1] = "NEW"
            index += 1
        elif token == "NEW":
            layer, point = tokens[index + 1], None
            if layer not in widths:
                fail(f"net {name} uses layer {layer}, which the LEF does not define")
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            if token == "VIRTUAL":
                point = None
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) / units for value in tokens[index + 2:index + 6])
            wires.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = number(values[0], point[0] if point else None)
            y = number(values[1], point[1] if point else None)
            half = widths[layer] / 2
            extension = int(values[2]) / units if len(values) > 2 else half
            if point:
                x1, x2 = sorted((point[0], x))
                y1, y2 = sorted((point[1], y))
                grow_x = extension if y1 == y2 else half
                grow_y = extension if x1 == x2 else half
                wires.append((layer, x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y))
            point = (x, y)
            index = close + 1
        elif re.match(r"^[A-Za-z_][\w]*$", token) and point:
            vias.append(point)
            index += 1
        else:
            fail(f"net {name}: cannot read the routing at '{' '.join(tokens[index:index + 4])}'")
    if not wires:
        fail(f"net {name} has no wires")
    return wires, vias


class Canvas:
    def __init__(self, width, height, x0, y0, scale, background):
        self.width = width
        self.height = height
        self.x0 = x0
        self.y0 = y0
        self.scale = scale
        self.pixels = [[background] * width for _ in range(height)]
        self.glyphs = db.TextGenerator.default_generator()

    def to_pixel(self, x, y):
        return (x - self.x0) * self.scale, (y - self.y0) * self.scale

    def fill(self, left, bottom, right, top, rgb):
        # Pixel box with its origin at the lower left of the layout area
        left, right = max(0, int(left)), min(self.width, int(right))
        for row in range(max(0, int(bottom)), min(self.height, int(top))):
            if right > left:
                self.pixels[self.height - 1 - row][left:right] = [rgb] * (right - left)

    def box(self, x1, y1, x2, y2, rgb, least=1):
        # Layout box in um, kept at least a few pixels wide
        left, bottom = self.to_pixel(x1, y1)
        right, top = self.to_pixel(x2, y2)
        grow_x = max(0, least - (right - left)) / 2
        grow_y = max(0, least - (top - bottom)) / 2
        self.fill(round(left - grow_x), round(bottom - grow_y), round(right + grow_x), round(top + grow_y), rgb)

    def frame(self, left, bottom, right, top, rgb, thickness=1):
        self.fill(left, bottom, right, bottom + thickness, rgb)
        self.fill(left, top - thickness, right, top, rgb)
        self.fill(left, bottom, left + thickness, top, rgb)
        self.fill(right - thickness, bottom, right, top, rgb)

    def line(self, start, end, rgb):
        steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1]))) + 1
        for step in range(steps + 1):
            column = round(start[0] + (end[0] - start[0]) * step / steps)
            row = round(start[1] + (end[1] - start[1]) * step / steps)
            if 0 <= column < self.width and 0 <= row < self.height:
                self.pixels[self.height - 1 - row][column] = rgb

    def text(self, string, left, bottom, rgb, size=TEXT_PX):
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
                x, y = int(left) + column, int(bottom) + row
                if weight > 0.05 and 0 <= x < self.width and 0 <= y < self.height:
                    old = self.pixels[self.height - 1 - y][x]
                    self.pixels[self.height - 1 - y][x] = tuple(round(o + (n - o) * weight) for o, n in zip(old, rgb))
        return bounds.width() / steps

    def text_width(self, string, size=TEXT_PX):
        return self.glyphs.text(string, self.glyphs.dheight() / (size * 8)).bbox().width() / 8


def draw_floor(canvas, die, rows, components, sizes, register_dots=False):
    # Shade outside the die, then the core rows, macros and the register block
    canvas.fill(0, 0, canvas.width, canvas.height, OUTSIDE)
    for y_row in range(canvas.height):
        y = canvas.y0 + (y_row + 0.5) / canvas.scale
        crossings = sorted(x1 + (y - y1) * (x2 - x1) / (y2 - y1)
                           for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]) if (y1 <= y) != (y2 <= y))
        for enter, leave in zip(crossings[::2], crossings[1::2]):
            left, _ = canvas.to_pixel(enter, y)
            right, _ = canvas.to_pixel(leave, y)
            canvas.fill(round(left), y_row, round(right), y_row + 1, DIE)
    for x, y, length in rows:
        canvas.box(x, y, x + length, y + 0.27, CORE)
    for name, (master, x, y) in components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            canvas.box(x, y, x + width, y + height, MACRO)
    for name, (master, x, y) in components.items():
        if name.startswith("u_csr."):
            width, height = sizes[master]
            canvas.box(x, y, x + width, y + height, REGISTER, least=2 if register_dots else 1)

    # Outline the die
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        canvas.box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), INK, least=2)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco_picture.py NEW.def LEF_DIR USED_SPARES.csv ROUTED_NETS.txt OUT.png")
    def_path, lef_dir, used_path, nets_path, out_path = sys.argv[1:]

    # Read the inputs
    sizes, widths = read_lefs(lef_dir)
    print(f"eco_picture: reading {def_path}", flush=True)
    units, die, rows, components, nets = read_def(def_path)
    with open(used_path) as handle:
        used = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not used or not {"name", "counter"} <= set(used[0]):
        fail(f"{used_path} needs the columns name and counter, and a line for each used spare")
    for row in used:
        if row["name"] not in components:
            fail(f"spare {row['name']} is not in {def_path}")
    spares = [{"name": name} for name in components if name.startswith("spare_")]
    with open(nets_path) as handle:
        wanted = [line.strip().replace("\\", "") for line in handle if line.strip() and not line.startswith("#")]
    if not wanted:
        fail(f"{nets_path} names no net")
    records = net_records(nets, set(wanted))
    missing = [name for name in wanted if name not in records]
    if missing:
        fail(f"nets not in {def_path}: {', '.join(missing)}")
    del nets
    wires, vias = [], []
    for name in wanted:
        net_wires, net_vias = parse_routes(name, records[name], units, widths)
        wires += net_wires
        vias += net_vias
    print(f"eco_picture: {len(used)} used spares of {len(spares)}, {len(wanted)} nets with "
          f"{len(wires)} wires and {len(vias)} vias", flush=True)

    # Frame the nets and used spares, neither too tall nor too wide
    def footprint(name):
        master, x, y = components[name]
        return x, y, x + sizes[master][0], y + sizes[master][1]

    boxes = [wire[1:] for wire in wires] + [footprint(row["name"]) for row in used]
    left = min(box[0] for box in boxes) - MARGIN_UM
    bottom = min(box[1] for box in boxes) - MARGIN_UM
    right = max(box[2] for box in boxes) + MARGIN_UM
    top = max(box[3] for box in boxes) + MARGIN_UM
    grow_x = max(0.0, (top - bottom) / 1.3 - (right - left)) / 2
    grow_y = max(0.0, (right - left) * 0.6 - (top - bottom)) / 2
    left, right, bottom, top = left - grow_x, right + grow_x, bottom - grow_y, top + grow_y
    scale = WIDTH / (right - left)
    view_height = int((top - bottom) * scale)
    canvas = Canvas(WIDTH, view_height + STRIP, left, bottom - STRIP / scale, scale, DIE)

    # Draw the floor, spares, wires and vias
    draw_floor(canvas, die, rows, components, sizes)
    for row in spares:
        x1, y1, x2, y2 = footprint(row["name"])
        canvas.box((x1 + x2) / 2, (y1 + y2) / 2, (x1 + x2) / 2, (y1 + y2) / 2, SPARE, least=4)
    layers = sorted({wire[0] for wire in wires}, key=lambda layer: (len(layer), layer))
    for layer in layers:
        for _, x1, y1, x2, y2 in (wire for wire in wires if wire[0] == layer):
            canvas.box(x1, y1, x2, y2, LAYER_COLOURS.get(layer, INK), least=3)
    for x, y in vias:
        canvas.box(x - 0.018, y - 0.018, x + 0.018, y + 0.018, VIA, least=5)

    # Highlight and label the used spares
    # The labels stand in a column beside the used spares, so that a close cluster stays readable.
    marks = []
    for row in sorted(used, key=lambda row: -components[row["name"]][2]):
        x1, y1, x2, y2 = footprint(row["name"])
        canvas.box(x1, y1, x2, y2, USED, least=8)
        pixel_left, pixel_bottom = canvas.to_pixel(x1, y1)
        pixel_right, pixel_top = canvas.to_pixel(x2, y2)
        canvas.frame(int(pixel_left) - 1, int(pixel_bottom) - 1, int(pixel_right) + 2, int(pixel_top) + 2, INK)
        marks.append((row, pixel_left, pixel_right, (pixel_bottom + pixel_top) / 2))
    labels = [f"{row['name']}: {row['counter']}" for row, *_ in marks]
    label_width = max(canvas.text_width(label) for label in labels) + 6
    column = max(mark[2] for mark in marks) + 40
    if column + label_width > WIDTH:
        column = min(mark[1] for mark in marks) - 40 - label_width
    level = view_height + STRIP
    for label, (row, pixel_left, pixel_right, middle) in zip(labels, marks):
        level = max(STRIP + 12, min(middle, level - TEXT_PX - 10))
        canvas.fill(column - 4, level - TEXT_PX / 2 - 4, column + label_width, level + TEXT_PX / 2 + 5, DIE)
        canvas.frame(int(column) - 4, int(level - TEXT_PX / 2) - 4, int(column + label_width), int(level + TEXT_PX / 2) + 5, USED)
        canvas.text(label, column, level - TEXT_PX / 2, INK)
        anchor = pixel_right + 1 if column > pixel_right else pixel_left - 1
        canvas.line((anchor, middle), (column - 4 if column > pixel_right else column + label_width, level), INK)

    # Fill the strip with an overview, the legend and a scale bar
    canvas.fill(0, 0, WIDTH, STRIP, DIE)
    canvas.fill(0, STRIP - 2, WIDTH, STRIP, INK)
    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)
    overview_scale = (STRIP - 20) / max(die_width, die_height)
    overview = Canvas(int(die_width * overview_scale) + 1, int(die_height * overview_scale) + 1, 0, 0, overview_scale, DIE)
    draw_floor(overview, die, rows, components, sizes, register_dots=True)
    window = [round(value * overview_scale) for value in (left, bottom, right, top)]
    overview.frame(window[0] - 2, window[1] - 2, window[2] + 3, window[3] + 3, USED, thickness=2)
    for row_index, line in enumerate(overview.pixels):
        canvas.pixels[view_height + 10 + row_index][10:10 + overview.width] = line

    entries = [(LAYER_COLOURS.get(layer, INK), f"{layer} wire") for layer in layers]
    entries += [(VIA, "via"), (USED, "used spare"), (SPARE, "spare cell"), (REGISTER, "u_csr cell"),
                (MACRO, "macro"), (CORE, "core rows"), (OUTSIDE, "outside the die")]
    first_column = overview.width + 40
    for index, (rgb, label) in enumerate(entries):
        x = first_column + (index // 7) * 170
        y = STRIP - 30 - (index % 7) * 24
        canvas.fill(x, y, x + 24, y + 14, rgb)
        canvas.frame(x, y, x + 24, y + 14, INK)
        canvas.text(label, x + 34, y + 1, INK)

    bar = next(length for length in (0.5, 1, 2, 5, 10, 20, 50, 100) if length * scale >= 120)
    bar_left = WIDTH - 40 - bar * scale
    canvas.fill(bar_left, 60, bar_left + bar * scale, 66, INK)
    canvas.fill(bar_left, 54, bar_left + 2, 72, INK)
    canvas.fill(bar_left + bar * scale - 2, 54, bar_left + bar * scale, 72, INK)
    canvas.text(f"{bar:g} um", bar_left + bar * scale / 2 - canvas.text_width(f"{bar:g} um") / 2, 80, INK)
    canvas.text(f"{left:.1f} to {right:.1f} um by {bottom:.1f} to {top:.1f} um", bar_left - 120, 28, INK, size=9)

    note = (f"Generated by flow/eco_picture.py from {os.path.basename(def_path)}, {os.path.basename(used_path)} "
            f"and {os.path.basename(nets_path)}: used spares magenta, rerouted wires by layer, u_csr cells light blue")
    write_png(out_path, canvas.width, canvas.height, canvas.pixels, note)
    print(f"eco_picture: {len(used)} used spares and {len(wanted)} nets drawn into {out_path}, "
          f"{canvas.width} x {canvas.height} pixels, {scale:.1f} pixels per um")


if __name__ == "__main__":
    main()
