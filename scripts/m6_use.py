#!/usr/bin/env python3
"""M6 use over each macro of the bank rows, from the global route's guides.

For every macro, at the vertical line through its centre, count the nets
whose M6 guide crosses that line within the macro's height, split into the
bus (the nets between the bus ports and the stage registers and between the
two stages, through their buffers and inverters) and all others, against
the M6 tracks over the macro that the supply straps leave free. Writes a
table and fails on a macro whose M6 use exceeds its free tracks or on a
budget given per row and macro that the bus exceeds.

Usage: m6_use.py DEF GUIDE TABLE [BUS_BUDGET]
"""

import re
import sys

M6_PITCH = 0.064
M6_OFFSET = 0.016
M6_WIDTH = 0.032
M6_SPACING = 0.032


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    masters, macros = {}, []
    for match in re.finditer(r"\n\s*- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.groups()
        masters[name] = master
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if master.startswith("fakeram") and placed:
            macros.append((name, master, int(placed.group(1)) / dbu, int(placed.group(2)) / dbu, placed.group(3)))
    nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", nets_text, re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    specials = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    straps = []
    for match in re.finditer(r"M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", specials):
        width, x0, y0 = int(match.group(1)) / dbu, int(match.group(2)) / dbu, int(match.group(3)) / dbu
        x1 = x0 if match.group(4) == "*" else int(match.group(4)) / dbu
        y1 = y0 if match.group(5) == "*" else int(match.group(5)) / dbu
        straps.append((min(x0, x1), min(y0, y1) - width / 2, max(x0, x1), max(y0, y1) + width / 2))
    return dbu, masters, macros, nets, straps


def bus_nets(masters, nets):
    """Nets from a bus port or a stage register to a stage register or a port, through buffers and inverters."""
    def is_stage(inst):
        return "bus_pipeline.stage" in inst.replace("\\", "")
    bus = set()
    by_inst = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            by_inst.setdefault(inst, []).append((net, pin))
    frontier = []
    for net, pins in nets.items():
        touches = any(is_stage(inst) and pin in ("QN", "D") for inst, pin in pins)
        port = any(inst == "PIN" and re.match(r"fab_(in|out)_data", pin) for inst, pin in pins)
        if touches or port:
            bus.add(net)
            frontier.append(net)
    while frontier:
        net = frontier.pop()
        for inst, pin in nets[net]:
            if inst == "PIN" or is_stage(inst):
                continue
            if not re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                continue
            for other, _ in by_inst.get(inst, []):
                if other not in bus and other not in ("VDD", "VSS"):
                    bus.add(other)
                    frontier.append(other)
    return bus


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_file, guide_file, table = sys.argv[1:4]
    budget = int(sys.argv[4]) if len(sys.argv) == 5 else None
    dbu, masters, macros, nets, straps = read_def(def_file)
    if len(macros) != 12:
        sys.exit(f"m6_use: {len(macros)} macros in {def_file}, expected 12")
    bus = bus_nets(masters, nets)
    sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0)}
    cuts = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        cuts.append((name, master, x + width / 2, y, y + height))

    # M6 guides: each net counts once at each cut that its guide crosses
    crossing = {name: {"bus": set(), "other": set()} for name, *_ in cuts}
    net = None
    guides = 0
    with open(guide_file) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5 and fields[4] == "M6":
                guides += 1
                x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
                for name, master, cut_x, low, high in cuts:
                    if x0 < cut_x < x1 and y1 > low and y0 < high:
                        crossing[name]["bus" if net in bus else "other"].add(net)
    if not guides:
        sys.exit(f"m6_use: no M6 guides in {guide_file}")

    failed = 0
    rows = []
    for name, master, cut_x, low, high in sorted(cuts, key=lambda cut: (cut[3], cut[2])):
        tracks = 0
        free = 0
        track = M6_OFFSET + M6_PITCH * int((low - M6_OFFSET) / M6_PITCH + 1)
        while track < high:
            tracks += 1
            blocked = any(sx0 <= cut_x <= sx1 and sy0 - M6_SPACING < track + M6_WIDTH / 2 and track - M6_WIDTH / 2 < sy1 + M6_SPACING
                          for sx0, sy0, sx1, sy1 in straps)
            free += not blocked
            track += M6_PITCH
        used_bus = len(crossing[name]["bus"])
        used_other = len(crossing[name]["other"])
        used = used_bus + used_other
        row = "south" if low < 90 else "north"
        verdict = "ok"
        if used > free:
            verdict = "over the free tracks"
            failed += 1
        elif budget is not None and used_bus > budget:
            verdict = f"bus over its budget of {budget}"
            failed += 1
        rows.append((row, name.replace("\\", ""), master, cut_x, tracks, free, used_bus, used_other, used, verdict))
    with open(table, "w") as channel:
        channel.write("# Written by scripts/m6_use.py from the global route's guides\n")
        channel.write("row\tmacro\tmaster\tcut_x_um\tm6_tracks\tfree_tracks\tbus_nets\tother_nets\tused\tuse_%\tverdict\n")
        for row, name, master, cut_x, tracks, free, used_bus, used_other, used, verdict in rows:
            channel.write(f"{row}\t{name}\t{master}\t{cut_x:.2f}\t{tracks}\t{free}\t{used_bus}\t{used_other}\t{used}\t"
                          f"{100.0 * used / free:.1f}\t{verdict}\n")
            print(f"m6 use: {row} {name} {used_bus} bus + {used_other} other = {used} of {free} free tracks "
                  f"({100.0 * used / free:.1f}%), {verdict}")
    print(f"m6 use: {len(bus)} bus nets, {failed} macros over, table {table}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
