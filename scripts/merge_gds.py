# GDS merge of the final layout

import re
import sys

import pya

# Read the DEF with the kit's layer map and every LEF named here, so that the
# LEF paths of the technology file play no part
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
print(f"merge_gds: reading {def_file}")
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {def_file}")

# Empty the cells that stand for library cells, keeping the vias, then read
# the cells' own layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files.split():
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Copy the design with its cells as instances into a layout of its own
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# Stop on a cell that is still empty, except those that the platform allows
# to be empty, such as the SRAM macros, which have only a LEF abstract
empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
allowed = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if empty_allowed is not None and empty_allowed.fullmatch(cell.name):
        allowed.append(cell.name)
    else:
        missing.append(cell.name)
for name in sorted(allowed):
    print(f"merge_gds: {name} left empty, as the platform allows")
if missing:
    for name in sorted(missing):
        print(f"merge_gds: no layout for cell {name}")
    sys.exit(f"merge_gds: {len(missing)} cells without layout")

merged.write(gds_out)
print(f"merge_gds: wrote {gds_out}, {merged.cells()} cells")
