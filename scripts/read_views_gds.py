# Read-back of the merged GDS

import os
import sys

import pya

name = os.path.basename(gds_file)


def fail(message):
    print(f"views: {name} FAIL {message}")
    sys.exit(1)


# Read the whole stream
if not os.path.isfile(gds_file) or os.path.getsize(gds_file) == 0:
    fail("missing or empty")
layout = pya.Layout()
try:
    layout.read(gds_file)
except Exception as error:
    fail(f"does not read: {str(error).splitlines()[0]}")

# Find the one top cell and its extent
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {' '.join(tops) or 'none'}, expected {top}")
top_cell = layout.cell(top)
box = top_cell.dbbox()
layers = layout.layer_infos()
if not layers:
    fail("no layers")

# The SRAM cells must be present and empty, as the kit gives no layout for them
sram_notes = []
for sram in empty_cells.split():
    cell = layout.cell(sram)
    if cell is None:
        fail(f"no cell {sram}")
    if not cell.is_empty():
        fail(f"cell {sram} has shapes")
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell.name == sram)
    sram_notes.append(f"{sram} empty ({placed} placed)")

print(f"views: {name} read, top {top}, bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um,"
      f" {layout.cells()} cells, {len(layers)} layers, {', '.join(sram_notes)}")
