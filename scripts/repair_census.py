#!/usr/bin/env python3
"""Repair cells, area and power by driver and unit."""

import argparse
import collections
import os
import re
import sys

REPAIR = ("rebuffer", "load_slew", "remap", "split", "wire", "max_length", "max_cap", "buffer", "gate_clone")
CLOCK = ("clkbuf", "clkload", "clkinv")
PORT = ("input_buffer", "scan_in_buffer", "output_buffer", "input", "output")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")
CAPTURE = re.compile(r"^u_selector\.g_bank\[(\d+)\]\.u_bank\.(config|status|state)_word\[")
LANE = re.compile(r"^u_selector\.g_lane\[(\d+)\]\.")


def fail(message):
    sys.exit(f"repair_census: {message}")


def progress(message):
    print(f"repair_census: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def read_text(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Library cells
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        if not re.search(r"^END LIBRARY\s*$", text, re.M):
            fail(f"{path} has no END LIBRARY, so it is cut short")
        found = 0
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
            found += 1
        if not found:
            fail(f"{path} holds no macro")
        progress(f"{path}: {found} masters")
    return masters


# Netlists
class Netlist:
    def __init__(self, path, masters):
        self.path = path
        text = read_text(path)
        if not re.search(r"^\s*endmodule\b", text, re.M):
            fail(f"{path} has no endmodule, so it is cut short")
        self.ports = {}
        for direction, high, low, name in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*)\)", body):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (master, pins)
        if not self.cells or not self.ports:
            fail(f"{path} holds no cells or no ports")
        unknown = {master for master, _ in self.cells.values() if master not in masters}
        if unknown:
            fail(f"{path} uses masters that no LEF defines: {', '.join(sorted(unknown)[:5])}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = masters[master][2]
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.masters = masters
        progress(f"{path}: {len(self.cells)} cells, {len(self.ports)} ports")

    def inputs(self, name):
        master, pins = self.cells[name]
        directions = self.masters[master][2]
        return [(pin, net) for pin, net in pins.items() if net and directions.get(pin) != "OUTPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        directions = self.masters[master][2]
        return [(pin, net) for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]

    def fanout(self, net):
        return len(self.loads.get(net, [])) + (self.ports.get(net) == "output")


# Placement
def read_def(path):
    units = None
    places = {}
    pins = {}
    declared = {}
    counted = collections.Counter()
    section = None
    pin = None
    ended = False
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with channel:
        for line in channel:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                fields = line.split()
                if not fields or fields[0] != "-":
                    continue
                counted["COMPONENTS"] += 1
                if fields[2].startswith(SKIPPED):
                    continue
                if "(" not in fields:
                    fail(f"{path}: component {fields[1]} is not placed")
                at = fields.index("(")
                places[plain(fields[1])] = (fields[2], int(fields[at + 1]), int(fields[at + 2]), fields[at + 4])
            elif section == "PINS":
                if line.startswith("END PINS"):
                    section = None
                    continue
                fields = line.split()
                if fields and fields[0] == "-":
                    counted["PINS"] += 1
                    pin = plain(fields[1])
                elif "PLACED" in fields or "FIXED" in fields:
                    at = fields.index("(")
                    pins[pin] = (int(fields[at + 1]), int(fields[at + 2]))
            elif line.startswith(("COMPONENTS ", "PINS ")):
                section, count = line.split()[:2]
                declared[section] = int(count)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("END DESIGN"):
                ended = True
    if not ended or units is None:
        fail(f"{path} has no END DESIGN or no UNITS, so it is cut short")
    for section in ("COMPONENTS", "PINS"):
        if section not in declared or counted[section] != declared[section]:
            fail(f"{path}: {counted[section]} {section.lower()} read against {declared.get(section)} declared")
    progress(f"{path}: {declared['COMPONENTS']} components, {len(places)} without fill and taps, "
             f"{len(pins)} pins")
    return units, places, pins, declared["COMPONENTS"]


class Layout:
    def __init__(self, path, masters):
        self.units, self.places, self.pins, self.components = read_def(path)
        self.masters = masters

    def center(self, name):
        if name in self.places:
            master, x, y, orient = self.places[name]
            width, height = self.masters[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            return (x / self.units + width / 2, y / self.units + height / 2)
        if name in self.pins:
            x, y = self.pins[name]
            return (x / self.units, y / self.units)
        return None


# Power
def read_power(path, expected):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    rows = 0
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has columns {header}, expected {columns}")
        for number, line in enumerate(channel, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"line {number} of {path} has {len(fields)} fields, so the file is cut short or broken")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"line {number} of {path} does not parse: {line.strip()}")
            rows += 1
            if not fields[1].startswith(SKIPPED):
                power[plain(fields[0])] = values
    if rows != expected:
        fail(f"{path} has {rows} instances against {expected} in the DEF")
    progress(f"{path}: {rows} instances, {len(power)} without fill and taps")
    return power


# Units and kinds
def unit_of(name):
    capture = CAPTURE.match(name)
    if capture:
        return f"u_selector.g_bank[{capture.group(1)}].u_bank {capture.group(2)}_word"
    bank = re.match(r"^(u_selector\.g_bank\[\d+\]\.u_bank)\.(u_\w+\.u_ram)?", name)
    if bank:
        return bank.group(1) + (" macros" if bank.group(2) else " other")
    match = re.match(r"^(u_selector\.(?:g_\w+\[\d+\]|u_\w+)|u_\w+)\.", name)
    if match:
        return match.group(1)
    return None


def unit_class(unit):
    if unit is None:
        return "unnamed"
    return re.sub(r"\[\d+\]", "[N]", unit)


def is_buffer(master):
    return master.startswith(("BUF", "INV", "CKINV", "HB"))


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def cell_kind(name, master, added, repair):
    if master.startswith("fakeram"):
        return "macros"
    if master.startswith("ICG"):
        return "clock gates"
    if is_register(master):
        return "flops"
    if name in repair:
        return "repair buffers"
    if not added:
        return "tie cells" if master.startswith("TIE") else "synthesized logic"
    if name.startswith(CLOCK):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("remap"):
        return "remapped logic"
    if name.startswith(PORT):
        return "port buffers"
    if master.startswith("TIE"):
        return "tie cells"
    return "other added cells"


# Tables
def table(headings, rows, total=None):
    rows = [[str(value) for value in row] for row in rows]
    body = rows + ([[str(value) for value in total]] if total else [])
    widths = [max(len(row[column]) for row in [headings] + body) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    print("\n".join(lines))
    print()


def heading(title):
    print(title)
    print("-" * len(title))
    print()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description="Repair cells, area and power by driver and unit")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--power", required=True, help="power per instance (TSV)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--stages", nargs="*", default=[], help="stage netlists in flow order")
    parser.add_argument("--top", type=int, default=20, help="nets in the worst list")
    parser.add_argument("--least", type=int, default=10, help="cells below which groups are summed as others")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    synth = Netlist(args.synth, masters)
    final = Netlist(args.final, masters)
    layout = Layout(args.def_file, masters)
    power = read_power(args.power, layout.components)

    # Check that the files belong together
    cells = {name: value for name, value in final.cells.items() if not value[0].startswith(SKIPPED)}
    unplaced = [name for name in cells if name not in layout.places]
    if unplaced:
        fail(f"{len(unplaced)} cells of {args.final} are not in {args.def_file}, such as {unplaced[0]}")
    unpowered = [name for name in cells if name not in power]
    if unpowered:
        fail(f"{len(unpowered)} cells of {args.final} have no power in {args.power}, such as {unpowered[0]}")

    def area(name):
        width, height = masters[cells[name][0]][:2]
        return width * height

    def watts(names):
        return sum(power[name][3] for name in names)

    added = {name for name in cells if name not in synth.cells}
    repair = {name for name in added if name.startswith(REPAIR) and is_buffer(cells[name][0])}
    remapped = {name for name in added if name.startswith(REPAIR) and name not in repair}
    progress(f"{len(added)} cells added by layout, {len(repair)} repair buffers and inverters, "
             f"{len(remapped)} remapped logic cells")

    # Trace every added buffer back to the synthesized driver of its net
    origin = {}
    for name in added:
        if not is_buffer(cells[name][0]) or name in origin:
            continue
        path = []
        current = name
        while current not in origin:
            path.append(current)
            inputs = final.inputs(current)
            if len(inputs) != 1:
                fail(f"buffer {current} has {len(inputs)} connected inputs")
            net = inputs[0][1]
            if net not in final.driver:
                if net not in final.ports:
                    fail(f"net {net} of {current} has no driver and is not a port")
                found = ("port", net, None, net)
                break
            source, pin = final.driver[net]
            if source in synth.cells:
                found = ("cell", source, pin, synth.cells[source][1].get(pin))
                break
            if not is_buffer(cells[source][0]):
                found = ("remap", source, pin, net)
                break
            current = source
        else:
            found = origin[current]
        for step in path:
            origin[step] = found

    # Take the units of the named cells and ports that a cone of unnamed
    # cells reaches, backward to its drivers or forward to its loads
    def drivers_of(name):
        for _, net in final.inputs(name):
            if net in final.driver:
                yield final.driver[net][0]
            elif net in final.ports:
                yield None

    def loads_of(name):
        for _, net in final.outputs(name):
            if not net:
                continue
            for load, _ in final.loads.get(net, []):
                yield load
            if final.ports.get(net) == "output":
                yield None

    def cone(start, step, memo):
        stack = [start]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in visiting:
                visiting.add(current)
                stack.extend(other for other in step(current) if other is not None and unit_of(other) is None
                             and other not in memo and other not in visiting)
                continue
            units = set()
            for other in step(current):
                if other is None:
                    units.add("ports")
                elif unit_of(other) is not None:
                    units.add(unit_of(other))
                else:
                    units |= memo.get(other, frozenset())
            memo[current] = frozenset(units)
            stack.pop()
        return memo[start]

    backward, forward = {}, {}

    def single(units):
        if len(units) == 1:
            return next(iter(units))
        classes = {unit_class(unit) for unit in units}
        return next(iter(classes)) if len(classes) == 1 else None

    def driving_unit(name):
        if unit_of(name) is not None:
            return unit_of(name)
        if name.startswith(CLOCK):
            return "clock tree"
        return single(cone(name, drivers_of, backward))

    def receiving_unit(name):
        if unit_of(name) is not None:
            return unit_of(name)
        return single(cone(name, loads_of, forward))

    def net_unit(found):
        kind, source = found[:2]
        if kind == "port":
            return "ports"
        if kind == "remap":
            return "remapped logic"
        return unit_of(source)

    def net_kind(found):
        kind, source = found[:2]
        if kind != "cell":
            return {"port": "port", "remap": "remapped logic"}[kind]
        master = synth.cells[source][0]
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("ICG"):
            return "clock gate"
        return "register" if is_register(master) else "logic"

    def attributed_net(found):
        kind, source = found[:2]
        unit = net_unit(found)
        if unit is not None and kind != "remap":
            return unit, "name"
        unit = driving_unit(source)
        if unit is not None:
            return unit, "fan-in"
        unit = receiving_unit(source)
        return unit, "fan-out" if unit else "neither"

    # Follow a synthesized net through its own repair tree to the pins that it serves
    def sinks(found, start=None):
        kind, source, pin, net = found
        if start is None:
            start = final.cells[source][1].get(pin) if kind == "cell" else net
        result = []
        stack = [start] if start else []
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, load_pin in final.loads.get(current, []):
                if origin.get(load) == found:
                    stack.extend(out for _, out in final.outputs(load) if out)
                else:
                    result.append((load, load_pin))
            if final.ports.get(current) == "output":
                result.append((current, "port"))
        return result

    def functional(pins):
        return [(name, pin) for name, pin in pins if pin != "SI" and not name.startswith("scan_out")]

    def points_of(pins):
        return [point for point in (layout.center(name) for name, _ in pins) if point]

    # Gather repair cells by synthesized net
    nets = collections.defaultdict(list)
    for name in repair:
        nets[origin[name]].append(name)
    total_cells = len(repair)
    total_area = sum(area(name) for name in repair)
    total_repair_power = watts(repair)
    progress(f"{len(nets)} synthesized nets carry {total_cells} repair cells")

    print(".. Tables written by scripts/repair_census.py")
    print()
    heading("Repair cells by driver unit")
    def fold(groups, other, size):
        small = [key for key, entry in groups.items() if size(entry) < args.least]
        if len(small) < 2:
            return
        for key in small:
            entry = groups.pop(key)
            if other not in groups:
                groups[other] = entry
                continue
            for index, value in enumerate(entry):
                if isinstance(value, set):
                    groups[other][index] |= value
                else:
                    groups[other][index] += value

    groups = collections.defaultdict(lambda: [0, []])
    for found, members in nets.items():
        unit = "port " + re.sub(r"\[\d+\]$", "", found[3]) if found[0] == "port" else unit_class(net_unit(found))
        entry = groups[(unit, net_kind(found))]
        entry[0] += 1
        entry[1] += members
    fold(groups, ("other drivers", ""), lambda entry: len(entry[1]))
    rows = []
    for (unit, kind), (count, members) in sorted(groups.items(), key=lambda item: (-len(item[1][1]), item[0])):
        rows.append((unit, kind, f"{count:,}", f"{len(members):,}", f"{sum(area(m) for m in members):,.1f}",
                     f"{1e3 * watts(members):.3f}", f"{100.0 * len(members) / total_cells:.1f}%"))
    table(["Driver unit", "Driver", "Nets", "Repair cells", "Area (um2)", "Power (mW)", "Share of cells"], rows,
          ("total", "", f"{len(nets):,}", f"{total_cells:,}", f"{total_area:,.1f}",
           f"{1e3 * total_repair_power:.3f}", "100.0%"))
    standard_cells = [name for name in cells if not cells[name][0].startswith("fakeram")]
    standard = sum(area(name) for name in standard_cells)
    print(f"Remapped logic cells, not counted above: {len(remapped):,}, {sum(area(n) for n in remapped):,.1f} um2."
          f" Standard cells without fill and taps: {len(standard_cells):,}, {standard:,.1f} um2, of which repair"
          f" cells are {100.0 * total_area / standard:.1f}%.")
    print()

    heading("Repair cells on unnamed logic by attributed unit")
    groups = collections.defaultdict(lambda: [0, []])
    for found, members in nets.items():
        if net_unit(found) is not None and found[0] != "remap":
            continue
        unit, rule = attributed_net(found)
        entry = groups[(unit_class(unit) if unit else "several units", rule)]
        entry[0] += 1
        entry[1] += members
    fold(groups, ("other units", ""), lambda entry: len(entry[1]))
    rows = []
    for (unit, rule), (count, members) in sorted(groups.items(), key=lambda item: (-len(item[1][1]), item[0])):
        rows.append((unit, rule, f"{count:,}", f"{len(members):,}", f"{sum(area(m) for m in members):,.1f}",
                     f"{1e3 * watts(members):.3f}"))
    table(["Unit", "Traced by", "Nets", "Repair cells", "Area (um2)", "Power (mW)"], rows)

    heading(f"Worst {args.top} nets by repair cells")
    rows = []
    for found, members in sorted(nets.items(), key=lambda item: (-len(item[1]), item[0][1]))[:args.top]:
        kind, source, pin, net = found
        served = sinks(found)
        points = points_of(served)
        here = layout.center(source)
        if points:
            left, bottom, right, top = box(points)
            extent = f"{right - left:.1f} x {top - bottom:.1f}"
            farthest = f"{max(distance(here, point) for point in points):.1f}"
        else:
            extent = farthest = "-"
        unit, rule = attributed_net(found)
        label = {"name": unit_class(unit), "fan-in": f"unnamed, from {unit_class(unit)}",
                 "fan-out": f"unnamed, feeds {unit_class(unit)}"}.get(rule, "unnamed")
        driver = source if kind == "port" else f"{source}/{pin}"
        rows.append((f"``{driver}``", label, synth.fanout(net) if kind != "remap" else final.fanout(net),
                     f"{len(served):,}", extent, farthest, len(members), f"{sum(area(m) for m in members):.1f}"))
    table(["Driver", "Unit", "Fan-out", "Pins served", "Load box (um)", "Farthest load (um)", "Repair cells",
           "Area (um2)"], rows)
    print("Fan-out is counted in the synthesized netlist, the pins served and the positions in the final layout.")
    print()

    # Capture registers
    heading("Bank capture registers")
    capture = collections.defaultdict(list)
    for name, (master, _) in synth.cells.items():
        match = CAPTURE.match(name)
        if match and is_register(master):
            capture[(int(match.group(1)), match.group(2))].append(name)
    if not capture:
        fail(f"no bank capture registers in {args.synth}")
    rows = []
    every = collections.defaultdict(list)
    fed_by = collections.defaultdict(list)
    only = collections.defaultdict(list)
    for (bank, word), registers in sorted(capture.items()):
        figures = collections.defaultdict(list)
        for register in registers:
            here = layout.center(register)
            if here is None:
                fail(f"capture register {register} is not in {args.def_file}")
            figures["places"].append(here)
            for pin, net in synth.outputs(register):
                if not net:
                    continue
                found = ("cell", register, pin, net)
                figures["fanout"].append(synth.fanout(net))
                served = functional(sinks(found))
                points = points_of(served)
                for load, _ in served:
                    fed = receiving_unit(load)
                    fed_by[(word, unit_class(fed) if fed else "several units")].append(
                        distance(here, layout.center(load)))

                # Count a repair cell for a unit when everything below it feeds that unit
                for member in nets.get(found, []):
                    below = set()
                    for _, out in final.outputs(member):
                        below |= {receiving_unit(load) for load, _ in functional(sinks(found, out))}
                    key = unit_class(next(iter(below))) if len(below) == 1 and None not in below else "shared"
                    only[(word, key)].append(member)
                if points:
                    middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                    figures["centroid"].append(distance(here, middle))
                    figures["farthest"].append(max(distance(here, point) for point in points))
                figures["repair"] += nets.get(found, [])
        for key, values in figures.items():
            every[key] += values
        middle = (sum(p[0] for p in figures["places"]) / len(registers),
                  sum(p[1] for p in figures["places"]) / len(registers))
        rows.append((bank, word, len(registers), f"{sum(figures['fanout']) / len(figures['fanout']):.1f}, "
                     f"{max(figures['fanout'])}", f"{middle[0]:.1f}, {middle[1]:.1f}",
                     f"{sum(figures['centroid']) / len(figures['centroid']):.1f}, {max(figures['centroid']):.1f}",
                     f"{sum(figures['farthest']) / len(figures['farthest']):.1f}, {max(figures['farthest']):.1f}",
                     f"{len(figures['repair']):,}", f"{sum(area(m) for m in figures['repair']):,.1f}",
                     f"{1e3 * watts(figures['repair']):.3f}"))
    table(["Bank", "Word", "Registers", "Fan-out (mean, max)", "Registers' centroid (um)",
           "To load centroid (mean, max um)", "To farthest load (mean, max um)", "Repair cells", "Area (um2)",
           "Power (mW)"],
          rows,
          ("all", "", f"{len(every['places']):,}", f"{sum(every['fanout']) / len(every['fanout']):.1f}, "
           f"{max(every['fanout'])}", "",
           f"{sum(every['centroid']) / len(every['centroid']):.1f}, {max(every['centroid']):.1f}",
           f"{sum(every['farthest']) / len(every['farthest']):.1f}, {max(every['farthest']):.1f}",
           f"{len(every['repair']):,}", f"{sum(area(m) for m in every['repair']):,.1f}",
           f"{1e3 * watts(every['repair']):.3f}"))
    print("Distances are Manhattan, between cell centres in the final DEF.")
    print()

    heading("Capture register loads by the unit they feed")
    rows = []
    for (word, fed), distances in sorted(fed_by.items()):
        rows.append((word, fed, f"{len(distances):,}", f"{sum(distances) / len(distances):.1f}",
                     f"{max(distances):.1f}"))
    table(["Word", "Unit fed", "Loads", "Distance, mean (um)", "Distance, max (um)"], rows)
    shared = sum(len(members) for (word, key), members in only.items() if key == "shared")
    print(f"Scan inputs and scan outputs are left out of the loads. Of the {len(every['repair']):,} repair cells"
          f" on these nets, {shared:,} drive loads of more than one unit.")
    print()
    progress(f"{len(every['places'])} capture registers carry {len(every['repair'])} repair cells")

    heading("Lane and crossbar registers")
    places = collections.defaultdict(list)
    for name, (master, _) in cells.items():
        unit = unit_of(name)
        if not is_register(master) or unit is None:
            continue
        if LANE.match(name) or unit in ("u_selector.u_crossbar", "u_selector.u_pass_engine"):
            places[unit].append(layout.center(name))
        elif unit.startswith("u_selector.g_queue"):
            places["u_selector.g_queue[N]"].append(layout.center(name))
    rows = []
    for unit, points in sorted(places.items()):
        left, bottom, right, top = box(points)
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        rows.append((unit, f"{len(points):,}", f"{middle[0]:.1f}, {middle[1]:.1f}",
                     f"({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f})"))
    table(["Unit", "Registers", "Centroid (um)", "Bounding box (um)"], rows)

    # Power by kind and unit
    total_power = watts(cells)
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    left_over = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, _) in cells.items():
        kind = cell_kind(name, master, name in added, repair)
        values = power[name]
        entry = by_kind[kind]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
        unit = driving_unit(name)
        entry = by_unit[unit_class(unit)]
        entry[0] += 1
        entry[1] += unit_of(name) is None and unit is not None and unit != "clock tree"
        entry[2] += values[3]
        if unit is None:
            fed = receiving_unit(name)
            entry = left_over[unit_class(fed) if fed else "several units"]
            entry[0] += 1
            entry[1] += values[3]
    progress(f"power of {len(cells)} cells, {1e3 * total_power:.3f} mW")

    heading("Power by kind")
    rows = []
    for kind, (count, internal, switching, leakage, total) in sorted(by_kind.items(),
                                                                     key=lambda item: (-item[1][4], item[0])):
        rows.append((kind, f"{count:,}", f"{1e3 * internal:.3f}", f"{1e3 * switching:.3f}", f"{1e3 * leakage:.4f}",
                     f"{1e3 * total:.3f}", f"{100.0 * total / total_power:.1f}%"))
    sums = [sum(entry[index] for entry in by_kind.values()) for index in range(5)]
    table(["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"], rows,
          ("total", f"{sums[0]:,}", f"{1e3 * sums[1]:.3f}", f"{1e3 * sums[2]:.3f}", f"{1e3 * sums[3]:.4f}",
           f"{1e3 * sums[4]:.3f}", "100.0%"))
    print("The macros count only what their Liberty views give, which is the switching on their pins.")
    print()

    heading("Power by unit")
    rows = []
    for unit, (count, traced, total) in sorted(by_unit.items(), key=lambda item: (-item[1][2], item[0])):
        rows.append((unit, f"{count:,}", f"{traced:,}", f"{1e3 * total:.3f}", f"{100.0 * total / total_power:.1f}%"))
    table(["Unit", "Cells", "Traced by fan-in", "Power (mW)", "Share"], rows,
          ("total", f"{len(cells):,}", "", f"{1e3 * total_power:.3f}", "100.0%"))

    heading("Unnamed cells by the unit they feed")
    rows = []
    for unit, (count, total) in sorted(left_over.items(), key=lambda item: (-item[1][1], item[0])):
        rows.append((unit, f"{count:,}", f"{1e3 * total:.3f}"))
    table(["Unit fed", "Cells", "Power (mW)"], rows)

    # Drivers without load
    heading("Drivers without load")
    stages = []
    for path in args.stages:
        stages.append((os.path.basename(os.path.dirname(os.path.abspath(path))), Netlist(path, masters)))
    rows = []
    for name in sorted(cells):
        for pin, net in final.outputs(name):
            if not net or net in final.ports or final.loads.get(net):
                continue
            first = "synth" if name in synth.cells else \
                next((stage for stage, netlist in stages if name in netlist.cells), "-")
            unloaded, before = "-", "-"
            previous = None
            for stage, netlist in stages:
                if name not in netlist.cells:
                    continue
                stage_net = netlist.cells[name][1].get(pin)
                if stage_net and stage_net not in netlist.ports and not netlist.loads.get(stage_net):
                    unloaded = stage
                    if previous:
                        before = ", ".join(f"{load}/{load_pin}" for load, load_pin in previous[:2])
                        if len(previous) > 2:
                            before += f" and {len(previous) - 2} more"
                    break
                previous = netlist.loads.get(stage_net, [])
            source = origin.get(name)
            driven = f"``{source[3]}``" if source else "-"
            rows.append((f"``{name}``", cells[name][0], f"``{net}``", driven, first, unloaded, before))
    table(["Instance", "Cell", "Net", "Synthesized net", "First stage", "Unloaded from", "Loads before"], rows)
    progress(f"{len(rows)} drivers without load")

    # Hold buffers and their capture pins
    heading("Hold buffers by capture pin")
    holds = {name for name in added if name.startswith("hold")}
    served = {}

    def hold_sinks(name):
        if name not in served:
            found = set()
            for _, net in final.outputs(name):
                for load, pin in final.loads.get(net, []):
                    found |= hold_sinks(load) if load in holds else {(load, pin)}
                if final.ports.get(net) == "output":
                    found.add((net, "port"))
            served[name] = found
        return served[name]

    def site(load, pin):
        if pin == "port":
            return "output port"
        master = cells[load][0]
        if master.startswith("fakeram"):
            return "macro " + re.sub(r"\[\d+\]$", "", pin)
        if is_register(master):
            if pin == "SI":
                return "scan input"
            return f"{pin} of {unit_class(unit_of(load))}"
        if master.startswith("ICG"):
            return f"clock gate {pin}"
        fed = receiving_unit(load)
        return f"logic to {unit_class(fed)}" if fed else "logic to several units"

    def launch(found):
        kind, source = found[:2]
        if kind == "port":
            return "ports"
        unit = unit_of(source) if kind == "cell" else None
        return unit_class(unit or driving_unit(source) or "unnamed logic")

    groups = collections.defaultdict(lambda: [set(), [], collections.Counter()])
    for name in holds:
        kinds = {site(load, pin) for load, pin in hold_sinks(name)}
        entry = groups[next(iter(kinds)) if len(kinds) == 1 else "several"]
        entry[0] |= hold_sinks(name)
        entry[1].append(name)
        entry[2][launch(origin[name])] += 1
    fold(groups, "other pins", lambda entry: len(entry[1]))
    rows = []
    for kind, (pins, members, launches) in sorted(groups.items(), key=lambda item: (-len(item[1][1]), item[0])):
        ranked = sorted(launches.items(), key=lambda item: (-item[1], item[0]))
        sources = ", ".join(f"{unit} {count}" for unit, count in ranked[:2])
        if len(launches) > 2:
            sources += f", {len(launches) - 2} more"
        rows.append((kind, sources, f"{len(pins):,}", f"{len(members):,}", f"{sum(area(m) for m in members):.1f}",
                     f"{1e3 * watts(members):.3f}"))
    every_pin = set().union(*(entry[0] for entry in groups.values()))
    table(["Capture pins", "Launched from (hold buffers)", "Pins", "Hold buffers", "Area (um2)", "Power (mW)"], rows,
          ("total", "", f"{len(every_pin):,}", f"{len(holds):,}", f"{sum(area(name) for name in holds):.1f}",
           f"{1e3 * watts(holds):.3f}"))
    progress(f"{len(holds)} hold buffers on {len(every_pin)} pins")


if __name__ == "__main__":
    main()
