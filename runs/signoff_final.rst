Full sign-off of the routed layout of commit 547be7a
====================================================

Run 14 is a whole run of the sign-off command, ``signoff run
signoff/sncp.toml -j 8``, on the layout that the flow of commit d09e875 builds
from the frozen RTL of commit 547be7a. Nothing was rebuilt while it ran. It
took 52 minutes and ended::

    SIGNOFF FAIL sncp (not signed off): 27 passed; failed: record; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

Results by class
----------------

================= ==========================================================
Class             Result
================= ==========================================================
Setup             +93.0 ps at SS in func and bist, +5.24 ns in shift; TT and
                  FF pass
Hold              +19.3 ps at FF, +29.9 ps at TT, +47.3 ps at SS, every mode
Electrical        open: 19 ``scan_en`` pins over 320 ps at SS in every mode,
                  worst 329.4 ps (``scan_enable_slew.rst``)
Clocks            24 of 24; core_clk skew 70.5 ps, port-register skew 32.2 ps,
                  clock-pin slew 24.5 ps at TT
Routing, antenna  0 violations, no open or short; antenna N/A (no kit rules)
DRC, LVS          both pass
Power, IR         56.8 mW at the workload window; VDD 12.79 mV (1.83%),
                  VSS 12.40 mV (1.77%) against 2.4%, estimates that rest on
                  the macro power figures
Gate level        22 of 22 runs on the synthesized and final netlists
Equivalence       equiv and rtl pass
Crossings         5 of 5; structure 6 of 6
Coverage          99.9% of lines, 100% of branches
Mutants           26 of 30 over all modules, 20 of 20 in control logic
Record            error: ``runs/signoff.csv`` has no row yet
================= ==========================================================

The record check needs a row written by a run with ``--record``. No run has
written one, because the layout was still changing, so the check errs rather
than fails and the pending row cannot hold it open. The electrical miss was
mended after this run (run 16 in ``scan_enable_slew.rst``), and that layout has
been judged only by the electrical and slack checks so far.
