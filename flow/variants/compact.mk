# Compact derivative: the same design in the 80% slot of a second chip of the
# family, closed and signed off at the standard grade

FLOW_GRADE := sncp_compact
SIGNOFF_CONFIGS := sncp_compact

# Outline fixed by the slot, in um as x0 y0 x1 y1: an exact 3:2 die of 5,040
# sites by 672 rows with the core 20 sites and 4 rows inside it
DIE_AREA := 0 0 272.16 181.44
CORE_AREA := 1.08 1.08 271.08 180.36
# The slot fixes the outline, and with it the starting utilization: the same
# 29,700 um2 of macros, cells and taps give about 61.4% of this core. The
# ceiling of 63%, at placement before the clock tree, leaves 1.6 points for a
# different buffering. The standard outline keeps its 50%.
UTILIZATION_LIMIT := 0.63

# Macros upright as in the standard, MY in the west and R0 in the east, in two
# bank rows on M4 track origins. The gap between the rows, 8.88 um, is the
# bus channel of this outline and its minimum.
MACRO_ORDER := state status config
PIN_CHANNEL := 8.0
BUS_CHANNEL_MIN := 8.88
STAGE_GUIDE := channel
# At most this many bus nets may cross any macro of a bank row on M6 at
# global route, which keeps a config macro below 75% of its free M6 tracks
BUS_M6_BUDGET := 300
# The bus's port cells, the input buffers and the output inverters, join the
# stage guides: the gap holds no other cells beside the registers, and the
# legalizer would move them up to 180 um, to the slivers above and below the
# banks or into the centre column
STAGE_PORT_CELLS := 1

# Pins drawn from the standard table by scripts/variant_pins.py (make
# pin-positions VARIANT=compact): the bus in the standard order, M4 and M6
# in the gap (y 86.16 to 95.04) and M6 beside the banks, the egress pins over
# the centre column (x 94.846 to 177.3), the south pins about its middle
PIN_POSITIONS := flow/variants/compact_pins.tsv
PIN_GEOMETRY := 272.16 181.44 86.16 95.04 94.846 177.3 94.846 209.7 1.08

# Bumps: the standard's 50 um checkerboard from the die's lower-left corner,
# 20 of them with their centre in the core. The top row (y 175 um) lies past
# the last VDD M8 strap (173.9 um), so the M9 straps run north to the die's edge.
BUMP_PITCH := 50.0
BUMP_PAD := 16.0
M9_PAIR_OFFSET := 4.0
M9_EXTEND := north

# Generated tables of the documents: file name suffix and title
DOC_SUFFIX := _compact
DOC_TITLE := socotra-sncp compact

# Thread count of the scan test's generator, pinned so that a run repeats
# exactly, and 7 so that it fits beside a sign-off run
ATPG_THREADS := 7
