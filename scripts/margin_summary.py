#!/usr/bin/env python3
"""Summary tables of the margin report written by flow/margin_report.tcl."""

import argparse
import csv
import re
import statistics
from collections import Counter
from pathlib import Path

HOLD_CLASSES = [
    ("sram", "SRAM inputs"),
    ("scan_link", "Scan links, flop to flop"),
    ("scan_head", "Scan links, scan_in port to first flop"),
    ("port_in", "Input ports to registers"),
    ("port_out", "Registers to output ports"),
    ("functional", "Register to register"),
    ("none", "No hold path through it"),
]

CLOCK_CLASSES = [
    ("registers", "Registers only"),
    ("logic_gates", "Logic clock gates only"),
    ("buffers", "Other clock buffers only"),
    ("buffers+logic_gates", "Clock buffers and logic clock gates"),
    ("buffers+sram_gates", "Clock buffers and an SRAM clock gate"),
    ("registers+logic_gates", "Registers and logic clock gates"),
    ("", "Nothing"),
]


def read_table(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def split_hierarchy(instance):
    return re.split(r"\.(?![^\[]*\])", instance.replace("\\", ""))


def unit(pin):
    """Top-level unit of a pin: the first level of its instance, with the generate level of a lane."""
    if "/" not in pin:
        return "port " + pin
    parts = split_hierarchy(pin.rsplit("/", 1)[0])
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0]


def register_group(pin):
    """Register name of a pin with every index and the lane left out."""
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    instance = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "[*]", instance)


def layers_text(text):
    parts = []
    for item in text.split(","):
        if "=" in item:
            layer, length = item.split("=")
            if float(length) >= 0.5:
                parts.append(f"{layer} {float(length):.0f}")
    return ", ".join(parts)


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def path_section(title, rows, own=None):
    header = ["#", "Slack"] + (["Own"] if own else []) + ["Start unit", "End unit", "Cells", "Wire (um)",
                                                          "Layers (um)", "Launch", "Capture", "Skew", "CRPR",
                                                          "Tree skew"]
    table = [[row["rank"], row["slack_ps"]] + ([own[row["end"]]] if own else []) +
             [unit(row["start"]), unit(row["end"]), row["cells"],
              f"{float(row['wire_um']):.0f}", layers_text(row["layers"]),
              row["launch_ps"] or "port", row["capture_ps"], row["skew_ps"] or "n/a", row["crpr_ps"],
              row["tree_skew_ps"] or "n/a"] for row in rows]
    names = [f"{row['rank']:>3}. {row['start']}  to  {row['end']}" for row in rows]
    return f"{title}\n\n{rst_table(header, table)}\n\n" + "\n".join(names) + "\n"


def clock_kind(row):
    """What a clock-tree buffer drives, as the keys of CLOCK_CLASSES."""
    return "+".join(name for name in ("buffers", "registers", "logic_gates", "sram_gates", "srams", "other")
                    if int(row[name]) > 0)


def capture_group(pin):
    return re.sub(r"^g_lane\[\*\]\.u_lane\.", "lane ", register_group(pin))


def hold_class(row):
    if row["end_kind"] == "none":
        return "none"
    if row["end_kind"] == "sram":
        return "sram"
    if row["end_kind"] == "scan_in":
        return "scan_head" if row["start_kind"] == "port" else "scan_link"
    if row["start_kind"] == "port":
        return "port_in"
    if row["end_kind"] == "port":
        return "port_out"
    return "functional"


def stage_names(def_path):
    """Hold buffer names in the COMPONENTS section of a stage's DEF."""
    names = set()
    pattern = re.compile(r"^\s*-\s+(hold\d+)\s")
    with open(def_path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    names.add(match.group(1))
    return names


def hold_section(rows, stages, last_stage):
    seen = set()
    stage_of = {}
    for label, names in stages:
        for name in names - seen:
            stage_of[name] = label
        seen |= names
    labels = [label for label, _ in stages] + [last_stage]

    header = ["Class", "Buffers", "Endpoints", "BUFx2", "BUFx4"] + labels + ["Median slack", "Least slack"]
    table = []
    totals = Counter()
    for key, title in HOLD_CLASSES:
        members = [row for row in rows if hold_class(row) == key]
        if not members:
            continue
        by_stage = Counter(stage_of.get(row["buffer"], last_stage) for row in members)
        slacks = [float(row["slack_ps"]) for row in members if row["slack_ps"]]
        cells = Counter(row["cell"].split("_")[0] for row in members)
        counts = [len(members), len({row["end"] for row in members}), cells["BUFx2"], cells["BUFx4"]] + \
            [by_stage[label] for label in labels]
        totals.update(dict(enumerate(counts)))
        table.append([title] + [f"{count:,}" for count in counts] +
                     [f"{statistics.median(slacks):.1f}" if slacks else "", f"{min(slacks):.1f}" if slacks else ""])
    all_slacks = [float(row["slack_ps"]) for row in rows if row["slack_ps"]]
    table.append(["Total"] + [f"{totals[index]:,}" for index in range(len(header) - 3)] +
                 [f"{statistics.median(all_slacks):.1f}", f"{min(all_slacks):.1f}"])
    text = ("Hold buffers by the worst hold path through each, at FF\n\n"
            "Endpoints counts the distinct endpoints of those paths. The stage is the first whose DEF holds\n"
            "the buffer. Slacks are those of the paths through the buffers, with the buffers in place.\n\n"
            + rst_table(header, table) + "\n")

    functional = [row for row in rows if hold_class(row) == "functional"]
    groups = Counter(capture_group(row["end"]) for row in functional)
    group_rows = [[name, f"{count:,}"] for name, count in groups.most_common(8)]
    rest = len(functional) - sum(count for _, count in groups.most_common(8))
    group_rows.append(["others", f"{rest:,}"])
    same_unit = sum(1 for row in functional if unit(row["start"]) == unit(row["end"]))
    skew = [float(row["skew_ps"]) for row in functional if row["skew_ps"]]
    crpr = [float(row["crpr_ps"]) for row in functional if row["crpr_ps"]]
    tree = [float(row["tree_skew_ps"]) for row in functional if row["tree_skew_ps"]]
    logic = Counter(min(int(row["logic_cells"]), 3) for row in functional)
    text += ("\nRegister-to-register hold buffers by capturing register\n\n"
             + rst_table(["Register", "Buffers"], group_rows) + "\n\n"
             + f"{same_unit:,} of {len(functional):,} lie within one unit. Median clock figures of their paths: "
               f"skew {statistics.median(skew):.1f} ps, CRPR {statistics.median(crpr):.1f} ps, "
               f"tree skew {statistics.median(tree):.1f} ps.\n"
             + "Logic cells on their paths besides hold buffers: "
             + ", ".join(f"{'3 or more' if cells == 3 else cells}: {count:,}" for cells, count in sorted(logic.items()))
             + "\n")
    return text


def sram_section(rows, sram_ss, sram_ff):
    buffers = Counter()
    pins = {}
    for row in rows:
        if hold_class(row) == "sram":
            name = row["end"].rsplit("/", 1)[0]
            buffers[name] += 1
            pins.setdefault(name, set()).add(row["end"])
    setup = {row["sram"].replace("\\", ""): row for row in sram_ss}
    table = []
    for row in sram_ff:
        name = row["sram"].replace("\\", "")
        table.append([name, buffers[name], len(pins.get(name, ())), row["clock_ps"], row["inputs_ps"],
                      setup[name]["clock_ps"], setup[name]["inputs_ps"], setup[name]["outputs_ps"]])
    header = ["SRAM", "Hold buffers", "Pins", "Clock FF", "Hold in FF", "Clock SS", "Setup in SS", "Setup out SS"]
    return ("SRAM inputs by SRAM\n\n"
            "Clock is the arrival at the SRAM's clock pin (latest at SS, earliest at FF). Hold in and Setup in\n"
            "are the worst slacks at its inputs, Setup out that of the paths from its outputs.\n\n"
            + rst_table(header, table) + "\n")


def clock_section(rows):
    table = []
    total = Counter()
    for key, title in CLOCK_CLASSES:
        members = [row for row in rows if clock_kind(row) == key]
        if not members:
            continue
        port = sum(1 for row in members if row["tree"] == "port")
        gated = sum(1 for row in members if row["tree"] == "gated")
        sinks = sum(int(row["registers"]) + int(row["logic_gates"]) + int(row["sram_gates"]) for row in members)
        total.update({"port": port, "gated": gated, "sinks": sinks})
        table.append([title, f"{port:,}", f"{gated:,}", f"{len(members):,}", f"{sinks:,}"])
    other = [row for row in rows if clock_kind(row) not in dict(CLOCK_CLASSES)]
    if other:
        table.append(["Other mixes", "", "", f"{len(other):,}", ""])
    table.append(["Total", f"{total['port']:,}", f"{total['gated']:,}", f"{len(rows):,}", f"{total['sinks']:,}"])
    header = ["Drives", "From the clk port", "Behind a clock gate", "Buffers", "Sinks driven"]
    cells = Counter(row["cell"].split("_")[0] for row in rows)
    return ("Clock-tree buffers by the cells they drive\n\n"
            "Sinks driven counts the registers and clock gates on their outputs.\n\n"
            + rst_table(header, table) + "\n\n"
            + "Cells: " + ", ".join(f"{name} {count:,}" for name, count in sorted(cells.items())) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="a stage and its DEF, earliest first; hold buffers in none of them count to --last-stage")
    parser.add_argument("--last-stage", default="ECO")
    arguments = parser.parse_args()
    folder = arguments.report_dir

    hold_rows = read_table(folder / "hold_buffers.tsv")
    stages = []
    for item in arguments.stage:
        label, path = item.split("=", 1)
        stages.append((label, stage_names(path)))

    sections = [
        path_section("Setup at SS, the block's own extraction, 10 worst endpoints", read_table(folder / "setup_own.tsv")),
        path_section("Setup at SS, reserved M7 tracks filled and their coupling doubled, 10 worst endpoints\n"
                     "(Own is the slack of the same endpoint on the block's own extraction)",
                     read_table(folder / "setup_filled.tsv"),
                     {row["end"]: row["slack_ps"] for row in read_table(folder / "setup_filled_own.tsv")}),
        path_section("Hold at FF, the block's own extraction, 5 worst endpoints", read_table(folder / "hold_ff.tsv")),
        hold_section(hold_rows, stages, arguments.last_stage),
        sram_section(hold_rows, read_table(folder / "srams_ss.tsv"), read_table(folder / "srams_ff.tsv")),
        clock_section(read_table(folder / "clock_buffers.tsv")),
    ]
    notes = ("Times in ps. Cells are the logic cells of the data path after its start. Wire is the routed\n"
             "length of every net on the path, whole nets with their other branches, by layer. Launch and\n"
             "capture are the clock latencies of the two registers as timed, so setup takes the launch late\n"
             "and the capture early, hold the other way round, and Skew is capture minus launch. CRPR is the\n"
             "credit for the clock path the two share. Tree skew takes both latencies with the launch's derate.\n")
    text = notes + "\n" + "\n\n".join(sections)
    (folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
