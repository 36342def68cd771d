Sign-off of release 1.1
=======================

Runs 46 and 47 are ``make signoff`` from a fresh clone with an empty build
folder, on commits 10e20b2 and 02c331a. Each built every stage from the RTL
to the GDS and the views, ran the sign-off command with ``-j 8 --record``,
and then the project's own checks. Run 47 took 83 minutes, 61 of them in
the sign-off command.

Run 46
------

Run 46 ended::

    SIGNOFF OPEN sncp (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail power_mw: 53.837 (at most 53) [open: ...]

Two findings of run 46 changed the release. The pin placer had moved 1,307
of the 1,871 pins of release 1.0, because the netlist with the inferred
clock gates pulled them elsewhere, so the floorplan now places every pin
from a table of release 1.0's pin shapes (commit 2f2abe0). And the
project's own roll-up printed ``signoff: PASS`` over the open verdict,
because the sign-off step passed on the command's exit status, which is 0
for SIGNOFF OPEN. The step now reads the verdict line (commit 02c331a).

Run 47
------

Run 47, on commit 02c331a, ended::

    SIGNOFF OPEN sncp (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail power_mw: 53.808 (at most 53) [open: 53.8 mW at best against 53.0 after three attempts ...]

and ``make signoff`` ended::

    signoff: 17 passed, 1 open, 0 failed
    signoff: OPEN

The one open item is the power goal of release 1.1, which
``signoff/pending`` lists with its reason (``recovery.rst``). The floorplan
of the run has the same die, core, rows, macro places and pins as release
1.0's, byte for byte in the DEF's PINS section. The run wrote its figures
to ``runs/signoff.csv``.

Results by class
~~~~~~~~~~~~~~~~

================= ==============================================================
Class             Result
================= ==============================================================
Setup             func +52.5 ps at SS, +196.8 ps at TT, +247.1 ps at FF; bist
                  +59.6 ps at SS; shift +4.45 ns at SS
Hold              func +19.1 ps at SS, +10.6 ps at TT, +5.6 ps at FF; bist
                  +7.6 ps at FF; shift +19.1, +10.6 and +5.6 ps
Electrical        19 of 19
Clocks            24 of 24; core_clk skew 49.6 ps, port-register skew 25.9 ps
                  against 45.6, latency 351.7 ps, clock-pin slew 47.3 ps at TT
                  against 60
Routing, antenna  6 of 6, 0 router violations; antenna N/A, the kit has no rules
DRC, LVS          DRC 3 of 3 with 0 violations, LVS 7 of 7
IR drop           VDD 10.35 mV (1.48%), VSS 8.55 mV (1.22%) against 2.4%,
                  estimates that rest on the macro power figures
Power             53.81 mW over the window (macros 26.74, clock 5.74, leakage
                  0.09); the goal of 53.0 mW is open
Gate level        22 of 22 runs on the synthesized and the final netlist
Equivalence       equiv 6 of 6, rtl 6 of 6, with the inferred clock gates
Crossings         7 of 7
Coverage          99.9% of lines, 100% of branches
Mutants           26 of 30 over all modules, 20 of 20 in control logic
Goals             11 of 12; die 304.56 x 203.04 um, cell area 7,315.1 um2
                  (at most 7,400), placed cells 45,895 (at most 49,000)
Others            lock, size, structure, design, bench, placement, macros, grid,
                  parasitics, corners, sdc, constrained, exceptions
================= ==============================================================

Own checks
~~~~~~~~~~

============================== =====================================================
Check                          Result on the final netlist and layout
============================== =====================================================
Scan shift                     PASS, 16 chains, 10,570 flops, chains 2 and 9
                               inverted; 35 spare flops off the chains
Four-state reset and workload  PASS, no unknown at the outputs or the lanes'
                               inputs
Memory BIST                    PASS on all 12 macros with the planted faults
Clock tree                     PASS at SS, TT and FF
IR maps                        PASS, ``signoff_ir_VDD.png`` and ``signoff_ir_VSS.png``
Views read back                PASS, 12 of 12 read back; the pin table is
                               unchanged from release 1.0
Floorplan and scan             PASS, 21 of 21; starting utilization 47.73%
                               of the fixed core, SLVT 2.11% at placement
Spare cells                    PASS, 6 of 6; 490 spares and 70 ties in place,
                               tied and open
Each check's bad input         every case failed its check as it must
============================== =====================================================

The hand-off SPEF read back with no driver left without a load (release
1.0 had 8), and with the 490 spare outputs counted apart.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The run was not repeated on the tagged release commit, which adds only
records and documents to 02c331a. The SRAM views are typical only, so
macro timing, power and IR drop are estimates. No ECO was made with the
spare cells.
