socotra-sncp specification
==========================

socotra-sncp is the SNC/N and SNC/S protection selector of the 4.8 Tb/s OTN switch. One flat ASAP7 block evaluates all 4,096 1+1 unidirectional protection groups once in every OTU4 frame (1,280 cycles of ``core_clk`` at 912 ps, 1.168 us) and sends selector updates to the 16 connection-memory banks of the switch fabric. It also carries the 512-bit fabric bus through two pipeline stages on ``fab_clk``. The block holds about 48,000 placed cells (an estimate until synthesis) and 12 SRAM macros.

Everything that you see at the ports and registers, including the evaluation rules and the ordering of requests, is specified in *socotra-sncp interface*. This document describes how the block is built to meet it.

Function
--------

The status stream writes the defects of both legs of every group into the status table, one 128-bit beat (four groups) a cycle. On each frame pulse the pass engine reads the config, status and state tables word by word and hands the groups to ``LANES`` evaluation lanes, one group a lane a cycle. Each lane applies the G.873.1 request priority with hold-off, wait-to-restore and external commands, writes the new state back and, when the selected leg changes, produces an update word. The crossbar steers the updates of a lane cycle to 16 egress queues, and each queue feeds one connection-memory bank through a valid/ready port. The config engine serves in-band packets for table access, registers, external commands and memory BIST.

``LANES`` is 6 in the built design and may be set from 4 to 8. A pass takes P = ceil(4096 / LANES) lane cycles plus a fixed fill and drain, and it must fit in one frame.

Units
-----

Each unit is one module in its own file. SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - unit
     - module
     - count
     - job
   * - top
     - ``sncp``
     - 1
     - ports, reset synchronizer, wiring of the units below
   * - selector
     - ``sncp_selector``
     - 1
     - the datapath: pass engine, banks, lanes, crossbar, queues and tick counter
   * - pass engine
     - ``sncp_pass_engine``
     - 1
     - pass start, reads of LANES/4 words a cycle on average, aligner from words to lanes, state write-back of whole words after the crossbar's accept or defer, counters. It never stalls once a pass has started.
   * - lane
     - ``sncp_lane``
     - LANES
     - evaluation of one group a cycle in three stages (E1, E2, E3)
   * - tick counter
     - ``sncp_tick_counter``
     - 1
     - frame pulses to ticks, and the ticks since the previous pass start
   * - bank
     - ``sncp_bank``
     - 4
     - three macro wrappers, capture registers at the read pins, port arbitration, the state write buffer, BIST multiplexers
   * - crossbar
     - ``sncp_crossbar``
     - 1
     - LANES update words to 16 queues in group order. A queue takes up to two writes a cycle while it has room, and the rest are deferred.
   * - egress queue
     - ``sncp_egress_queue``
     - 16
     - four entries, valid/ready, outputs from registers
   * - ingest
     - ``sncp_ingest``
     - 1
     - beat counter and ``tlast`` handling, skid buffer, hold-back at the pulse, registered ``status_tready``
   * - config engine
     - ``sncp_config_engine``
     - 1
     - packet parser and responder, table access, register file, external commands
   * - memory BIST
     - ``sncp_bist``
     - 1
     - March C- on all 12 macros at core speed
   * - bus pipeline
     - ``sncp_bus_pipeline``
     - 1
     - two ``fab_clk`` stages of 512 bits
   * - wrappers
     - ``sncp_sram_config``, ``sncp_sram_table``, ``sncp_sync``, ``sncp_clock_gate``, ``sncp_reset_sync``
     -
     - SRAM macros, two-flop synchronizer, integrated clock gate, reset synchronizer

Every output that carries a valid or a handshake leaves straight from a flip-flop, and every ready input reaches flip-flops through at most a few gates, because the port budgets leave 432 to 522 ps inside the block (see `Port budgets`_).

Pipeline
--------

A group moves from its table read to its egress port in these edges, counted from the edge at which the macros sample the read address.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - 0
     - the macros sample the read address (the table read)
   * - 1
     - capture registers at the macro pins
   * - 2
     - aligner to the lane input registers (edge 3 for the second part of a split word)
   * - 3, 4, 5
     - lane stages E1, E2 and E3
   * - 6
     - crossbar register, accept or defer
   * - 7
     - queue write and state write-back, after which ``eg_valid`` rises

A group in the second part of a split word passes every step from edge 2 on one edge later, so the worst group reaches its port after edge 8. The bound is 9, and no register may be added to this path, because the connection memories' update window fixes it.

Tables and banks
----------------

Each of the four banks holds one ``fakeram7_256x256`` for config (four groups of 64 bits a word) and two ``fakeram_256x128``, for status and for state (four groups of 32 bits a word). The macros are single-port, with one read or one write a cycle and no write mask. Their access is 218 ps, their pins lie on one 84 um edge on M4, and they obstruct M1 to M4.

Word k (group g = 4k to 4k+3) is in bank k mod 4 at address k / 4. Consecutive words therefore rotate over the banks, and a status beat at full ingest rate loads each bank once in four cycles. A pass uses each bank's macros as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 34 30

   * - macro
     - pass reads
     - pass writes
     - other users
     - busiest share of cycles in a pass
   * - config
     - 256
     - 0
     - config engine, between passes
     - LANES/16
   * - status
     - 256
     - 0
     - ingest writes (one in four cycles at most), config engine between passes
     - LANES/16 + 1/4, 75% at 8 lanes
   * - state
     - 256
     - 256
     - config engine, between passes
     - 2 x LANES/16, 100% at 8 lanes

The write-back of word k can meet the read of a later word in the same bank. At 6 lanes with the write-back 7 cycles after the read, 337 of the 1,024 write-backs collide, and no fixed latency from 5 to 10 cycles is free of collisions at every ``LANES`` from 4 to 8. Each state macro therefore has a write buffer of one word. Reads win, and the buffer writes in the next free cycle of the bank. A read never finds its own word waiting in the buffer within a pass. An assertion in the bank checks that the buffer never overflows and that no macro sees a read and a write in one cycle.

Ingest writes lose to pass reads and to config accesses, and wait in the ingest skid buffer.

The kit's simulation models of both macros OR the write data into the stored word and drive X while the chip enable is low. Every simulation of the project (RTL, gate level, BIST and four-state) uses project models of the two macros instead. They overwrite on a write, return the old word on a write cycle and drive X while the chip enable is low. The plusargs ``+sram_fault_256x128`` and ``+sram_fault_256x256`` make every model of that size return bit 0 of address 0 inverted, for the BIST fail test.

Pass length
-----------

The last word (k = 1,023) is read at S + 2 + floor(4092 / LANES). Its last group (4,095) is written back 7 edges later, or 8 when it is the second part of a split word. Without a wait for a config access or a full write buffer, ``PASS_CYCLES`` is therefore P + 8 at every lane count.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - LANES
     - P
     - last read, edges after S
     - ``PASS_CYCLES``
     - margin to 1,280
   * - 4
     - 1,024
     - 1,025
     - 1,032
     - 248
   * - 5
     - 820
     - 820
     - 828
     - 452
   * - 6
     - 683
     - 684
     - 691
     - 589
   * - 7
     - 586
     - 586
     - 594
     - 686
   * - 8
     - 512
     - 513
     - 520
     - 760

A config access can delay the start by up to 16 cycles, and a full write buffer at the end can add a few, so even at 4 lanes the pass stays more than 200 cycles inside the frame. The pass never stalls for egress contention, so the figure holds for every mapping of groups to ports. The measured figure (FIGURE ``pass_cycles``) comes from the peak run of the testbench and is to be measured.

Update latency
--------------

Group g is in lane cycle floor(g / LANES), and its word is read in lane cycle floor(4k / LANES). When a multiple of ``LANES`` falls inside a word, the groups from that multiple on are evaluated one lane cycle after the read and have a latency of 8 edges. All other groups have 7. The pattern repeats every lcm(4, LANES) groups.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - LANES
     - period
     - groups with latency 8 (g mod period)
     - count of 4,096
   * - 4
     - 4
     - none
     - 0
   * - 5
     - 20
     - 5, 6, 7, 10, 11, 15
     - 1,230
   * - 6
     - 12
     - 6, 7
     - 682
   * - 7
     - 28
     - 7, 14, 15, 21, 22, 23
     - 877
   * - 8
     - 8
     - none
     - 0

The worst group takes 8 edges against the bound of 9. The testbench measures the maximum over every group of an uncontended pass (FIGURE ``update_latency_cycles``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - clock
     - period
     - registers
     - remarks
   * - ``core_clk``
     - 912 ps (1.0965 GHz)
     - all but the bus
     - 1,280 cycles a frame, frames marked by ``frame_pulse``
   * - ``fab_clk``
     - 1,000 ps
     - the 1,024 bus flops
     - asynchronous to ``core_clk``, no functional path crosses

``core_rst_n`` passes a two-flop synchronizer without asynchronous clear (the ASAP7 scan flops have none) and then resets the core logic synchronously. The first synchronizer stage is reached through a bounded delay instead of an input delay, because the pin is asynchronous. With ``test_mode`` high the synchronizer is bypassed so that scan controls the reset. The bus pipeline has no reset.

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - mode
     - clocks
     - held by case analysis
     - purpose
   * - ``func``
     - both at speed
     - ``scan_en`` 0, ``test_mode`` 0, macro inputs from the functional side
     - operation
   * - ``bist``
     - both at speed
     - ``scan_en`` 0, ``test_mode`` 0, macro inputs from the BIST side
     - at-speed memory BIST, started by a config packet
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``scan_en`` 1, ``test_mode`` 1
     - scan shift

The BIST select register in the BIST unit drives the multiplexers at the macro inputs, and each mode holds it at one value so that only one side is timed. Clock gates are integrated clock-gate cells behind ``sncp_clock_gate``, with their test enable on ``scan_en``. The macros' chip enables are held off while ``scan_en`` is high, so that scan shift never writes a table.

Floorplan
---------

The die is a rectangle of exactly 3:2 with its long side east-west, and so is the core. The core is the smallest such rectangle at which the starting utilization, that is scan-inserted cells, taps and macros over the core area on the placed database before the clock tree, is at most 50%.

The macro area is 4 x (33.25 x 84 + 2 x 16.72 x 84) = 4 x 5,601.96 = 22,408 um2. With A the sum of cell, tap and macro area, the core is

  W = sqrt(1.5 x A / 0.5), H = W / 1.5,

rounded up to the row and site grid while the ratio stays 3:2. The die adds a margin on each side, 1.5 times as wide on the west and east as on the north and south, so that it keeps the ratio. The first estimate takes 48,000 cells of about 9,000 um2 and 350 um2 of taps, so A = 31,758 um2, the core is 63,516 um2 and W x H = 308.7 x 205.8 um. These are estimates. The final figures come from the scan-inserted netlist and the placed database, are to be measured, and fix the outline at RTL freeze. Utilization then rises with the clock tree and repair.

The macros are arranged from the data flow.

* Banks 0 and 2 stand at the west, banks 1 and 3 at the east. Banks 0 and 1 are in the south half, 2 and 3 in the north half.
* A bank's three macros stand side by side and upright, each with its pin edge facing the centre of the die. The kit places the pins on the west edge, so the macros of the west banks are mirrored. Seen from the centre, a bank has its config macro first, then state, then status. The config macro carries the widest read bus (256 bits) and so gets the shortest run to the lanes.
* An 8 to 10 um channel lies in front of each pin edge and holds the capture registers, BIST multiplexers and, for a state macro, the write buffer.
* The centre column holds, from south to north, ingest, the config engine and BIST, then the pass engine and the lanes, then the crossbar and the egress queues.
* The bus runs west to east in the channel between the north and south bank rows, with stage 1 at the west end and stage 2 at the east end. It uses M4 and M6 in the channel and M6 over the macros. Table and crossbar traffic crosses it north-south on M5 and M7.
* ``fab_in_data`` pins are on the west edge and ``fab_out_data`` pins on the east edge. The egress pins spread over the north edge in port order from west to east, with each port's valid, data and ready together. All other pins are on the south edge.
* Signals use M1 to M7. M8 and M9 carry power only. The grid is not thinned for routing.

A bank is 33.25 + 2 x 16.72 = 66.69 um wide plus its three channels, so 90.69 to 96.69 um. With 9 um channels the two bank columns take 2 x 93.69 = 187.4 um of the estimated 308.7 um core width, which leaves a centre column of 121.3 um. Two bank rows take 2 x 84 = 168 um of the 205.8 um core height, which leaves 37.8 um for the bus channel. That channel has 787 M4 tracks (48 nm pitch) and 590 M6 tracks (64 nm pitch), so the 512 bus wires need about 37% of its horizontal tracks before the straps.

A channel is sized by its wires rather than its cells. The 256 capture flops of a config macro (0.3645 um2 each) and the BIST multiplexers on its 266 inputs (about 0.13 um2 each) take about 128 um2, or 19% of an 8 x 84 um channel. A state channel with its write buffer takes about 133 um2. The rows in the channels are shorter than 14 um, and the stock tap insertion skips such rows beside macros, so the floorplan script places the taps in the channels itself.

The pin edges have room to spare. The north edge carries 16 x 34 = 544 pins over 308.7 um, the west and east edges 512 pins each over 205.8 um, and the south edge 303 pins.

Power grid
----------

The supply enters only at the package bumps. They form a 50 um checkerboard anchored at the lower-left corner of the die. Square (i, j) covers x from 50i to 50i+50 and y from 50j to 50j+50 um, and its bump is at the centre. The bump is VDD where i + j is even and VSS where it is odd. A bump feeds the block only if its centre lies on the die. The estimated outline has 6 x 4 such bumps, 12 for each net.

The grid has M1 rails, M5 and M6 straps over the standard cells, M5 straps over the macros down to their M4 supply pins, and an M8 and M9 mesh. M9 runs north-south. Each column of bump centres has a VDD and a VSS strap side by side on M9, so that every bump has a strap of its own net beneath it. The sign-off configuration lists each bump as the points of its net's M9 strap under it, never as the default feed over all straps.

Power and IR drop
-----------------

Peak power is a fiber-cut mass switch: every group reselects in one pass, all 16 egress ports stream, ingest runs at one beat a cycle, and the bus carries random data, with both clocks at speed. The workload run of the testbench produces this case. Power is taken only from the pass's first table read to its last egress transfer, and ingest and the bus run at full rate throughout that window. The testbench prints its limits as FIGURE ``power_from_ns`` and FIGURE ``power_to_ns``. The selector is idle for about half of a frame, and an average over the whole frame would understate the peak.

The static drop limit is 3% of the supply at 1.25 times peak power. Static drop is linear in current, so the limit at the workload power is 3% / 1.25 = 2.4% for each rail, or 16.8 mV at the typical 0.7 V.

Each 256x256 macro counts 3.0 mW and each 256x128 1.8 mW at full access, so the macros take 4 x 3.0 + 8 x 1.8 = 26.4 mW. The kit's placeholder Liberty already gives each macro about 3.08 mW of clock and leakage power at 912 ps (1.345 pJ on each rising and each falling clock edge, plus 128.9 uW), which sign-off would add to the figures above. The sign-off configuration therefore names run-time copies of the kit Liberty files, made by a committed script, with internal and leakage power set to zero and the timing tables unchanged. The macro figures are estimates, and so is every drop figure that rests on them. The logic power and the drop are to be measured on the routed database.

Port budgets
------------

Port budgets count from the mean clock arrival. The time left inside the block is the period less the external delay and the 30 ps setup uncertainty. Every cell and net delay inside is derated by 5%, so the path delay before derating must stay within that time divided by 1.05.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 16 16 18

   * - ports
     - period
     - external delay
     - inside the block
     - after 5% derate
     - path
   * - ``status_*``
     - 912
     - 450
     - 432
     - 411
     - south pins to ingest registers, ``status_tready`` out
   * - ``cfg_in_*``, ``cfg_out_*``
     - 912
     - 400
     - 482
     - 459
     - south pins to the config engine
   * - ``frame_pulse``
     - 912
     - 400
     - 482
     - 459
     - south pin to the pulse register and the ``status_tready`` flip-flop
   * - ``eg_*``
     - 912
     - 360
     - 522
     - 497
     - queue registers to the north pins, ``eg_ready`` in
   * - ``fab_in_data``, ``fab_out_data``
     - 1,000
     - 500
     - 470
     - 448
     - west pins to stage 1, stage 2 to the east pins

All figures are in ps. Minimum external delays are 0 ps. The test ports have 40% of the period outside in every mode.

Bank read and bus paths
-----------------------

The macro model's access of 218 ps is typical only, so it carries a 10% derate, 240 ps in all. The capture register sits within 20 um of its macro pin with no logic between, so the read stage costs about 240 ps of access, a few ps of wire and about 30 ps of setup (slow-corner scan flop of the kit), plus the 30 ps uncertainty. That leaves more than 550 ps of the 912 ps cycle. The short wire also keeps the macro output slew near the low end of its table (9 ps), and the aligner and lanes then start from a register with a whole cycle for the run of up to about 130 um to the centre column.

A bus stage crosses the die from stage 1 at the west end to stage 2 at the east end, about 300 um. With about 70 ps from clock to output and 30 ps of setup for the slow-corner scan flop and 30 ps of uncertainty, 870 ps remain, or 829 ps after the derate. The buffered route may take up to about 2.8 ps a um. The placed figure is to be measured. The bus stages belong to the fabric, so this path can take no further pipeline stage.

Scan
----

Every flip-flop is a scan flop. The 16 chains are stitched in layout after a first global placement, by location, and no chain mixes clocks. Chains 0 and 1 hold the 1,024 bus flops on ``fab_clk``, 512 each. Chains 2 to 15 hold the F core flops on ``core_clk``, balanced to ceil(F / 14) each. A scan load therefore takes max(512, ceil(F / 14)) shift cycles of 10 ns at 100 MHz. The core chains are the longer ones once F exceeds 14 x 512 = 7,168. F comes from synthesis and is to be measured.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - target
     - checked by
   * - setup
     - SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV, 10% derate on the typical-only macro views
     - sign-off slack
   * - hold
     - SS and FF, 8 ps uncertainty
     - sign-off slack
   * - bank read
     - capture register within 20 um of its macro pin, no logic between
     - placed timing
   * - SLVT
     - at most 28% of instances
     - project floorplan check
   * - utilization
     - at most 50% of the fixed outline before the clock tree
     - project floorplan check
   * - pass
     - at most 1,280 cycles at the peak (FIGURE ``pass_cycles``)
     - testbench goal
   * - update latency
     - at most 9 cycles without contention, 8 planned (FIGURE ``update_latency_cycles``)
     - testbench goal
   * - bus latency
     - two ``fab_clk`` cycles, port to port (FIGURE ``fab_latency_cycles``)
     - testbench goal
   * - IR drop
     - 2.4% per rail in the workload window
     - sign-off IR check
   * - cells
     - about 48,000 placed, set by ``LANES`` after the first synthesis
     - synthesis report
