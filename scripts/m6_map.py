#!/usr/bin/env python3
"""Map of M6 demand from the global route's guides, over the macros' outlines.

Each gcell shows the nets with an M6 guide in it over the M6 tracks that
cross it, so 100% is a full gcell. Usage: m6_map.py DEF GUIDE PNG
"""

import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plot
import numpy

M6_PITCH = 0.064


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_file, guide_file, picture = sys.argv[1:]
    text = open(def_file).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0)}
    macros = [(sizes[master], int(x) / dbu, int(y) / dbu) for master, x, y in
              re.findall(r"- \S+ (fakeram\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text)]

    # Count the M6 guides on each gcell
    boxes = []
    with open(guide_file) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) == 5 and fields[4] == "M6":
                boxes.append([int(value) for value in fields[:4]])
    if not boxes:
        sys.exit(f"m6_map: no M6 guides in {guide_file}")
    boxes = numpy.array(boxes)
    gcell = int(numpy.median(boxes[:, 3] - boxes[:, 1]))
    columns = int(numpy.ceil(die[2] * dbu / gcell))
    rows = int(numpy.ceil(die[3] * dbu / gcell))
    demand = numpy.zeros((rows + 1, columns + 1))
    for x0, y0, x1, y1 in boxes:
        demand[y0 // gcell:max(y0 // gcell + 1, y1 // gcell), x0 // gcell:max(x0 // gcell + 1, x1 // gcell)] += 1
    tracks = gcell / dbu / M6_PITCH
    share = 100.0 * demand[:rows, :columns] / tracks

    # Draw the map with the macros
    figure, axes = plot.subplots(figsize=(9, 6.5))
    image = axes.imshow(share, origin="lower", extent=(0, columns * gcell / dbu, 0, rows * gcell / dbu),
                        cmap="inferno", vmin=0, vmax=100, interpolation="nearest")
    for (width, height), x, y in macros:
        axes.add_patch(plot.Rectangle((x, y), width, height, fill=False, edgecolor="cyan", linewidth=0.8))
    axes.set_xlim(0, die[2])
    axes.set_ylim(0, die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title("M6 nets per gcell over its tracks, global route")
    figure.colorbar(image, ax=axes, label="% of the M6 tracks of a gcell")
    figure.savefig(picture, dpi=110, bbox_inches="tight")
    print(f"m6 map: {len(boxes)} M6 guides on {rows} x {columns} gcells of {gcell / dbu:.2f} um, "
          f"at most {share.max():.0f}%, {picture}")


if __name__ == "__main__":
    main()
