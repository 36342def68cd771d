Runs
====

Each row is one run of the flow on the full design at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints. Slacks are from the
placed database with ideal clocks, 5% OCV derates and 30 ps of setup
uncertainty. Area is the die, with the utilization of cells, taps and macros
over the core. The records beside this file explain the runs that decided
something.

=== ===================================== ====== ======== ======== ========= ========== ======= ==================
Run Change                                Stage  WNS (ps) TNS (ps) Hold (ps) Overflow   DRC     Area
=== ===================================== ====== ======== ======== ========= ========== ======= ==================
1   First run on the full RTL             placed +75.0    0        -7.3      not routed not run 62,829 um2, 50.85%
2   Repair growth 12% (placement_area)    placed +49.1    0        -7.3      not routed not run 64,497 um2, 49.61%
3   RTL e8a585e, no guides                placed +30.1    0        -7.3      not routed not run 64,497 um2, 49.61%
4   Data-flow guides (data_flow_guides)   placed +10.0    0        -7.3      not routed not run 64,497 um2, 49.64%
5   Egress pins spread (data_flow_guides) placed +23.5    0        -7.3      not routed not run 64,497 um2, 49.64%
6   LANES 4 (lanes)                       placed +39.8    0        -7.2      not routed not run 61,838 um2, 49.58%
7   Scan, clock tree, routing             global +77.9    0        +10.3     0          stopped 61,838 um2, 50.56%
    (macro_tracks)                        route
8   Macro rows on M4 tracks (routed)      routed +76.7    0        +10.1     0          0       61,838 um2, 50.75%
9   Sign-off findings of run 8 (routed)   routed +90.3    0        +20.0     0          0       61,838 um2, 51.59%
10  Slew margin after routing (routed)    routed +68.4    0        +20.1     0          0       61,838 um2, 51.58%
11  Run 9 settings again (routed)         routed +90.3    0        +20.0     0          0       61,838 um2, 51.59%
12  Sign-off of run 8 (signoff_first)     routed -175.4   -51,110  -3.0      0          not run 61,838 um2, 50.75%
13  Sign-off of run 9 (signoff_first)     routed +93.0    0        +19.3     0          0       61,838 um2, 51.59%
14  Full sign-off, run 11 layout          routed +93.0    0        +19.3     0          0       61,838 um2, 51.59%
    (signoff_final)
15  Slew target 280 ps in every repair    routed +76.6    0        +19.2     0          0       61,838 um2, 51.84%
    (scan_enable_slew)
16  scan_en constant freed in repair      routed +39.2    0        +19.4     0          0       61,838 um2, 51.47%
    (scan_enable_slew)
17  BIST select and scan_en timed, hold   routed +93.9    0        +11.1     0          0       61,509 um2, 50.55%
    margin 5 ps, chains by clock
    arrival (untimed_paths, cell_growth)
18  Clock gates balanced in the tree      routed +53.5    0        +5.6      0          0       61,509 um2, 50.32%
    (clock_skew)
19  Setup target 100 ps (clock_skew)      routed +148.1   0        +5.1      0          0       61,509 um2, 50.41%
20  Full sign-off of 1e385aa, stopped     routed +125.6   0        +5.0      0          not run 61,838 um2, 50.16%
    at the equivalence miss
    (signoff_release)
21  Full sign-off of 5a1ce86,             routed +126.6   0        +5.9      0          0       61,838 um2, 50.33%
    SIGNOFF PASS (signoff_release)
22  Release run of v1.0 (6367f59),        routed +126.6   0        +5.9      0          0       61,838 um2, 50.33%
    SIGNOFF PASS (signoff_release)
23  Spare cells for ECOs (spare_cells)    routed +121.1   0        +5.4      0          0       61,838 um2, 50.25%
24  Wire estimates from extraction rules, routed +35.8    0        +5.9      0          0       61,838 um2, 50.01%
    setup target 15 ps, hold buffers
    (recovery)
25  Run 24 with power recovery on global  routed +4.2     0        +5.6      0          0       61,838 um2, 49.94%
    routes (recovery)
26  Placer leaves the netlist to repair   global +22.2    0        +8.7      0          stopped 61,838 um2, 49.90%
    (recovery)                            route
27  Run 26 with power recovery (recovery) global +6.1     0        +8.9      0          stopped 61,838 um2, 49.85%
                                          route
28  Repair may size scan flops (recovery) routed +19.1    0        +6.5      0          0       61,838 um2, 49.84%
29  Run 28, largest hold buffers only     global +24.2    0        +10.9     0          stopped 61,838 um2, 49.86%
                                          route
30  Run 28, BUFx4 input buffers           global +31.2    0        +10.1     0          stopped 61,838 um2, 49.84%
                                          route
31  Run 28, hold padded only where missed global +22.1    0        +5.7      0          stopped 61,838 um2, 49.77%
    (recovery)                            route
32  Run 31, routability-driven placement  global +22.1    0        +5.7      0          stopped 61,838 um2, 49.77%
                                          route
33  Run 31, placement density 0.50        global +20.7    0        +5.0      0          stopped 61,838 um2, 49.92%
                                          route
34  Run 31, flops sized by slew before    global +22.9    0        +5.0      0          stopped 61,838 um2, 49.74%
    repair (recovery)                     route
35  Inferred clock gates, x1 (recovery)   routed +15.7    0        +5.2      0          0       61,838 um2, 49.64%
36  Inferred clock gates, x4 (recovery)   routed +41.4    0        +5.2      0          0       61,838 um2, 49.07%
37  Test enables on scan_en, slew repair  routed +17.2    0        +5.2      0          0       61,838 um2, 49.16%
    after hold (recovery)
38  Smaller clock tree buffers, reset     routed +18.0    0        +5.2      0          0       61,838 um2, 49.18%
    hold (recovery)
39  Run 38, sink slew bound 80 ps         global +12.1    0        +5.2      0          stopped 61,838 um2, 49.18%
                                          route
40  Run 38, power priced in repair        global +14.7    0        +5.4      0          stopped 61,838 um2, 49.16%
                                          route
41  Run 38, leaf slew aim 48 ps           routed +30.9    0        +5.1      0          0       61,838 um2, 49.11%
    (recovery)
42  Spare cells, hold target 8 ps, reset  routed +20.3    0        +8.2      0          0       61,838 um2, 49.23%
    hold into the first stage (recovery)
43  Run 42, leaf aim 60 ps under a 60 ps  routed +20.3    0        +8.2      0          0       61,838 um2, 49.23%
    bound
44  Run 42, leaf aim 60 ps, sink bound 75 routed +32.3    0        +8.1      0          0       61,838 um2, 49.07%
    ps (recovery)
45  Run 44, queue entries without clock   routed +40.6    0        +8.2      0          0       61,838 um2, 49.57%
    gates (recovery)
46  Full sign-off of 10e20b2, SIGNOFF     routed +55.4    0        +6.0      0          0       61,838 um2, 49.07%
    OPEN on power, 1,307 pins moved
    (signoff_release11)
47  Pins from release 1.0, full sign-off  routed +52.5    0        +5.6      0          0       61,838 um2, 49.35%
    of 02c331a, SIGNOFF OPEN on power
    (signoff_release11)
48  Release 1.1 rebuilt from df14a01, the routed +34.4    0        +8.2      0          0       61,838 um2, 49.35%
    start of the ECO (eco_release12)
49  ECO, freeze in E2 and E3, 149 spares  routed -102.2   not read +6.6      0          0       61,838 um2, 49.35%
    (eco_release12)
50  ECO, freeze in E1, 171 spares         routed -150.2   -1,026   +7.9      0          0       61,838 um2, 49.35%
    (eco_release12)
51  ECO, run 50 with buffered fanout,     routed -34.3    -34.3    +8.0      0          0       61,838 um2, 49.35%
    175 spares (eco_release12)
52  ECO, REVISION in bit 24, register     routed -155.3   -366.9   +8.2      0          0       61,838 um2, 49.35%
    inputs placed first (eco_release12)
53  ECO, 34 spares a lane, lanes placed   routed +28.3    0        +8.0      0          0       61,838 um2, 49.35%
    in turn, 144 spares (eco_release12)
54  Trial sign-off of run 53: 6 slew      routed +48.5    0        +5.9      0          0       61,838 um2, 49.35%
    pins over (eco_release12)
55  ECO, leg from its own INVx2, 148      routed -22.9    -22.9    +7.7      0          0       61,838 um2, 49.35%
    spares (eco_release12)
56  ECO, run 55 with lane 1 first         routed -4.4     -4.4     +7.9      0          0       61,838 um2, 49.35%
    (eco_release12)
57  ECO, run 56 with the keep term as     routed -24.1    -77.3    +7.3      0          0       61,838 um2, 49.35%
    one AOI21 (eco_release12)
58  ECO, run 57 with first-stage gates    routed +13.3    0        +8.0      0          0       61,838 um2, 49.35%
    placed first (eco_release12)
59  Full sign-off of v1.2 (37cad6a),      routed +47.9    0        +5.9      0          0       61,838 um2, 49.35%
    SIGNOFF OPEN on power
    (signoff_release12)
60  Release 1.2.1 (v1.2.1, a8bc9cf) from routed +47.9    0        +5.9      0          0       61,838 um2, 49.35%
    a copy without history: sncp_eco
    SIGNOFF PASS; sncp (base) +52.5 and
    +5.6, SIGNOFF OPEN on power
    (signoff_release121)
61  Release 1.2's RTL at 800 ps           routed +12.3    0        +7.7      0          0       61,838 um2
    (timing_1250)
62  BIST commands per bank, table decode  routed +24.5    0        +8.1      0          0       61,838 um2, 49.41%
    ahead, counter select registered
    (timing_1250)
63  Run 62, crossbar room with the pop    routed -8.2     not read +8.1      0          0       61,838 um2, 49.38%
    last, skid busy registered
    (timing_1250)
64  Run 63, setup repair after placement  routed +18.6    0        +8.3      0          0       61,838 um2, 49.34%
    (timing_1250)
65  Run 64, strobes per bank and table,   routed +24.3    0        +8.1      0          0       61,838 um2, 49.54%
    routing ECO stage (timing_1250)
66  Full sign-off of run 65 at both       routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    grades: sncp SIGNOFF PASS (+105.0),
    sncp_1250 FAIL on power and IR
    (signoff_release20)
67  Release 2.0 (v2.0, 68fe5ec) from a    routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    copy without history: sncp_1250 and
    sncp (+105.0) SIGNOFF PASS
    (signoff_release20)
68  Capture paths in shift on run 67's    routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    layout: none untimed
    (capture_timing)
69  Stuck-at test of run 67's layout:     routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    97.64%, chain test found wrong
    by the STIL writer (scan_test)
70  Chain test fixed: 96.74%              routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    (scan_test)
71  Phased chain test, merged aimed       routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    sequences: 96.73% (scan_test)
72  Aimed search carries the difference   routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    first: 98.15% (scan_test)
73  Release 2.1 (v2.1, 0d602dd) from a    routed +26.3    0        +5.4      0          0       61,838 um2, 49.54%
    copy without history: both grades
    SIGNOFF PASS, scan test PASS at
    98.15% (signoff_release21)
74  Compact derivative, first            global -154.5   -1,307.6 -28.8     0          not run 49,381 um2, 62.32%
    arrangement, bus port cells outside   route
    the gap (compact_floorplan)
75  Port cells with the stage registers,  global +40.3    0        +0.4      0          not run 49,381 um2, 61.82%
    9 um pin channels                     route
    (compact_floorplan)
76  8 um pin channels                     global +47.9    0        +3.2      0          not run 49,381 um2, 61.90%
    (compact_floorplan)                   route
77  Run 76, stage registers within 60 um  global -60.0    -68.4    -2.1      0          not run 49,381 um2, 61.95%
    of the edges (compact_floorplan)      route
78  Run 76 as committed (e0b8a0c), M9     routed +55.6    0        +8.1      0          0       49,381 um2, 61.92%
    straps extended north
    (compact_floorplan)
79  Sign-off of run 78: slew 2.4 ps      routed +55.6    0        +8.1      0          not run 49,381 um2, 61.92%
    over on 6 stage 2 scan enables,
    stopped (signoff_compact)
80  Run 78 with the slew split in the     routed +64.7    0        +5.9      0          0       49,381 um2, 61.92%
    routing ECO (ce2d652): sncp_compact
    SIGNOFF PASS, own steps and scan
    test PASS at 98.52%
    (signoff_compact)
81  Release 3.0 (v3.0, bf28546) from a    routed +64.7    0        +5.9      0          0       49,381 um2, 61.92%
    copy without history: sncp_1250,
    sncp_compact and sncp SIGNOFF PASS,
    both scan tests PASS
    (signoff_release30)
82  Mode atspeed on run 81's layouts:     routed +26.3    0        +5.4      0          not run 61,838 um2, 49.54%
    timing group of all three
    configurations PASS (atspeed_mode)
83  Transition-delay test of run 81's     routed +64.7    0        +5.9      0          not run 49,381 um2, 61.92%
    compact layout: 83.58% against 90%
    (transition_test)
84  Capture-cycle IR of run 83's          routed +64.7    0        +5.9      0          not run 49,381 um2, 61.92%
    busiest cycle: VDD 3.17%, VSS
    2.86% against 2.4% (capture_ir)
85  Status hold-back repair, both         routed +46.9    0        +5.4      0          0       61,838 um2, 49.50%
    layouts built anew: sncp_1250,
    sncp_compact (+84.8, +6.9, 49,381
    um2, 62.05%) and sncp SIGNOFF
    PASS (hold_back_repair)
=== ===================================== ====== ======== ======== ========= ========== ======= ==================

From run 7 on the slacks are taken with the clock tree built. Run 7 gives
them with global-route parasitics, and runs 8 and 9 with the wires
extracted from the routed layout. Hold is then the worse of SS and FF, with
8 ps of hold uncertainty. DRC counts the router's own violations at the
end of detailed routing. ``clock_tree.rst`` explains how the clock tree
reaches the macro channels.

Runs 12 and 13 are full sign-off runs on the layouts of runs 8 and 9. Their
slacks are sign-off's worst over every mode and corner with extracted
parasitics and propagated clocks, and their DRC is the count that the
sign-off deck judges. ``signoff_first.rst`` gives their failing lines. Run 14 is the full run on a
layout that did not change under it (``signoff_final.rst``). Runs 15 and 16
were judged by sign-off's electrical and slack checks alone.

Runs 20 and 21 give sign-off's worst slacks over every mode and corner, except
run 20, which was stopped before the slack check and shows the flow's
figures. Run 21 is the full run from a fresh clone that signs the block off,
and run 22 repeats it on the release commit with the same figures.

Runs 17 to 19 are trials of the flow on the frozen RTL (t1 to t3), with
the flow's own figures on the extracted wires. Their hold column includes
the scan enable's paths, which the flow leaves free. Sign-off's slack check
read +103.7 ps setup and +11.2 ps hold on run 17, and +145.2 ps and
+11.6 ps on run 19. These three runs synthesized under the layout
constraints, whose netlist came out small enough for the next smaller die
(303.75 x 202.50 um), so they missed the frozen outline. Synthesis reads
the functional constraints again from run 20 on.

Run 23 adds the spare cells to the release flow and gives the flow's own
figures on the extracted wires. It had no full sign-off run.

Runs 24 to 47 are the area and power recovery of release 1.1
(``recovery.rst``). Their slacks are the flow's own on the extracted wires
of the final stage, or on global routes where a run was stopped there
(stage global route), and the hold is the FF figure. Runs whose detailed
routing did not converge, or whose change did not pay at global route, were
stopped. Runs 46 and 47 are full sign-off runs, whose slacks are
sign-off's (``signoff_release.rst``).

Runs 48 to 59 are release 1.2's metal-only ECO (``eco_release12.rst``) and
its sign-off. Run 60 is the sign-off of release 1.2.1, the same layouts in
the ECO form: both configurations, the base (``sncp``) and the release
(``sncp_eco``), from one ``make signoff``. Its row gives the release's
slacks, with the base's in the change column (``signoff_release121.rst``).

Runs 61 to 65 take release 1.2's function to the 1,250 MHz grade
(``timing_1250.rst``), with the flow's own figures at 800 ps on the
extracted wires of the final stage and the FF hold. Run 61 is release
1.2's RTL unchanged. Run 66 is the first full sign-off of the new layout,
at 800 ps (``sncp_1250``) with the standard grade's setup in the change
column; its row gives sign-off's worst slacks at 800 ps. Run 67 is the
release run of the same layout, byte for byte (``signoff_release20.rst``).

Runs 74 to 78 lay the same netlist out as the compact derivative, in the
272.16 x 181.44 um outline, at 912 ps (``compact_floorplan.rst``). Their
slacks are the flow's at 912 ps, at global route for runs 74 to 77 and on
the extracted wires of the final stage for runs 78 and 79, with the FF hold.
Run 80's row gives sign-off's worst slacks (``signoff_compact.rst``), and
run 81's the derivative's in the release run, in which the standard layout
repeats run 73's figures (``signoff_release30.rst``).

Run 82 is the timing group of all three configurations with the new
``atspeed`` mode on run 81's layouts, without new layout work. Its row gives
the standard layout's worst slacks over the three configurations, which
equal the functional mode's; the derivative reads +64.7 ps and +5.9 ps
(``atspeed_mode.rst``). Runs 83 and 84 are the derivative's transition-delay
test and its capture-cycle IR drop, on its unchanged layout, whose slacks
they repeat (``transition_test.rst``, ``capture_ir.rst``).

Runs 1 and 2 used RTL that was still being written, so their slacks do not
compare with the later runs. ``equivalence_source.rst`` records the check of
the placed netlist against the RTL.

A trial global route of run 5 with the router's default layer adjustments
finished in 9 s with no overflow. With global-route parasitics setup WNS
fell from +23.5 to +3.2 ps, still with ideal clocks. That step is not part
of the flow yet, so the table leaves overflow and DRC open.

The early sign-off run on the global placement DEF of run 5 passed its lock,
tap, exception, constraint and SDC checks in 12 minutes on 4 cores.
