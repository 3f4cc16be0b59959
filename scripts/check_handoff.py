#!/usr/bin/env python3
"""Checks the hand-off views against the routed block and against each other.

    python3 scripts/check_handoff.py --def build/layout/6_final.def --netlist build/handoff/rtu.v \
        --sdc build/handoff/rtu_func.sdc --shift-sdc build/handoff/rtu_shift.sdc --lef build/handoff/rtu.lef \
        --slow build/handoff/rtu_ss.lib --fast build/handoff/rtu_ff.lib \
        [--gds build/handoff/rtu.gds --spef build/handoff/rtu_ss.spef build/handoff/rtu_ff.spef]
"""

import argparse
import re
import sys

# M7 tracks in nm from the block's left edge, every third one the top's, and the spacing kept to them
TRACK_OFFSET = 16
TRACK_PITCH = 64
RESERVED_EVERY = 3
WIRE_WIDTH = 32
SPACING = 32
SUPPLY_PINS = {"VDD", "VSS"}
# The modes as the specification gives them: clock period in ps and the case analysis on scan_en.
# Shift times scan_en as an input, because a clock gate with SE held at 1 leaves its registers untimed.
MODES = {"sdc": (1000.0, ["0"]), "sdc_shift": (10000.0, [])}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = map(int, match.groups())
                return x2 - x1, y2 - y1
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"check_handoff: no DIEAREA in {def_path}")


def netlist_ports(path):
    """Returns {bit name: direction} of the first module's ports."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|endmodule|\w+ \S+ \()", line):
                break
    return ports


def tied_outputs(path, outputs):
    """Returns the outputs that the netlist drives from a tie cell, through buffers at most."""
    drivers = {}
    statement = []
    with open(path) as handle:
        for line in handle:
            if not statement and not re.match(r"\s*(BUF|HB|TIE)\w*ASAP7", line):
                continue
            statement.append(line)
            if not line.rstrip().endswith(");"):
                continue
            text = " ".join(statement)
            statement = []
            master = text.split()[0]
            pins = dict(re.findall(r"\.(\w+)\(([^()]+)\)", text))
            for output in ("Y", "H", "L"):
                if output in pins:
                    drivers[pins[output].strip()] = (master, pins.get("A", "").strip())
    tied = {}
    for port in outputs:
        net = port
        while net in drivers and not drivers[net][0].startswith("TIE"):
            net = drivers[net][1]
        if net in drivers:
            tied[port] = "1" if drivers[net][0].startswith("TIEHI") else "0"
    return tied


def constant_ports(path):
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\s\}\]]+)", text))


def check_sdc(report, name, path, ports, constants):
    """The SDC must be plain constraints that a top can read without the block's scripts, for its mode."""
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    # Names in braces are literal, and the netlist's register names hold a $.
    scripted = [line for line in lines
                if re.match(r"(source|proc|package|namespace|if|foreach|set)\s", line)
                or "$" in re.sub(r"\{[^{}]*\}", "", line)]
    report.check(f"{name}/standalone", not scripted,
                 f"{len(lines)} lines, {len(scripted)} that run or call scripts, such as {scripted[:2]}")

    clocks = [line for line in lines if re.match(r"create_clock\s.*\[get_ports \{?clk\}?\]", line)]
    delayed = {}
    for line in lines:
        match = re.match(r"set_(input|output)_delay\s.*-(max|min)\s.*\[get_ports (?:\{([^}]+)\}|(\S+))\]$", line)
        if match:
            delayed.setdefault(match.group(3) or match.group(4), set()).add(match.group(2))
    wanted = [port for port in ports if port != "clk" and port not in constants]
    missing = [port for port in wanted if delayed.get(port) != {"max", "min"}]
    report.check(f"{name}/ports", len(clocks) == 1 and not missing,
                 f"clock clk defined {len(clocks)} times, {len(wanted) - len(missing)} of {len(wanted)} "
                 f"ports with max and min delays, without: {missing[:3]}")

    period, scan_en = MODES[name]
    periods = [float(match) for line in clocks for match in re.findall(r"-period\s+([0-9.]+)", line)]
    held = re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", "\n".join(lines))
    report.check(f"{name}/mode", periods == [period] and held == scan_en,
                 f"clock period {periods} ps (wanted {period:.0f}), scan_en held at {held or 'nothing'} "
                 f"(wanted {scan_en or 'nothing'})")


def read_lef(path):
    """Returns the size in nm, {pin: (direction, use, [(layer, rect)])} and [(layer, rect)] of OBS."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, None, []]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if pin:
                    pins[pin][2].append((layer, rect))
                elif in_obs:
                    obstructions.append((layer, rect))
    return size, pins, obstructions


def read_liberty(path):
    """Returns {pin: {"direction", "clock", "arcs": [(related, type, [values])]}} of the library's one cell."""
    pins = {}
    stack = []
    pin = None
    arc = None
    bus_direction = None
    values_owner = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if match:
                group, name = match.groups()
                stack.append(group)
                if group == "pin":
                    pin = name
                    pins[pin] = {"direction": bus_direction, "clock": False, "arcs": []}
                elif group == "bus":
                    bus_direction = None
                elif group == "timing" and pin:
                    arc = [None, None, []]
                    pins[pin]["arcs"].append(arc)
                elif group in ("cell_rise", "cell_fall") and arc is not None:
                    values_owner = arc
                continue
            if stripped == "}":
                group = stack.pop() if stack else None
                if group == "pin":
                    pin = None
                elif group == "bus":
                    bus_direction = None
                elif group == "timing":
                    arc = None
                elif group in ("cell_rise", "cell_fall"):
                    values_owner = None
                continue
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match:
                key, value = match.groups()
                if key == "direction":
                    if pin:
                        pins[pin]["direction"] = value
                    elif stack and stack[-1] == "bus":
                        bus_direction = value
                elif key == "clock" and pin:
                    pins[pin]["clock"] = value == "true"
                elif key == "related_pin" and arc is not None:
                    arc[0] = value
                elif key == "timing_type" and arc is not None:
                    arc[1] = value
                continue
            if values_owner is not None:
                for text in re.findall(r"\"([^\"]*)\"", stripped):
                    values_owner[2].extend(float(value) for value in text.split(","))
    return pins


def reserved_overlaps(shapes):
    """Returns the M7 shapes that come within SPACING of a reserved track."""
    group_pitch = TRACK_PITCH * RESERVED_EVERY
    reach = WIRE_WIDTH // 2 + SPACING
    bad = []
    for layer, (x1, y1, x2, y2) in shapes:
        if layer != "M7":
            continue
        first = (x1 - TRACK_OFFSET - reach) // group_pitch
        for group in range(first, first + 3 + (x2 - x1) // group_pitch):
            centre = TRACK_OFFSET + group * group_pitch
            if x1 < centre + reach and x2 > centre - reach:
                bad.append((x1, y1, x2, y2))
                break
    return bad


def check_lef(report, args, die, ports):
    size, pins, obstructions = read_lef(args.lef)
    report.check("lef/size", size == die,
                 f"{size[0] / 1000:.3f} x {size[1] / 1000:.3f} um against a die of {die[0] / 1000:.3f} x {die[1] / 1000:.3f}")

    signal_pins = {name for name in pins if name not in SUPPLY_PINS}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    report.check("lef/pins", not missing and not extra,
                 f"{len(signal_pins)} signal pins for {len(ports)} ports, missing {missing[:3]}, extra {extra[:3]}")
    wrong = [name for name in signal_pins & set(ports) if (pins[name][0] or "").lower() != ports[name]]
    report.check("lef/directions", not wrong, f"{len(wrong)} pins differ from the netlist, such as {wrong[:3]}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(supply, [None, None, []])[2]
        layers = {layer for layer, _ in shapes}
        report.check(f"lef/{supply}", pins.get(supply, [None])[1] == use and layers == {"M7"},
                     f"{len(shapes)} shapes on {sorted(layers)}, use {pins.get(supply, [None, None])[1]}")

    every_shape = obstructions + [shape for name in pins for shape in pins[name][2]]
    high = [layer for layer, _ in every_shape if layer in ("M8", "M9", "V7", "V8")]
    report.check("lef/top_layers", not high, f"{len(high)} shapes on M8, M9 or the vias to them")

    full = (0, 0, die[0], die[1])
    closed = [f"M{index}" for index in range(1, 7) if ("M%d" % index, full) not in obstructions]
    report.check("lef/blocked", not closed, f"M1 to M6 blocked over the whole die, open: {closed}")

    m7_obstructions = [shape for shape in obstructions if shape[0] == "M7"]
    bad = reserved_overlaps(every_shape)
    report.check("lef/m7_reserved", m7_obstructions and not bad,
                 f"{len(m7_obstructions)} M7 blockages, {len(bad)} shapes on or beside a reserved track, such as {bad[:2]}")


def clock_to_output(pin):
    """Returns the least and the greatest clock-to-output delay over the tables, or None without an arc."""
    values = [value for related, kind, table in pin["arcs"] if related == "clk" and kind == "rising_edge"
              for value in table]
    return (min(values), max(values)) if values else None


def check_liberty(report, name, path, ports, constants, tied):
    pins = read_liberty(path)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    report.check(f"{name}/pins", not missing and not extra,
                 f"{len(pins)} pins for {len(ports)} ports, missing {missing[:3]}, extra {extra[:3]}")
    wrong = [port for port in ports if port in pins and pins[port]["direction"] != ports[port]]
    report.check(f"{name}/directions", not wrong, f"{len(wrong)} pins without the netlist's direction, such as {wrong[:3]}")
    report.check(f"{name}/clock", pins.get("clk", {}).get("clock", False), "clk is a clock pin")

    outputs = [port for port in ports if ports[port] == "output"]
    untimed = [port for port in outputs if port in pins and clock_to_output(pins[port]) is None]
    late = [port for port in untimed if port not in tied]
    report.check(f"{name}/outputs", not late, f"{len(outputs) - len(untimed)} of {len(outputs)} outputs timed from clk, "
                 f"{len(untimed) - len(late)} tied off in the netlist, other untimed: {late[:3]}")
    inputs = [port for port in ports if ports[port] == "input" and port != "clk" and port not in constants]
    checked = [port for port in inputs if port in pins and
               {kind for related, kind, _ in pins[port]["arcs"] if related == "clk"} >= {"setup_rising", "hold_rising"}]
    unchecked = sorted(set(inputs) - set(checked))
    report.check(f"{name}/inputs", not unchecked,
                 f"{len(checked)} of {len(inputs)} inputs with setup and hold to clk "
                 f"(held constant and left out: {sorted(constants)}), without: {unchecked[:3]}")
    return pins


def def_components(path):
    """Returns {instance: master} of the DEF's components, names without escapes."""
    components = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        sys.exit(f"check_handoff: no COMPONENTS in {path}")
    return components


def def_nets(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"NETS (\d+) ;", line)
            if match:
                return int(match.group(1))
    sys.exit(f"check_handoff: no NETS in {path}")


def netlist_instances(path):
    """Returns {instance: cell} of the netlist's first module, names without escapes."""
    instances = {}
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:] if ");" in text else text
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return instances


def check_netlist(report, components, instances):
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    report.check("netlist/instances", not missing and not extra,
                 f"{len(instances)} instances, fillers and taps included, against {len(components)} components "
                 f"of the layout, missing {missing[:3]}, not in the layout {extra[:3]}")
    swapped = [name for name in set(components) & set(instances) if components[name] != instances[name]]
    report.check("netlist/cells", not swapped,
                 f"{len(swapped)} instances whose cell differs from the layout's, such as {swapped[:3]}")


def check_gds(report, path, die, components):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    report.check("gds/top", tops == ["rtu"], f"top cells {tops[:3]}")
    if tops != ["rtu"]:
        return
    top = layout.top_cell()
    box = top.bbox()
    scale = layout.dbu * 1000
    width, height = round(box.width() * scale), round(box.height() * scale)
    report.check("gds/size", box.left >= 0 and box.bottom >= 0 and width <= die[0] and height <= die[1],
                 f"shapes span {width / 1000:.3f} x {height / 1000:.3f} um from "
                 f"({box.left * scale / 1000:.3f}, {box.bottom * scale / 1000:.3f}) in a die of "
                 f"{die[0] / 1000:.3f} x {die[1] / 1000:.3f}")
    # Vias are cells of their own in the GDS, so only the placements of the components' masters count.
    masters = set(components.values())
    placed = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name in masters)
    report.check("gds/instances", placed == len(components),
                 f"{placed} cell placements against {len(components)} components of the layout")
    names = {cell.name for cell in layout.each_cell()}
    absent = sorted(set(components.values()) - names)
    report.check("gds/masters", not absent, f"{len(set(components.values()))} masters, absent: {absent[:3]}")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty())
    unexpected = [name for name in empty if not name.startswith("fakeram")]
    report.check("gds/layouts", not unexpected,
                 f"empty cells: {empty} (the SRAMs are black boxes), others empty: {unexpected[:3]}")


def read_spef(path):
    """Returns the design name, the ports and the number of nets with parasitics."""
    design = None
    ports = set()
    names = {}
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.split()[0]
            elif line.startswith("*D_NET "):
                nets += 1
                section = None
            elif not line.strip():
                continue
            elif section == "*NAME_MAP" and line.startswith("*"):
                index, name = line.split()[:2]
                names[index] = name
            elif section == "*PORTS":
                port = line.split()[0]
                ports.add(names.get(port, port).replace("\\", ""))
    return design, ports, nets


def net_totals(path):
    totals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                words = line.split()
                totals[words[1]] = float(words[2])
    return totals


def parasitics_differ(first, second, tolerance=5e-3):
    """Returns the nets whose total capacitance differs by more than the tolerance, or that one SPEF lacks."""
    one, other = net_totals(first), net_totals(second)
    differ = [net for net in one.keys() | other.keys()
              if net not in one or net not in other
              or abs(one[net] - other[net]) > tolerance * max(one[net], other[net])]
    return sorted(differ), len(one)


def check_spef(report, paths, ports, def_nets):
    for path, corner in zip(paths, ("ss", "ff")):
        name = f"spef_{corner}"
        design, spef_ports, nets = read_spef(path)
        missing = sorted(set(ports) - spef_ports)
        report.check(f"{name}/ports", design == "rtu" and not missing,
                     f"design {design}, {len(spef_ports)} ports for {len(ports)}, missing {missing[:3]}")
        report.check(f"{name}/nets", nets >= 0.99 * def_nets,
                     f"{nets} nets with parasitics of the layout's {def_nets}")
    if len(paths) == 2:
        # Extraction in threads numbers the nodes of some nets differently from run to run, so
        # the corners are compared by each net's total capacitance.
        differ, nets = parasitics_differ(*paths)
        report.check("spef/corners", not differ,
                     f"{nets - len(differ)} of {nets} nets with the same total capacitance to 0.5% at SS and FF "
                     f"(one RC rule set serves both corners), differing: {differ[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the func SDC")
    parser.add_argument("--shift-sdc", required=True, help="the shift SDC")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--spef", nargs="*", default=[])
    args = parser.parse_args()

    report = Report()
    die = die_size(args.def_path)
    ports = netlist_ports(args.netlist)
    constants = constant_ports(args.sdc)
    tied = tied_outputs(args.netlist, [port for port in ports if ports[port] == "output"])
    check_lef(report, args, die, ports)
    check_sdc(report, "sdc", args.sdc, ports, constants)
    check_sdc(report, "sdc_shift", args.shift_sdc, ports, constant_ports(args.shift_sdc))
    if args.gds or args.spef:
        components = def_components(args.def_path)
        instances = netlist_instances(args.netlist)
        check_netlist(report, components, instances)
        if args.gds:
            check_gds(report, args.gds, die, components)
        if args.spef:
            check_spef(report, args.spef, ports, def_nets(args.def_path))
    slow = check_liberty(report, "lib_ss", args.slow, ports, constants, tied)
    fast = check_liberty(report, "lib_ff", args.fast, ports, constants, tied)

    outputs = [port for port in ports if ports[port] == "output" and port in slow and port in fast]
    pairs = [(port, clock_to_output(slow[port]), clock_to_output(fast[port])) for port in outputs]
    pairs = [pair for pair in pairs if pair[1] is not None and pair[2] is not None]
    not_slower = [pair[0] for pair in pairs if pair[1][0] <= pair[2][0] or pair[1][1] <= pair[2][1]]
    if pairs:
        ratio = min(pair[1][0] / pair[2][0] for pair in pairs)
        slow_low, slow_high = (max(pair[1][end] for pair in pairs) for end in (0, 1))
        fast_low, fast_high = (max(pair[2][end] for pair in pairs) for end in (0, 1))
        detail = (f"latest output at the least slew and load {slow_low:.1f} ps at SS, {fast_low:.1f} ps at FF "
                  f"(at the greatest {slow_high:.1f} and {fast_high:.1f}), SS at least {ratio:.2f} times FF, "
                  f"{len(not_slower)} outputs not slower, such as {not_slower[:3]}")
    else:
        detail = "no output timed at both corners"
    report.check("corners/clock_to_output", pairs and not not_slower, detail)

    print(f"check_handoff: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
