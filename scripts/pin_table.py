#!/usr/bin/env python3
"""Writes the pin list of the routed block, with a summary per edge and per port, as reStructuredText.

    python3 scripts/pin_table.py build/layout/6_final.def --lef build/handoff/rtu.lef -o doc/pins.rst
"""

import argparse
import hashlib
import os
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("west", "north", "east", "south")

# DEF orientations, turning a pin shape about its origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Refusal(Exception):
    pass


def statements(lines):
    """Yields the PINS section's statements, each one string from '-' to ';'."""
    current = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END PINS"):
            if current:
                raise Refusal(f"the PINS section ends inside the statement {' '.join(current)[:60]!r}")
            return
        if not current and not text.startswith("-"):
            raise Refusal(f"unexpected line in the PINS section: {text[:60]!r}")
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    raise Refusal("the PINS section has no END PINS")


def parse_pin(statement):
    name = statement.split()[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif keyword == "USE":
            pin["use"] = tokens[index + 2]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT" or (keyword in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
            port = {"shapes": [], "origin": None, "orient": None}
            pin["ports"].append(port)
        if keyword == "LAYER":
            layer = tokens[index + 2]
            start = tokens.index("(", index + 3) if "(" in tokens[index + 3:] else len(tokens)
            numbers = [int(value) for value in tokens[start:start + 8] if re.fullmatch(r"-?\d+", value)][:4]
            if len(numbers) != 4:
                raise Refusal(f"pin {name}: cannot read the rectangle of its {layer} shape")
            port["shapes"].append((layer, tuple(numbers)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 3]), int(tokens[index + 4])
            port["origin"] = (x, y)
            port["orient"] = tokens[index + 6]
        elif keyword == "POLYGON":
            raise Refusal(f"pin {name}: polygon pin shapes are not handled")
        index += 2
    return pin


def placed_shapes(pin):
    """The pin's shapes in die coordinates, as (layer, (x1, y1, x2, y2))."""
    found = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise Refusal(f"pin {pin['name']} has a port with no placement")
        turn = ORIENT.get(port["orient"])
        if turn is None:
            raise Refusal(f"pin {pin['name']}: unknown orientation {port['orient']}")
        origin_x, origin_y = port["origin"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not found:
        raise Refusal(f"pin {pin['name']} has no shape")
    return found


def read_def(path):
    units = None
    die = None
    tracks = defaultdict(list)
    declared = None
    pins = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks[(layer, axis)].append((int(start), int(count), int(step)))
            match = re.match(r"PINS (\d+) ;", text)
            if match:
                declared = int(match.group(1))
                pins = [parse_pin(statement) for statement in statements(handle)]
                break
    if units is None or die is None:
        raise Refusal("has no UNITS or no rectangular DIEAREA")
    if declared is None:
        raise Refusal("has no PINS section")
    if len(pins) != declared:
        raise Refusal(f"the PINS section declares {declared} pins and holds {len(pins)}")
    names = [pin["name"] for pin in pins]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise Refusal(f"pins listed twice: {', '.join(repeated[:5])}")
    return units, die, tracks, pins


def on_track(value, layer_tracks):
    return any(0 <= value - start <= (count - 1) * step and (value - start) % step == 0
               for start, count, step in layer_tracks)


def signal_row(pin, die, tracks):
    shapes = placed_shapes(pin)
    x1 = min(box[0] for _, box in shapes)
    y1 = min(box[1] for _, box in shapes)
    x2 = max(box[2] for _, box in shapes)
    y2 = max(box[3] for _, box in shapes)
    touched = [edge for edge, hit in zip(EDGES, (x1 == die[0], y2 == die[3], x2 == die[2], y1 == die[1])) if hit]
    if not touched:
        raise Refusal(f"pin {pin['name']} at ({x1}, {y1}) to ({x2}, {y2}) touches no edge of the die")
    if len(touched) > 1:
        raise Refusal(f"pin {pin['name']} touches the {' and '.join(touched)} edges")
    edge = touched[0]
    if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
        raise Refusal(f"pin {pin['name']} reaches outside the die")
    if pin["direction"] is None:
        raise Refusal(f"pin {pin['name']} has no direction")
    layers = sorted({layer for layer, _ in shapes})
    across = edge in ("west", "east")
    centre = (y1 + y2) // 2 if across else (x1 + x2) // 2
    for layer in layers:
        layer_tracks = tracks.get((layer, "Y" if across else "X"))
        if layer_tracks and not on_track(centre, layer_tracks):
            raise Refusal(f"pin {pin['name']} on {layer} lies off that layer's tracks at {centre}")
    return {"name": pin["name"], "direction": pin["direction"].lower(), "layer": ", ".join(layers),
            "edge": edge, "position": centre - (die[1] if across else die[0]), "box": (x1, y1, x2, y2)}


def supply_row(pin, die):
    shapes = placed_shapes(pin)
    layers = sorted({layer for layer, _ in shapes})
    vertical = all(box[3] - box[1] > box[2] - box[0] for _, box in shapes)
    if not vertical:
        raise Refusal(f"supply pin {pin['name']} has shapes that are not vertical straps")
    centres = sorted((box[0] + box[2]) // 2 - die[0] for _, box in shapes)
    pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
    return {"name": pin["name"], "use": pin["use"].lower(), "layer": ", ".join(layers), "straps": len(shapes),
            "first": centres[0], "last": centres[-1], "pitches": pitches,
            "low": min(box[1] for _, box in shapes) - die[1], "high": max(box[3] for _, box in shapes) - die[1]}


def read_lef(path):
    size = None
    units = 1000
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"DATABASE MICRONS (\d+)", text)
            if match:
                units = int(match.group(1))
            match = re.match(r"SIZE ([\d.]+) BY ([\d.]+)", text)
            if match:
                size = tuple(round(float(value) * units) for value in match.groups())
            match = re.match(r"PIN (\S+)$", text)
            if match:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[match.group(1)] = pin
                continue
            if pin is None:
                continue
            if text.startswith("END "):
                pin = None
                continue
            match = re.match(r"DIRECTION (\S+)", text)
            if match:
                pin["direction"] = match.group(1)
            match = re.match(r"USE (\S+)", text)
            if match:
                pin["use"] = match.group(1)
            match = re.match(r"LAYER (\S+)", text)
            if match:
                layer = match.group(1)
            match = re.match(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text)
            if match:
                pin["shapes"].append((layer, tuple(round(float(value) * units) for value in match.groups())))
    if size is None:
        raise Refusal(f"{path} has no SIZE")
    return size, pins


def cross_check(lef_path, die, signals, supplies):
    size, lef_pins = read_lef(lef_path)
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        raise Refusal(f"the abstract is {size[0]} x {size[1]} and the die {width} x {height}")
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {row["name"] for row in signals}
    if lef_signals != def_signals:
        only_lef = sorted(lef_signals - def_signals)[:5]
        only_def = sorted(def_signals - lef_signals)[:5]
        raise Refusal(f"the abstract and the layout differ in their pins: "
                      f"abstract only {only_lef}, layout only {only_def}")
    for row in signals:
        lef_pin = lef_pins[row["name"]]
        if (lef_pin["direction"] or "").lower() != row["direction"]:
            raise Refusal(f"pin {row['name']} is {lef_pin['direction']} in the abstract "
                          f"and {row['direction']} in the layout")
        x1, y1, x2, y2 = row["box"]
        box = (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
        if not any(layer == row["layer"] and all(abs(a - b) <= 1 for a, b in zip(rect, box))
                   for layer, rect in lef_pin["shapes"]):
            raise Refusal(f"pin {row['name']} has no {row['layer']} shape at {box} in the abstract")
    for row in supplies:
        lef_pin = lef_pins.get(row["name"])
        if lef_pin is None or len(lef_pin["shapes"]) != row["straps"]:
            found = 0 if lef_pin is None else len(lef_pin["shapes"])
            raise Refusal(f"supply pin {row['name']} has {found} shapes in the abstract "
                          f"and {row['straps']} in the layout")


def table(headers, rows, title=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(headers), rule, *(line(row) for row in rows), rule]
    if title:
        return [f".. table:: {title}", ""] + ["   " + text for text in body] + [""]
    return body + [""]


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def render(def_path, lef_path, digest, units, die, signals, supplies, target):
    def um(value):
        return f"{value / units:.3f}"

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    out = [f".. Generated by scripts/pin_table.py ({target}) from {def_path}, sha256 {digest}. Do not edit.", ""]
    checked = f" and agree pin for pin with the abstract ``{lef_path}``" if lef_path else ""
    intro = (f"The pins below are read from the routed DEF ``{def_path}`` (sha256 ``{digest[:12]}``){checked}. "
             f"The die is {width:.3f} x {height:.3f} um. A position is the centre of the pin shape in um from "
             "the block's lower-left corner, in y on the west and east edges and in x on the north and south edges.")
    out += textwrap.wrap(intro, 100, break_on_hyphens=False, break_long_words=False)
    out.append("")

    by_edge = defaultdict(list)
    for row in signals:
        by_edge[row["edge"]].append(row)
    rows = []
    for edge in EDGES:
        members = by_edge.get(edge, [])
        if not members:
            rows.append([edge, 0, 0, 0, "-", "-", "-"])
            continue
        positions = [row["position"] for row in members]
        count = defaultdict(int)
        for row in members:
            count[row["direction"]] += 1
        rows.append([edge, len(members), count["input"], count["output"],
                     ", ".join(sorted({row["layer"] for row in members})), um(min(positions)), um(max(positions))])
    rows.append(["all", len(signals), sum(row["direction"] == "input" for row in signals),
                 sum(row["direction"] == "output" for row in signals), "-", "-", "-"])
    out += table(["Edge", "Pins", "Inputs", "Outputs", "Layer", "Lowest (um)", "Highest (um)"], rows,
                 "Signal pins by edge")

    ports = defaultdict(list)
    for row in signals:
        ports[port_name(row["name"])].append(row)
    rows = []
    for name, members in ports.items():
        edges = sorted({row["edge"] for row in members})
        directions = sorted({row["direction"] for row in members})
        positions = [row["position"] for row in members]
        rows.append([f"``{name}``", ", ".join(directions), ", ".join(edges), len(members),
                     um(min(positions)), um(max(positions))])
    rows.sort(key=lambda row: (EDGES.index(row[2].split(", ")[0]), float(row[4]), row[0]))
    out += table(["Port", "Direction", "Edge", "Pins", "Lowest (um)", "Highest (um)"], rows, "Signal ports")

    rows = []
    for row in supplies:
        pitch = ", ".join(um(value) for value in row["pitches"]) or "-"
        rows.append([f"``{row['name']}``", row["use"], row["layer"], row["straps"], um(row["first"]),
                     um(row["last"]), pitch, f"{um(row['low'])} to {um(row['high'])}"])
    out += table(["Pin", "Use", "Layer", "Straps", "First x (um)", "Last x (um)", "Pitch (um)", "y (um)"], rows,
                 "Supply pins")

    rows = []
    ordered = sorted(signals, key=lambda row: (EDGES.index(row["edge"]), row["position"], natural(row["name"])))
    for row in ordered:
        rows.append([f"``{row['name']}``", row["direction"], row["layer"], row["edge"], um(row["position"])])
    out += table(["Pin", "Direction", "Layer", "Edge", "Position (um)"], rows,
                 "Every signal pin, by edge and position")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", help="the block's abstract, which must agree with the DEF pin for pin")
    parser.add_argument("--target", default="make doc-pins", help="what to run to write the table again")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        for path in filter(None, (args.def_file, args.lef)):
            if not os.path.isfile(path):
                raise Refusal(f"no file {path}")
        units, die, tracks, pins = read_def(args.def_file)
        signals = [signal_row(pin, die, tracks) for pin in pins
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
        supplies = [supply_row(pin, die) for pin in pins if pin["special"] or pin["use"] in ("POWER", "GROUND")]
        if not signals:
            raise Refusal("the PINS section holds no signal pin")
        if args.lef:
            cross_check(args.lef, die, signals, supplies)
    except Refusal as refusal:
        sys.exit(f"pin_table: {args.def_file}: {refusal}")

    digest = hashlib.sha256()
    with open(args.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    text = render(args.def_file, args.lef, digest.hexdigest(), units, die, signals, supplies, args.target)
    partial = args.output + ".new"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.output)
    edges = ", ".join(f"{edge} {sum(row['edge'] == edge for row in signals)}" for edge in EDGES)
    print(f"pin_table: {len(signals)} signal pins ({edges}), {len(supplies)} supply pins"
          f"{', abstract agrees' if args.lef else ''}; wrote {args.output}")


if __name__ == "__main__":
    main()
