#!/usr/bin/env python3
"""Hold buffers of a routed DEF by the class of the register path that each one pads."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict, deque

HOLD_NAME = re.compile(r"^hold\d+$")

CLASSES = [
    ("flight", "Lane flight stages, register to register"),
    ("lane", "Lanes, other register to register"),
    ("sram", "Into SRAMs"),
    ("port_in", "From input ports"),
    ("port_out", "To output ports"),
    ("scan", "Scan links"),
    ("other", "Other register to register"),
    ("none", "No register path"),
]


class Refusal(Exception):
    pass


def read_lefs(paths):
    """Pin directions and clock pins of every master."""
    directions = {}
    clocked = set()
    for path in paths:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "USE" and words[1] == "CLOCK" and master:
                    clocked.add(master)
                elif words[0] == "CLASS" and words[1] == "BLOCK" and master:
                    clocked.add(master)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise Refusal("no MACRO in the LEF files")
    return directions, clocked


def read_def(path):
    """Masters of the components, and the pins of each net (ports as PIN)."""
    masters = {}
    nets = {}
    section = None
    declared = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    current = None
    collecting = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = current = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match:
                    masters[match.group(1)] = match.group(2)
                elif not words[0].startswith("+"):
                    raise Refusal(f"{path}:{number}: unparsed component line: {line.strip()[:80]}")
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                    collecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                elif current is None:
                    raise Refusal(f"{path}:{number}: net line outside a net: {line.strip()[:80]}")
                if collecting:
                    head = re.split(r"[+;]", line, maxsplit=1)[0]
                    nets[current].extend(connection.findall(head))
                    collecting = head == line
                if line.rstrip().endswith(";"):
                    current = None
    for name, count in declared.items():
        held = len(masters) if name == "COMPONENTS" else len(nets)
        if held != count:
            raise Refusal(f"{path}: {name} declares {count:,} and holds {held:,}")
    if "COMPONENTS" not in declared or "NETS" not in declared:
        raise Refusal(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.directions, self.clocked = read_lefs(lef_paths)
        self.masters, self.nets = read_def(def_path)
        self.pins = defaultdict(list)
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.pins[instance].append((pin, net))
        for instance, master in self.masters.items():
            if master not in self.directions:
                raise Refusal(f"{instance}: master {master} is in no LEF")

    def direction(self, instance, pin):
        return self.directions[self.masters[instance]].get(pin, "INPUT")

    def is_register(self, instance):
        return self.masters[instance] in self.clocked

    def ends(self, net, forward):
        """The nearest registers, macros or ports behind or ahead of a net, with the logic cells between."""
        found = []
        depth_of = {net: 0}
        queue = deque([net])
        best = None
        while queue:
            net = queue.popleft()
            depth = depth_of[net]
            if best is not None and depth > best:
                break
            for instance, pin in self.nets.get(net, []):
                if instance == "PIN":
                    found.append((depth, "port", pin))
                    best = depth
                    continue
                output = self.direction(instance, pin) == "OUTPUT"
                if output == forward:
                    continue
                if self.is_register(instance):
                    found.append((depth, "register", f"{instance}/{pin}"))
                    best = depth
                    continue
                step = 0 if HOLD_NAME.match(instance) else 1
                for other, other_net in self.pins[instance]:
                    if other_net in depth_of or (self.direction(instance, other) == "OUTPUT") != forward:
                        continue
                    if other in ("VDD", "VSS"):
                        continue
                    depth_of[other_net] = depth + step
                    queue.append(other_net)
        if not found:
            return []
        nearest = min(depth for depth, _, _ in found)
        return [(kind, name) for depth, kind, name in found if depth == nearest]


def lane_of(name):
    match = re.match(r"^g_lane\\?\[(\d+)\\?\]\.u_lane\.", name)
    return match.group(1) if match else None


def flight_stage(name):
    match = re.search(r"\.g_flight\\?\[(\d+)\\?\]\.", name)
    return int(match.group(1)) if match else None


def register_group(pin):
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    instance = re.sub(r"\$_.*$", "", instance)
    instance = re.sub(r"^g_lane\[\d+\]\.u_lane\.", "lane ", instance)
    return re.sub(r"\[\d+\]", "[*]", instance)


def classify(layout, buffer):
    """Class, detail and the two ends of the nearest register path through one hold buffer."""
    pins = dict(layout.pins[buffer])
    inputs = [net for pin, net in pins.items() if layout.direction(buffer, pin) == "INPUT" and pin not in ("VDD", "VSS")]
    outputs = [net for pin, net in pins.items() if layout.direction(buffer, pin) == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise Refusal(f"{buffer} ({layout.masters[buffer]}) has {len(inputs)} input and {len(outputs)} output nets")
    starts = layout.ends(inputs[0], forward=False)
    ends = layout.ends(outputs[0], forward=True)
    if not starts or not ends:
        return "none", "", "", ""
    # Of the nearest ends, an input port and an SRAM pin come first, since they set the hold of the path.
    start_kind, start = min(starts, key=lambda item: item[0] != "port")
    for kind, name in ends:
        instance, _, pin = name.partition("/")
        if kind == "register" and layout.masters[instance].startswith("fakeram"):
            return "sram", re.sub(r"\\?\[\d+\\?\]", "", pin), start, name
    end_kind, end = min(ends, key=lambda item: (item[0] == "port", item[1].endswith("/SI")))
    instance, _, pin = end.partition("/")
    if end_kind == "register" and pin == "SI":
        return "scan", "from port" if start_kind == "port" else "flop to flop", start, end
    if start_kind == "port":
        return "port_in", re.sub(r"\[\d+\]$", "", start), start, end
    if end_kind == "port":
        return "port_out", re.sub(r"\[\d+\]$", "", end), start, end
    lane = lane_of(instance)
    if lane is not None and lane_of(start) == lane:
        stage = flight_stage(instance)
        if stage is not None:
            return "flight", f"stage {stage}", start, end
        return "lane", register_group(end), start, end
    return "other", register_group(end), start, end


def read_paths(path):
    """Hold paths of the margin report at FF, by buffer."""
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Refusal(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            rows[fields[0]] = dict(zip(header, fields))
    if not rows:
        raise Refusal(f"{path}: no hold paths")
    return rows


def median(values):
    return f"{statistics.median(values):.1f}" if values else ""


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--paths", help="hold_buffers.tsv of the margin report at FF, for skew and slack by class")
    parser.add_argument("--details", type=int, default=8, help="rows of detail for each class")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_path, arguments.lef)
        paths = read_paths(arguments.paths) if arguments.paths else None
        buffers = sorted(name for name in layout.masters if HOLD_NAME.match(name))
        if not buffers:
            raise Refusal(f"{arguments.def_path}: no hold buffers")
        found = {buffer: classify(layout, buffer) for buffer in buffers}
        if paths is not None:
            missing = [buffer for buffer in buffers if buffer not in paths]
            if missing:
                raise Refusal(f"{arguments.paths}: {len(missing):,} hold buffers have no path, such as {missing[0]}")
    except (OSError, Refusal, ValueError) as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        return 1

    header = ["Class", "Buffers"] + (["Skew, median ps", "Logic cells, median", "Slack, median ps"] if paths else [])
    rows = []
    for key, title in CLASSES:
        members = [buffer for buffer in buffers if found[buffer][0] == key]
        row = [title, f"{len(members):,}"]
        if paths:
            row += [median([float(paths[b]["skew_ps"]) for b in members if paths[b]["skew_ps"]]),
                    median([float(paths[b]["logic_cells"]) for b in members if paths[b]["logic_cells"]]),
                    median([float(paths[b]["slack_ps"]) for b in members if paths[b]["slack_ps"]])]
        rows.append(row)
    rows.append(["Total", f"{len(buffers):,}"] + [""] * (len(header) - 2))
    print(f"Hold buffers of {arguments.def_path} by the nearest register path through each\n")
    print(table(header, rows))

    for key, title in CLASSES:
        details = Counter(found[buffer][1] for buffer in buffers if found[buffer][0] == key and found[buffer][1])
        if not details:
            continue
        if key == "flight":
            shown = sorted(details.items(), key=lambda item: int(item[0].split()[1]))
        else:
            shown = details.most_common(arguments.details)
        rest = sum(details.values()) - sum(count for _, count in shown)
        detail_rows = [[name, f"{count:,}"] for name, count in shown]
        if rest:
            detail_rows.append(["others", f"{rest:,}"])
        print(f"\n{title}:\n")
        print(table(["Detail", "Buffers"], detail_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
