#!/usr/bin/env python3
"""Hold the margin report and reserved-timing to the same setup figures on the same extraction.

Both time the routed block at SS on the extraction with the reserved tracks filled. They must count the
port budgets from the same register, one at that extraction's mean clock arrival, and read the same slack
at every endpoint that both list, the named port's path among them.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r"^(?:margin|timing): ports on (\S+) count from (\S+), ([+-]?\d+\.\d) ps from the mean$")
PATH = re.compile(r"^path: slack (-?\d+\.\d) ps from (\S+) to (\S+)$")


class Refused(Exception):
    pass


def references(log, extraction):
    found = []
    for line in log.read_text().splitlines():
        match = REFERENCE.match(line)
        if match and match.group(1) == extraction:
            found.append((match.group(2), float(match.group(3))))
    if not found:
        raise Refused(f"{log}: no reference register named for {extraction}")
    return found


def margin_paths(table):
    with table.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or not {"slack_ps", "start", "end"} <= set(rows[0]):
        raise Refused(f"{table}: no paths, or not a path table")
    return {row["end"]: (row["start"], float(row["slack_ps"])) for row in rows}


def reserved_paths(log):
    paths = {}
    for line in log.read_text().splitlines():
        match = PATH.match(line)
        if match:
            paths[match.group(3)] = (match.group(2), float(match.group(1)))
    if not paths:
        raise Refused(f"{log}: no path lines")
    return paths


def compare(args):
    failures = []
    margin_log = args.margin / "margin_ss.log"
    margin_refs = references(margin_log, args.extraction)
    reserved_refs = references(args.reserved, args.extraction)
    if len(margin_refs) != 1 or len(reserved_refs) != 1:
        failures.append(f"reference: {len(margin_refs)} and {len(reserved_refs)} readings on {args.extraction}, one each expected")
    (margin_ref, margin_gap), (reserved_ref, reserved_gap) = margin_refs[0], reserved_refs[0]
    print(f"reference: margin report {margin_ref} ({margin_gap:+.1f} ps from the mean), "
          f"reserved-timing {reserved_ref} ({reserved_gap:+.1f} ps)")
    if margin_ref != reserved_ref:
        failures.append(f"reference: margin report counts from {margin_ref}, reserved-timing from {reserved_ref}")
    for name, gap in (("margin report", margin_gap), ("reserved-timing", reserved_gap)):
        if abs(gap) > args.reference_gap:
            failures.append(f"reference: {name}'s register lies {gap:+.1f} ps from the mean, over {args.reference_gap} ps")

    margin = margin_paths(args.margin / "setup_filled.tsv")
    reserved = reserved_paths(args.reserved)
    common = sorted(set(margin) & set(reserved))
    if not common:
        failures.append("paths: no endpoint listed by both")
    for end in common:
        (start, slack), (_, other) = margin[end], reserved[end]
        mark = "ok" if abs(slack - other) <= args.tolerance else "APART"
        print(f"path: {start} to {end}: {slack:+.1f} and {other:+.1f} ps, {mark}")
        if mark != "ok":
            failures.append(f"path to {end}: {slack:+.1f} ps in the margin report, {other:+.1f} ps in reserved-timing")

    port = [(end, margin[end][1], reserved[end][1]) for end in common if margin[end][0] == args.port]
    if not port:
        failures.append(f"port: no path from {args.port} listed by both")
    return failures, port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=Path, required=True, help="margin report folder, with margin_ss.log and setup_filled.tsv")
    parser.add_argument("--reserved", type=Path, required=True, help="reserved-timing's SS log of the filled run")
    parser.add_argument("--extraction", default="6_final_filled_x2.spef")
    parser.add_argument("--port", default="disp_header[0]")
    parser.add_argument("--tolerance", type=float, default=0.2, help="ps between the two slacks of a path")
    parser.add_argument("--reference-gap", type=float, default=0.5, help="ps between the reference register and the mean")
    args = parser.parse_args()
    try:
        failures, port = compare(args)
    except (Refused, OSError) as error:
        print(f"FAIL {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"port agreement: FAIL, {len(failures)} finding(s)")
        return 1
    end, slack, other = port[0]
    print(f"port agreement: PASS, {args.port} to {end} at {slack:+.1f} and {other:+.1f} ps on {args.extraction}, "
          f"within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
