Lane regression
===============

The RTL is built at LANES 4, but 5 to 8 lanes must work too, and the state
write buffer is only loaded at lane counts where a write-back meets a read
of its own bank. ``make lanes`` copies ``rtl/`` into ``build/lanes/N`` with
the default of ``LANES`` in ``sncp.v`` set to N, builds the bench with
Verilator as sign-off does (the project's SRAM models and the kit's own
sequential cell models, which Verilator takes as they are), and runs the
workload, mapping, backpressure and reset runs at 4, 6 and 8 lanes.

Each run is given the lane count that it must read in the ID register, the
peak ``PASS_CYCLES`` of P + 8 from the specification, and
``+state_every_pass``, which reads the whole state table back after every
pass and compares it with the model. You can narrow a regression with
``LANE_COUNTS``, ``LANE_RUNS`` and ``LANE_THREADS``, and put plusargs in
front of the script's own with ``LANE_PLUSARGS``.

Result
------

A build took 188 to 239 s on a loaded machine with 6 compile jobs, and all 12
runs passed::

    lanes: LANES 6 workload passed in 0.7 s
    lanes:   FIGURE pass_cycles 691
    lanes:   FIGURE update_latency_cycles 8
    ...
    12 passed, 0 failed

====== ============= ====================== ===========
LANES  pass_cycles   update_latency_cycles  runs passed
====== ============= ====================== ===========
4      1,032         7                      4 of 4
6      691           8                      4 of 4
8      520           7                      4 of 4
====== ============= ====================== ===========

The latencies match the specification: 8 edges for the second part of a
split word at 6 lanes, and 7 at 4 and 8 lanes, where no word is split.

Failing input
-------------

To show that the regression fails, it was run once with a wrong expected
figure in front of the script's own::

    LANE_COUNTS=4 LANE_RUNS=workload LANE_PLUSARGS=+expect_pass_cycles=1031 make lanes

The workload run then failed on its figure, and make stopped with an error::

    lanes: LANES 4 workload FAILED in 0.6 s, see build/lanes/4/run.workload.log
    lanes:   BENCH FAIL at 26287.032 ns, edge 28823: PASS_CYCLES 1032 of the peak pass, expected 1031
    lanes:   BENCH FAIL: 1 failures
    0 passed, 1 failed
    make: *** [lanes.mk:7: lanes] Error 1

What was not checked
--------------------

The bench cannot see inside the design, so the regression does not show
how often the write buffer was loaded at 6 and 8 lanes. It relies on the
specification's count of colliding write-backs (337 of 1,024 at 6 lanes).
Coverage and mutants run only at the built lane count.
