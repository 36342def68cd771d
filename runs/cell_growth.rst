Cell growth and hold margin
===========================

Run 16 placed 50,455 cells and routed 63,586, against a plan of about
48,000. ``scripts/cell_growth.py`` counts the final netlist by kind. It
follows each hold buffer's fanout, through further hold buffers, and
counts it on a scan path when all that it drives are scan inputs. Clock
tree buffers come from the tree builder, clock-gate buffers from the clock
tree stage, setup and slew repair from the repairs of every stage, and port
buffers from placement and scan stitching.

================================ ============ ============
Kind                             Run 16       Run 21
================================ ============ ============
Synthesized logic and flops      39,247       39,041
Clock-tree buffers and inverters 594          608
Clock-gate buffers               12           0
Hold buffers on scan paths       9,144        218
Hold buffers on functional paths 3,036        2,062
Setup and slew repair            10,788       11,818
Port buffers                     736          666
Tie cells                        29           29
Total                            63,586       54,442
================================ ============ ============

Hold buffers on the scan paths were the largest share of the growth in
run 16 (38%). Chains were stitched by location after global placement,
before the tree existed, so neighbours in a chain often sat on different
leaves. With 86 ps of spread in the tree (``clock_skew.rst``) and a hold
margin of 20 ps at FF, 7,540 of the 10,572 scan inputs took hold buffers:
6,172 took one, 699 two, 606 three and 62 four or five.

Hold margin
-----------

The margin had been raised from 10 to 20 ps because sign-off read hold at
the configuration inputs 13 ps below the flow at FF in run 8. In run 8 the
flow's last hold repair ran on global-route estimates, and the timer had
not read the routed wires: without a SPEF it read hold -45 ps on them
(``routed.rst``). Since run 9 the flow extracts the routed wires, reads them
through a SPEF file and repairs hold on them after the first detailed
route. What remains is small:

============================== ============= ==========================
Run                            Flow, FF hold Sign-off, FF hold
============================== ============= ==========================
16 (margin 20 ps)              +20.0 ps      +19.4 ps
17 (t1, margin 5 ps)           +11.1 ps      +11.2 ps (slack check)
21 (margin 5 ps)               +6.5 ps       +5.9 ps
============================== ============= ==========================

The flow also times the port budgets with SS and FF loaded in one session,
where the mean arrival that they count from came out 1.1 ps earlier than in
a session with FF alone (``cfg_in_tdata[49]`` on the run-16 layout with
sign-off's parasitics: +34.9 ps against +36.0 ps). The margin is therefore
5 ps, which covers these and the wires that the last incremental route
changes.

Scan chain order
----------------

The clock tree stage now restitches every chain after the tree is built
(``flow/scan_order.tcl``). Each chain keeps its flops, its ports and its
length. The flops are taken leaf by leaf from the latest clock arrival at FF
to the earliest, and by nearest neighbour within a leaf, so that no hop
captures later than it launches. Hold buffers on scan paths fell from 9,144
to 218, on 179 scan inputs (143 with one buffer). Why these remain was not
traced: leaves are ranked by their mean arrival, so flops of two leaves with
nearly equal means can still capture a few picoseconds after they launch.
The chain table is written anew in ``build/cts/chains.tsv``, and the final
netlist is traced against it.

Setup and slew repair stays the largest kind. At placement of run 16,
4,699 of its 10,229 buffers drove the nets of the bank capture registers
(config, state and status words), which fan out to every lane, 4,181 drove
nets of synthesized logic, and 195 the scan enable.

Before and after
----------------

Sign-off's figures, worst over the modes. Run 16 was judged by the slack
and electrical checks only, so its power is that of run 14, whose layout
differed from it only in the scan enable repair.

======================== ================== ==================
Figure                   Run 16             Run 21
======================== ================== ==================
Cells, routed            63,586             54,442
Hold at SS               +47.8 ps           +9.6 ps (shift)
Hold at TT               +30.1 ps           +10.2 ps
Hold at FF               +19.4 ps           +5.9 ps
Power at the workload    56.8 mW (run 14)   55.9 mW
======================== ================== ==================

Hold now ends at the 5 ps target instead of 20, which is what freed the
buffers, and stays above 0 in every mode and corner.
