Area and power recovery
=======================

Layout adds buffers and inverters to the synthesized netlist to meet setup,
slew and hold. This record counts where release 1.0 spends them, and the
power of every cell, so that you can see which nets and units a recovery
of area or power should start from. ``scripts/repair_census.py`` writes
every table below. It follows each repair buffer tree back to the driver
of its net in the synthesized netlist and names the driver's unit by its
hierarchy prefix. Positions are cell centres in the final DEF, distances
are Manhattan, and areas are the cell sizes of the kit's LEF files.

A repair cell is a buffer or inverter that the synthesized netlist does
not hold and whose name comes from the repair (``rebuffer``, ``load_slew``
and ``remap``). Hold buffers, clock tree buffers and port buffers are
counted apart. The repair builds its trees mostly of inverters (8,894 of
the 11,570 cells), and it can take a synthesized inverter into a tree, so
a net with one load in synthesis can serve hundreds of pins in the layout.

Cells without a name of their own (``_N_`` and the repair's cells) are
given the unit of the named registers, macros or ports in their fan-in
cone when that cone holds one unit. Where it holds several, the cell stays
unnamed, and a second table gives those cells by the unit that they feed.

Release 1.0
-----------

The figures come from run 21, the sign-off run of commit 5a1ce86, whose
layout run 22 reproduced. Power is sign-off's power per instance over the
workload window (25,297.5 to 26,237.8 ns at TT).

Repair cells by driver
~~~~~~~~~~~~~~~~~~~~~~

The final netlist holds 11,570 repair buffers and inverters on 5,330
synthesized nets. They take 810.8 um2, which is 10.3% of the 7,906.8 um2
of standard cells (fill and taps left out), and 5.07 mW. The repair also
remapped logic into 248 cells of 30.1 um2, which are not counted here.

======================================= ============== ===== ============ ========== ========== ==============
Driver unit                             Driver         Nets  Repair cells Area (um2) Power (mW) Share of cells
======================================= ============== ===== ============ ========== ========== ==============
unnamed                                 logic          1,992 4,288        307.6      2.105      37.1%
u_selector.g_bank[N].u_bank config_word register       1,024 2,118        117.1      0.287      18.3%
u_selector.g_bank[N].u_bank state_word  register       512   1,638        101.7      0.007      14.2%
u_selector.g_bank[N].u_bank status_word register       512   1,170        73.0       0.002      10.1%
u_bus_pipeline                          register       485   629          44.0       1.629      5.4%
port scan_en                            port           1     373          66.9       0.002      3.2%
port fab_in_data                        port           261   345          31.9       0.896      3.0%
u_ingest                                register       141   256          12.0       0.000      2.2%
remapped logic                          remapped logic 117   217          18.7       0.038      1.9%
u_config_engine                         register       95    175          10.9       0.001      1.5%
u_selector.g_lane[N]                    register       92    145          11.1       0.084      1.3%
u_bist                                  register       5     59           6.2        0.001      0.5%
u_selector.g_queue[N]                   register       33    51           3.1        0.013      0.4%
u_selector.u_crossbar                   register       24    43           2.1        0.004      0.4%
other drivers                                          21    39           2.6        0.005      0.3%
port scan_in                            port           15    24           2.1        0.000      0.2%
total                                                  5,330 11,570       810.8      5.074      100.0%
======================================= ============== ===== ============ ========== ========== ==============

The traffic between the banks and the centre column takes most of the
area. The capture registers' nets carry 4,926 repair cells (291.8 um2) and
the unnamed logic that feeds the macros another 2,069 (148.1 um2), together
60% of the repair cells and 54% of their area. They draw only 0.51 mW,
because the state and status words hardly change in the workload.

The fabric bus takes most of the power. Its registers drive 629 repair
cells, ``fab_in_data`` 345 and the unnamed logic behind the bus registers
752. These 1,726 cells (111.5 um2) draw 3.25 mW, 64% of the repair power,
since the bus carries random data on every ``fab_clk`` cycle. The scan
enable takes 373 cells (66.9 um2) for its 10,612 pins across the die and
no power in the functional mode.

The repair cells on unnamed logic, by the unit of the fan-in cone or,
where that cone is mixed, by the unit that the logic feeds:

================================== ========= ==== ============ ========== ==========
Unit                               Traced by Nets Repair cells Area (um2) Power (mW)
================================== ========= ==== ============ ========== ==========
u_selector.g_bank[N].u_bank macros fan-out   963  2,069        148.1      0.209
u_bus_pipeline                     fan-in    381  752          35.6       0.726
u_selector.g_queue[N]              fan-in    175  315          14.2       0.120
u_config_engine                    fan-in    118  303          24.3       0.001
u_selector.g_lane[N]               fan-in    116  222          17.9       0.276
u_selector.g_queue[N]              fan-out   99   162          14.6       0.051
several units                      neither   49   144          14.1       0.257
u_selector.u_pass_engine           fan-in    23   120          15.8       0.465
u_selector.u_crossbar              fan-out   71   112          11.2       0.034
u_config_engine                    fan-out   44   97           12.6       0.001
u_selector.u_crossbar              fan-in    28   60           3.0        0.000
u_bist                             fan-in    8    44           4.2        0.001
u_selector.g_bank[N].u_bank other  fan-out   5    40           4.6        0.000
u_ingest                           fan-in    6    29           3.7        0.000
u_selector.u_tick_counter          fan-in    12   21           1.2        0.000
other units                                  11   15           0.9        0.000
================================== ========= ==== ============ ========== ==========

Worst nets
~~~~~~~~~~

Apart from ``scan_en``, no net carries more than 35 repair cells. The
cost is spread over thousands of nets with two or three cells each.

================================= ================================================= ======= =========== ============= ================== ============ ==========
Driver                            Unit                                              Fan-out Pins served Load box (um) Farthest load (um) Repair cells Area (um2)
================================= ================================================= ======= =========== ============= ================== ============ ==========
``scan_en``                       ports                                             40      10,612      265.3 x 200.6 333.7              373          66.9
``u_bist.bist_expect$_DFF_P_/QN`` u_bist                                            1       892         107.0 x 133.1 118.7              35           3.6
``u_bist.bist_active$_DFF_P_/QN`` u_bist                                            13      172         88.5 x 80.5   90.5               19           2.0
``_54662_/Y``                     unnamed, from u_selector.u_pass_engine            1       468         34.8 x 90.7   126.8              18           3.2
``_42956_/Y``                     unnamed                                           24      166         33.2 x 110.7  72.4               17           1.3
``_54656_/Y``                     unnamed, from u_selector.u_pass_engine            512     512         35.0 x 93.4   100.5              16           2.9
``_42954_/Y``                     unnamed, from u_config_engine                     108     108         31.4 x 106.4  72.1               14           0.9
``_43100_/Y``                     unnamed, from u_config_engine                     1       108         80.4 x 105.3  120.6              14           1.1
``_52549_/Y``                     unnamed, feeds u_selector.g_bank[N].u_bank other  137     273         65.7 x 108.0  104.3              14           1.3
``remap18409/Y``                  unnamed, feeds u_selector.g_bank[N].u_bank macros 6       153         42.1 x 105.3  109.3              14           1.7
``_41583_/Y``                     unnamed, from u_bist                              36      257         35.3 x 77.5   80.8               13           1.5
``_51705_/Y``                     unnamed, from u_ingest                            139     231         17.2 x 101.5  102.1              13           1.7
``_63373_/Y``                     unnamed, feeds u_selector.u_crossbar              16      305         77.7 x 17.6   51.8               13           1.3
``_42802_/Y``                     unnamed, from u_config_engine                     1       115         44.6 x 45.6   85.2               12           0.9
``_51420_/Y``                     unnamed, feeds u_selector.u_crossbar              175     175         77.4 x 15.4   50.5               12           1.0
``_52269_/Y``                     unnamed, feeds u_selector.g_bank[N].u_bank other  137     274         61.5 x 47.0   101.5              11           0.8
``_41530_/Y``                     unnamed                                           105     228         80.8 x 61.0   82.0               10           1.5
``_42413_/Y``                     unnamed, feeds u_selector.g_bank[N].u_bank macros 17      113         12.5 x 11.6   18.5               10           0.7
``_43849_/Y``                     unnamed, from u_selector.u_pass_engine            2       266         62.0 x 49.4   112.7              10           0.9
``_51683_/Y``                     unnamed, from u_ingest                            139     276         15.7 x 101.8  99.7               10           1.7
================================= ================================================= ======= =========== ============= ================== ============ ==========

Fan-out is counted in the synthesized netlist, and the pins served and the
load box in the final layout. ``u_bist.bist_expect`` had one load in
synthesis (an inverter), and its tree now serves 892 compare inputs.

Capture registers
~~~~~~~~~~~~~~~~~

The capture registers stand in the fenced strips beside their macros at the
four corners, and their loads are in the centre column. Each register has 4
to 6 loads. The mean register is 122.9 um from the centroid of its loads
and 143.6 um from the farthest one. The state words, whose strips are on
the outer edges, are farthest (252.8 um at most) and carry 3.2 repair cells
a net, against 2.1 for the config words.

==== ====== ========= =================== ======================== =============================== =============================== ============ ========== ==========
Bank Word   Registers Fan-out (mean, max) Registers' centroid (um) To load centroid (mean, max um) To farthest load (mean, max um) Repair cells Area (um2) Power (mW)
==== ====== ========= =================== ======================== =============================== =============================== ============ ========== ==========
0    config 256       4.1, 6              92.1, 22.6               90.2, 136.5                     111.2, 173.2                    512          25.9       0.077
0    state  128       4.2, 5              22.8, 17.9               194.0, 225.4                    211.9, 252.8                    449          29.0       0.002
0    status 128       4.1, 5              49.0, 45.9               141.5, 186.2                    161.6, 225.5                    325          21.2       0.001
1    config 256       4.1, 5              212.0, 23.0              96.1, 143.9                     114.0, 179.4                    506          26.0       0.079
1    state  128       4.2, 5              281.4, 20.1              177.7, 223.6                    195.0, 244.4                    426          26.4       0.002
1    status 128       4.1, 5              254.9, 44.8              135.2, 186.3                    152.2, 220.8                    289          20.7       0.001
2    config 256       5.0, 6              91.5, 135.4              85.0, 130.4                     116.9, 199.3                    583          33.1       0.061
2    state  128       4.9, 5              23.3, 130.1              167.4, 213.6                    178.9, 234.4                    396          23.9       0.001
2    status 128       5.0, 6              49.3, 131.2              138.0, 189.9                    150.1, 203.6                    280          16.2       0.001
3    config 256       4.9, 6              213.6, 139.9             91.6, 134.7                     125.1, 202.1                    517          32.2       0.071
3    state  128       4.9, 6              281.4, 134.4             155.6, 222.8                    167.5, 235.1                    367          22.4       0.001
3    status 128       5.0, 6              255.7, 134.2             132.1, 171.9                    146.6, 188.4                    276          14.9       0.000
all         2,048     4.5, 6                                       122.9, 225.4                    143.6, 252.8                    4,926        291.8      0.296
==== ====== ========= =================== ======================== =============================== =============================== ============ ========== ==========

Only a third of the loads are the lanes' inputs. Every register also feeds
two comparators of the memory BIST and the read-back path of the config
engine:

====== ==================== ===== =================== ==================
Word   Unit fed             Loads Distance, mean (um) Distance, max (um)
====== ==================== ===== =================== ==================
config ports                4     200.5               202.1
config u_bist               2,048 64.9                110.1
config u_config_engine      1,078 114.2               173.1
config u_selector.g_lane[N] 1,536 108.1               179.4
state  u_bist               1,024 158.6               207.8
state  u_config_engine      528   186.1               244.4
state  u_selector.g_lane[N] 768   182.7               252.8
status u_bist               1,024 120.5               182.2
status u_config_engine      531   150.9               224.7
status u_selector.g_lane[N] 768   148.7               225.5
====== ==================== ===== =================== ==================

Scan inputs and scan outputs are left out of these loads. Of the 4,926
repair cells on the capture nets, 4,918 sit on the trunk that serves more
than one of these units. Moving one group of loads nearer the banks would
therefore leave most of the trunks in place.

The lanes' registers are not separated. Their boxes overlap in the centre
column, and the crossbar spans nearly the same area:

======================== ========= ============= ================================
Unit                     Registers Centroid (um) Bounding box (um)
======================== ========= ============= ================================
u_selector.g_lane[0]     414       161.7, 104.0  (112.6, 52.2) to (181.4, 166.7)
u_selector.g_lane[1]     414       155.9, 128.1  (112.7, 73.8) to (180.3, 166.5)
u_selector.g_lane[2]     414       149.9, 89.5   (111.4, 33.9) to (175.9, 167.5)
u_selector.g_lane[3]     414       150.0, 130.3  (113.6, 47.7) to (176.5, 160.8)
u_selector.g_queue[N]    2,112     151.5, 183.4  (96.3, 152.7) to (206.8, 201.8)
u_selector.u_crossbar    1,652     154.3, 162.8  (104.4, 44.7) to (197.1, 185.1)
u_selector.u_pass_engine 305       128.2, 144.4  (112.6, 123.5) to (156.6, 153.0)
======================== ========= ============= ================================

Power
~~~~~

The cells draw 29.55 mW. Sign-off reports 55.95 mW, because it adds the
macro figures of the limits file at full access (4 times 3.0 and 8 times
1.8 mW, 26.4 mW in all), which the table of instances does not hold. The
macros' row below is only the switching on their pins.

================= ====== ============= ============== ============ ========== ======
Kind              Cells  Internal (mW) Switching (mW) Leakage (mW) Total (mW) Share
================= ====== ============= ============== ============ ========== ======
flops             10,572 12.024        1.175          0.0283       13.228     44.8%
clock buffers     608    2.250         3.618          0.0020       5.869      19.9%
repair buffers    11,570 0.640         4.397          0.0380       5.074      17.2%
synthesized logic 28,434 0.820         3.247          0.0535       4.120      13.9%
port buffers      666    0.189         0.454          0.0015       0.645      2.2%
macros            12     0.000         0.342          0.0000       0.342      1.2%
hold buffers      2,280  0.111         0.079          0.0035       0.193      0.7%
clock gates       35     0.036         0.012          0.0000       0.047      0.2%
remapped logic    248    0.006         0.022          0.0020       0.030      0.1%
tie cells         29     0.000         0.000          0.0000       0.000      0.0%
total             54,454 16.076        13.344         0.1289       29.549     100.0%
================= ====== ============= ============== ============ ========== ======

By unit, with unnamed cells traced through their fan-in:

======================================= ====== ================ ========== ======
Unit                                    Cells  Traced by fan-in Power (mW) Share
======================================= ====== ================ ========== ======
u_bus_pipeline                          3,350  2,326            6.928      23.4%
clock tree                              608    0                5.869      19.9%
u_selector.g_lane[N]                    4,698  3,026            3.286      11.1%
u_selector.u_crossbar                   3,709  2,042            2.753      9.3%
u_selector.g_queue[N]                   4,734  2,606            2.298      7.8%
unnamed                                 21,215 0                1.948      6.6%
ports                                   2,878  2,878            1.661      5.6%
u_selector.u_pass_engine                1,000  694              1.079      3.7%
u_selector.g_bank[N].u_bank config_word 3,146  2,122            0.853      2.9%
u_selector.g_bank[N].u_bank other       1,264  692              0.830      2.8%
u_ingest                                1,177  718              0.651      2.2%
u_config_engine                         2,219  1,602            0.414      1.4%
u_selector.g_bank[N].u_bank macros      12     0                0.342      1.2%
u_selector.g_bank[N].u_bank state_word  2,150  1,638            0.244      0.8%
u_selector.g_bank[N].u_bank status_word 1,682  1,170            0.234      0.8%
u_cfg_registers                         108    65               0.059      0.2%
u_selector.u_tick_counter               171    131              0.056      0.2%
u_bist                                  259    214              0.024      0.1%
u_selector                              70     59               0.015      0.1%
u_reset_sync                            3      1                0.003      0.0%
u_selector.u_crossbar_gate              1      0                0.002      0.0%
total                                   54,454                  29.549     100.0%
======================================= ====== ================ ========== ======

The 21,215 cells that stay unnamed, by the unit that they feed:

================================== ===== ==========
Unit fed                           Cells Power (mW)
================================== ===== ==========
u_selector.g_queue[N]              6,779 0.616
u_selector.g_bank[N].u_bank macros 4,344 0.567
u_selector.u_crossbar              2,799 0.331
u_selector.g_lane[N]               1,844 0.189
several units                      180   0.180
u_config_engine                    2,232 0.035
u_selector.g_bank[N].u_bank other  607   0.010
u_selector.u_pass_engine           208   0.008
u_bist                             1,908 0.007
u_ingest                           139   0.005
u_selector.u_tick_counter          103   0.001
u_cfg_registers                    69    0.000
u_selector                         3     0.000
================================== ===== ==========

Drivers without load
~~~~~~~~~~~~~~~~~~~~

The 8 drivers without load that the SPEF read-back lists are all INVx1
inverters. Scan swap ties each scan input to its own flop's output, the
repair after global placement buffers those nets with the rest, and scan
stitching then moves the scan inputs onto the chains. Seven repair
inverters and one synthesized inverter were left driving nothing. The
restitch of the clock tree stage (``flow/scan_order.tcl``) removes repair
cells that are left without load, 21 in this run, but it matches only
buffer masters (``BUF*``), so these inverters stay. Together they take
0.35 um2.

================ ================= =========== =============== ============ ============= =================================================
Instance         Cell              Net         Synthesized net First stage  Unloaded from Loads before
================ ================= =========== =============== ============ ============= =================================================
``_43280_``      INVx1_ASAP7_75t_L ``_14422_`` -               synth        scan_stitch   u_selector.u_pass_engine.pipe_clock_on$_DFF_P_/SI
``rebuffer451``  INVx1_ASAP7_75t_L ``net451``  ``_09459_``     global_place scan_stitch   u_bus_pipeline.stage2[273]$_DFF_P_/SI
``rebuffer781``  INVx1_ASAP7_75t_L ``net781``  ``_13066_``     global_place scan_stitch   u_config_engine.state[3]$_DFF_P_/SI
``rebuffer804``  INVx1_ASAP7_75t_L ``net804``  ``_16722_``     global_place scan_stitch   u_config_engine.value[1]$_DFFE_PP_/SI
``rebuffer806``  INVx1_ASAP7_75t_L ``net806``  ``_16746_``     global_place scan_stitch   u_config_engine.value[2]$_DFFE_PP_/SI
``rebuffer815``  INVx1_ASAP7_75t_L ``net815``  ``_16938_``     global_place scan_stitch   u_config_engine.value[10]$_DFFE_PP_/SI
``rebuffer9713`` INVx1_ASAP7_75t_L ``net9713`` ``_16906_``     global_place scan_stitch   u_config_engine.value[9]$_DFFE_PP_/SI
``rebuffer9722`` INVx1_ASAP7_75t_L ``net9722`` ``_12777_``     global_place scan_stitch   u_config_engine.word[18]$_DFFE_PP_/SI
================ ================= =========== =============== ============ ============= =================================================

Hold buffers
~~~~~~~~~~~~

The 2,280 hold buffers (185.9 um2, 0.19 mW) sit on 1,222 capture pins.
The D pins of the ingest and config engine registers, which capture the
status and config ports directly, take 1,046 of them, about 5.5 a pin. The
bus's first stage takes 211 on 177 pins, and the crossbar's registers
take 297, 288 of them on paths from the lanes. At the macros, 53 sit on
``wd_in``, 5 on ``addr_in`` and 1 on ``ce_in`` (the last two among the
other pins).

=========================================== =========================================================== ===== ============ ========== ==========
Capture pins                                Launched from (hold buffers)                                Pins  Hold buffers Area (um2) Power (mW)
=========================================== =========================================================== ===== ============ ========== ==========
D of u_ingest                               ports 672, u_ingest 2                                       123   674          55.8       0.001
D of u_config_engine                        ports 367, unnamed logic 3, 1 more                          69    372          29.9       0.001
D of u_selector.u_crossbar                  u_selector.g_lane[N] 288, unnamed logic 9                   126   297          26.0       0.001
scan input                                  u_selector.g_lane[N] 78, u_selector.u_crossbar 48, 11 more  179   218          17.8       0.023
D of u_bus_pipeline                         ports 211                                                   177   211          17.0       0.116
logic to u_ingest                           ports 151                                                   26    151          11.9       0.000
logic to several units                      u_selector.g_bank[N].u_bank other 100, ports 24, 2 more     72    126          9.8        0.001
macro wd_in                                 unnamed logic 53                                            53    53           3.9        0.021
D of u_selector.g_queue[N]                  unnamed logic 47                                            45    47           3.5        0.002
logic to u_selector.g_queue[N]              unnamed logic 35, ports 9                                   287   44           3.5        0.013
logic to u_config_engine                    ports 21, unnamed logic 1                                   5     22           1.8        0.000
D of u_selector.g_lane[N]                   u_selector.u_pass_engine 15, u_selector.g_lane[N] 2, 1 more 17    19           1.5        0.003
other pins                                  unnamed logic 9, u_selector.u_pass_engine 6, 1 more         23    18           1.5        0.007
logic to u_selector.g_bank[N].u_bank macros u_selector.u_pass_engine 12, unnamed logic 5                9     17           1.3        0.003
D of u_selector.u_pass_engine               u_selector.u_pass_engine 11                                 11    11           0.8        0.001
total                                                                                                   1,222 2,280        185.9      0.193
=========================================== =========================================================== ===== ============ ========== ==========

Release 1.1
-----------

Each change below went into the flow after a run to the final stage, and
most of them after a partial sign-off run on that layout (runs 24 to 45 of
the run table). Where a change was judged at global route, the run was
stopped there. Runs 46 and 47 are the full sign-off runs of the release
flow.

What changed and what it moved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Wire estimates. The platform estimates every signal wire with one mean
  resistance of 0.0323 per um, while the layer mix that the router used in
  run 21 has 0.0219. The estimates now follow the kit's extraction rules
  in every stage. Run 24 saved 1,700 cells at the clock tree stage with the
  next change, and sign-off read setup 12.7 ps above the flow's figure.
* Setup target. Setup is repaired to 15 ps in place of 100 ps. On the same
  layout sign-off has read setup from 5.7 ps below (run 21) to 22.8 ps
  above (run 37) the flow's last figure. The SLVT share fell from 9.0% to
  about 3%.
* Placement leaves the netlist to repair. The timing-driven placer had
  buffered on rough placements and kept 10,777 cells, mostly inverter
  pairs, for 2,048 capture-register nets and the bus among others. With it
  leaving the netlist alone, repair on the final places took 2,400 fewer
  cells at the clock tree stage (run 26), but detailed routing converged
  slowly, since the buffers now land in placed rows.
* Flop sizing. Repair buffered every flop net whose output slew at SS was
  over 250 ps and never sized the flop, since scan flops were barred from
  repair. Repair may now size the rising-edge scan flops, and flops with an
  output slew over 200 ps are sized up before repair: 2,058 fewer cells at
  placement (run 34).
* Hold. The kit's hold buffers serve hold repair alone, which pads only the
  ends that miss the target: on the global routes of run 28 it had put in
  572 buffers for 12 failing ends. Slew repair follows each hold repair,
  since run 24 failed sign-off's slew and load limits on hold buffers. The
  hold target is 8 ps, since sign-off read FF hold 3.1 ps below the flow in
  run 37.
* Inferred clock gates. Synthesis turns every register enable of four bits
  or more into a clock gate: 220 x4 gates over 3,383 bits, which replace
  3,268 cells of hold multiplexers. With x1 gates (run 35) the tree builder
  put a buffer behind each of 647 gates (1,364 tree buffers). The bank
  write buffers, the ingest skid buffer and the config engine's words then
  draw 1.1 mW less in their flops. The queue entries gain nothing, since
  the queues shift on nearly every cycle of the workload. Run 45 took the
  queue entries off the gates again: 2,433 more cells and 300 um2 more
  area, over the cell area target, so the queues keep their gates.
* Test enables. Synthesis ties the test enable of its gates low, so run 35
  failed the scan shift on 12 chains. The scan swap now connects them to
  ``scan_en``.
* Clock tree. With BUFx6f and BUFx4f among the tree cells and a leaf slew
  aim of 60 ps at SS, a leaf drives more registers. Trials with aims of
  32.6 ps (the libraries' own), 48 and 60 ps drew 55.4, 53.9 and 53.8 mW in
  all (runs 38, 41 and 44).
* Pins. With the new netlist the pin placer moved 1,307 of the 1,871 pins
  of release 1.0 (run 46). The floorplan now places every pin from a table
  of release 1.0's pin shapes, and its pins are byte-identical to release
  1.0's (run 47). That layout took 2,921 more cells than run 46 (2,085
  more in setup and slew repair and 1,016 more hold buffers, fewer in port
  buffers) and 175 um2 more area, since the pins no longer follow the
  netlist.
* Dead cells. Scan stitching removes the buffers and inverters that lose
  their loads, which left 8 unloaded inverters in release 1.0.
* Reset hold. With less padding, sign-off read shift-mode hold of -11.3 ps
  (run 37) and then -19.8 ps (run 38) from ``core_rst_n`` into the first
  synchronizer stage, which the layout constraints had not timed. They now
  time its hold as the shift mode does.

Before and after
~~~~~~~~~~~~~~~~

Run 21 (release 1.0, commit 5a1ce86) against run 47 (release 1.1, commit
02c331a), both full ``make signoff`` runs from a fresh clone. Cells by kind
come from ``scripts/cell_growth.py`` on the final netlists, the SLVT share
from the flow's final stage, and every other figure from sign-off.

================================ ==================== ====================
Figure                           Run 21               Run 47
================================ ==================== ====================
Synthesized logic and flops      39,041               36,046
Clock-tree buffers               608                  831
Hold buffers on scan paths       218                  116
Hold buffers, functional paths   2,062                1,559
Setup and slew repair            11,818               6,177
Port buffers                     666                  577
Tie cells                        29                   29
Spare cells and their ties       0                    560
Placed cells                     54,442               45,895
Cell area                        7,906.8 um2          7,315.1 um2
Utilization                      50.33%               49.35%
Power                            55.95 mW             53.81 mW
Internal, switching, leakage     16.08, 13.34, 0.13   14.53, 12.80, 0.09
Clock                            5.92 mW              5.74 mW
Sequential                       13.23 mW             13.46 mW
Combinational                    10.06 mW             7.87 mW
Macros (estimate)                26.74 mW             26.74 mW
Setup, func SS / TT / FF         +126.6 / +237.0 /    +52.5 / +196.8 /
                                 +283.6 ps            +247.1 ps
Setup, bist SS; shift SS         +126.6 ps; +4.28 ns  +59.6 ps; +4.45 ns
Hold, func SS / TT / FF          +20.1 / +10.2 / +5.9 +19.1 / +10.6 / +5.6
Hold, bist FF; shift SS / FF     +5.9; +9.6 / +5.9    +7.6; +19.1 / +5.6
``core_clk`` skew                36.3 ps              49.6 ps
Port-register skew               20.8 ps              25.9 ps
Latency at SS                    303.5 ps             351.7 ps
Clock-pin slew at TT             25.1 ps              47.3 ps
SLVT share, routed               9.0%                 3.6%
IR drop, VDD                     11.13 mV, 1.59%      10.35 mV, 1.48%
IR drop, VSS                     10.49 mV, 1.50%      8.55 mV, 1.22%
Wire length                      1,217,077 um         1,191,547 um
Exceptions, excepted endpoints   8, 4                 8, 4
================================ ==================== ====================

The 2.14 mW that power fell came from the combinational cells (2.19 mW
less, the repair buffers that are gone) and the clock (0.18 mW less). The
flops drew 0.23 mW more, because the larger flops that now drive the long
nets to the lanes and across the bus carry the switching of those nets
themselves. Skew, latency and clock-pin slew rose with the fuller leaves
of the clock tree, within their limits of 45.6 ps for port registers and
60 ps at TT.

Against the targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ============== =====================================
Target                          Run 47         Result
=============================== ============== =====================================
``power_mw`` at most 53.0       53.81          missed, open in ``signoff/pending``
``cell_area_um2`` at most 7,400 7,315.1        met
``placed_cells`` at most 49,000 45,895         met, spares included
SIGNOFF PASS                    SIGNOFF OPEN   27 passed, goals open on power alone
Setup and hold at least 0       +52.5, +5.6 ps met in every mode and corner
No new exception                8 exceptions   met, the same 8 as release 1.0
=============================== ============== =====================================

Three attempts missed the power target: the repair recovery of runs 24 to
34 (55.28 mW in run 24), the inferred clock gates (54.42 mW in run 37) and
the lighter clock tree (53.84 mW in run 44, 53.81 mW in run 47). What
remains is mostly the flops' own clock power (11.2 mW of internal power for the
10,572 flops, which the workload clocks on nearly every cycle in the lanes,
the crossbar, the queues and the bus), the 512 bus wires that cross the
die on every ``fab_clk`` cycle, and the specification's macro figures
(26.4 mW), which no layout change moves.

Release 1.1 repair census
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/repair_census.py`` on run 47 counts 6,161 repair cells on 3,407
nets (493.9 um2, 2.83 mW), against 11,570 on 5,330 nets (810.8 um2, 5.07
mW) in run 21. The capture registers' nets carry 2,394 of them, against
4,926. No driver is left without a load, and 1,675 hold buffers stand on
1,050 pins, against 2,280 on 1,222.

======================================= ======== ===== ============ ========== ==========
Driver unit                             Driver   Nets  Repair cells Area (um2) Power (mW)
======================================= ======== ===== ============ ========== ==========
unnamed                                 logic    1,436 2,654        221.7      1.817
u_selector.g_bank[N].u_bank config_word register 622   1,002        61.1       0.172
u_selector.g_bank[N].u_bank state_word  register 512   740          59.3       0.001
u_selector.g_bank[N].u_bank status_word register 467   652          46.0       0.001
port scan_en                            port     1     438          55.8       0.002
port fab_in_data                        port     175   352          27.9       0.635
u_bus_pipeline                          register 65    86           5.6        0.184
other drivers                                    129   237          16.5       0.020
total                                            3,407 6,161        493.9      2.832
======================================= ======== ===== ============ ========== ==========


What was not checked
~~~~~~~~~~~~~~~~~~~~

Power rests on the activity of the workload window, in which table
contents change little, and macro power is an estimate. Distances are
between cell centres, not routed lengths. A unit given to an unnamed cell
through its cone is where its logic comes from or goes to, not where the
RTL holds it. Why each port pin of the ingest and config engine needs
about five hold buffers was not traced.

Running the census
~~~~~~~~~~~~~~~~~~

The script reads a full build and its sign-off output, and stops with a
message and exit status 1 on a file that it cannot read or that is cut
short (a DEF without ``END DESIGN`` or with fewer components than it
declares, a netlist without ``endmodule``, a power table with a short
line or fewer rows than the DEF). It failed so on a copy of the final DEF
cut to its first 90 MB. It takes about 30 seconds::

    python3 scripts/repair_census.py \
        --synth build/synth/sncp.v --final build/final/sncp_logic.v \
        --def build/final/sncp.def --power build/signoff/sncp/power/instances.tsv \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef \
              $FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef \
              $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
        --stages build/{scan_swap,global_place,scan_stitch,place,cts,global_route,detailed_route}/sncp.v \
                 build/final/sncp_logic.v
