Sign-off of commit 5a1ce86
==========================

Run 21 is ``make signoff`` from a fresh clone of commit 5a1ce86 with an empty
build folder. It built every stage from the RTL to the GDS and the views
(about 6 minutes), ran the sign-off command with ``-j 8 --record`` (55
minutes), and then the project's own checks (9 minutes), 69 minutes in all.
The flow had built the same layout in trial t4 before, and the DEF of the
run equals that trial's byte for byte. The sign-off command ended::

    SIGNOFF PASS sncp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``make signoff`` ended::

    signoff: 15 passed, 0 open, 0 failed
    signoff: PASS

The run wrote its figures to ``runs/signoff.csv``, so its own record check
is N/A. Later runs are compared against that row.

Results by class
----------------

================= ==============================================================
Class             Result
================= ==============================================================
Setup             +126.6 ps at SS in func and bist, +237.0 ps at TT, +283.6 ps
                  at FF; shift +4.28 ns at SS
Hold              func and bist +20.1 ps at SS, +10.2 ps at TT, +5.9 ps at FF;
                  shift +9.6 ps at SS, +10.2 ps at TT, +5.9 ps at FF
Electrical        19 of 19, no slew, capacitance or fanout miss in any mode
Clocks            24 of 24; core_clk skew 36.3 ps, port-register skew 20.8 ps,
                  latency 303.5 ps, clock-pin slew 25.1 ps at TT
Routing, antenna  6 of 6, 0 router violations; antenna N/A, the kit has no rules
DRC, LVS          DRC 3 of 3 with 0 violations, LVS 7 of 7
IR drop           VDD 11.13 mV (1.59%), VSS 10.49 mV (1.50%) against 2.4% over
                  the peak window, estimates that rest on the macro power figures
Power             55.9 mW over the window (macros 26.7, clock 5.9, leakage 0.13)
Gate level        22 of 22 runs on the synthesized and the final netlist
Equivalence       equiv 6 of 6, rtl 6 of 6
Crossings         7 of 7
Coverage          99.9% of lines, 100% of branches
Mutants           26 of 30 over all modules, 20 of 20 in control logic
Goals             9 of 9; die 304.56 x 203.04 um, 61,837.9 um2
Others            lock, size, structure, design, bench, placement, macros, grid,
                  parasitics, corners, power, sdc, constrained, exceptions
================= ==============================================================

Frozen, rebuilt, levels and faults have nothing to judge, since the
configuration lists no frozen part, no rebuilt view, no hardened block and
no planted fault.

Own checks
----------

============================== =====================================================
Check                          Result on the final netlist and layout
============================== =====================================================
Scan shift                     PASS, 16 chains, 10,570 flops, 746 shifts at 100 MHz
                               from all-X; chains 2 and 9 inverted
Four-state reset               PASS, no control output unknown from edge 6 to 64
Four-state workload            PASS, 28,912 edges, 1,024 valid cycles a lane, no
                               unknown lane input, macro enable or ``eg_valid``
Memory BIST                    PASS; March C- clean on all 12 macros
                               (``BIST_STATUS`` 0x00000006), a fault in every
                               256x128 macro sets exactly their 8 flags
                               (0x0db60006), a fault in every 256x256 macro their 4
                               (0x02490006)
Clock tree                     PASS at SS, TT and FF in func, bist and shift
IR maps                        PASS, ``signoff_ir_VDD.png`` and ``signoff_ir_VSS.png``
Views read back                PASS, 0 of 12 views failed
Floorplan and scan             18 of 18, utilization 49.63% at placement, SLVT
                               0.79% at placement
============================== =====================================================

Each check's must-fail case failed as it should: a broken chain (chain 5
shifts inverted through 681 flops), an output flop without reset
(``eg_valid[3]`` unknown at edge 6), a read-enable register without reset
(``ce_in`` of bank 2 unknown at 21.204 ns), a macro that never writes, a cut
IR line, and a Liberty view cut in half.

Register clock latency of ``core_clk`` from the clock tree check, in ps
(min, mean, max, spread):

====== ========================= ========================= =========================
Corner Registers (9,548)         Macros (12)               ``fab_clk`` (1,024)
====== ========================= ========================= =========================
SS     290.5, 306.0, 326.3, 35.8 287.5, 295.5, 304.2, 16.7 183.3, 189.0, 193.3, 10.1
TT     214.0, 225.1, 241.1, 27.0 210.7, 218.0, 225.1, 14.4 138.4, 142.4, 145.5, 7.1
FF     167.8, 178.7, 193.2, 25.3 166.3, 173.4, 180.6, 14.3 112.5, 115.8, 118.6, 6.1
====== ========================= ========================= =========================

Hand-off views
--------------

``make layout`` wrote the views from the final database, and
``make views-check`` read each one back:

=================== ============================================ ===================================================
View                Made by                                      Read back
=================== ============================================ ===================================================
``sncp.gds``        merge of the routed DEF with the cell GDS    top ``sncp``, 304.56 x 203.04 um, 181 cells, 45
                    in the layout viewer                         layers, both SRAM cells empty (4 and 8 placed)
``sncp.lef``        abstract of the final database               304.56 x 203.04 um, 1,871 signal pins, M9 supply
                                                                 shapes VDD 6 and VSS 6, obstructions M1 to M9
``sncp_*.lib``      timing model, one session a corner, func     in the timer, 1,871 pins, 743 setup and 743 hold
                    constraints without driving cells            arcs, 2,248 clock-to-output arcs, at each corner
``sncp.v``          netlist of the final database without fill   linked, 12 macros, no fill or tap cell
                    and taps
``sncp_*.spef``     extraction of the final database, a corner   read onto the netlist at its corner, no driver
                    a session                                    left unannotated
``sncp_*.sdc``      constraints of each mode as the timer        read alone on the netlist, no other file read, no
                    holds them                                   warning, 1,868 or 1,869 ports with delays
=================== ============================================ ===================================================

The SPEF read-back lists 8 drivers whose nets have no load, which repair
left in the layout. They carry no function and were not removed.

Earlier starts
--------------

Run 20 was the same command on commit 1e385aa. It was stopped after the
equivalence check failed: 12 registers' next states differed from the
synthesized netlist, because the scan chain reorder had moved the input of
buffers that also drove logic (fixed in 5a1ce86). Lock, size, structure,
design, bench, placement, coverage, crossings, mutants and lvs had passed
by then. A start on commit 4576773 was stopped in its first minutes: its
clone lay outside the project's tree, where the lock check had nothing to
compare, and that commit synthesized a netlist that gave the next smaller
die.

Release run
-----------

Run 22 is ``make signoff`` from a fresh clone of the release commit 6367f59
(tag ``v1.0``) with an empty build. It took 74 minutes, 56 of them in the
sign-off command, and ended as run 21 did::

    SIGNOFF PASS sncp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 15 passed, 0 open, 0 failed
    signoff: PASS

Its DEF equals that of run 21, and the ``runs/signoff.csv`` that it wrote
equals the committed file in all 18 figures. Every figure in the README was
compared with the run's report and the own checks' output: setup, hold by
mode and corner, skew, port skew, latency, clock-pin slew, IR per rail,
power, cells, DRC, router violations, coverage and mutants are the same, so
no figure of the README went unreproduced. CI passed on the release commit
(7 passed, 0 failed, 8.8 minutes).
