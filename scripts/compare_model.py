#!/usr/bin/env python3
"""Compare the port slacks of the hand-off Liberty model with those of the flat block.

Reads two reports of flow/model_check.tcl for one corner (flat first, model second) and judges, for
each data port and each of setup (max) and hold (min):

* both sides time the port, or neither does ('none' on both);
* the model is not more optimistic than the flat block by more than --optimism ps;
* the model is not more pessimistic than the flat block by more than --pessimism ps.

A report that is missing, cut short, for another mode or corner, or holds a line that can't be read
fails the comparison. Prints one line per port group and check, the ports outside the bounds, and
MODEL PASS or MODEL FAIL last.
"""

import argparse
import math
import re
import sys

LINE = re.compile(r"^(\S+) (input|output) (max|min) (none|-?[0-9]+\.[0-9]+)$")
HEADER = re.compile(r"^# model_check mode (flat|model) corner (\w+) sdc_lines ([0-9]+)$")


class ReportError(Exception):
    pass


def read_report(path, mode):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path}: empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ReportError(f"{path}: line 1 is not a model_check header: {lines[0]!r}")
    if header.group(1) != mode:
        raise ReportError(f"{path}: a {header.group(1)} report where a {mode} one was expected")
    if int(header.group(3)) == 0:
        raise ReportError(f"{path}: timed with an empty SDC")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            raise ReportError(f"{path}: line {number} can't be read: {line!r}")
        port, direction, delay, value = match.groups()
        key = (port, direction, delay)
        if key in slacks:
            raise ReportError(f"{path}: line {number} repeats {port} {delay}")
        slacks[key] = None if value == "none" else float(value)
    if not slacks:
        raise ReportError(f"{path}: no port slacks")
    return header.group(2), slacks


def group_of(port, direction):
    name = re.sub(r"\[[0-9]+\]$", "", port)
    return f"{name} {direction}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat", help="report of the flat session")
    parser.add_argument("model", help="report of the model session")
    parser.add_argument("--optimism", type=float, default=2.0,
                        help="ps by which the model may be more optimistic than the flat block")
    parser.add_argument("--pessimism", type=float, default=10.0,
                        help="ps by which the model may be more pessimistic than the flat block")
    args = parser.parse_args()

    try:
        flat_corner, flat = read_report(args.flat, "flat")
        model_corner, model = read_report(args.model, "model")
    except ReportError as error:
        print(f"FAIL {error}")
        print("MODEL FAIL")
        return 1

    failures = []
    if flat_corner != model_corner:
        failures.append(f"corners differ: flat {flat_corner}, model {model_corner}")
    for key in sorted(set(flat) ^ set(model)):
        side = "flat" if key in flat else "model"
        failures.append(f"{key[0]} {key[2]}: only in the {side} report")

    groups = {}
    for key in sorted(set(flat) & set(model)):
        port, direction, delay = key
        a, b = flat[key], model[key]
        if (a is None) != (b is None):
            failures.append(f"{port} {delay}: timed only in the {'flat' if b is None else 'model'} session")
            continue
        entry = groups.setdefault((group_of(port, direction), delay),
                                  {"ports": 0, "untimed": 0, "low": math.inf, "high": -math.inf,
                                   "worst_flat": math.inf, "worst_model": math.inf})
        entry["ports"] += 1
        if a is None:
            entry["untimed"] += 1
            continue
        difference = b - a
        entry["low"] = min(entry["low"], difference)
        entry["high"] = max(entry["high"], difference)
        entry["worst_flat"] = min(entry["worst_flat"], a)
        entry["worst_model"] = min(entry["worst_model"], b)
        if difference > args.optimism:
            failures.append(f"{port} {delay}: model {b:+.2f} ps, flat {a:+.2f} ps, "
                            f"the model is {difference:.2f} ps optimistic")
        elif -difference > args.pessimism:
            failures.append(f"{port} {delay}: model {b:+.2f} ps, flat {a:+.2f} ps, "
                            f"the model is {-difference:.2f} ps pessimistic")

    print(f"corner {flat_corner}: {len(flat)} port checks flat, {len(model)} in the model; "
          f"bounds: {args.optimism} ps optimistic, {args.pessimism} ps pessimistic")
    print("group                    check  ports untimed  worst flat  worst model  model - flat")
    for (group, delay), entry in sorted(groups.items()):
        check = "setup" if delay == "max" else "hold"
        if entry["untimed"] == entry["ports"]:
            print(f"{group:24s} {check:5s} {entry['ports']:6d} {entry['untimed']:7d}  (no timed path)")
            continue
        print(f"{group:24s} {check:5s} {entry['ports']:6d} {entry['untimed']:7d} "
              f"{entry['worst_flat']:+11.2f} {entry['worst_model']:+12.2f}  "
              f"{entry['low']:+.2f} to {entry['high']:+.2f}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("MODEL FAIL" if failures else "MODEL PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
