"""Draw a routed DEF with its standard cells coloured by unit, for the README and run records.

usage: python3 picture_units.py DEF PNG [--title TEXT] [--width PIXELS]
"""
import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter

import numpy as np
import klayout.db as db

# units by instance-name prefix, the first match wins
UNITS = [
    ("fabric interface", "#1f77b4", ["u_fabric.", "u_in_fifo.", "u_out_fifo.", "u_req_fifo.", "u_fab_reset_sync."]),
    ("mapper and tables", "#ff7f0e", ["u_decoder.u_parser.", "u_decoder.u_config.", "u_decoder.u_scheduler.",
                                      "u_decoder.u_init."]),
    ("rotates and write path", "#d62728", ["u_decoder.u_core.u_lanes.u_forward.", "u_decoder.u_core.u_write_path."]),
    ("lane array", "#2ca02c", ["u_decoder.u_core.u_lanes."]),
    ("check-node state and edge signs", "#9467bd", ["u_decoder.u_core.u_check_state.", "u_decoder.u_core.u_edge_sign."]),
    ("sequencer", "#8c564b", ["u_decoder.u_core.u_sequencer."]),
    ("syndrome", "#e377c2", ["u_decoder.u_core.u_syndrome."]),
    ("finish pass", "#17becf", ["u_decoder.u_finish."]),
]
OTHER = ("clock tree, repair buffers, taps, other", "#b4b4b4")

# macros by instance name
ROLES = [
    ("u_bins0.u_ram", "read bins 0"),
    ("u_bins1.u_ram", "read bins 1"),
    ("u_app_bank0.u_ram", "APP bank 0"),
    ("u_app_bank1.u_ram", "APP bank 1"),
    ("u_layer_buf0.u_ram", "layer buffer 0"),
    ("u_layer_buf1.u_ram", "layer buffer 1"),
    ("u_cns_ram.u_ram", "check-node RAM"),
    ("u_sign_ram.u_ram", "sign RAM"),
    ("u_dec_ram.u_ram", "decoded data"),
]

PIN_SIDES = [
    ("s_axis_", "input stream", "#1f4e9c"),
    ("m_axis_", "output stream", "#7a2a8a"),
    ("sr_", "soft-read request", "#b0500f"),
    ("", "clocks, resets, scan", "#333333"),
]

# Cells without a hierarchical name (synthesized logic, remapped gates) take the unit that most
# of their neighbours on small nets have. Repair buffers and the clock tree stay grey.
INFERRED = re.compile(r"^(_\d+_|remap\d+)$")
NEIGHBOUR_FANOUT = 24
ROUNDS = 12

FILL = re.compile(r"^(FILLER|DECAP)")


def hex_colour(text):
    return np.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def fail(text):
    print(f"FAIL picture: {text}")
    sys.exit(1)


def read_sizes(lef_dir):
    sizes = {}
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += ["fakeram7_256x256.lef", "fakeram7_64x256.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]
    for name in names:
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[master] = (float(width), float(height))
    return sizes


def read_def(path):
    design = {"cells": [], "pins": [], "blockages": [], "nets": []}
    section = None
    net = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if net is None and not line.startswith("    - "):
                    if line.startswith("END NETS"):
                        section = None
                    continue
                if line.startswith("    - "):
                    net = []
                    design["nets"].append(net)
                    body = line[6:].split(None, 1)[1] if len(line.split()) > 2 else ""
                else:
                    body = line
                head = body.split("+", 1)[0]
                net.extend(name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head))
                if "+" in body or body.rstrip().endswith(";"):
                    net = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["cells"].append((name.replace("\\", ""), master, int(x), int(y), orient))
                continue
            if section == "PINS":
                if stripped.startswith("END PINS"):
                    section = None
                elif stripped.startswith("- "):
                    pin = {"name": stripped.split()[1], "special": "+ SPECIAL" in stripped or "USE POWER" in stripped
                           or "USE GROUND" in stripped}
                    design["pins"].append(pin)
                else:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    if match and pin is not None:
                        pin.setdefault("at", (int(match.group(1)), int(match.group(2))))
                continue
            if section == "BLOCKAGES":
                if stripped.startswith("END BLOCKAGES"):
                    section = None
                match = re.match(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    design["blockages"].append(tuple(int(value) for value in match.groups()))
                continue
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
    return design


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255.0)
        self.width = width
        self.height = height
        self.font = db.TextGenerator.default_generator()

    def blend(self, rows, columns, colour, alpha):
        alpha = np.asarray(alpha, dtype=float)[..., None]
        self.pixels[rows, columns] = self.pixels[rows, columns] * (1 - alpha) + colour * alpha

    def box(self, x0, y0, x1, y1, colour, alpha=1.0):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width), min(y1, self.height)
        if x1 > x0 and y1 > y0:
            self.blend(slice(y0, y1), slice(x0, x1), hex_colour(colour), alpha)

    def frame(self, x0, y0, x1, y1, colour, line=1, dash=0):
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        if not dash:
            self.box(x0, y0, x1, y0 + line, colour)
            self.box(x0, y1 - line, x1, y1, colour)
            self.box(x0, y0, x0 + line, y1, colour)
            self.box(x1 - line, y0, x1, y1, colour)
            return
        for start in np.arange(x0, x1, 2 * dash):
            self.box(start, y0, min(start + dash, x1), y0 + line, colour)
            self.box(start, y1 - line, min(start + dash, x1), y1, colour)
        for start in np.arange(y0, y1, 2 * dash):
            self.box(x0, start, x0 + line, min(start + dash, y1), colour)
            self.box(x1 - line, start, x1, min(start + dash, y1), colour)

    def text_size(self, text, height):
        box = self.font.text(text, 0.01, 1.0).bbox()
        return box.width() * height / 70.0, height

    def text(self, x, y, text, height, colour="#000000", anchor="left", vertical=False):
        # glyphs come in 1/16 pixel units and are rasterized to coverage, so the text is smoothed
        region = self.font.text(text, 0.01, height * 16 * 0.01 / 0.7)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        width, tall = box.width() / 16.0, box.height() / 16.0
        left = x - width / 2 if anchor == "center" else (x - width if anchor == "right" else x)
        top = y - tall / 2
        columns, rows = int(np.ceil(width)) + 1, int(np.ceil(tall)) + 1
        origin = db.Point(box.left - int(round((left - int(left)) * 16)), box.bottom)
        coverage = np.array(region.rasterize(origin, db.Vector(16, 16), columns, rows), dtype=float) / 256.0
        coverage = np.clip(coverage[::-1], 0, 1)
        row0, column0 = int(round(top)), int(left)
        row1, column1 = min(row0 + rows, self.height), min(column0 + columns, self.width)
        if row1 <= row0 or column1 <= column0:
            return
        self.blend(slice(row0, row1), slice(column0, column1), hex_colour(colour),
                   coverage[:row1 - row0, :column1 - column0])

    def write_png(self, path):
        data = np.clip(np.round(self.pixels), 0, 255).astype(np.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in data)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef_dir)
        design = read_def(args.def_file)
    except OSError as error:
        fail(str(error))
    if "die" not in design or "dbu" not in design:
        fail(f"{args.def_file} has no die area or units")

    # cells and macros
    dbu = design["dbu"]
    cells = []
    macros = []
    for name, master, x, y, orient in design["cells"]:
        if FILL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master.startswith("fakeram"):
            macros.append((name, master, box))
        else:
            cells.append((name, master, box))
    if not cells or not macros:
        fail(f"{args.def_file} holds {len(cells)} cells and {len(macros)} macros")

    # units by name, then by neighbours
    index = {name: number for number, (name, _, _) in enumerate(cells)}
    units = np.array([unit_of(name) for name, _, _ in cells])
    open_cells = np.array([bool(INFERRED.match(name)) for name, _, _ in cells])
    named = int((units >= 0).sum())
    neighbours = [[] for _ in cells]
    for net in design["nets"]:
        members = [index[name] for name in net if name in index]
        if 2 <= len(members) <= NEIGHBOUR_FANOUT:
            for member in members:
                if open_cells[member]:
                    neighbours[member].extend(other for other in members if other != member)
    for _ in range(ROUNDS):
        changed = 0
        snapshot = units.copy()
        for number in np.nonzero(open_cells & (units < 0))[0]:
            votes = Counter(snapshot[other] for other in neighbours[number] if snapshot[other] >= 0)
            if votes:
                units[number] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    inferred = int((units >= 0).sum()) - named

    # geometry
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    margin = 34
    scale = (args.width - 2 * margin) / (die_x1 - die_x0)
    plot_top = 44
    plot_height = int(round((die_y1 - die_y0) * scale))
    legend_top = plot_top + plot_height + 46
    canvas = Canvas(args.width, legend_top + 140)

    def to_x(x):
        return margin + (x - die_x0) * scale

    def to_y(y):
        return plot_top + (die_y1 - y) * scale

    # cell area per pixel and unit, from each cell's exact overlap with the pixel grid
    boxes = np.array([box for _, _, box in cells])
    left, right = to_x(boxes[:, 0]), to_x(boxes[:, 2])
    top, bottom = to_y(boxes[:, 3]), to_y(boxes[:, 1])
    layers = len(UNITS) + 1
    area = np.zeros((layers, canvas.height, canvas.width))
    layer = np.where(units >= 0, units, len(UNITS))
    for dx in range(int(np.ceil((right - left).max())) + 2):
        column = np.floor(left).astype(int) + dx
        overlap_x = np.clip(np.minimum(right, column + 1) - np.maximum(left, column), 0, None)
        for dy in range(int(np.ceil((bottom - top).max())) + 2):
            row = np.floor(top).astype(int) + dy
            overlap_y = np.clip(np.minimum(bottom, row + 1) - np.maximum(top, row), 0, None)
            weight = overlap_x * overlap_y
            keep = weight > 0
            np.add.at(area, (layer[keep], row[keep], column[keep]), weight[keep])
    # smooth over a pixel, so that single rows and gaps between cells do not show as stripes
    padded = np.pad(area, ((0, 0), (1, 1), (1, 1)))
    area = sum(padded[:, 1 + dy:1 + dy + canvas.height, 1 + dx:1 + dx + canvas.width] * weight
               for dy, dx, weight in [(0, 0, 0.4), (-1, 0, 0.15), (1, 0, 0.15), (0, -1, 0.15), (0, 1, 0.15)])
    colours = np.array([hex_colour(colour) for _, colour, _ in UNITS] + [hex_colour(OTHER[1])])
    total = area.sum(axis=0)
    mixed = np.einsum("lhw,lc->hwc", area, colours) / np.maximum(total, 1e-9)[..., None]
    # fill rises with density, so dense rows read as solid and channels with room show lighter
    alpha = np.clip(total * 1.35, 0, 1)[..., None]
    canvas.pixels = canvas.pixels * (1 - alpha) + mixed * alpha

    # die, core and keep-out
    canvas.frame(to_x(die_x0), to_y(die_y1), to_x(die_x1), to_y(die_y0), "#000000", 2)
    for x0, y0, x1, y1 in design["blockages"]:
        bx0, by0, bx1, by1 = to_x(x0 / dbu), to_y(y1 / dbu), to_x(x1 / dbu), to_y(y0 / dbu)
        for offset in range(0, int(bx1 - bx0 + by1 - by0), 8):
            for step in range(int(min(offset, by1 - by0))):
                column, row = bx0 + offset - step, by0 + step
                if bx0 <= column < bx1:
                    canvas.box(column, row, column + 1, row + 1, "#c0392b", 0.6)
        canvas.frame(bx0, by0, bx1, by1, "#c0392b", 2, dash=5)
        canvas.text((bx0 + bx1) / 2, (by0 + by1) / 2, "keep-out", 10, "#7b1d14", "center")

    # macros
    for name, master, (x0, y0, x1, y1) in macros:
        role = next((label for ending, label in ROLES if name.endswith(ending)), name)
        bx0, by0, bx1, by1 = to_x(x0), to_y(y1), to_x(x1), to_y(y0)
        canvas.box(bx0, by0, bx1, by1, "#f3efe0")
        canvas.frame(bx0, by0, bx1, by1, "#3a3a3a", 2)
        width, _ = canvas.text_size(role, 12)
        vertical = width > (bx1 - bx0) - 8
        canvas.text((bx0 + bx1) / 2, (by0 + by1) / 2, role, 12, "#000000", "center", vertical)
        size_text = master.replace("fakeram7_", "").replace("fakeram_", "")
        if vertical:
            canvas.text((bx0 + bx1) / 2 + 14, (by0 + by1) / 2, size_text, 9, "#555555", "center", True)
        else:
            canvas.text((bx0 + bx1) / 2, (by0 + by1) / 2 + 16, size_text, 9, "#555555", "center")

    # pins by side
    counts = Counter()
    for pin in design["pins"]:
        if pin["special"] or "at" not in pin:
            continue
        x, y = pin["at"][0] / dbu, pin["at"][1] / dbu
        _, label, colour = next(side for side in PIN_SIDES if pin["name"].startswith(side[0]))
        px, py = to_x(x), to_y(y)
        if abs(x - die_x0) < 1:
            canvas.box(px - 9, py - 0.5, px - 2, py + 1, colour)
            counts[("west", label, colour)] += 1
        elif abs(x - die_x1) < 1:
            canvas.box(px + 2, py - 0.5, px + 9, py + 1, colour)
            counts[("east", label, colour)] += 1
        elif abs(y - die_y0) < 1:
            canvas.box(px - 0.5, py + 2, px + 1, py + 9, colour)
            counts[("south", label, colour)] += 1
        else:
            canvas.box(px - 0.5, py - 9, px + 1, py - 2, colour)
            counts[("north", label, colour)] += 1
    sides = {}
    for (side, label, colour), count in counts.items():
        sides.setdefault(side, []).append((label, colour, count))
    plot_middle = plot_top + plot_height / 2
    for side, entries in sides.items():
        text = ", ".join(f"{label} ({count})" for label, _, count in entries)
        colour = entries[0][1] if len(entries) == 1 else "#333333"
        if side == "west":
            canvas.text(margin - 20, plot_middle, "west pins: " + text, 11, colour, "center", True)
        elif side == "east":
            canvas.text(args.width - margin + 20, plot_middle, "east pins: " + text, 11, colour, "center", True)
        elif side == "south":
            canvas.text(args.width / 2, plot_top + plot_height + 20, "south pins: " + text, 11, colour, "center")
        else:
            canvas.text(args.width / 2, plot_top - 14, "north pins: " + text, 11, colour, "center")

    # title and legend
    title = args.title or os.path.basename(args.def_file)
    canvas.text(margin, 14, f"{title}, die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um", 14, "#000000")
    tally = Counter(int(unit) for unit in layer)
    entries = [(name, colour, tally[number]) for number, (name, colour, _) in enumerate(UNITS)]
    entries.append((OTHER[0], OTHER[1], tally[len(UNITS)]))
    column_width = (args.width - 2 * margin) / 2
    for number, (name, colour, count) in enumerate(entries):
        x = margin + (number % 2) * column_width
        y = legend_top + (number // 2) * 20
        canvas.box(x, y - 7, x + 16, y + 7, colour)
        canvas.text(x + 24, y, f"{name} ({count:,} cells)", 11, "#000000")
    canvas.text(margin, legend_top + 104, f"{named:,} cells coloured by instance name, {inferred:,} unnamed logic cells "
                f"by the unit of their neighbours", 10, "#444444")
    canvas.text(margin, legend_top + 120, "signal routing and supplies not drawn", 10, "#444444")

    canvas.write_png(args.png_file)
    print(f"picture {args.png_file}: {len(cells):,} cells, {named:,} by name, {inferred:,} by neighbours, "
          f"{tally[len(UNITS)]:,} grey, {len(macros)} macros")
    for name, _, count in entries:
        print(f"  {name}: {count:,}")


if __name__ == "__main__":
    main()
