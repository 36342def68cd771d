First sign-off run
==================

The first full sign-off run read the first routed layout (the layout of
commit 91170be: synthesis of 20:03, final DEF and GDS of 20:48) with
``signoff run signoff/sncp.toml -j 6``. It was stopped after 52 minutes, when
the layout was rebuilt under it. By then every check but the DRC, routing,
clock, SDC, constraint, exception, mutant, goal and record checks had
finished on the first layout. A DRC that had started would have read the new
GDS against the old database, so its result would not have described either
layout. The figures below come from the run's log, since a stopped run writes
no ``report.json``.

Failing lines by class
----------------------

============== =========================================================== =============================================================
Class          Report line (first layout)                                  Cause
============== =========================================================== =============================================================
Setup          ``setup/bist/SS: -0.17544 ns``, 511 of 23,316 endpoints,    The one BIST data register drives every data pin of the 12
               51.11 ns in all, ``u_bist.bist_data`` to                    macros, and repair ran in functional mode only, where BIST is
               ``g_bank[3].u_status.u_ram/wd_in[124]``                     held off by case analysis
Hold           ``hold/func/FF``, ``hold/bist/FF``, ``hold/shift/FF``:      The flow's fast-corner hold figure at the configuration inputs
               -0.002997 ns, 14 of 23,315 endpoints, 27.4 ps in all,       read 13 ps better than sign-off's, so a 0 ps repair target left
               ``cfg_in_tdata[49]`` to ``u_config_engine.in_data[49]``     misses
Electrical     ``slew/{func,bist,shift}/SS``: 68 pins over, worst          The ``scan_en`` tree was last repaired before routing
               ``state_word[102]/SE`` 0.347 ns (at most 0.32)
Electrical     ``port_buffers``: 19 ports meet logic with no buffer        Inputs with a short path to their registers had no input
               (``cfg_in_tvalid``, ``cfg_out_tready``, ``eg_ready[*]``)     buffer
Placement      ``legal``: region placement (44), ``hold16415``,            The bus channel guides overlapped the capture register regions
               ``hold16475`` and 42 more                                    once the bank rows moved onto the M4 tracks
Equivalence    ``rtl``: 1 of 10,572 registers' next states differ from     The layout was older than the RTL fix of commit 547be7a
               the RTL, ``u_config_engine.cfg_out_tlast``
============== =========================================================== =============================================================

Every other check that finished passed: size, structure, design, bench,
coverage, equiv, crossings, gatesim, LVS, grid, macros, power, corners and
parasitics. Antenna is N/A, because the kit has no antenna rules. IR drop
passed at 55.4 mW with 11.32 mV on VDD (1.62%) and 9.54 mV on VSS (1.36%),
against 2.4% (16.8 mV).

The own checks of ``make signoff`` passed on that netlist, except the
four-state check, which saw ``cfg_out_tlast`` unknown from edge 19 (3 after
``core_rst_n`` rose) until the first config response.

Fixes
-----

The RTL fix of commit 547be7a loads ``cfg_out_tlast`` only with a response
beat, so it no longer takes ``response_index`` and ``response_beats``, which
have no reset. Commit 5c25b48 then rebuilt the layout from synthesis. It
starts the bus channel guides at the track-aligned macro rows, buffers the
inputs that met logic directly, repairs setup in BIST mode too, repairs the
``scan_en`` tree again after routing, and repairs hold to 20 ps.

Second run
----------

The second full run read the rebuilt layout (run 9 in the table of runs)
with the same command. It took 73 minutes and ended ``SIGNOFF FAIL sncp (not
signed off): 27 passed; failed: electrical, record``. Its failing lines:

.. code-block:: text

    FAIL  electrical   16 of 19 items passed, 2020 s
        fail slew/func/SS: 19 pins over; worst load_slew23062/A 0.3294 ns (at most 0.32),
            u_selector.g_lane[0].u_lane.input_state[22]$_DFF_P_/SE 0.3293 ns (at most 0.32)
        fail slew/bist/SS: 19 pins over (the same pins)
        fail slew/shift/SS: 19 pins over (the same pins)

    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for sncp: run once with --record, and commit it

The 19 pins lie on the ``scan_en`` tree, whose slowest branch still reaches
329.4 ps at the slow corner after its repair after routing. No figures are
recorded yet, because both runs judged layouts that were still being rebuilt.
``signoff/pending`` now holds both misses with their figures, so the next run
on this layout ends open rather than failed. The pending list was still empty
when this run read it.

========================= ================================ ================================
Class                     First layout                     Rebuilt layout
========================= ================================ ================================
Setup, worst mode         bist/SS -175.4 ps, 511 endpoints +93.0 ps (func and bist, SS)
Hold, worst mode          FF -3.0 ps, 14 endpoints         +19.3 ps (FF, every mode)
Slew at SS                68 pins, worst 347 ps            19 pins, worst 329.4 ps
Port buffers              19 ports without a buffer        pass
Placement                 44 cells in a foreign region     pass
RTL equivalence           ``cfg_out_tlast`` differs        pass
IR drop VDD               11.32 mV (1.62%)                 12.79 mV (1.83%)
IR drop VSS               9.54 mV (1.36%)                  12.40 mV (1.77%)
Power at the workload     55.4 mW                          56.8 mW
Routing                   not reached                      pass, 0 router violations
DRC                       not reached                      pass (131 of 651 windows)
Clock skew, latency       not reached                      70.5 ps, 318.8 ps (SS)
Mutants                   not reached                      pass (26 of 30, 20 of 20)
Four-state check          ``cfg_out_tlast`` unknown        pass
========================= ================================ ================================

The IR figures rest on the specification's macro power (3.0 mW for each
256x256, 1.8 mW for each 256x128), so they are estimates. The maps
``signoff_ir_VDD.png`` and ``signoff_ir_VSS.png`` beside this file were drawn
by ``checks/ir_maps.py`` from the second run's IR output. The worst drop of
both rails lies in the west column channel at the die edge, at (19.1, 201.7)
um for VDD and (19.1, 1.6) um for VSS.
