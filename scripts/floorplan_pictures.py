#!/usr/bin/env python3
"""Rasters and drawings of the floorplan pictures, which ImageMagick puts together."""

import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy as np

# colour scale, low to high
STOPS = [
    (0.00, (48, 18, 130)),
    (0.25, (40, 110, 230)),
    (0.45, (30, 190, 190)),
    (0.60, (90, 210, 80)),
    (0.75, (240, 220, 40)),
    (0.90, (245, 120, 30)),
    (1.00, (200, 20, 20)),
]
OVER_COLOUR = (255, 60, 255)
FONT = "DejaVu-Sans"

ROLE_LABELS = {
    "node_bank": ("node bank {}", "node\nbank {}"),
    "ray_store": ("ray store, lane {}", "ray store,\nlane {}"),
    "stack": ("stack bank {}", "stack\nbank {}"),
}

PIN_GROUPS = [
    ("clk, rst_n", r"^(clk|rst_n)$", "#ffffff"),
    ("disp_*", r"^disp_", "#ff9f40"),
    ("res_*", r"^res_", "#ffe040"),
    ("scan_*", r"^scan_", "#ff60ff"),
    ("leaf_*", r"^leaf_", "#40e0ff"),
    ("hit_*", r"^hit_", "#60ff80"),
]


def colour_scale(values):
    """RGB of each value in 0..1; values above 1 get the overflow colour, NaN grey."""
    values = np.asarray(values, dtype=float)
    rgb = np.zeros(values.shape + (3,))
    positions = [stop[0] for stop in STOPS]
    clipped = np.clip(np.nan_to_num(values), 0.0, 1.0)
    for channel in range(3):
        rgb[..., channel] = np.interp(clipped, positions, [stop[1][channel] for stop in STOPS])
    rgb[values > 1.0] = OVER_COLOUR
    rgb[np.isnan(values)] = (90, 90, 90)
    return rgb.astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def png_size(path):
    data = Path(path).read_bytes()[16:24]
    return struct.unpack(">II", data)


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def read_plan(path):
    plan = {"macros": [], "pins": [], "cells": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "source":
            plan["source"] = words[1]
        elif words[0] == "die":
            plan["die"] = (float(words[1]), float(words[2]))
        elif words[0] == "picture":
            plan["width"] = int(words[1])
            plan["area"] = tuple(float(word) for word in words[2:6])
        elif words[0] == "macro":
            group, index, name = words[1], int(words[2]), words[3]
            box = tuple(float(word) for word in words[4:8])
            plan["macros"].append({"group": group, "index": index, "name": name, "box": box})
        elif words[0] == "pin":
            plan["pins"].append((words[1], float(words[2]), float(words[3])))
        elif words[0] == "bin":
            plan["bin"] = float(words[1])
        elif words[0] == "cells":
            plan["cells"][(int(words[1]), int(words[2]))] = float(words[3])
    return plan


def read_usage(path):
    grid_x = grid_y = None
    layers = []
    blocked = {}
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "source":
            source = words[1]
        elif words[0] == "die":
            dbu = float(words[5])
        elif words[0] == "grid_x":
            grid_x = np.array([int(word) for word in words[1:]]) / dbu
        elif words[0] == "grid_y":
            grid_y = np.array([int(word) for word in words[1:]]) / dbu
        elif words[0] == "layers":
            layers = list(zip(words[1::2], words[2::2]))
        elif words[0] == "macro":
            blocked[words[1]] = (tuple(int(word) / dbu for word in words[3:7]), set(words[7:]))
        else:
            rows.append([int(word) for word in words])
    table = np.array(rows)
    columns, lines = len(grid_x), len(grid_y)
    capacity = np.zeros((len(layers), lines, columns))
    usage = np.zeros((len(layers), lines, columns))
    for number in range(len(layers)):
        capacity[number, table[:, 1], table[:, 0]] = table[:, 2 + 2 * number]
        usage[number, table[:, 1], table[:, 0]] = table[:, 3 + 2 * number]
    return source, grid_x, grid_y, layers, blocked, capacity, usage


def read_overflow(path):
    """Gcell edges over the reserved capacity, as (direction, x0, y0, x1, y1) in um."""
    text = Path(path).read_text()
    pattern = re.compile(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         re.S)
    return [(kind.lower(),) + tuple(float(value) for value in box)
            for kind, *box in pattern.findall(text)]


class Mapping:
    """Microns to pixels: x0, y1 is the upper left corner, scale pixels per um."""

    def __init__(self, left, top, x0, y1, scale):
        self.left, self.top, self.x0, self.y1, self.scale = left, top, x0, y1, scale

    def point(self, x, y):
        return self.left + (x - self.x0) * self.scale, self.top + (self.y1 - y) * self.scale

    def box(self, box):
        ax, ay = self.point(box[0], box[3])
        bx, by = self.point(box[2], box[1])
        return ax, ay, bx, by


def macro_shapes(macros, mapping, font_size):
    lines = [f"font {quote(FONT)}", "stroke-width 2"]
    for macro in macros:
        ax, ay, bx, by = mapping.box(macro["box"])
        wide, narrow = ROLE_LABELS[macro["group"]]
        label = (wide if bx - ax > 9 * font_size else narrow).format(macro["index"])
        lines += ["stroke '#ffffff'", "fill '#404040'",
                  f"rectangle {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}",
                  "stroke none", "fill '#ffffff'", f"font-size {font_size}"]
        label_lines = label.split("\n")
        middle_x, middle_y = (ax + bx) / 2, (ay + by) / 2
        lines.append("text-anchor middle")
        for number, text in enumerate(label_lines):
            y = middle_y + (number - (len(label_lines) - 1) / 2) * font_size * 1.2 + font_size * 0.35
            lines.append(f"text {middle_x:.1f},{y:.1f} {quote(text)}")
        lines.append("text-anchor start")
    return lines


def colour_bar(left, top, width, height, ticks, label, over_label):
    lines = ["stroke none"]
    steps = 100
    for step in range(steps):
        r, g, b = colour_scale([step / (steps - 1)])[0]
        x = left + width * step / steps
        lines += [f"fill 'rgb({r},{g},{b})'",
                  f"rectangle {x:.1f},{top} {x + width / steps + 0.5:.1f},{top + height}"]
    lines += ["fill '#ffffff'", "font-size 13"]
    for value, text in ticks:
        x = left + width * value
        lines.append(f"text {x - len(text) * 3.6:.1f},{top + height + 16} {quote(text)}")
    lines.append(f"text {left},{top - 6} {quote(label)}")
    if over_label:
        r, g, b = OVER_COLOUR
        lines += [f"fill 'rgb({r},{g},{b})'", f"rectangle {left + width + 12},{top} {left + width + 32},{top + height}",
                  "fill '#ffffff'", f"text {left + width + 38},{top + height - 2} {quote(over_label)}"]
    return lines


def placement(plan, cells_png, out_dir):
    width, height = png_size(cells_png)
    area = plan["area"]
    scale = width / (area[2] - area[0])
    mapping = Mapping(0, 0, area[0], area[3], scale)
    caption_height = 96
    canvas = np.full((height + caption_height, width, 3), 255, dtype=np.uint8)

    # density by bin, over the die only
    bin_size = plan["bin"]
    columns = int(np.ceil(plan["die"][0] / bin_size))
    rows = int(np.ceil(plan["die"][1] / bin_size))
    density = np.zeros((rows, columns))
    for (column, row), cell_area in plan["cells"].items():
        if column < columns and row < rows:
            density[row, column] = cell_area / (bin_size * bin_size)
    xs = area[0] + (np.arange(width) + 0.5) / scale
    ys = area[3] - (np.arange(height) + 0.5) / scale
    inside_x = (xs >= 0) & (xs < plan["die"][0])
    inside_y = (ys >= 0) & (ys < plan["die"][1])
    column_of = np.clip((xs / bin_size).astype(int), 0, columns - 1)
    row_of = np.clip((ys / bin_size).astype(int), 0, rows - 1)
    die_rgb = colour_scale(np.minimum(density[row_of[:, None], column_of[None, :]], 1.0))
    mask = inside_y[:, None] & inside_x[None, :]
    canvas[:height][mask] = die_rgb[mask]
    canvas[height:] = (26, 26, 26)
    write_png(out_dir / "density.png", canvas)

    lines = ["viewbox 0 0 {} {}".format(width, height + caption_height)]
    lines += macro_shapes(plan["macros"], mapping, 14)

    # pins, by group, as ticks outside the die edge
    lines.append("stroke-width 2")
    die_x, die_y = plan["die"]
    tick = 5.0
    for name, x, y in plan["pins"]:
        colour = next((group[2] for group in PIN_GROUPS if re.search(group[1], name.split("[")[0])), "#c0c0c0")
        if x < die_x / 2:
            start, end = mapping.point(-tick, y), mapping.point(0, y)
        else:
            start, end = mapping.point(die_x, y), mapping.point(die_x + tick, y)
        lines += [f"stroke {quote(colour)}", f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}"]
    lines += ["stroke none", "fill '#ffffff'", "font-size 15"]
    for x, text in ((-tick - 2.0, "west pins"), (die_x + tick + 5.0, "east pins")):
        px, py = mapping.point(x, die_y / 2)
        lines += ["push graphic-context", f"translate {px:.1f},{py:.1f}", "rotate -90", "text-anchor middle",
                  f"text 0,0 {quote(text)}", "pop graphic-context"]

    # caption and legends
    top = height + 26
    lines += colour_bar(20, top, 360, 14, [(0, "0%"), (0.5, "50%"), (1.0, "100%")],
                        f"standard-cell area per {bin_size:g} um bin (fillers and taps left out)", "")
    x = 470
    lines += ["font-size 13", "fill '#ffffff'", f"text {x},{top - 6} 'pins'"]
    for label, pattern, colour in PIN_GROUPS:
        lines += [f"fill {quote(colour)}", f"rectangle {x},{top} {x + 16},{top + 14}",
                  "fill '#ffffff'", f"text {x + 22},{top + 12} {quote(label)}"]
        x += 40 + len(label) * 8
    lines += ["font-size 13", "fill '#c8c8c8'",
              f"text 20,{height + caption_height - 18} "
              + quote(f"{plan['source']}: cells coloured by the density around them; routing, fillers and taps "
                      "hidden (make floorplan-pictures)")]
    (out_dir / "placement.mvg").write_text("\n".join(lines) + "\n")


def congestion(plan, usage_file, overflow_file, out_dir, panel_width):
    source, grid_x, grid_y, layers, blocked, capacity, usage = read_usage(usage_file)
    die_x, die_y = plan["die"]
    step_x = grid_x[1] - grid_x[0]
    step_y = grid_y[1] - grid_y[0]
    centre_x = grid_x + step_x / 2
    centre_y = grid_y + step_y / 2

    # Layers that a macro blocks outright are left out of both sums over its gcells, so that over
    # an SRAM the figure is that of the layers the router could still use there.
    keep = np.ones_like(capacity, dtype=bool)
    for box, names in blocked.values():
        inside = ((grid_y[:, None] >= box[1]) & (grid_y[:, None] + step_y <= box[3])
                  & (grid_x[None, :] >= box[0]) & (grid_x[None, :] + step_x <= box[2]))
        for number, (name, direction) in enumerate(layers):
            if name in names:
                keep[number][inside] = False

    maps = {}
    pooled = {}
    summary = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        numbers = [number for number, (name, kind) in enumerate(layers) if kind == direction]
        total_capacity = sum(np.where(keep[n], capacity[n], 0) for n in numbers)
        total_usage = sum(np.where(keep[n], usage[n], 0) for n in numbers)
        with np.errstate(invalid="ignore", divide="ignore"):
            ratio = np.where(total_capacity > 0, total_usage / total_capacity, np.nan)
        maps[direction] = ratio

        # Track counts alternate from one gcell to the next, so the picture sums 2 x 2 gcells.
        rows, columns = ratio.shape
        pad = ((0, rows % 2), (0, columns % 2))
        pooled_capacity = np.pad(total_capacity, pad).reshape((rows + 1) // 2, 2, (columns + 1) // 2, 2).sum(axis=(1, 3))
        pooled_usage = np.pad(total_usage, pad).reshape((rows + 1) // 2, 2, (columns + 1) // 2, 2).sum(axis=(1, 3))
        with np.errstate(invalid="ignore", divide="ignore"):
            pooled[direction] = np.where(pooled_capacity > 0, pooled_usage / pooled_capacity, np.nan)
        over_layer = np.zeros(ratio.shape, dtype=bool)
        for n in numbers:
            over_layer |= usage[n] > capacity[n]
        valid = ratio[~np.isnan(ratio)]
        worst = np.unravel_index(np.nanargmax(ratio), ratio.shape)
        summary.append("{} ({}): mean {:.1f}%, {} gcells at 90% or more, {} over 100%, {} with a layer over "
                       "its capacity; worst {:.0f}% at ({:.1f}, {:.1f}) um".format(
                           direction.lower(), ", ".join(layers[n][0] for n in numbers), 100 * valid.mean(),
                           int((valid >= 0.9).sum()), int((valid > 1.0).sum()), int(over_layer.sum()),
                           100 * ratio[worst], centre_x[worst[1]], centre_y[worst[0]]))
        for n in numbers:
            layer_keep = keep[n] & (capacity[n] > 0)
            layer_ratio = usage[n][layer_keep] / capacity[n][layer_keep]
            summary.append("  {}: mean {:.1f}%, {} gcells over".format(
                layers[n][0], 100 * layer_ratio.mean(), int((usage[n] > capacity[n]).sum())))

    # The report and the saved grid must come from the same route: every edge that the report
    # gives as over its capacity lies on a gcell with a layer of that direction over capacity.
    overflow = read_overflow(overflow_file)
    for direction, x0, y0, x1, y1 in overflow:
        column = int(np.searchsorted(grid_x, (x0 + x1) / 2, side="right") - 1)
        row = int(np.searchsorted(grid_y, (y0 + y1) / 2, side="right") - 1)
        numbers = [n for n, (name, kind) in enumerate(layers) if kind == direction.upper()]
        if not any(usage[n, row, column] > capacity[n, row, column] for n in numbers):
            raise SystemExit(f"{overflow_file}: the {direction} edge at ({x0}, {y0}) um is within capacity "
                             f"in {source}, so the report belongs to another route")
    summary.append(f"overflow edges in the report: {len(overflow)} "
                   f"({sum(1 for edge in overflow if edge[0] == 'horizontal')} horizontal)")
    (out_dir / "congestion.txt").write_text("\n".join(summary) + "\n")

    margin, gap, title_height, caption_height = 24, 48, 44, 100
    scale = panel_width / die_x
    panel_height = int(round(die_y * scale))
    width = 2 * panel_width + gap + 2 * margin
    height = title_height + panel_height + caption_height
    canvas = np.full((height, width, 3), 26, dtype=np.uint8)
    xs = (np.arange(panel_width) + 0.5) / scale
    ys = die_y - (np.arange(panel_height) + 0.5) / scale
    column_of = np.clip(np.searchsorted(grid_x, xs, side="right") - 1, 0, len(grid_x) - 1)
    row_of = np.clip(np.searchsorted(grid_y, ys, side="right") - 1, 0, len(grid_y) - 1)
    lines = [f"viewbox 0 0 {width} {height}", f"font {quote(FONT)}"]
    for panel, (direction, title) in enumerate((("HORIZONTAL", "horizontal: M2, M4, M6"),
                                                 ("VERTICAL", "vertical: M3, M5, M7"))):
        left = margin + panel * (panel_width + gap)
        ratio = pooled[direction]
        canvas[title_height:title_height + panel_height, left:left + panel_width] = \
            colour_scale(ratio[row_of[:, None] // 2, column_of[None, :] // 2])
        mapping = Mapping(left, title_height, 0.0, die_y, scale)
        lines += ["stroke none", "fill '#ffffff'", "font-size 17", f"text {left},{title_height - 14} {quote(title)}"]
        lines += ["fill none", "stroke '#ffffff'", "stroke-width 2"]
        for macro in plan["macros"]:
            ax, ay, bx, by = mapping.box(macro["box"])
            lines.append(f"rectangle {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")
        lines += ["stroke none", "fill '#ffffff'", "font-size 11"]
        for macro in plan["macros"]:
            ax, ay, bx, by = mapping.box(macro["box"])
            label = ROLE_LABELS[macro["group"]][1].format(macro["index"])
            for number, text in enumerate(label.split("\n")):
                lines.append(f"text {ax + 3:.1f},{ay + 14 + 13 * number:.1f} {quote(text)}")
        lines += ["fill none", "stroke '#ffffff'", "stroke-width 1.5"]
        for edge in overflow:
            if edge[0] != direction.lower():
                continue
            x, y = mapping.point((edge[1] + edge[3]) / 2, (edge[2] + edge[4]) / 2)
            lines.append(f"circle {x:.1f},{y:.1f} {x + 6:.1f},{y:.1f}")
    write_png(out_dir / "congestion_map.png", canvas)

    top = title_height + panel_height + 30
    lines += colour_bar(margin, top, 360, 14, [(0, "0%"), (0.5, "50%"), (1.0, "100%")],
                        "usage over capacity, layers of one direction and 2 x 2 gcells summed", "over 100%")
    lines += ["stroke '#ffffff'", "stroke-width 1.5", "fill none",
              f"circle {margin + 560},{top + 7} {margin + 566},{top + 7}", "stroke none", "fill '#ffffff'",
              f"text {margin + 574},{top + 12} {quote(f'gcell edges over the reserved capacity ({len(overflow)})')}",
              "font-size 13", "fill '#c8c8c8'",
              f"text {margin},{height - 18} "
              + quote(f"{source} and {Path(overflow_file).name}: global route after its repair; over the SRAMs "
                      "the layers they block are left out (make floorplan-pictures)")]
    (out_dir / "congestion.mvg").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True, help="written by scripts/floorplan_picture.tcl")
    parser.add_argument("--cells", required=True, help="cells picture of the same run")
    parser.add_argument("--usage", required=True, help="written by flow/gcell_usage.tcl")
    parser.add_argument("--overflow", required=True, help="congestion report of global route")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--panel-width", type=int, default=780)
    arguments = parser.parse_args()

    plan = read_plan(arguments.plan)
    arguments.out.mkdir(parents=True, exist_ok=True)
    placement(plan, arguments.cells, arguments.out)
    congestion(plan, arguments.usage, arguments.overflow, arguments.out, arguments.panel_width)
    print((arguments.out / "congestion.txt").read_text(), end="")


if __name__ == "__main__":
    main()
