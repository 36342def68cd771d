Spare cells
===========

Run 23 adds 490 spare cells for metal-only ECOs to the release flow. They
are created after scan stitching in the placement stage (``flow/spares.tcl``)
in 35 groups of 14 cells with their tie cells: 28 groups on a grid of
27.0 x 27.7 um over the free core between the macros, one beside the
register centre of each of the 4 lanes, two beside the crossbar's and one
beside the config engine's. *socotra-sncp spare cells* lists them.

Clock tree cost of groups on the register centres
-------------------------------------------------

The first layout put the seven groups of the lanes, the crossbar and the
config engine right on their register centres. It met timing, but the
``core_clk`` tree grew from 553 to 712 buffers and its latency at the clock
tree stage from 503 to 617 ps. Trials of the clock tree stage alone, each
from a placement database that differed only as listed, gave these trees:

============================================== ======= ======== ============
Placement database                             Buffers Leaves   Latency (ps)
============================================== ======= ======== ============
release, no spares                             553     472      282 to 504
release, 10 flops moved one site               567     476      303 to 529
groups on the centres, fixed                   712     577      360 to 617
groups on the centres, not fixed               639     541      336 to 570
groups on the centres, removed before the tree 639     541      336 to 570
grid groups only, fixed                        555     474      285 to 511
groups 10 um north of the centres, fixed       570     489      284 to 502
============================================== ======= ======== ============

Removing the spares before the tree did not restore it, so the growth
comes from the placement that the groups left around the centres and not
from the spare cells themselves. The tree builder is sensitive to small
changes (10 flops moved by one site cost 14 buffers and 26 ps), but the
groups on the centres cost ten times as much. The groups now stand 10 um
north of each centre, or south where that is not free.

Before and after
----------------

"Before" is the release database (run 21), and "after" is run 23, with the
flow's own figures at SS on the extracted wires. Detailed routing ran on 4
threads in run 23 and on 8 in run 21.

=============================== ============= =============
Figure                          Run 21        Run 23
=============================== ============= =============
Cells (taps and fill aside)     54,442        53,331
Spare and tie cells             0             560
``core_clk`` tree buffers       553           570
Placed utilization              49.63%        49.73%
Setup WNS                       +132.3 ps     +121.1 ps
Hold, SS and FF                 +23.0, +6.5   +22.9, +5.4
Router violations               0             0
=============================== ============= =============

The spare check (``make signoff-spares``) finds all 560 cells in the final
DEF and netlist with their cells and places, every input on a spare tie
cell and every output open, and fails on a copy with one spare moved. The
equivalence check of the final netlist against the RTL passes, with the 35
spare flops as extra registers that reach no compare point (10,642 against
10,607). The scan shift, four-state and BIST simulations, the floorplan
check, the clock tree check, the read-back of all 12 views (with the 490
open spare outputs counted apart from 4 unloaded repair buffers) and
sign-off's structure and lvs groups pass.
The full sign-off run was not made. The timer reads the spare flops' clock
pins as constant and unclocked, and whether sign-off's constrained check
accepts that was not seen, because that group takes about 50 minutes.
