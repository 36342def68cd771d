Sign-off of the compact derivative
==================================

Run 80 signs off the compact derivative's layout (run 78's arrangement, with
the routing ECO's slew split of commit ce2d652) with ``make signoff-checks
VARIANT=compact CONFIG=sncp_compact`` at 7 threads, and then its scan test
with ``make signoff-test VARIANT=compact``, in the working build
``build/compact``. The sign-off command took 60 minutes, the own steps 20
and the scan test 25 (run beside the sign-off). Run 79, the first sign-off
of run 78's layout, is described below.

Verdict
-------

::

    SIGNOFF PASS sncp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    floorplan check: 24 passed, 0 failed
    spare check: 6 passed, 0 failed
    views: 0 of 12 views failed
    signoff: sncp_compact: 22 passed, 0 open, 0 failed
    signoff: scan test: 8 passed, 0 open, 0 failed

The goals of the standard grade pass in the derivative's configuration:
power 53.55 mW (at most 55.9), cell area 7,337.3 um2 (at most 7,700), 46,280
placed cells (at most 49,000). Mutants 26 of 30 and 18 of 20 in control
logic (survivors 4, 11, 15, 22, 105 and 108, as in release 2.1), coverage
99.9% of lines and 100% of branches, since the RTL and the bench are the
standard block's.

Worst paths by mode and corner
------------------------------

From ``scripts/worst_paths.py`` on the sign-off folder::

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

The ``bist`` and ``shift`` modes read the same TT and FF figures as
``func`` (setup +221.9 and +289.6 ps in ``bist``, +4,364.2 and +4,723.5 ps
in ``shift``). The worst setup path lies in the tick counter at the centre,
not on the bus or at a bank: the bus and the bank paths, the arrangement's
weak points at global route, end with more slack.

Routing and the bus over the banks
----------------------------------

The global route of run 78 had no overflow; 18% of the die asked for more
than detailed routing can fill, at most 143% near (188.1, 103.7) um, at the
east config macro's pin edge beside the gap. ``signoff-m6-use`` counted at
most 154 bus nets on M6 over a macro (bank 1's state macro) against the
budget of 300, and 656 of 1,133 free M6 tracks in use over bank 2's config
macro, the busiest, and its case with every M6 guide run across the die
failed all 12 macros. ``compact_m6.png`` maps the M6 guides per gcell. The
detailed route and the routing ECO ended with no router violation, the
sign-off's routing, DRC (3 of 3) and LVS (7 of 7) passed, and LVS connects
every macro pin of the netlist.

IR drop
-------

With 20 bumps, 10 for each net, fed at three points each on the M9 straps,
which now reach the top row's pads::

    ir maps: VDD worst 12.70 mV (1.81%) at (252.8, 85.6) um, mean 6.42 mV over 612779 points
    ir maps: VSS worst 11.90 mV (1.70%) at (4.3, 87.5) um, mean 4.43 mV over 612779 points

Both are within 2.4%. The worst VDD point lies at bank 1's state macro beside
the gap, farthest from the VDD bumps at (225, 75) and (225, 125) um. The maps
are ``compact_ir_VDD.png`` and ``compact_ir_VSS.png``. The feed-point script
failed on the grid without the extension, as it must::

    power_sources: VDD bump at 75.0 175.0: the strap at x 71.000 spans y 2.280 to 173.880, short of the point at y 175.000
    Error: pdn.tcl, 64 power_sources: 7 feed points lie past the end of their strap

Scan test
---------

The generator ran on 7 threads and seed 1 on the derivative's final netlist
(``build/compact/atpg/coverage.rpt``)::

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

AU holds 4,397 faults behind the macros, 37 behind ``scan_en`` held at 0 and
17 outside the chains; ND holds 856 scan enables stuck at 0 that the chain
test does not reveal and 186 aborted searches. The patterns are the chain
test's three loads and 6,387 capture patterns (6,059 with one pulse, 227
with three, 101 with four), 4,410,539 cycles, 44.1 ms at 100 MHz. The
derivative's coverage is higher than the standard block's (98.15%), mostly
because fewer write-path faults behind the banks stay AU (4,397 against
5,695).

::

    patterns_sim direct: PASS 6387 patterns, 68387433 bits compared, 6691752 masked
    patterns_sim serial: PASS 332 patterns, 3425520 bits compared, 473768 masked
    patterns_sim faults: PASS 50 of 50 faults caught

The serial run shifted the chain test, pattern 1 and all 328 multi-pulse
patterns through the chains, 230,519 cycles. The 50 forced faults were 36 DT
and 14 DI. Bad inputs, each of which failed:

::

    stuck_net: pattern 1 expects u_bus_pipeline.stage1[367]$_DFF_P_ to take 0 from its D net input_buffered_380, which is forced to 1
    patterns_sim serial: FAIL 347 mismatches, 3425520 bits compared, 473768 masked
    patterns_sim direct: chain 5: 1669926 mismatches
    patterns_sim direct: FAIL 6387 of 6387 patterns, 3340043 mismatches, 68387433 bits compared, 6691752 masked
    atpg coverage: FAIL test coverage 96.05% (goal 98.00%), fault coverage 90.73%
    atpg: error: chain 3: chain test load disagrees with the polarity of position 0

Capture timing
--------------

``make capture-timing VARIANT=compact`` on the same layout timed the two
groups that only the ``shift`` mode times, at SS and FF::

    capture paths: SS scan_enable setup +3697.2 ps at u_bus_pipeline.stage1[87]$_DFF_P_/SE, 10925 endpoints timed, 0 untimed
    capture paths: FF scan_enable hold +44.9 ps at u_selector.g_lane[0].u_lane.input_config[30]$_DFF_P_/SE, 10925 endpoints timed, 0 untimed
    capture paths: SS bypassed_reset setup +5219.9 ps at u_cfg_registers.packet_errors[12]$_DFFE_PP_/D, 990 endpoints timed, 0 untimed
    capture paths: FF bypassed_reset hold +10.6 ps at u_reset_sync.u_sync.stage1$_DFF_P_/D, 990 endpoints timed, 0 untimed

Run 79
------

Run 79 was the first sign-off of run 78's layout. Its electrical check
failed slew at SS in every mode on 6 pins:

::

    FAIL  electrical   16 of 19 items passed, 824 s
        fail slew/func/SS: 6 pins over; worst u_bus_pipeline.stage2[352]$_DFF_P_/SE 0.3224 ns (at most 0.32)

The pins were scan enables of stage 2 flops. Their net, driven by the repair
buffer ``load_slew60194`` (BUFx6f), carried 18 stage 2 flops in the gap and
28 capture registers of bank 1's state channel, and the buffer stood at
(179.6, 82.1) um, 70 um west of its loads, because the legalizer keeps a
repair buffer out of the placement regions, and on the derivative's east
side the regions fill every row. The routing ECO stage now splits such a net
with a buffer inside each region of its loads (2 nets, 3 buffers here), and
the standard layout, which has no pin over the limit after repair, writes the
same DEF as before. The routing ECO and the final stage then ran again in the
working build while run 79 was still reading it, so run 79 was stopped and
run 80 started on the new layout with its views built again.

Not run
-------

* The derivative at 800 ps. It is signed off at the standard grade only.
* Chip-level timing with the derivative's Liberty views, and flat timing of
  a chip around it.
* Transition and at-speed faults, IDDQ and the macros' own cells, as for the
  standard block.
* A detailed route of the arrangements of runs 74, 75 and 77.
