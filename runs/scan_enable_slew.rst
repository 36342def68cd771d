Slew on the scan enable tree
============================

The full sign-off runs 13 and 14 failed one electrical item, in every mode at
SS::

    fail slew/func/SS: 19 pins over; worst load_slew23062/A 0.3294 ns (at most 0.32),
    u_selector.g_lane[0].u_lane.input_state[22]$_DFF_P_/SE 0.3293 ns (at most 0.32)

Every pin over the limit is on the ``scan_en`` tree. The flow's own report
after routing showed no slew violation, so the flow and sign-off disagreed on
this tree alone.

Attempts
--------

=== ============================================= ================ ================== =============
Run Change                                        Pins over 320 ps Worst slew (ps)    Setup WNS, SS
=== ============================================= ================ ================== =============
14  none (flow of commit d09e875)                 19               329.4              +93.0 ps
10  repair after routing with a 10% slew margin   49               334                +68.4 ps
15  slew target of 280 ps in every repair         75               395.9              +76.6 ps
16  case constant on ``scan_en`` freed in repair  0                under the limit    +39.2 ps
=== ============================================= ================ ================== =============

Runs 10 and 15 tightened the target and made the result worse, which showed
that the repair did not see this tree at all. In run 15 the worst branch is
driven by ``rebuffer245``, an ``INVx1`` at (208.7, 3.5) um that feeds 6 scan
enable pins spread over 72 x 49 um of the bank 1 channel. Its slew was never
computed in the flow: the functional SDC holds ``scan_en`` at 0 by case
analysis, and the timer propagates that constant down the tree, so no pin of
the tree has a transition and ``repair_design`` finds nothing to mend there.
Sign-off judges slew on every net whatever its case analysis, in the shift
mode too.

Fix
---

``flow/place.tcl``, ``flow/global_route.tcl`` and ``flow/detailed_route.tcl``
now lift the case analysis on ``scan_en`` around each ``repair_design`` and set
it again right after, so the tree is repaired like any other net. Run 16 is
the layout that the committed flow builds from the frozen RTL. Sign-off's
electrical and slack checks on it (``--only electrical,slack``)::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row sncp:electrical:slew/*: remove the row
    PASS  slack        54 of 54 items passed

so the pending row was removed. Setup slack fell from +93.0 to +39.2 ps at
SS, hold stays +19.4 ps at FF, and the routed layout has 63,586 cells (taps,
fill and macros left out) against 63,885. The equivalence check of the placed
netlist passes.

What was not run
----------------

Only the electrical and slack checks have judged the layout of run 16. The
full sign-off run (run 14) read the layout of the flow before this fix, so the
routing, DRC, LVS, IR, power, gate-level, clock and equivalence figures of the
README belong to that layout. The next full run reads run 16's layout.
