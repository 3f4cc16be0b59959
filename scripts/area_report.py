#!/usr/bin/env python3
"""Placed cells of a final layout by class and by unit, in cells, um2 and, given the sign-off power report, mW."""

import argparse
import re
import sys
import tomllib
from collections import Counter, deque
from pathlib import Path

from margin_summary import CLOCK_CLASSES, HOLD_CLASSES, capture_group, clock_kind, hold_class, rst_table, unit

FLOP_ROLES = [
    ("table", "ray-state table (u_sched slots)", r"^u_sched\.g_slot\["),
    ("store", "context stores and return queues (u_store)", r"^g_lane\[\d+\]\.u_lane\.u_store\."),
    ("return", "return FIFOs (u_return)", r"^g_lane\[\d+\]\.u_lane\.u_return\."),
    ("park", "park queues (u_park)", r"^g_lane\[\d+\]\.u_lane\.u_park\."),
    ("push", "push queues (u_push)", r"^g_lane\[\d+\]\.u_lane\.u_push\."),
    ("pipeline", "lane pipelines and arithmetic", r"^g_lane\[\d+\]\.u_lane\."),
    ("ports", "port queues (intake, result, leaf_out, hit_in)", r"^u_(intake|result|leaf_out|hit_in)\."),
    ("other", "other", r""),
]

# cells that the layout stages add, by the names the tools give them
ADDED = [
    ("clock", r"^(clkbuf|clkload)_"),
    ("hold", r"^hold\d+$"),
    ("setup_repair", r"^(rebuffer|split|remap|repair|place)\d+$"),
    ("rule_repair", r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("port_buffers", r"^(input|output)\d+$"),
    ("scan_enable", r"^scan_en_tree_"),
    ("scan_chain", r"^scan_end_"),
]

# Synthesis names its cells _N_ and its registers and clock gates by their hierarchy. The placer's
# copies of a tie cell take its name or its load's, with a number after.
LOGIC_NAME = re.compile(r"^_\d+_(_\d+)?$|\.")

CLASSES = (
    [(f"flop_{key}", f"Flops, {title}") for key, title, _ in FLOP_ROLES] +
    [("inverter_copy", "Flop QN inverters, only flop D pins behind"),
     ("inverter_other", "Flop QN inverters, other loads"),
     ("clock_gate", "Clock gates (ICG)"),
     ("clock_registers", "Clock-tree buffers, registers only"),
     ("clock_other", "Clock-tree buffers, the rest")] +
    [(f"hold_{key}", "Hold buffers, " + re.sub(r"^[A-Z](?=[a-z])", lambda head: head[0].lower(), title))
     for key, title in HOLD_CLASSES] +
    [("setup_repair", "Setup repair (rebuffer, split, remap)"),
     ("setup_repair_scan", "Setup repair on scan_en and scan links"),
     ("rule_repair", "Slew, load and long-wire repair (load_slew, wire)"),
     ("port_buffers", "Port buffers (input, output)"),
     ("scan_enable", "Scan-enable tree"),
     ("scan_chain", "Scan-chain end buffers and inverters"),
     ("logic", "Logic, by unit below")]
)

APART = {"macro": "SRAM macros", "tap": "Tap cells", "filler": "Fillers"}

# Of the ends of a hold buffer's paths that lie equally near, the first kind here is taken.
HOLD_END_ORDER = ["sram", "scan_in", "port", "register", "clock_gate", "scan_enable", "clock"]

PORTS = "(ports)"
SCAN = "(scan)"
SEVERAL = "(several units)"
CLOCK_TREE = "(clock tree)"
SCAN_PORT = re.compile(r"^scan_(in|en|out)\b")


class Refusal(Exception):
    pass


class Master:
    def __init__(self):
        self.area = None
        self.block = False
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Refusal(f"{path}: no such LEF")
        name = pin = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    master = masters[name] = Master()
                elif name is None:
                    continue
                elif fields[0] == "END" and fields[1:] == [name]:
                    name = None
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif pin is None:
                    if fields[0] == "CLASS":
                        master.block = fields[1] == "BLOCK"
                    elif fields[0] == "SIZE":
                        master.area = float(fields[1]) * float(fields[3])
                elif fields[0] == "END" and fields[1:] == [pin]:
                    pin = None
                elif fields[0] == "DIRECTION":
                    (master.outputs if fields[1] == "OUTPUT" else master.inputs).add(pin)
                elif fields[0] == "USE" and fields[1] == "CLOCK":
                    master.clocks.add(pin)
    # The SRAM views give their clock pin as a signal.
    for master in masters.values():
        master.inputs -= {"VDD", "VSS"}
        master.clocks |= {"clk", "CLK"} & master.inputs
    return masters


def read_def(path, masters):
    """Instances with their masters, signal ports with their directions, and each net's connections."""
    if not Path(path).is_file():
        raise Refusal(f"{path}: no such DEF")
    instances = {}
    ports = {}
    nets = {}
    section = declared = connections = None
    finished = set()
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section, declared = text.split()[0], int(text.split()[1])
                continue
            if section and text == f"END {section}":
                count = len({"COMPONENTS": instances, "PINS": ports, "NETS": nets}[section])
                if count != declared:
                    raise Refusal(f"{path}: {section} declares {declared:,} and holds {count:,}")
                finished.add(section)
                section = connections = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                _, name, master = text.split()[:3]
                name = name.replace("\\", "")
                if master not in masters or masters[master].area is None:
                    raise Refusal(f"unparsed cell {name}: no LEF gives the size of {master}")
                instances[name] = master
            elif section == "PINS" and text.startswith("- "):
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                ports[text.split()[1].replace("\\", "")] = direction and direction.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    name, _, text = text[2:].partition(" ")
                    connections = nets[name.replace("\\", "")] = []
                if connections is not None:
                    # the pins come first, then the net's options and wires after a + or the ;
                    head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        connections.append((None if owner == "PIN" else owner.replace("\\", ""), pin.replace("\\", "")))
                    if len(head) > 1:
                        connections = None
    missing = {"COMPONENTS", "PINS", "NETS"} - finished
    if missing:
        raise Refusal(f"{path}: no complete {' or '.join(sorted(missing))} section")
    return instances, ports, nets


class Layout:
    def __init__(self, def_path, masters):
        self.instances, self.ports, nets = read_def(def_path, masters)
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.pins = {name: {} for name in self.instances}
        for net, connections in nets.items():
            loads = self.loads[net] = []
            for owner, pin in connections:
                if owner is None:
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        loads.append((None, pin))
                    continue
                if owner not in self.instances:
                    raise Refusal(f"net {net} connects {owner}, which is no component")
                self.pins[owner][pin] = net
                if pin in masters[self.instances[owner]].outputs:
                    self.driver[net] = (owner, pin)
                else:
                    loads.append((owner, pin))
        self.kinds = {name: self.kind(name) for name in self.instances}

    def master(self, name):
        return self.masters[self.instances[name]]

    def area(self, name):
        return self.master(name).area

    def kind(self, name):
        master_name = self.instances[name]
        master = self.masters[master_name]
        if master.block:
            return "macro"
        if master_name.startswith("FILLER"):
            return "filler"
        if master_name.startswith("TAPCELL"):
            return "tap"
        if master_name.startswith("ICG"):
            return "clock_gate"
        if master.clocks and master.outputs:
            return "register"
        return "logic"

    def output(self, name):
        for pin in sorted(self.master(name).outputs):
            if pin in self.pins[name]:
                return self.pins[name][pin]
        return None

    def inputs(self, name):
        master = self.master(name)
        return [net for pin, net in self.pins[name].items() if pin in master.inputs and pin not in master.clocks]

    def endpoint(self, name, pin):
        """What a path ends at on an instance pin, or None where it goes on through the cell."""
        if name is None:
            return "port"
        if pin in self.master(name).clocks:
            return "clock"
        kind = self.kinds[name]
        if kind == "macro":
            return "sram"
        if kind == "register":
            return {"SI": "scan_in", "SE": "scan_enable"}.get(pin, "register")
        if kind == "clock_gate":
            return "clock_gate" if pin == "ENA" else "scan_enable"
        return None

    def startpoint(self, net):
        """What a path starts at on the driver of a net, or None where it goes back through the cell."""
        if net not in self.driver:
            return "none"
        name = self.driver[net][0]
        if name is None:
            return "port"
        return {"macro": "sram", "register": "register", "clock_gate": "clock"}.get(self.kinds[name])

    def nearest(self, net, forward):
        """The nearest ends (or starts) of the paths through a net, counting every cell but hold buffers."""
        seen = {net}
        queue = deque([(0, net)])
        found = []
        while queue:
            depth, net = queue.popleft()
            if found and depth > found[0][0]:
                break
            if forward:
                steps = []
                for name, pin in self.loads.get(net, ()):
                    kind = self.endpoint(name, pin)
                    if kind is not None:
                        found.append((depth, kind, pin if name is None else f"{name}/{pin}"))
                    elif self.output(name) is not None:
                        steps.append((name, self.output(name)))
            else:
                kind = self.startpoint(net)
                if kind is not None:
                    name, pin = self.driver.get(net, (None, net))
                    found.append((depth, kind, pin if name is None else f"{name}/{pin}"))
                    continue
                name = self.driver[net][0]
                steps = [(name, following) for following in self.inputs(name)]
            for name, following in steps:
                if following not in seen:
                    seen.add(following)
                    if name.startswith("hold"):
                        queue.appendleft((depth, following))
                    else:
                        queue.append((depth + 1, following))
        return found

    def cone_units(self, forward):
        """For each net, the units of the registers, clock gates, SRAMs and ports at the far ends of its cone."""
        def reached(net):
            if forward:
                for name, pin in self.loads.get(net, ()):
                    kind = self.endpoint(name, pin)
                    if kind == "port":
                        yield False, SCAN if SCAN_PORT.match(pin) else PORTS
                    elif kind in ("scan_in", "scan_enable"):
                        yield False, SCAN
                    elif kind in ("register", "clock_gate", "sram"):
                        yield False, unit(f"{name}/")
                    elif kind is None and self.output(name) is not None:
                        yield True, self.output(name)
            else:
                kind = self.startpoint(net)
                name, pin = self.driver.get(net, (None, None))
                if kind == "port":
                    yield False, SCAN if SCAN_PORT.match(pin) else PORTS
                elif kind in ("register", "sram"):
                    yield False, unit(f"{name}/")
                elif kind is None:
                    for following in self.inputs(name):
                        yield True, following

        units = {}
        for root in self.loads:
            if root in units:
                continue
            units[root] = None
            stack = [(root, reached(root), set())]
            while stack:
                net, items, found = stack[-1]
                for is_net, item in items:
                    if not is_net:
                        found.add(item)
                    elif item not in units:
                        units[item] = None
                        stack.append((item, reached(item), set()))
                        break
                    elif units[item]:
                        found |= units[item]
                else:
                    units[net] = frozenset(found)
                    stack.pop()
                    if stack:
                        stack[-1][2].update(found)
        return units


def owner_unit(forward, backward):
    """The unit whose registers a cell feeds, or where it feeds several, the one whose registers feed it."""
    ends = forward - {PORTS, SCAN}
    starts = backward - {PORTS, SCAN}
    if len(ends) == 1:
        return next(iter(ends))
    if not ends and forward == {SCAN}:
        return SCAN
    for choice in (starts, ends & starts):
        if len(choice) == 1:
            return next(iter(choice))
    return SEVERAL if ends else PORTS


def clock_loads(layout, name):
    """The cells that a clock-tree buffer drives, counted as flow/margin_report.tcl counts them."""
    row = dict.fromkeys(("buffers", "registers", "logic_gates", "sram_gates", "srams", "other"), 0)
    kinds = layout.kinds
    for owner, pin in layout.loads.get(layout.output(name), ()):
        if owner is None:
            row["other"] += 1
        elif kinds[owner] == "macro":
            row["srams"] += 1
        elif owner.startswith("clkbuf_"):
            row["buffers"] += 1
        elif kinds[owner] == "clock_gate":
            gated = layout.loads.get(layout.output(owner), ())
            row["sram_gates" if any(load and kinds[load] == "macro" for load, _ in gated) else "logic_gates"] += 1
        elif kinds[owner] == "register" and pin in layout.master(owner).clocks:
            row["registers"] += 1
        else:
            row["other"] += 1
    return row


def hold_row(layout, name):
    """The start and end kinds of a hold buffer's nearest path, as margin_summary.hold_class takes them."""
    ends = sorted(layout.nearest(layout.output(name), True), key=lambda end: (HOLD_END_ORDER.index(end[1]), end[2]))
    starts = sorted((start for net in layout.inputs(name) for start in layout.nearest(net, False)),
                    key=lambda start: (start[1] != "port", start[2]))
    return {"start_kind": starts[0][1] if starts else "none", "end_kind": ends[0][1] if ends else "none",
            "start": starts[0][2] if starts else "", "end": ends[0][2] if ends else ""}


def only_d_pins(layout, net, through_holds):
    loads = layout.loads.get(net, [])
    for owner, pin in loads:
        if owner is None:
            return False
        if through_holds and owner.startswith("hold") and layout.kinds[owner] == "logic":
            if not only_d_pins(layout, layout.output(owner), True):
                return False
        elif not (layout.kinds[owner] == "register" and pin == "D"):
            return False
    return bool(loads)


class Classes:
    def __init__(self, layout):
        forward = layout.cone_units(True)
        backward = layout.cone_units(False)
        self.of = {}
        self.unit = {}
        self.holds = {}
        self.clocks = {}
        self.through_holds = 0

        def logic_unit(name):
            return owner_unit(forward.get(layout.output(name), frozenset()),
                              frozenset().union(*(backward.get(net, frozenset()) for net in layout.inputs(name))))

        for name, kind in layout.kinds.items():
            added = next((key for key, pattern in ADDED if re.search(pattern, name)), None)
            inputs = layout.inputs(name) if kind == "logic" else []
            driver = layout.driver.get(inputs[0], (None,))[0] if inputs else None
            if kind in APART:
                self.of[name] = kind
            elif kind == "register":
                role = next(key for key, _, pattern in FLOP_ROLES if re.search(pattern, name))
                self.of[name], self.unit[name] = f"flop_{role}", unit(f"{name}/")
            elif kind == "clock_gate":
                self.of[name], self.unit[name] = "clock_gate", unit(f"{name}/")
            elif added == "clock":
                self.clocks[name] = clock_loads(layout, name)
                only_registers = clock_kind(self.clocks[name]) == "registers"
                self.of[name], self.unit[name] = "clock_registers" if only_registers else "clock_other", CLOCK_TREE
            elif added == "hold":
                self.holds[name] = hold_row(layout, name)
                self.of[name], self.unit[name] = f"hold_{hold_class(self.holds[name])}", logic_unit(name)
            elif added in ("scan_enable", "scan_chain"):
                self.of[name], self.unit[name] = added, SCAN
            elif added:
                owner = logic_unit(name)
                scan = added == "setup_repair" and owner == SCAN
                self.of[name], self.unit[name] = f"{added}_scan" if scan else added, owner
            elif not LOGIC_NAME.search(name):
                raise Refusal(f"unparsed cell {name} ({layout.instances[name]}): its name fits no class")
            elif layout.instances[name].startswith(("INV", "CKINV")) and driver and layout.kinds[driver] == "register":
                copy = only_d_pins(layout, layout.output(name), False)
                self.of[name], self.unit[name] = "inverter_copy" if copy else "inverter_other", unit(f"{driver}/")
                if not copy and only_d_pins(layout, layout.output(name), True):
                    self.through_holds += 1
            else:
                self.of[name], self.unit[name] = "logic", logic_unit(name)

        # Only the tree's buffers and the clock gates should drive a clock pin.
        self.other_clock_drivers = sorted(
            name for name, kind in layout.kinds.items()
            if kind not in APART and kind != "clock_gate" and name not in self.clocks
            and any(owner and pin in layout.master(owner).clocks
                    for owner, pin in layout.loads.get(layout.output(name), ())))


def read_power(path, limits, layout):
    """Watts of each instance on the workload, with the fixed power that the sign-off adds to each SRAM."""
    if not Path(path).is_file():
        raise Refusal(f"{path}: no such power report")
    watts = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if "total_w" not in header:
            raise Refusal(f"{path} has no total_w column")
        column = header.index("total_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if layout.instances.get(fields[0]) != fields[1]:
                raise Refusal(f"{path} has {fields[0]} as {fields[1]}, which the DEF does not")
            watts[fields[0]] = float(fields[column])
    if len(watts) != len(layout.instances):
        raise Refusal(f"{path} has {len(watts):,} instances and the DEF {len(layout.instances):,}")
    macro_mw = {}
    if limits:
        with open(limits, "rb") as file:
            macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    for name, master in layout.instances.items():
        watts[name] += macro_mw.get(master, 0.0) / 1e3
    return watts, macro_mw


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def sums(layout, names, watts):
    names = list(names)
    return len(names), sum(layout.area(name) for name in names), sum(watts[name] for name in names) if watts else 0.0


def class_table(layout, classes, watts):
    members = {key: [] for key in [key for key, _ in CLASSES] + list(APART)}
    for name, key in classes.of.items():
        members.setdefault(key, []).append(name)
    placed = sums(layout, classes.unit, watts)
    rows = []
    added = [0, 0.0, 0.0]
    for key, title in CLASSES + [("placed", "Placed cells")] + list(APART.items()):
        cells, area, power = placed if key == "placed" else sums(layout, members[key], watts)
        if key in dict(CLASSES):
            added = [added[0] + cells, added[1] + area, added[2] + power]
        if cells:
            share = "" if key in APART else f"{100 * area / placed[1]:.1f}%"
            rows.append([title, number(cells), number(area, 2), share] + ([f"{power * 1e3:.2f}"] if watts else []))
    if added[0] != placed[0] or abs(added[1] - placed[1]) > 1e-6 * placed[1]:
        raise Refusal(f"the classes add up to {added[0]:,} cells and {added[1]:,.2f} um2, "
                      f"and the placed cells are {placed[0]:,} and {placed[1]:,.2f} um2")
    return rst_table(["Class", "Cells", "um2", "Share"] + (["mW"] if watts else []), rows), members


def unit_table(layout, classes, watts):
    owners = sorted(set(classes.unit.values()), key=lambda owner: (owner.startswith("("), owner))
    placed_area = sums(layout, classes.unit, None)[1]
    rows = []
    total = Counter()
    for owner in owners + ["Total"]:
        names = [name for name, each in classes.unit.items() if owner in (each, "Total")]
        flops = sums(layout, (name for name in names if classes.of[name].startswith("flop_")), None)
        logic = sums(layout, (name for name in names if classes.of[name] == "logic"), None)
        cells, area, power = sums(layout, names, watts)
        if owner != "Total":
            total.update({"cells": cells, "area": area})
        elif total["cells"] != cells or abs(total["area"] - area) > 1e-6 * area:
            raise Refusal("the units do not add up to the placed cells")
        rows.append([owner, number(flops[0]), number(flops[1], 1), number(logic[0]), number(logic[1], 1),
                     number(cells), number(area, 1), f"{100 * area / placed_area:.1f}%"]
                    + ([f"{power * 1e3:.2f}"] if watts else []))
    header = ["Unit", "Flops", "um2", "Logic", "um2", "All cells", "um2", "Share"] + (["mW"] if watts else [])
    return rst_table(header, rows)


def hold_tables(classes):
    ports = Counter()
    captures = Counter()
    for row in classes.holds.values():
        if hold_class(row) == "port_in":
            ports[re.sub(r"\[\d+\]$", "", row["start"])] += 1
        elif hold_class(row) == "functional":
            captures[capture_group(row["end"])] += 1
    largest = captures.most_common(10)
    capture_rows = [[group, number(count)] for group, count in largest]
    capture_rows.append(["others", number(sum(captures.values()) - sum(count for _, count in largest))])
    return (rst_table(["Input port", "Hold buffers"], [[port, number(count)] for port, count in ports.most_common()]),
            rst_table(["Capturing register", "Hold buffers"], capture_rows))


def clock_table(layout, classes):
    rows = []
    for key, title in CLOCK_CLASSES + [(None, "Other mixes")]:
        names = [name for name, row in classes.clocks.items()
                 if clock_kind(row) == key or (key is None and clock_kind(row) not in dict(CLOCK_CLASSES))]
        if names:
            cells, area, _ = sums(layout, names, None)
            rows.append([title, number(cells), number(area, 2)])
    return rst_table(["Drives", "Buffers", "um2"], rows)


def resized_table(layout, classes, netlist):
    """Cells that keep their synthesis name on another master, the scan swap aside."""
    if not Path(netlist).is_file():
        raise Refusal(f"{netlist}: no such netlist")
    synthesized = {}
    cell = re.compile(r"^\s+(\S+_ASAP7_\S+|fakeram\S*)\s+\\?(\S+)\s*\($")
    with open(netlist) as file:
        for line in file:
            match = cell.match(line)
            if match:
                synthesized[match.group(2)] = re.sub(r"^DFF([HL])QN?x(\d)", r"SDF\1x\2", match.group(1))
    unknown = sorted(set(synthesized.values()) - layout.masters.keys())
    if unknown:
        raise Refusal(f"{netlist} uses {unknown[0]}, which no LEF gives")
    kept = [name for name in layout.instances if name in synthesized]
    rows = []
    for key, title in CLASSES:
        names = [name for name in kept if classes.of[name] == key and synthesized[name] != layout.instances[name]]
        if names:
            gained = sum(layout.area(name) - layout.masters[synthesized[name]].area for name in names)
            rows.append([title, number(len(names)), f"{gained:+,.2f}"])
    text = f"{len(kept):,} of the {len(synthesized):,} synthesized cells keep their names. Of those, these are on\n" \
           "another master now, the scan swap aside:\n\n"
    return text + rst_table(["Class", "Cells", "um2 gained"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cell sizes; give every one")
    parser.add_argument("--netlist", help="the synthesized netlist, to find the cells resized since")
    parser.add_argument("--power", help="instances.tsv of the sign-off power check on this layout")
    parser.add_argument("--limits", help="the sign-off limits, for the fixed power of each SRAM")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_file, read_lefs(arguments.lef))
        classes = Classes(layout)
        watts = macro_mw = None
        if arguments.power:
            watts, macro_mw = read_power(arguments.power, arguments.limits, layout)
        table, members = class_table(layout, classes, watts)
        units_text = unit_table(layout, classes, watts)
        ports_text, capture_text = hold_tables(classes)
        resized_text = resized_table(layout, classes, arguments.netlist) if arguments.netlist else None
    except Refusal as refusal:
        sys.exit(f"area report: {refusal}")

    print(f"DEF: {arguments.def_file}")
    print(f"Sizes: LEF SIZE in {', '.join(arguments.lef)}")
    if watts:
        print(f"Power: total_w of each instance in {arguments.power}, with "
              + ", ".join(f"{mw} mW for each {master}" for master, mw in macro_mw.items()))
        groups = {"clock": ("clock_registers", "clock_other", "clock_gate"), "macro": ("macro",),
                  "sequential": tuple(key for key, _ in CLASSES if key.startswith("flop_"))}
        grouped = {group: sum(watts[name] for key in keys for name in members[key]) for group, keys in groups.items()}
        grouped["combinational"] = sum(watts.values()) - sum(grouped.values())
        print(f"Power on the workload {sum(watts.values()) * 1e3:.2f} mW, in the sign-off's groups "
              + ", ".join(f"{group} {value * 1e3:.2f}" for group, value in grouped.items()))
    else:
        print("Power: no sign-off power report given, so no power column")

    print("\nCells and area by class. Placed cells count neither taps, fillers nor SRAMs.\n")
    print(table)
    flops = sum(len(names) for key, names in members.items() if key.startswith("flop_"))
    inverters = len(members["inverter_copy"]) + len(members["inverter_other"])
    print(f"\n{inverters:,} inverters sit on the QN of the {flops:,} flops. Of the {len(members['inverter_other']):,} "
          f"with other loads,\n{classes.through_holds:,} reach only flop D pins through hold buffers.")

    print("\nBy unit. A cell that no unit names counts with the unit whose registers, clock gates or SRAMs\n"
          "it feeds. Where it feeds several, it counts with the one that feeds it, if one alone does. Flop\n"
          "QN inverters count with their flops.\n")
    print(units_text)

    print("\nHold buffers by their nearest path, counted in cells other than hold buffers. On input ports,\n"
          "by the port:\n")
    print(ports_text)
    print("\nRegister to register, by the capturing register:\n")
    print(capture_text)

    print("\nClock-tree buffers by the cells they drive\n")
    print(clock_table(layout, classes))
    print(f"\nOther cells that drive a clock pin: {len(classes.other_clock_drivers):,}"
          + (f", such as {classes.other_clock_drivers[0]}" if classes.other_clock_drivers else ""))
    if resized_text:
        print(f"\n{resized_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
