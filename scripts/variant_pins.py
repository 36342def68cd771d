#!/usr/bin/env python3
"""Pin table of a smaller outline, drawn from the standard outline's table.

Every pin keeps its edge, its layer group and its order along the edge:
- the bus pins of the west and east edges (fab_in_data, fab_out_data) take
  the standard's order from south to north, M4 and M6 pins in the gap
  between the bank rows and M6 pins beside the banks, nearest the gap
  first, at the standard's pitches (every second track) and clear of the
  M6 straps;
- the egress pins of the north edge keep their order over the centre
  column, spread evenly over it on M5 tracks;
- the south pins of the centre keep their offsets from the centre column's
  middle, and the scan inputs their place relative to the die's width.

Usage: variant_pins.py STANDARD_TABLE TABLE DIE_W DIE_H GAP_Y0 GAP_Y1
       COLUMN_X0 COLUMN_X1 STANDARD_COLUMN_X0 STANDARD_COLUMN_X1 CORE_Y0
"""

import math
import sys

# Track grids of the kit's layers, in um: offset and pitch across the pin's edge
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
# Pin shapes of the standard table: width along the edge and depth into the die
SHAPE = {"M4": (0.024, 0.084), "M5": (0.024, 0.084), "M6": (0.032, 0.069), "M7": (0.032, 0.069)}
# M6 straps of the power grid: width, pitch, offset from the core's lower edge and the pair's spacing
M6_STRAP = (0.288, 5.4, 0.513, 0.096)
EDGE_MARGIN = 0.1


def on_track(layer, value, direction):
    offset, pitch = TRACKS[layer]
    count = (value - offset) / pitch
    count = math.ceil(count - 1e-9) if direction == "up" else math.floor(count + 1e-9)
    return round(offset + count * pitch, 4)


def strap_clear(y, core_y0, half):
    width, pitch, offset, spacing = M6_STRAP
    for start in (offset, offset + width + spacing):
        phase = (y - core_y0 - start) % pitch
        if phase < width + half + 0.032 or phase > pitch - half - 0.032:
            return False
    return True


def main():
    if len(sys.argv) != 12:
        sys.exit(__doc__)
    standard, table = sys.argv[1:3]
    die_w, die_h, gap_y0, gap_y1, col_x0, col_x1, std_x0, std_x1, core_y0 = (float(value) for value in sys.argv[3:])
    with open(standard) as channel:
        lines = [line.rstrip("\n").split("\t") for line in channel if not line.startswith("#")]
    header, rows = lines[0], lines[1:]
    std_die_w = max(float(row[5]) for row in rows)
    std_die_h = max(float(row[6]) for row in rows)

    out = {}
    # Bus pins: the standard's order from south to north on each edge
    for prefix, east in (("fab_in_data", False), ("fab_out_data", True)):
        bits = sorted((row for row in rows if row[0].startswith(prefix + "[")),
                      key=lambda row: (float(row[4]), row[1]))
        places = []
        for layer in ("M4", "M6"):
            offset, pitch = TRACKS[layer]
            y = on_track(layer, gap_y0 + EDGE_MARGIN + SHAPE[layer][0] / 2, "up")
            while y + SHAPE[layer][0] / 2 <= gap_y1 - EDGE_MARGIN:
                if layer == "M4" or strap_clear(y, core_y0, SHAPE[layer][0] / 2):
                    places.append((y, layer))
                y = round(y + 2 * pitch, 4)
        # M6 beside the banks, nearest the gap first, one below and one above in turn
        offset, pitch = TRACKS["M6"]
        below = on_track("M6", gap_y0 - EDGE_MARGIN - SHAPE["M6"][0] / 2, "down")
        above = on_track("M6", gap_y1 + EDGE_MARGIN + SHAPE["M6"][0] / 2, "up")
        side = 0
        while len(places) < len(bits):
            if side == 0:
                if strap_clear(below, core_y0, SHAPE["M6"][0] / 2):
                    places.append((below, "M6"))
                below = round(below - 2 * pitch, 4)
            else:
                if strap_clear(above, core_y0, SHAPE["M6"][0] / 2):
                    places.append((above, "M6"))
                above = round(above + 2 * pitch, 4)
            side ^= 1
        places.sort()
        for row, (y, layer) in zip(bits, places):
            width, depth = SHAPE[layer]
            x0, x1 = (die_w - depth, die_w) if east else (0.0, depth)
            out[row[0]] = (layer, row[2], x0, y - width / 2, x1, y + width / 2)

    # Egress pins: the standard's order over the centre column, spread evenly
    egress = sorted((row for row in rows if row[0].startswith("eg_")), key=lambda row: float(row[3]))
    first = col_x0 + 1.0
    step = (col_x1 - 1.0 - first) / (len(egress) - 1)
    previous = None
    for index, row in enumerate(egress):
        layer = row[1]
        x = on_track(layer, first + index * step, "up")
        if previous is not None and x <= previous:
            x = on_track(layer, previous + 1e-3, "up")
        previous = x
        width, depth = SHAPE[layer]
        out[row[0]] = (layer, row[2], x - width / 2, die_h - depth, x + width / 2, die_h)

    # South pins: the centre's offsets from the column's middle, the scan
    # inputs their share of the die's width
    shift = (col_x0 + col_x1) / 2 - (std_x0 + std_x1) / 2
    for row in rows:
        if row[0] in out:
            continue
        if float(row[4]) != 0.0:
            sys.exit(f"variant_pins: {row[0]} is neither a bus, an egress nor a south pin")
        layer = row[1]
        width, depth = SHAPE[layer]
        centre = (float(row[3]) + float(row[5])) / 2
        target = centre * die_w / std_die_w if row[0].startswith("scan_in") else centre + shift
        x = on_track(layer, target, "up")
        out[row[0]] = (layer, row[2], x - width / 2, 0.0, x + width / 2, depth)

    # No two pins of a layer may share a track on the same edge
    seen = {}
    for name, (layer, status, x0, y0, x1, y1) in out.items():
        key = (layer, round(x0, 3) if y0 in (0.0, die_h - SHAPE[layer][1]) else round(y0, 3), x0 == 0.0, x1 == die_w, y0 == 0.0)
        if key in seen:
            sys.exit(f"variant_pins: {name} and {seen[key]} share a track")
        seen[key] = name
    with open(table, "w") as channel:
        channel.write("# Generated by scripts/variant_pins.py from the standard pin table. Do not edit.\n")
        channel.write("\t".join(header) + "\n")
        for row in rows:
            layer, status, x0, y0, x1, y1 = out[row[0]]
            channel.write(f"{row[0]}\t{layer}\t{status}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}\n")
    print(f"variant_pins: {len(rows)} pins written to {table}")


if __name__ == "__main__":
    main()
