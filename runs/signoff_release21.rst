Sign-off of release 2.1
=======================

Run 73 is ``make signoff`` on a copy of the tagged commit's tree without
version history (``git archive v2.1`` of commit 0d602dd into an empty
folder, with the locked limits' folder beside it as in CI) and an empty build
folder. It built the layout once, from synthesis to the GDS, and the views
of both grades, ran the sign-off command on ``signoff/sncp.toml`` and
``signoff/sncp_1250.toml`` side by side at ``-j 7`` each with the project's
own checks, and then the scan test: the generator's own tests, the pattern
generation, the coverage goal and the pattern simulations, each with its bad
inputs. It took 115 minutes: 8 for the layout, 82 for the
two grades and 25 for the scan test (9 of them in the pattern generation,
6 in the pattern simulations and 7 in the stuck net case).

The layout is release 2.0's. Its final DEF (SHA-256 ``7bc903176f801777``)
is the same file as in run 67, so every layout figure repeats, and the
layout picture of run 67 (``release.png``) stands for both. The scan test's
files (``faults.tsv``, ``patterns.stil``) are byte for byte those that
``make atpg`` wrote in the working build of run 72, at the same thread count
and seed.

Verdicts
--------

::

    [sncp_1250] SIGNOFF PASS sncp_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp] SIGNOFF PASS sncp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp] signoff: sncp: 4 passed, 0 open, 0 failed
    [sncp_1250] floorplan check: 21 passed, 0 failed
    [sncp_1250] spare check: 6 passed, 0 failed
    [sncp_1250] views: 0 of 18 views failed
    [sncp_1250] signoff: sncp_1250: 18 passed, 0 open, 0 failed
    signoff: sncp PASS
    signoff: sncp_1250 PASS
    signoff: both grades PASS
    signoff: scan test: 8 passed, 0 open, 0 failed
    signoff: scan test PASS
    signoff: both grades PASS, scan test PASS
    signoff: PASS

Both grades are signed off again, with every figure of run 67: the rows
that the run recorded in ``runs/signoff.csv`` are the committed rows,
unchanged. The standard grade's goals pass: power 53.91 mW (at most 55.9),
cell area 7,429.0 um2 (at most 7,700), 46,961 placed cells (at most 49,000),
which answers the design review's T1 on the netlist that the patterns were
made for. Mutants 26 of 30 and 18 of 20 in control logic (survivors 4, 11,
15, 22, 105 and 108, as in release 2.0), coverage 99.9% of lines and 100%
of branches.

Coverage by class and unit
--------------------------

The generator ran at 8 threads and seed 1 and gave the same classes as run
72, fault for fault (``build/atpg/coverage.rpt``)::

    unit                     DT       DI       TI       UU       RE       AU       ND      all   test %  fault %
    BIST                  19301      554        0        0      525        0       46    20426    99.77    97.20
    bank 0                16927     4062        0        0      964     1159       14    23126    94.71    90.76
    bank 1                15127     4059        0        0      786     1583       11    21566    92.33    88.96
    bank 2                15917     4060        0        0      835     1124       14    21950    94.61    91.01
    bank 3                14140     4058        0        0      730     1786        8    20722    91.03    87.82
    bus pipeline           9224     7260        0        0        0        0        0    16484   100.00   100.00
    clock tree             2186     4547        0        0        2      102       51     6888    97.78    97.75
    config engine         31305     4783        0        0     3162        0       70    39320    99.81    91.78
    crossbar              42473    11218       64        0     1586        9      400    55750    99.24    96.31
    egress queues         62836    14626        0        0     6278        0      210    83950    99.73    92.27
    ingest                 5364     3192        0        0       70        0       56     8682    99.35    98.55
    lanes                 42471    11594       48        0     2671        0      128    56912    99.76    95.00
    outputs                4624        0        0        0        0        0        0     4624   100.00   100.00
    pass engine            5131     2059        4        0       48        0       78     7320    98.93    98.22
    reset                     4        0        0       12        0       16        0       32    20.00    12.50
    scan path                 0     1276        0        0        0        0        0     1276   100.00   100.00
    selector                105       77        0        0        0        0        0      182   100.00   100.00
    spares                    0        0     2520      980        0        0        0     3500     0.00     0.00
    tick counter           1817      254        0        0       55        0       34     2160    98.38    95.88
    total                288952    77679     2636      992    17712     5779     1120   394870    98.15    92.85

A gate belongs to the unit of the first register or macro that it feeds,
since synthesis flattened the hierarchy. The clock tree holds the clock
buffers and clock gates, the scan path the buffers between the chains' flops
and ports, and ``outputs`` the gates that drive only ports.

What limits the coverage
------------------------

=========================================================== ======= =====
Cause                                                       Class   Faults
=========================================================== ======= =====
logic into the macros' write data and address pins, the     AU      5,695
capture registers' scan enables stuck at 0, the macros'
enable, write enable and clock pins stuck at 0
scan enables stuck at 0 that the chain test does not reveal ND      932
searches that reached 4,000 backtracks                      ND      188
behind ``scan_en`` held at 0 in capture                     AU      67
behind the reset synchronizer, outside the chains           AU      17
=========================================================== ======= =====

The four banks carry nearly all the AU faults (5,652), bank 3 most
(1,786). The write paths of the status and state macros are justified for
one write and one read in a row, but the inputs stay constant over all
pulses, so most write paths cannot give the two writes at different
addresses that an address fault needs. A macro's enable or write enable
stuck at 0 leaves a word unwritten, which reads back unknown in the macro's
model, so the test cannot tell it from a good word.

Pattern simulations
-------------------

``make patterns-sim`` ran the patterns on the final netlist in the
simulator, without cell delays, at 4 threads and seed 1::

    patterns_sim direct: PASS 6344 patterns, 67898948 bits compared, 6674772 masked
    patterns_sim serial: PASS 324 patterns, 3327724 bits compared, 477524 masked
    patterns_sim faults: PASS 50 of 50 faults caught

The direct run loads every flop through a multiplexer on its SI pin in a
copy of the netlist, for one edge, then applies each capture pattern as the
STIL file gives it. Its masked bits are exactly the generator's X bits. The
serial run shifts the chain test's three loads, pattern 1 and all 320
multi-pulse patterns through the chains of the netlist as it is, 224,939
cycles at 100 MHz. The 50 faults were drawn with seed 1 from those reported
DT (38) or DI (12), and each one, forced at its pin, made its pattern fail.

Bad inputs, each of which failed as it must:

::

    stuck_net: pattern 1 expects u_bus_pipeline.stage1[286]$_DFF_P_ to take 1 from its D net net67465, which is forced to 0
    patterns_sim serial: FAIL 323 mismatches, 3327724 bits compared, 477524 masked
    patterns_sim direct: chain 5: 1247809 mismatches
    patterns_sim direct: FAIL 6344 of 6344 patterns, 2528601 mismatches, 67898948 bits compared, 6674772 masked
    atpg coverage: FAIL test coverage 95.70% (goal 98.00%), fault coverage 90.53%, DT 279787, DI 77679, TI 2636, UU 992, RE 17712, AU 5779, ND 10285
    atpg: error: chain 3: chain test load disagrees with the polarity of position 0

The first is the D net of ``u_bus_pipeline.stage1[286]`` forced to 0 in
the serial run, the second chain 5's polarity flipped in a copy of the
chain list for the direct run. The last two are the generator's own cases:
2.5% of the detected faults moved to ND, and chain 3 flipped in the list that
the STIL writer reads.

Test time
---------

The test holds 3 chain test loads and 6,344 capture patterns: 6,024 with one
pulse, 263 with three and 57 with four. A pattern takes 689 cycles plus its
pulses, so the whole test takes 4,380,809 cycles, 43.8 ms at 100 MHz. The
generator masks 6,674,772 expected bits, 1,052 a pattern on average and
2,560 at most.

Timing by grade
---------------

From ``scripts/worst_paths.py`` on each configuration's sign-off folder::

    [sncp_1250]
    func  setup SS      +26.3 ps  u_selector.u_pass_engine.stage_phase[7][0] -> u_selector.g_bank[1].u_bank.u_state.u_ram
    func  hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    bist  setup SS      +34.3 ps  u_selector.g_lane[1].u_lane.out_port[0] -> u_selector.u_crossbar.room_two[14]
    shift setup SS    +4208.5 ps  scan_en -> u_selector.g_bank[3].u_bank.u_state_gate.u_icg
    shift hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    [sncp]
    func  setup SS     +105.0 ps  eg_ready[0] -> clockgate
    func  hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    bist  setup SS     +105.0 ps  eg_ready[0] -> clockgate
    shift setup SS    +4208.5 ps  scan_en -> u_selector.g_bank[3].u_bank.u_state_gate.u_icg
    shift hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]

The shift mode, which times capture, has its worst setup path on
``scan_en`` into a capture gate's test enable, with 4.2 ns to spare, and
its worst hold on a bus input at FF, the same +5.4 ps as the functional
mode. ``capture_timing.rst`` (run 68) names the capture-only groups.

Not run
-------

* Transition and at-speed faults. The capture pulses are at 10 ns and the
  patterns test stuck-at faults alone.
* IDDQ.
* The macros' own cells. The memory BIST tests their arrays with March C-
  over all 256 words of all 12 macros, with every data bit 0 or 1, and its
  simulation on the final netlist is one of the sign-off's own checks.
* Reverse-order compaction of the single-pulse patterns.
* The patterns at the tester's timing: the simulations run without delays,
  and the ``shift`` mode's static timing covers shift and capture.
