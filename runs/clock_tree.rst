Clock edges at the macro channels
=================================

The first clock trees were built on the placed design of run 6 with
BUFx12 and BUFx8 cells and clock wires estimated on M5. Their skew was
within 51 ps, but the slowest edges at the macro channels were far over the
kit's clock slew limit of 60 ps at the typical corner:

============================================== ============ ============
Clock pin (SS)                                 Slew (ps)    Wire
============================================== ============ ============
``u_state.u_ram/clk``, each state macro        150          78 um
``state_word[*]`` capture registers, bank 0    122          from outside
============================================== ============ ============

Cause
-----

The legalizer keeps every cell that is not a member of a placement region
out of it, and the capture register regions fill the 9 um channels in front
of the macro pins. Each macro's own leaf buffer therefore stood beyond the
channels. The state macro of bank 0 has its clock pin at x = 18 um, and its
leaf buffer stood at x = 96 um, beyond the config macro (the tree builder's
report and the net are kept in ``tools/logs/clock_tree_leaves.txt``). The
leaves behind the capture registers' clock gates stood outside in the
same way.

Fix
---

After the tree is built, ``flow/cts.tcl`` adds each clock buffer and clock
gate whose sinks all lie in one region to that region, from the leaves up,
and moves it to the centre of its sinks. A macro's leaf goes into the
channel in front of its pins. Pulling the leaves alone moved the slow edge
to their inputs (132 ps), so the parents follow, and each clock gate that
moved gets a buffer of its own beside it.

In the final layout of run 9 the slowest edge at a register, clock gate or
macro clock pin is 50.7 ps at SS, and the slowest at a tree buffer's input
86.1 ps (``clock_slew.rpt`` of the final stage). The typical corner, which
the limit names, was not measured by the flow.

The late arrivals at the registers on the extracted layout of run 9 span
308 to 377 ps (mean 339 ps) for the 9,548 core_clk registers and 194 to
203 ps for the 1,024 fab_clk registers. Each macro hangs on a leaf of its
own on the register tree and is clocked between 313 and 353 ps, with the
registers around it.
