#!/usr/bin/env python3
"""Cell growth by kind, from the synthesized to a layout netlist."""

import collections
import re
import sys

SKIPPED = ("TAPCELL", "FILLER", "DECAP", "fakeram")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"}
KINDS = [
    "synthesized logic and flops",
    "clock-tree buffers and inverters",
    "clock-gate buffers",
    "hold buffers on scan paths",
    "hold buffers on functional paths",
    "setup and slew repair",
    "port buffers",
    "tie cells",
    "spare cells and their ties",
]


def read_netlist(path):
    text = open(path).read()
    if "endmodule" not in text:
        sys.exit(f"cell_growth: {path} has no endmodule, so it is cut short")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances[name] = (cell, pins)
    return instances


def counted(instances):
    return {name: value for name, value in instances.items() if not value[0].startswith(SKIPPED)}


def hold_kinds(instances):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                loads[net].append((name, pin))

    # A hold buffer is on a scan path when everything that it drives,
    # through further hold buffers, is a scan input
    memo = {}

    def reaches(name, depth=0):
        if name in memo:
            return memo[name]
        found = set()
        net = instances[name][1].get("Y")
        for load, pin in loads.get(net, []):
            if load.startswith("hold") and depth < 64:
                found |= reaches(load, depth + 1)
            elif pin == "SI":
                found.add("scan")
            else:
                found.add("functional")
        memo[name] = found
        return found

    return {name: ("scan" if reaches(name) == {"scan"} else "functional")
            for name in instances if name.startswith("hold")}


def kind_of(name, cell, hold):
    base = name.lstrip("\\")
    if base.startswith("spare_"):
        return "spare cells and their ties"
    if cell.startswith("TIE"):
        return "tie cells"
    if base.startswith("clkbuf_gate"):
        return "clock-gate buffers"
    if base.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock-tree buffers and inverters"
    if base.startswith("hold"):
        return f"hold buffers on {hold[name]} paths"
    if base.startswith(("input_buffer", "scan_in_buffer", "input", "output")) and not name.startswith("\\"):
        return "port buffers"
    if base.startswith(("rebuffer", "load_slew", "split", "remap", "wire", "max_length", "max_cap", "buffer",
                        "gate_clone", "place", "rebuffer")):
        return "setup and slew repair"
    if name.startswith("_") or name.startswith("\\"):
        return "synthesized logic and flops"
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_growth.py SYNTH_NETLIST LAYOUT_NETLIST")
    synthesized = counted(read_netlist(sys.argv[1]))
    layout = counted(read_netlist(sys.argv[2]))
    hold = hold_kinds(layout)
    counts = collections.Counter()
    others = collections.Counter()
    for name, (cell, _) in layout.items():
        kind = kind_of(name, cell, hold)
        counts[kind] += 1
        if kind == "other":
            others[re.sub(r"\d+", "N", name)] += 1
    ties = sum(1 for cell, _ in synthesized.values() if cell.startswith("TIE"))
    base = len(synthesized) - ties

    print(f"cell_growth: {len(synthesized)} synthesized cells, {len(layout)} in {sys.argv[2]}")
    rows = [("Kind", "Cells", "Share of growth")]
    growth = len(layout) - base
    for kind in KINDS + (["other"] if counts["other"] else []):
        cells = counts[kind]
        if kind == "synthesized logic and flops":
            rows.append((kind, f"{cells:,}", f"{cells - base:+,} against synthesis"))
            continue
        if kind == "tie cells":
            cells_added = cells - ties
            rows.append((kind, f"{cells:,}", f"{cells_added:+,} against synthesis"))
            continue
        rows.append((kind, f"{cells:,}", f"{100.0 * cells / growth:.1f}%" if growth else "-"))
    rows.append(("total", f"{len(layout):,}", f"{growth:+,} against {base:,} synthesized"))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0 or index == len(rows) - 2:
            print(rule)
    print(rule)
    for name, cells in others.most_common(10):
        print(f"cell_growth: other {name} {cells}")


if __name__ == "__main__":
    main()
