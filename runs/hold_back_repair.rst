Status hold-back repair, laid out anew
======================================

Run 85 is ``make signoff`` at commit 29a3a95 on new layouts of both
variants, built from the repaired RTL of commit 606431b. The change is not
metal-only, so no ECO was tried on release 3.0's layouts.

Cause and fix
-------------

Status ingest opened its pulse window from ``frame_pulse & pass_enable`` in
the pulse's own cycle, while the pass engine decided one cycle later, from
its registered copy of the pulse, with that cycle's enable and busy flag. A
CONTROL write whose data beat transferred two edges before the pulse changed
the enable at edge S, so the two disagreed: a pass could start with
``status_tready`` still high at S + 1, and a pulse that started no pass
(enable just cleared, or an overrun) dropped ``status_tready`` for three
cycles. The pass engine now computes the decision in the pulse's cycle from
the next values of the enable, of BIST running and of its busy flag
(``pass_begin_next``) and registers it as ``pass_begin``. Its function is
unchanged, and ingest uses the same signal for its window, its ready term
and its drain flag.

The ingest look-ahead took beat 1023 as sitting in the input register even
with the register empty, and then let the beat for word 1023 transfer once
two words were read. With the register empty it now asks what word 1022
asks, that all 1,024 words are read.

Three cases joined the bench's ``ingest`` run (commit 22aad36). On the RTL
before the fix they fail::

    status beat for word 1023 taken at edge 61794 before the pass read it (pulse edge 61789)
    port 12 carried group 4092 in the pass that must not see the late beat
    status_tready is low at edges 64266 64267 64268 after the pulse at edge 64265, which starts no pass
    status beat for word 201 taken at edge 65398 before the pass read it (pulse edge 65397)
    status_tready is high at edge 65398, one after the pulse that started a pass
    status_tready is low at edges 66428 66429 66430 after the pulse at edge 66427, which starts no pass

On the repaired RTL all twelve runs pass in the simulator and in the
sign-off's Verilator build, and the ``ingest`` run at 6 and 8 lanes too. The late beat of word 1023 now
transfers at R(1023) + 2, and at 4 lanes every held beat by R(w) + 4.

Layouts
-------

Both variants were built again from synthesis with the committed flow and
settings, side by side at 4 placement and 8 routing threads, into a build
folder that began empty. The netlist has 10,632 scan flops, one more than
release 3.0's (the registered start decision). Stage figures from the
flow's own reports (SS setup, FF hold, and at placement the hold with ideal
clocks):

=================== ======================= =======================
Stage               standard, 800 ps        compact, 912 ps
=================== ======================= =======================
placed              +29.3 ps, +12.6 ps      +79.9 ps, +11.7 ps
clock tree          +30.2 ps, +8.1 ps       +2.5 ps, -6.3 ps
global route        +17.2 ps, +8.0 ps       +53.7 ps, +0.6 ps
detailed route      +32.6 ps, +4.1 ps       +77.0 ps, -0.7 ps
routing ECO, final  +32.6 ps, +8.1 ps       +77.0 ps, +8.2 ps
=================== ======================= =======================

Both global routes ended with no overflow. On the derivative's, 17% of the
die asked for more than detailed routing can fill, at most 141% beside the
gap (the standard block's, 7.8% and 119%). Detailed routing ended with no
router violation, in 87 s on the standard block and 1,301 s on the derivative. The
final DEFs have SHA-256 ``6a07149f2404d312`` (standard) and
``829ec19e9d968441`` (compact). ``repair_routed.png`` and
``repair_compact_routed.png`` are their pictures.

Utilization, as the floorplan check reads it:

=================== ============= ================= ======= =======
Layout              At floorplan  Placed, before    Routed  Ceiling
                                  the clock tree
=================== ============= ================= ======= =======
standard            48.06%        48.90%            49.50%  50%
compact derivative  60.25%        61.31%            62.05%  63%
=================== ============= ================= ======= =======

Sign-off
--------

::

    [sncp_1250] SIGNOFF PASS sncp_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp_1250] signoff: sncp_1250: 19 passed, 0 open, 0 failed
    [sncp_compact] SIGNOFF PASS sncp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp_compact] signoff: sncp_compact: 22 passed, 0 open, 0 failed
    [sncp] SIGNOFF PASS sncp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp] signoff: sncp: 4 passed, 0 open, 0 failed

The layout steps of each variant passed with every bad input failing: the
scan shift through all 16 chains, the four-state reset and workload runs,
the memory BIST, the clock tree at SS, TT and FF, the IR maps, the floorplan
and scan check, the spare check and the read-back of every view, and on the
derivative its M6 use over the banks and its short-strap case. The goals
pass in every configuration. Mutants are 26 of 30 and 18 of 20 in control
logic in each (survivors 4, 11, 15, 22, 104 and 107, where 104 and 107
are the changes that release 3.0 drew as 105 and 108), coverage 99.9%
of lines and 100% of branches. The lane regression passed 12 of 12 runs at
4, 6 and 8 lanes on the repaired RTL.

Worst paths, from ``scripts/worst_paths.py`` on each sign-off folder (the
``atspeed`` mode reads the same slacks as ``func``)::

    [sncp_1250]
    func  setup SS      +46.9 ps  u_config_engine.in_data[13] -> u_config_engine.ce_access[7]
    func  hold  FF       +5.4 ps  fab_in_data[500] -> u_bus_pipeline.stage1[500]
    shift setup SS    +4423.1 ps  scan_en -> u_selector.g_bank[0].u_bank.state_word[25]
    [sncp_compact]
    func  setup SS      +84.8 ps  u_selector.u_pass_engine.pipe_clock_on -> u_selector.g_bank[3].u_bank.u_state.u_ram
    func  hold  FF       +6.9 ps  fab_in_data[345] -> u_bus_pipeline.stage1[345]
    shift setup SS    +3565.6 ps  scan_en -> u_selector.g_bank[2].u_bank.u_state_gate.u_icg
    [sncp]
    func  setup SS      +48.8 ps  fab_in_data[252] -> u_bus_pipeline.stage1[252]
    func  hold  FF       +5.4 ps  fab_in_data[500] -> u_bus_pipeline.stage1[500]

At the standard grade the worst setup path of the standard block is now a
``fab_clk`` input path, whose 1 ns period the grade does not change, and not
a core path as in release 3.0 (+105.0 ps on ``eg_ready[0]``).

Against release 3.0 (run 81), from each configuration's ``report.json``:

=========================== ================= ================= ================= =================
Figure                      sncp_1250, 3.0    sncp_1250, run 85 sncp_compact, 3.0 sncp_compact, 85
=========================== ================= ================= ================= =================
setup, SS                   +26.3 ps          +46.9 ps          +64.7 ps          +84.8 ps
hold, FF                    +5.4 ps           +5.4 ps           +5.9 ps           +6.9 ps
cell area                   7,429.0 um2       7,405.5 um2       7,337.3 um2       7,398.2 um2
placed cells                46,961            46,481            46,280            46,664
workload power              56.53 mW          56.36 mW          53.55 mW          54.10 mW
static IR drop, VDD         11.17 mV          12.41 mV          12.70 mV          12.91 mV
clock skew, SS              56.9 ps           67.0 ps           51.5 ps           70.2 ps
clock latency, SS           332.9 ps          328.8 ps          305.5 ps          322.6 ps
wire length                 1,141,740 um      1,142,181 um      1,074,150 um      1,072,444 um
=========================== ================= ================= ================= =================

At the standard grade, ``sncp``: setup +48.8 ps (release 3.0: +105.0), hold
+5.4 ps at FF, power 53.76 mW (53.91), IR drop 12.19 mV, 1.74% (10.83 mV).
The standard block's worst VDD point moved to the foot of its west pin
channel, (44.8, 1.4) um, which ``repair_ir_VDD.png`` shows.

Scan tests
----------

The scan-test steps of ``make signoff`` run one layout after the other, the
standard block's first. Its stuck-at test passed every step, and so did the
derivative's, whose steps were run by hand with the same make targets beside
``make signoff``, because its turn in the run would have come after the
standard block's transition-delay simulations::

    [test standard] atpg tests: PASS 27 of 27
    [test standard] atpg coverage: PASS test coverage 98.34% (goal 98.00%), fault coverage 93.06%
    [test standard] patterns_sim direct: PASS 6255 patterns, 66979465 bits compared, 6554315 masked
    [test standard] patterns_sim serial: PASS 321 patterns, 3305205 bits compared, 465099 masked
    [test standard] patterns_sim faults: PASS 50 of 50 faults caught
    atpg coverage: PASS test coverage 98.48% (goal 98.00%), fault coverage 93.11%      (derivative)
    patterns_sim direct: PASS 6238 patterns, 66811525 bits compared, 6522403 masked   (derivative)
    patterns_sim serial: PASS 309 patterns, 3183501 bits compared, 445731 masked      (derivative)
    patterns_sim faults: PASS 50 of 50 faults caught                                  (derivative)

Each bad input failed: the coverage goal with 2.5% of the detections moved
to ND (95.88% and 96.02%), the STIL writer on a flipped chain, the stuck net
in the serial run (297 and 319 mismatches) and chain 5 flipped in the direct
run. The stuck-at test takes 43.2 ms at 100 MHz on the standard block and
43.1 ms on the derivative.

Transition-delay test, open in release 3.1 (``transition_test.rst``), at 8
and 7 threads:

=================== ================ ================
Figure              standard         compact
=================== ================ ================
test coverage       83.29%           83.29%
fault coverage      78.81%           78.75%
capture patterns    7,863            8,521
test time, 100 MHz  54.4 ms          59.0 ms
both tests          97.6 ms          102.1 ms
generator time      37.5 min         32.8 min
=================== ================ ================

Both stay under the goal of 90% (``atpg-transition-coverage`` open under
``signoff/pending``), and the coverage case with 2.5% of the detections
moved to ND fails as it must (81.20% and 81.21%). On the standard layout
every transition pattern passes
loaded directly (7,863) and all 2,691 RAM-sequential patterns and the chain
test pass through the chains (47 minutes), but the forced-fault run catches
48 of 50::

    [test standard] patterns_sim faults: fault 20 clkbuf_2_2__f__12699_/Y slow-to-fall (DT, pattern 1) not launched, the net is 0 before the transition, 57 mismatches
    [test standard] patterns_sim faults: fault 23 u_selector.g_bank[2].u_bank.state_word[102]$_DFF_P_/CLK slow-to-fall (DT, pattern 5202) not launched, the net is 0 before the transition, 1 mismatches

Both are slow-to-fall faults on clock pins. The generator counts them as
detected because the flops behind them miss the capture edge, while the
simulator forces the fall after the launch edge and finds the net already
low. The step failed, and ``signoff/pending`` now lists it
(``transition_patterns_sim``) until the two models are made one. The
derivative's transition patterns pass loaded directly (8,521, run by hand).

Capture-cycle IR drop, open in release 3.1 (``capture_ir.rst``), from each
layout's transition patterns and each configuration's own sign-off power.
The step ran by hand for each configuration (``make signoff-capture``), the
same target that ``make signoff`` calls in its last phase::

    capture ir: capture cycle power 115.59 mW: cells 76.66, clock tree 10.86, macros 28.06 (estimate); workload 56.36 mW   (sncp_1250)
    capture ir: VDD worst drop 23.063 mV (3.29% of 0.70 V)
    capture ir: VSS worst drop 19.444 mV (2.78% of 0.70 V)
    capture ir: capture cycle power 102.23 mW: cells 64.16, clock tree 9.44, macros 28.63 (estimate); workload 54.10 mW   (sncp_compact)
    capture ir: VDD worst drop 23.174 mV (3.31% of 0.70 V)
    capture ir: VSS worst drop 17.123 mV (2.45% of 0.70 V)
    capture ir: capture cycle power 104.87 mW: cells 67.40, clock tree 9.61, macros 27.86 (estimate); workload 53.76 mW    (sncp)
    capture ir: VDD worst drop 20.459 mV (2.92% of 0.70 V)
    capture ir: VSS worst drop 17.173 mV (2.45% of 0.70 V)

Each stays above 2.4% and is open under ``signoff/pending``. Every case of
the step failed as it must (missing, empty and renamed activity, and random
fill doubled, which reads higher). The shift cycle draws 35.7 mW on the
standard block and 35.6 mW on the derivative, below their workloads.

Not run
-------

* ``make signoff`` did not reach its summary. It was stopped 4 hours 23
  minutes in, during the standard block's 800 ps grade run of the
  transition patterns, so that run, its other-grade case, the derivative's
  scan test and the capture phase never ran inside it. Before the stop the
  standard block's transition cases had failed as they must: the stuck net
  (2,670 mismatches in the serial run), the flipped chain, and the
  detections moved to the next pattern. The derivative's stuck-at steps,
  its transition coverage step, its direct transition simulation and all
  three capture steps ran by hand from the same make targets, on the same
  build. Not run: the derivative's transition serial and forced-fault runs
  and cases, and both 800 ps grade steps of the standard block.
* The build folder began empty at commit 606431b, whose layout inputs the
  later commits did not change. ``make signoff`` started at commit 29a3a95
  in the working tree, not on a ``git archive`` copy, and commits c96eef2
  and 0bf0628 changed only generated tables and documents during it.
* The derivative at 800 ps, chip-level timing with the Liberty views, and
  ``make capture-timing``.
* CI is not part of this run. It passed 11 of 11 steps in 23 minutes on a
  clean clone of commit b67aebe, beside this run's scan tests.
