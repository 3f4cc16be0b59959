#!/usr/bin/env python3
"""Moves the clock-to-output tables of a hand-off Liberty model to the safe side of flat arrivals."""

import argparse
import bisect
import math
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INDEX = re.compile(r'^\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)')
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    """Linear in one axis, and outside it along the nearest segment, as the timer reads a table."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def table_value(template, rows, slew, load):
    variables = template["variables"]
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        slews, loads = template["index_1"], template["index_2"]
        column = [interpolate(loads, row, load) for row in rows]
        return interpolate(slews, column, slew)
    if variables == ["total_output_net_capacitance", "input_net_transition"]:
        loads, slews = template["index_1"], template["index_2"]
        column = [interpolate(slews, row, slew) for row in rows]
        return interpolate(loads, column, load)
    raise LibertyError(f"a clock-to-output table over {variables}")


def read_liberty(lines):
    """Returns the templates and, for each output pin, its capacitance and clock-to-output tables."""
    templates = {}
    pins = {}
    stack = []
    template = pin = timing = table = None
    for number, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            group, name = match.groups()
            stack.append(group)
            if group == "lu_table_template":
                template = templates[name] = {"variables": [], "index_1": [], "index_2": []}
            elif group == "pin":
                pin = pins[name] = {"capacitance": None, "direction": None, "timings": []}
            elif group == "timing" and pin is not None:
                timing = {"related_pin": None, "timing_type": None, "early": False, "tables": []}
                pin["timings"].append(timing)
            elif group in DELAY_TABLES and timing is not None:
                table = {"edge": DELAY_TABLES[group], "template": name, "lines": [], "rows": []}
                timing["tables"].append(table)
            continue
        if line.strip() == "}":
            if not stack:
                raise LibertyError(f"line {number + 1}: a closing brace without a group")
            group = stack.pop()
            if group == "lu_table_template":
                template = None
            elif group == "pin":
                pin = None
            elif group == "timing":
                timing = None
            elif group in DELAY_TABLES:
                table = None
            continue
        if table is not None:
            for text in re.findall(r'"([^"]*)"', line):
                table["lines"].append(number)
                table["rows"].append(numbers(text))
            continue
        match = INDEX.match(line)
        if match and template is not None:
            template[match.group(1)] = numbers(match.group(2))
            continue
        match = ATTRIBUTE.match(line)
        if not match:
            continue
        key, value = match.groups()
        if template is not None and key.startswith("variable_"):
            template["variables"].append(value)
        elif timing is not None and key in ("related_pin", "timing_type"):
            timing[key] = value
        elif timing is not None and key == "sdf_cond":
            # The writer puts the early arc of each pair in the group with an sdf_cond.
            timing["early"] = True
        elif pin is not None and timing is None and key in ("capacitance", "direction"):
            pin[key] = value
    if stack:
        raise LibertyError(f"the file ends inside a {stack[-1]} group")
    return templates, pins


def read_probes(path):
    """Returns {(port, side, edge): [(load, arrival)]} from the hand-off session's probes."""
    probes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if len(words) != 5 or words[1] not in ("max", "min") or words[2] not in ("rise", "fall"):
                raise LibertyError(f"{path}: line {number} can't be read: {line.rstrip()!r}")
            probes.setdefault((words[0], words[1], words[2]), []).append((float(words[3]), float(words[4])))
    if not probes:
        raise LibertyError(f"{path}: no probes")
    return probes


def format_value(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="model as the hand-off session wrote it")
    parser.add_argument("probes", help="flat arrivals of the outputs at a range of port loads")
    parser.add_argument("output", help="model with the margins")
    parser.add_argument("--slew", type=float, default=0.0, help="slew at clk while the probes were timed, ps")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            lines = handle.read().splitlines()
        templates, pins = read_liberty(lines)
        probes = read_probes(args.probes)
    except (OSError, LibertyError) as error:
        print(f"output_margin: {error}", file=sys.stderr)
        return 1

    changes = {}
    raised = []
    lowered = []
    tables = 0
    for name, pin in sorted(pins.items()):
        if pin["direction"] != "output":
            continue
        for timing in pin["timings"]:
            if timing["related_pin"] != "clk" or timing["timing_type"] != "rising_edge":
                continue
            side = "min" if timing["early"] else "max"
            for table in timing["tables"]:
                tables += 1
                points = probes.get((name, side, table["edge"]))
                if not points:
                    print(f"output_margin: no {side} {table['edge']} probes of {name}", file=sys.stderr)
                    return 1
                template = templates.get(table["template"])
                if template is None:
                    print(f"output_margin: {name} names an unknown template {table['template']}", file=sys.stderr)
                    return 1
                try:
                    model = [(load, table_value(template, table["rows"], args.slew, float(pin["capacitance"]) + load),
                              arrival) for load, arrival in points]
                except (LibertyError, TypeError, ValueError) as error:
                    print(f"output_margin: {name}: {error}", file=sys.stderr)
                    return 1
                # A late table is raised by the most that a flat arrival lies above it, and an early
                # one lowered by the most that it lies above a flat arrival, over every probed load.
                if side == "max":
                    gap, load = max((arrival - value, load) for load, value, arrival in model)
                else:
                    gap, load = max((value - arrival, load) for load, value, arrival in model)
                # The file gives delays to 0.01 ps, so a gap within that is rounding.
                if gap <= 0.01:
                    continue
                margin = math.ceil(gap * 100) / 100
                shift = margin if side == "max" else -margin
                (raised if side == "max" else lowered).append((margin, name, table["edge"], load))
                for number, row in zip(table["lines"], table["rows"]):
                    text = ",".join(format_value(value + shift) for value in row)
                    changes[number] = re.sub(r'"[^"]*"', lambda _: f'"{text}"', lines[number], count=1)

    with open(args.output, "w") as handle:
        for number, line in enumerate(lines):
            handle.write(changes.get(number, line) + "\n")

    loads = sorted({load for points in probes.values() for load, _ in points})
    print(f"output_margin: {tables} clock-to-output tables, probed at {len(loads)} port loads from "
          f"{loads[0]:g} to {loads[-1]:g} fF")
    for word, changed in (("late tables raised", raised), ("early tables lowered", lowered)):
        if changed:
            margin, name, edge, load = max(changed)
            print(f"output_margin: {len(changed)} {word}, most {margin:.2f} ps ({name} {edge}, at {load:g} fF)")
        else:
            print(f"output_margin: no {word}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
