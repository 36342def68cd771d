At-speed capture mode
=====================

The transition-delay test launches and captures at each grade's speed, so
the sign-off gains a fourth mode, ``atspeed``, and the locked limits give it
the grade's clock periods and the functional port budgets. Its constraints
(``constraints/atspeed.sdc``) hold ``test_mode`` at 1, ``scan_en`` at 0 and
``core_rst_n`` at 1. With ``test_mode`` high the reset synchronizer is
bypassed, and with the pin held inactive the core reset is constant. The mode
therefore times the functional paths without the reset paths, and adds none.

Run 82 checked this on release 3.0's layouts before any layout work, with
``signoff run --only lock,timing,crossings`` for each of the three
configurations on the final databases of run 81's layouts (standard DEF
7bc903176f801777, compact DEF 076f23e3c19715c3), one thread each. Each run
took about 2.5 hours at that thread count. Every group passed:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 1010 s
    PASS  electrical   25 of 25 items passed, 3533 s
    PASS  parasitics   3 of 3 items passed, 3538 s
    PASS  corners      17 of 17 items passed, 3542 s
    PASS  slack        72 of 72 items passed, 3547 s
    PASS  exceptions   3 of 3 items passed, 9063 s
    PASS  clocks       32 of 32 items passed, 9064 s
    PASS  constrained  33 of 33 items passed, 9065 s
    PASS  sdc          39 of 39 items passed, 9068 s
    figures: period_ns=0.912 setup_slack_ns=0.105 hold_slack_ns=0.005364 ...

The lines above are ``sncp``'s. ``sncp_1250`` and ``sncp_compact`` read the
same counts, with setup slacks of 26.3 and 64.7 ps.

Worst paths
-----------

``scripts/worst_paths.py`` on the run's reports gives the worst ``atspeed``
path of each configuration, kind and corner. Each is the same path, with the
same slack, as in ``func``.

============= ===== ============ ======================================================================
Configuration Check Corner       Worst path in ``atspeed`` (same in ``func``)
============= ===== ============ ======================================================================
sncp          setup SS +105.0 ps ``eg_ready[0]`` to a clock gate of the bank 0 write buffer
sncp          setup TT +214.8 ps ``fab_in_data[15]`` to ``u_bus_pipeline.stage1[15]``
sncp          setup FF +265.3 ps ``fab_in_data[15]`` to ``u_bus_pipeline.stage1[15]``
sncp          hold  SS +15.1 ps  ``fab_in_data[12]`` to ``u_bus_pipeline.stage1[12]``
sncp          hold  TT +7.0 ps   ``fab_in_data[12]`` to ``u_bus_pipeline.stage1[12]``
sncp          hold  FF +5.4 ps   ``fab_in_data[424]`` to ``u_bus_pipeline.stage1[424]``
sncp_1250     setup SS +26.3 ps  ``u_pass_engine.stage_phase[7][0]`` to the bank 1 state macro
sncp_1250     setup TT +163.3 ps ``eg_ready[0]`` to a clock gate of the bank 0 write buffer
sncp_1250     setup FF +226.4 ps ``eg_ready[0]`` to a clock gate of the bank 0 write buffer
sncp_1250     hold  SS +15.1 ps  ``fab_in_data[12]`` to ``u_bus_pipeline.stage1[12]``
sncp_1250     hold  TT +7.0 ps   ``fab_in_data[12]`` to ``u_bus_pipeline.stage1[12]``
sncp_1250     hold  FF +5.4 ps   ``fab_in_data[424]`` to ``u_bus_pipeline.stage1[424]``
sncp_compact  setup SS +64.7 ps  ``u_tick_counter.frame_count[0]`` to ``u_tick_counter.pass_ticks[4]``
sncp_compact  setup TT +221.9 ps ``eg_ready[12]`` to ``u_crossbar.room_one[12]``
sncp_compact  setup FF +289.6 ps ``eg_ready[12]`` to ``u_crossbar.room_one[12]``
sncp_compact  hold  SS +7.4 ps   ``u_lane[2].out_state[11]`` to ``u_crossbar.result_state[75]``
sncp_compact  hold  TT +5.9 ps   ``u_lane[3].out_state[2]`` to ``u_crossbar.result_state[98]``
sncp_compact  hold  FF +5.9 ps   ``u_lane[3].out_state[2]`` to ``u_crossbar.result_state[98]``
============= ===== ============ ======================================================================

What differs from the functional mode
-------------------------------------

``scripts/mode_compare.py`` compares the worst slack and start point of every
endpoint check in the two modes, and fails when ``atspeed`` times an endpoint
that ``func`` does not or reads a worse slack at one. It passed in every
configuration at SS, TT and FF. The compact layout at SS:

::

    mode_compare SS: 49571 endpoint checks in func, 49570 in atspeed, 1 only in func, 0 only in atspeed
      only in func: setup u_reset_sync.u_sync.stage1/D +782.0 ps from core_rst_n
      another worst path in atspeed: 203 endpoints, from 1 start points in func
        from u_reset_sync.u_sync.stage2/QN: 203 endpoints, least slack +142.1 ps in func, +189.0 ps in atspeed
      same worst path, other slack: 108 endpoints, +0.8 to +5.7 ps

Three kinds of difference appear, and all follow from the constant reset:

* The bound of ``core_rst_n`` to the synchronizer's first stage is not timed,
  because the pin is constant.
* 164 to 228 endpoints whose worst path in ``func`` starts at the
  synchronizer's output take their next worst path, 33 to 50 ps longer in
  slack, because the reset network no longer switches.
* About 100 endpoints keep their worst path with 0.1 to 5.7 ps more slack,
  because the reset inputs of the gates on the path no longer set the slew
  at the gates' outputs.

The check was seen to fail with the two modes swapped, on the synchronizer's
paths (``stage_valid[6]``: +462.9 ps in ``func`` against +766.4 ps in
``atspeed``).

Repair constraints
------------------

The layout flow repairs under ``constraints/layout.sdc``: the functional mode
of the faster grade with ``scan_en`` free and ``test_mode`` at 0. ``atspeed``
differs from it by constants on ``test_mode``, ``scan_en`` and ``core_rst_n``
alone, which remove paths and add none, at the same periods and budgets. The
comparison above shows no ``atspeed`` endpoint that ``func`` does not time,
and none with less slack, so the flow needs no repair mode for it and the
layouts stay as they are.

Not run in run 82: the rest of the sign-off (function, logic, layout, decks
and project groups), which the layouts have passed in run 81 and which the
new mode does not touch.
