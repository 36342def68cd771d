Capture-cycle IR drop
=====================

The sign-off's power and IR checks take the testbench's workload, and the
testbench cannot load the scan chains, so ``make capture-ir`` is the project's
own analysis of the transition-delay test's busiest launch-to-capture cycle
(*socotra-sncp specification*, section At-speed test). It annotates that
cycle's switching on the final layout at the grade's periods, in the
``atspeed`` mode at TT, with the macros at their full-access power, and
solves VDD and VSS with OpenROAD's grid analysis at the configuration's feed
points, in the sign-off's conditions.

Solver
------

The router's own grid analysis read other drops than the sign-off's on the
same instance powers (workload of ``sncp``: VDD 1.79% against 1.55%, VSS 1.81%
against 1.27%; ``tools/logs/capture_ir_solver.txt``), so the step runs in
OpenROAD on the final DEF. ``make capture-ir-crosscheck`` solves the sign-off's
own workload powers with the step's grid, and the VDD and VSS voltage maps
equal the sign-off's byte for byte in all three configurations (``sncp``
10.835 and 8.912 mV, ``sncp_compact`` 12.698 and 11.902 mV). The compact
figures matched only once the step moved the five top-row feed squares that
overhang their straps' ends back onto the straps, as the sign-off does.

Run 84
------

Run 84 solved the derivative's busiest capture cycle from run 83's
patterns (pattern 2154, random fill, 21,292 of 47,951 nets toggling) on run
81's compact layout, with ``make capture-ir VARIANT=compact
GRADE=sncp_compact``. It took 12 minutes for the capture cycle on 4 threads.

::

    group                                      mW
    cells (sequential, combinational)       68.58
    clock tree                               7.97
    macros (estimate)                       28.36
    total (estimate)                       104.91
    testbench workload (sign-off)           53.55

    rail     worst (mV)        %    worst node (mV) result worst pin
    VDD          22.201     3.17               22.2 fail   FILLER_412_3143 at (170.8560, 112.5900)
    VSS          20.017     2.86                 20 fail   FILLER_339_3258 at (177.0660, 92.8800)

==================== ============ ============ =============== ===============
Cycle                Power (mW)   Cells (mW)   VDD             VSS
==================== ============ ============ =============== ===============
Workload (sign-off)  53.55        26.69 [1]_   12.70 mV, 1.81% 11.90 mV, 1.70%
Capture, run 84      104.91       68.58        22.20 mV, 3.17% 20.02 mV, 2.86%
Shift, run 84        35.60        8.29         not solved      not solved
==================== ============ ============ =============== ===============

.. [1] cells and clock tree together, the workload's power less the macros' 26.86 mW

The capture cycle draws twice the workload's power, all of the difference in
the centre column's logic, so the drop misses the 2.4% bar on both rails.
The maps (``capture_compact_VDD.png`` and ``capture_compact_VSS.png``) put
the worst drop in the centre column, between the bus gap and the north
edge. The shift cycle draws less than the workload (the macros at full
access make most of it), so its drop is not solved.

The case with the random fill's activity doubled read 39.11 mV on VDD and
35.98 mV on VSS, higher than the pattern set's, and a missing, an empty and
a renamed-net activity file each fail the step. These cases ran on an
earlier generator output of the same layout.

Causes and next steps
---------------------

The figure is pessimistic in three ways that the step states: every unknown
net of the capture cycle counts as toggling (the capture registers behind
the macros and their fan-out), every clock gate counts as open, and every
net toggles at the core period, the bus's at 912 ps rather than 1,000 ps.
The adjacent fill does not help the busiest cycle (107.40 mW for its own
busiest pattern, 741, in a development run of the step on an earlier
generator output of the same layout), because the busiest patterns are the ones with the
most care bits. Meeting the bar needs about 80 mW, so the next attempts are
an expected value for the unknown nets, the clock gates' real enables in
the capture cycle, and a limit on each pattern's launch switching in the
generator, with its cost in patterns and coverage.

Standard layout
---------------

The same step on the standard layout's busiest capture cycle of run 83
(pattern 646, random fill, 19,577 of 48,372 nets toggling), with ``GRADE=sncp``
and ``GRADE=sncp_1250``, side by side on 4 cores:

================= ============ ============ ================ ================
Grade             Power (mW)   Cells (mW)   VDD              VSS
================= ============ ============ ================ ================
``sncp``, 912 ps  101.28       63.71        19.60 mV, 2.80%  16.71 mV, 2.39%
``sncp_1250``,    111.50       72.46        22.17 mV, 3.17%  18.93 mV, 2.70%
800 ps
================= ============ ============ ================ ================

VSS passes at 912 ps by 0.01 point, and every other rail misses the bar. The
worst VDD point lies near the north edge of the centre column. The maps of
these two runs and their shift cycles were not committed, and their cases
were not run.

Not run in run 84: the step inside ``make signoff``.
