Sign-off of release 3.0
=======================

Run 81 is ``make signoff`` on a copy of the tagged commit's tree without
version history (``git archive v3.0`` of commit bf28546 into an empty
folder, with the locked limits' folder beside it as in CI) and an empty build
folder. It built both layouts side by side, from synthesis to the GDS and
the views, ran the sign-off command with the project's own checks on
``signoff/sncp_1250.toml`` and ``signoff/sncp_compact.toml`` at ``-j 7``
each, each as soon as its layout was built, and then on ``signoff/sncp.toml``
beside both layouts' scan tests, one after the other. It took 160
minutes: the standard layout was built in 7 and the derivative's in 22 (16
of them in detailed routing), the first wave ended 86 minutes in, and the
second took 74, with the standard block's scan test in its first 30 minutes
and the derivative's in the next 32.

Both layouts are the files that the working build gave. The standard
variant's final DEF (SHA-256 ``7bc903176f801777``) is the same file as in
runs 67 and 73, and the compact derivative's (SHA-256 ``076f23e3c19715c3``)
the same as in run 80, so every layout figure repeats and the rows recorded
in ``runs/signoff.csv`` are the committed ones. The standard block's scan
test wrote the same ``faults.tsv`` and ``patterns.stil`` as run 73, byte
for byte. ``release.png`` and ``compact_routed.png`` are the two layouts'
pictures, at the same scale in the README.

Verdicts
--------

::

    [sncp_1250] SIGNOFF PASS sncp_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp_1250] signoff: sncp_1250: 19 passed, 0 open, 0 failed
    [sncp_compact] SIGNOFF PASS sncp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp_compact] signoff: sncp_compact: 22 passed, 0 open, 0 failed
    [sncp] SIGNOFF PASS sncp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp] signoff: sncp: 4 passed, 0 open, 0 failed
    [test standard] signoff: scan test: 8 passed, 0 open, 0 failed
    [test compact] signoff: scan test: 8 passed, 0 open, 0 failed
    signoff: sncp_1250 PASS
    signoff: sncp_compact PASS
    signoff: sncp PASS
    signoff: scan test standard PASS
    signoff: scan test compact PASS
    signoff: PASS

Every configuration's goals pass. Standard grade: power 53.91 mW (at most
55.9), cell area 7,429.0 um2 (at most 7,700), 46,961 placed cells (at most
49,000). Compact derivative, the same goals: 53.55 mW, 7,337.3 um2, 46,280
placed cells. Mutants 26 of 30 and 18 of 20 in control logic in each
configuration (survivors 4, 11, 15, 22, 105 and 108), coverage 99.9% of lines
and 100% of branches.

The layout steps ran once a layout. ``sncp_1250`` passed 19 steps: the scan
shift through all 16 chains, the four-state reset and workload runs, the
memory BIST, the clock tree at SS, TT and FF, the IR maps, the floorplan and
scan check, the spare check and the read-back of 18 views, each with its bad
input, and the new case over the utilization ceiling (52.07% against 50%).
``sncp_compact`` passed the same 19 on its own layout (12 views) and three
more: its case with the M9 straps cut short, which the feed-point script
refused (7 points past the end of their straps), the M6 count over the
banks, and its case with every M6 guide run across the die.

Worst paths by mode and corner
------------------------------

From ``scripts/worst_paths.py`` on each configuration's sign-off folder::

    [sncp_compact]
    func  setup SS      +64.7 ps  u_selector.u_tick_counter.frame_count[0] -> u_selector.u_tick_counter.pass_ticks[4]
    func  setup TT     +221.9 ps  eg_ready[12] -> u_selector.u_crossbar.room_one[12]
    func  setup FF     +289.6 ps  eg_ready[12] -> u_selector.u_crossbar.room_one[12]
    func  hold  SS       +7.4 ps  u_selector.g_lane[2].u_lane.out_state[11] -> u_selector.u_crossbar.result_state[75]
    func  hold  TT       +5.9 ps  u_selector.g_lane[3].u_lane.out_state[2] -> u_selector.u_crossbar.result_state[98]
    func  hold  FF       +5.9 ps  u_selector.g_lane[3].u_lane.out_state[2] -> u_selector.u_crossbar.result_state[98]
    bist  setup SS      +64.7 ps  u_selector.u_tick_counter.frame_count[0] -> u_selector.u_tick_counter.pass_ticks[4]
    bist  hold  FF       +5.9 ps  u_selector.g_lane[3].u_lane.out_state[2] -> u_selector.u_crossbar.result_state[98]
    shift setup SS    +3739.0 ps  scan_en -> u_bus_pipeline.stage1[87]
    shift hold  FF       +5.9 ps  u_selector.g_lane[3].u_lane.out_state[2] -> u_selector.u_crossbar.result_state[98]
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

The derivative's ``bist`` and ``shift`` modes read the same TT and FF
figures as ``func`` in setup (``shift`` +4,364.2 ps at TT and +4,723.5 ps at
FF).

Routing, overflow and the bus over the banks
--------------------------------------------

Both layouts routed globally with no overflow and in detail with no router
violation, and both pass the sign-off's routing, DRC (3 of 3) and LVS (7 of
7). On the derivative's global routes 18% of the die asked for more than
detailed routing can fill, at most 143% at the east config macro's pin edge
beside the gap (the standard block's, 7.9% and 120%). The bus's M6 use over
the banks, from the derivative's own step::

    m6 use: south u_selector.g_bank[1].u_bank.u_state.u_ram 154 bus + 0 other = 154 of 1133 free tracks (13.6%), ok
    m6 use: north u_selector.g_bank[2].u_bank.u_config.u_ram 116 bus + 540 other = 656 of 1133 free tracks (57.9%), ok
    m6 use: 4106 bus nets, 0 macros over, table build/compact/signoff-checks/sncp_compact/m6_use.tsv

The first line is the macro with the most bus nets, against the budget of
300, and the second the busiest macro, against its free tracks.
``compact_m6.png`` maps the derivative's M6 guides per gcell over the macros.

Utilization, as the floorplan check reads it:

=================== ============= ================= ======= =======
Layout              At floorplan  Placed, before    Routed  Ceiling
                                  the clock tree
=================== ============= ================= ======= =======
standard            48.07%        48.91%            49.54%  50%
compact derivative  60.27%        61.34%            61.92%  63%
=================== ============= ================= ======= =======

IR drop
-------

Static drop over the peak window, with every bump fed at three points on
its strap::

    [sncp_1250] ir maps: VDD worst 11.17 mV (1.60%) at (122.7, 201.7) um, mean 5.04 mV over 1034360 points
    [sncp_1250] ir maps: VSS worst 9.40 mV (1.34%) at (163.7, 182.0) um, mean 3.54 mV over 1034360 points
    [sncp_compact] ir maps: VDD worst 12.70 mV (1.81%) at (252.8, 85.6) um, mean 6.42 mV over 612779 points
    [sncp_compact] ir maps: VSS worst 11.90 mV (1.70%) at (4.3, 87.5) um, mean 4.43 mV over 612779 points

At the standard grade the standard block drops 10.83 and 8.91 mV, as in run 73.

The derivative's 20 bumps hold its drop within 2.4% on both rails. Its maps
are ``compact_ir_VDD.png`` and ``compact_ir_VSS.png``, and the standard
block's at 800 ps ``signoff_ir_VDD.png`` and ``signoff_ir_VSS.png``.

Scan tests
----------

Each layout's scan test passed all 8 steps. The standard block's generator,
at 8 threads and seed 1, and the derivative's, at 7 threads and seed 1,
wrote the same ``faults.tsv`` and ``patterns.stil`` as runs 73 and 80::

    [test standard] atpg coverage: PASS test coverage 98.15% (goal 98.00%), fault coverage 92.85%
    [test standard] patterns_sim direct: PASS 6344 patterns, 67898948 bits compared, 6674772 masked
    [test standard] patterns_sim serial: PASS 324 patterns, 3327724 bits compared, 477524 masked
    [test standard] patterns_sim faults: PASS 50 of 50 faults caught
    [test compact] atpg coverage: PASS test coverage 98.52% (goal 98.00%), fault coverage 93.06%
    [test compact] patterns_sim direct: PASS 6387 patterns, 68387433 bits compared, 6691752 masked
    [test compact] patterns_sim serial: PASS 332 patterns, 3425520 bits compared, 473768 masked
    [test compact] patterns_sim faults: PASS 50 of 50 faults caught

Each bad input failed: the stuck net in the serial run (323 mismatches in
the standard block, 347 in the derivative), chain 5 flipped in the direct
run (all patterns fail in both), the coverage goal with 2.5% of the
detections moved to ND (95.70% and 96.05%), and the STIL writer on a chain
list with chain 3 flipped. The derivative's test takes 4,410,539 cycles,
44.1 ms at 100 MHz, and the standard block's 4,380,809, 43.8 ms.

Coverage of the derivative by class and unit (``build/compact/atpg/coverage.rpt``)::

    unit                     DT       DI       TI       UU       RE       AU       ND      all   test %  fault %
    BIST                  19202      570        0        0      525        9       20    20326    99.85    97.27
    bank 0                17070     4150        0        0     1068     1096        8    23392    95.05    90.71
    bank 1                15833     4090        0        0      766     1149       12    21850    94.49    91.18
    bank 2                14667     4063        0        0      773     1078       45    20626    94.34    90.81
    bank 3                14078     4061        0        0      708     1044       15    19906    94.48    91.12
    bus pipeline          11220     7632        0        0        0        0        0    18852   100.00   100.00
    clock tree             2176     3315        0        0        2       59       56     5608    97.95    97.91
    config engine         29501     4731        0        0     3162        0       94    37488    99.73    91.31
    crossbar              42292    11238       64        0     1586        0      376    55556    99.30    96.35
    egress queues         62720    14714        0        0     6278        0      108    83820    99.86    92.38
    ingest                 5230     3185        0        0       70        0       69     8554    99.19    98.38
    lanes                 41856    11536       48        0     2660        0      146    56246    99.73    94.93
    outputs                5008        0        0        0        0        0        0     5008   100.00   100.00
    pass engine            5205     2067        4        0       48        0       70     7394    99.05    98.35
    reset                     4        0        0       20        0       16        0       40    20.00    10.00
    scan path                 0     1396        0        0        0        0        0     1396   100.00   100.00
    selector                101       76        0        0        0        0        1      178    99.44    99.44
    spares                    0        0     2808     1092        0        0        0     3900     0.00     0.00
    tick counter           1809      266        0        0       55        0       22     2152    98.95    96.42
    total                287972    77090     2924     1112    17701     4451     1042   392292    98.52    93.06

The standard block's table is in ``signoff_release21.rst``, unchanged.

Not run
-------

* The derivative at 800 ps. It is signed off at the standard grade only.
* Chip-level timing with the Liberty views of either layout, and flat timing
  of a chip around them.
* ``make capture-timing`` is not one of the sign-off's steps. Run 68 (the
  standard layout) and ``signoff_compact.rst`` (the derivative's layout, run
  80) report it.
* Transition and at-speed faults, IDDQ and the macros' own cells.
* CI is not part of this run. It passed 11 of 11 steps in 15 minutes on a
  clean clone of 33084f0 with an empty home folder, while the second wave
  ran on the machine.
