socotra-sncp specification
==========================

socotra-sncp is the SNC/N and SNC/S protection selector of the 4.8 Tb/s OTN switch. One flat ASAP7 block evaluates all 4,096 1+1 unidirectional protection groups once in every OTU4 frame (1,280 cycles of ``core_clk`` at 912 ps, 1.168 us, in the standard grade) and sends selector updates to the 16 connection-memory banks of the switch fabric. It also carries the 512-bit fabric bus through two pipeline stages on ``fab_clk``. The block holds 12 SRAM macros and about 50,000 placed cells. One layout serves two speed grades, the standard one at 912 ps and a faster one at 800 ps (see `Speed grades`_).

Everything that you see at the ports and registers, including the evaluation rules and the ordering of requests, is specified in *socotra-sncp interface*. This document describes how the block is built to meet it.

Function
--------

The status stream writes the defects of both legs of every group into the status table, one 128-bit beat (four groups) a cycle. On each frame pulse the pass engine reads the config, status and state tables word by word and hands the groups to ``LANES`` evaluation lanes, one group a lane a cycle. Each lane applies the G.873.1 request priority with hold-off, wait-to-restore and external commands, writes the new state back and, when the selected leg changes, produces an update word. The crossbar steers the updates of a lane cycle to 16 egress queues, and each queue feeds one connection-memory bank through a valid/ready port. The config engine serves in-band packets for table access, registers, external commands and memory BIST.

Lane count
----------

``LANES`` may be set from 4 to 8, and the sections below give the pass length and latency for each value. The built design has 4 lanes. A pass takes P = ceil(4096 / LANES) lane cycles plus a fixed fill and drain, and it must fit in one frame.

The lane count sets most of the cell count, through the lanes, the aligner and the crossbar. Runs of the flow to placement on one RTL gave 49,770 placed cells at 4 lanes, 59,208 at 6 and 56,268 at 8, without taps and macros. Four lanes come nearest the planned 48,000 cells and still leave 248 cycles of the frame. Eight lanes are smaller than six because 4,096 groups divide evenly into lane cycles of 8, so the aligner and the write-back need no multiplexers for split words.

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
     - packet parser and responder, table access, external commands
   * - registers
     - ``sncp_cfg_registers``
     - 1
     - control and status registers, counter reads and clears, the BIST start check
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

Clock gates sit in front of the capture registers of each macro, the lanes, the crossbar, the egress queue storage, the data registers of the config engine and the BIST sequencer. A capture gate opens on a registered copy of "this macro was read at the last edge", so the capture registers keep their old word between reads instead of loading the X that a macro drives while its chip enable is low. These 35 gates stand in the RTL. Synthesis also turns every register enable that four bits or more share into a clock gate, which takes the place of the hold multiplexers and stops the clock of a register while it holds. At 4 lanes it adds 223 gates over 3,397 bits (queue entries, bank write buffers, the ingest skid buffer and the config engine's words), so the synthesized netlist holds 258 clock gates.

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

A group in the second part of a split word passes every step from edge 2 on one edge later, so the worst group reaches its port after edge 8. At 4 lanes no word is split. The bound is 9, and no register may be added to this path, because the connection memories' update window fixes it.

The lane decides freeze and clear freeze in E1, from the input registers, because E2 and E3 carry the request logic on the block's slowest paths and release 1.2 adds the commands in metal only. A held group (frozen, or given a freeze) goes on to E2 without a raw request, with DNR or none as its held request as ``T.leg`` gives, and with a command of 6 or 7. E2 then keeps its leg without a change, E3 acts on no command, and E3 turns a command of 6 or 7 into held code 7 in the state word. A clear freeze goes on with no held request and with ``T.leg`` as the previous top request, so E2 evaluates the group as if a working defect had just cleared. Every other group passes commands 6 and 7 on as no command, so only the freeze marks a group for E3.

At the crossbar edge a queue accepts at most two updates, and only while it has room for them. The exact rule is given as rule 5 in *socotra-sncp interface*, section Ordering. An update that is not accepted is deferred. Its lane writes the state back with the leg last sent and the resend mark kept, so the next pass sends it again.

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

Ingest writes lose to pass reads and to config accesses, and wait in the ingest skid buffer. The chip enables of all macros are held off while ``scan_en`` is high and while the core reset is asserted, so neither scan shift nor a reset writes a table.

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

A pass can start late for two reasons. A config table access in progress at the pulse delays it by up to 16 cycles. Status beats that were accepted before the pulse but still sit in the ingest skid buffer delay it by up to 3 cycles, because the ingest holds the tables until they are written. A full write buffer at the end can add a few cycles, so even at 4 lanes the pass stays more than 200 cycles inside the frame. The pass never stalls for egress contention, so the figure holds for every mapping of groups to ports. The workload run of the testbench at 4 lanes reads 1,032 (FIGURE ``pass_cycles``), as derived.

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

The worst group takes 8 edges against the bound of 9. At 4 lanes every group takes 7. The testbench measures the maximum over every group of an uncontended pass (FIGURE ``update_latency_cycles``).

Config engine
-------------

The config engine takes the tables only while the pass engine is idle. It asks for them with a request that the pass engine sees in the same cycle, and it holds a lock from the first table access to one cycle after the last. A pulse that arrives meanwhile makes the pass wait, and the pass starts in the cycle after the lock falls. A CFG_WRITE, the longest access, holds the lock for about 12 cycles, because it reads the config word, writes the changed slot, then reads and writes the state word to set the resend mark. The ingest skid uses the same request at a pulse, as described under `Pass length`_.

Memory BIST
-----------

The BIST sequencer runs March C- over the 256 addresses of all 12 macros at once, one operation a cycle, with every data bit equal to 0 or 1. Its select register (``bist_active``) switches the multiplexers at every macro input to the BIST side two edges after the start is accepted, and it stays high until the last read has been compared. A read reaches the capture registers of its bank two cycles after it is issued, and the bank compares each capture register with the expected word in that cycle. A mismatch sets the macro's fail flag, which stays set until the next accepted start or a reset. The sequencer runs on its own gated clock, which is open only during a test and during reset.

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
     - 912 ps (1.0965 GHz), or 800 ps (1.25 GHz) in the faster grade
     - all but the bus
     - 1,280 cycles a frame at 912 ps, frames marked by ``frame_pulse``
   * - ``fab_clk``
     - 1,000 ps
     - the 1,024 bus flops
     - asynchronous to ``core_clk``, no functional path crosses

``core_rst_n`` passes a two-flop synchronizer without asynchronous clear (the ASAP7 scan flops have none) and then resets the core logic synchronously. Because the pin is asynchronous, the constraints bound its path to the first synchronizer stage by one core period instead of giving it an input delay, and they drop the hold check on that path. With ``test_mode`` high the synchronizer is bypassed, so that scan controls the reset, and the shift constraints time the pin as a synchronous input. The bus pipeline has no reset.

The minimum reset of 16 cycles covers the synchronizer (2 cycles), the asynchronous sampling (1), the pass pipeline from a read to the write-back of a split word through the write buffer (9) and 4 spare cycles. The timing of the reset at the ports is given in *socotra-sncp interface*, section Reset.

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - mode
     - clocks
     - held by case analysis
     - purpose
   * - ``func``
     - both at speed
     - ``scan_en`` 0, ``test_mode`` 0
     - operation
   * - ``bist``
     - both at speed
     - ``scan_en`` 0, ``test_mode`` 0, macro inputs from the BIST side
     - at-speed memory BIST, started by a config packet
   * - ``atspeed``
     - both at speed
     - ``test_mode`` 1, ``scan_en`` 0, ``core_rst_n`` 1
     - launch to capture of the transition-delay test
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``test_mode`` 1, with ``scan_en`` left free
     - scan shift and scan capture

The functional mode holds nothing on the ``bist_active`` register, so both sides of the macro input multiplexers and their select are timed at speed. The BIST mode holds it at 1. The shift mode leaves ``scan_en`` free under its 40% port budget, so both sides of every scan multiplexer are timed at the shift clock, and capture, which pulses both clocks at 10 ns with ``scan_en`` low, needs no mode of its own. Two groups of paths are timed in this mode alone: ``scan_en`` to every SE pin, clock-gate test enable and macro enable, and the bypassed ``core_rst_n`` to every register that it resets and to the macro enables. ``make capture-timing`` reports both at SS and FF and fails if one of their endpoints has no timed path. Clock gates are integrated clock-gate cells, behind ``sncp_clock_gate`` or inferred by synthesis, and every one has its test enable on ``scan_en``. Synthesis ties the test enable of the gates that it infers low, and the scan swap connects it to ``scan_en``.

The at-speed mode times the interval from the launch pulse to the capture pulse of the transition-delay test (see `At-speed test`_) at the grade's periods, with the functional port budgets, because the chip's own at-speed patterns launch and capture through the ports. ``test_mode`` high bypasses the reset synchronizer, and with ``core_rst_n`` held inactive the core reset is constant. Its paths are therefore the functional mode's without the reset paths from the synchronizer. ``scan_en`` stays low between the two fast pulses, so its paths keep their timing in the shift mode.

The layout flow repairs under constraints of its own (``constraints/layout.sdc``): the functional mode with ``scan_en`` free, so that repair sees its buffer tree and hold paths, and with its setup at speed left to the shift mode. One set of repairs therefore covers every mode. The flow closes at the faster grade, 800 ps, so every repair also covers the standard grade, whose period and port budgets are all longer. The at-speed mode needs no repair mode of its own. It differs from the repair constraints only by holding ``test_mode``, ``scan_en`` and ``core_rst_n`` constant, which removes paths and adds none, so each of its paths is repaired there at the same periods and budgets. Setup is repaired to a target of 15 ps at SS after placement with ideal clocks, after the clock tree, on the global routes and once more on the extracted wires of the routed layout, in a routing ECO stage of its own. On one layout at 800 ps, sign-off read setup 10.6 ps above the flow's last figure. Hold is repaired to 8 ps at SS and FF, and only at the ends that miss it. The last hold repair runs on the extracted wires of the routed layout, and sign-off has read FF hold up to 3.1 ps below the flow's figure.

Speed grades
------------

One layout serves two grades of the same function, outline, fabric clock and test modes. It is closed at the faster grade and signed off at both, each with its own configuration and locked limits.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 24 22

   * - grade
     - ``core_clk`` in ``func`` and ``bist``
     - cycles a frame
     - sign-off configuration
     - ``core_clk`` port budgets (status, config and ``frame_pulse``, egress)
   * - standard
     - 912 ps (1.0965 GHz)
     - 1,280
     - ``signoff/sncp.toml``
     - 450, 400, 360 ps
   * - 1,250 MHz
     - 800 ps (1.25 GHz)
     - about 1,460
     - ``signoff/sncp_1250.toml``
     - 395, 350, 315 ps

Each core budget of the faster grade keeps its share of the period (scaled by 800 / 912). ``fab_clk`` stays at 1,000 ps with its 500 ps budget, and scan shift at 10 ns, in both grades. The pass goal stays at 1,280 cycles and the update latency at 9 cycles, because the bench counts cycles and one bench serves both grades. At 1,250 MHz a frame holds about 1,460 cycles, so a pass of 1,032 cycles leaves more of it free.

The constraints are one set of files. The ``func`` and ``bist`` SDC files read the core period and the four core budgets, in ps, from the variables ``CORE_PERIOD``, ``STATUS_BUDGET``, ``CONFIG_BUDGET``, ``FRAME_BUDGET`` and ``EGRESS_BUDGET`` (``constraints/grade.tcl``). Each sign-off configuration sets them for its modes (``vars``), and the flow exports those of the 1,250 MHz configuration. A missing or malformed variable stops the read.

Release 1.2's RTL, placed at 800 ps, missed setup by 190.9 ps, on paths from registers in the centre column to the pins of macros in the far banks and from the egress ready inputs. The RTL was changed on each path that a placement report named, as listed below. No change adds a cycle to any path that the bench measures, and the bench figures are unchanged (a pass of 1,032 cycles, an update latency of 7 and a fabric latency of 2).

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - unit
     - change
     - path named at placement, slack at 800 ps before the change
   * - memory BIST
     - The macro command registers (``bist_active``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_data``) have one copy for each bank, so that no register drives macros at both ends of the die.
     - ``u_bist.bist_active`` to the write data of bank 3's status macro, -125.9 ps
   * - config engine
     - The bank and table of a table access are decoded into one strobe for each bank and table (``ce_access``, 12 registers) in the cycle before the access. A strobe equals ``ce_valid`` for its bank and table.
     - ``u_config_engine.ce_table`` to bank 3's status macro address, -190.9 ps, and then ``ce_valid`` to its write data, -123.5 ps
   * - registers
     - The counter select ``stat_addr`` is a register loaded together with the packet's address, instead of a decode of that address.
     - ``u_config_engine.operand`` through the counter multiplexer to ``value``, -93.3 ps
   * - crossbar
     - The next occupancy and room of each queue are worked out both with and without a pop, and the port's ready only selects between them.
     - ``eg_ready`` to ``u_crossbar.room_one`` through nine gates, -134.1 ps
   * - ingest
     - The skid buffer's busy flag is a register of its own.
     - ``u_ingest.skid_count`` to the write enable of bank 1's status macro, -106.3 ps

After these changes the placed design missed setup by 16.9 ps at 800 ps, with setup repaired on ideal clocks, and the worst path was ``u_ingest.skid_busy`` to the write data of bank 2's status macro. The run records give the slacks after each step.

Floorplan
---------

The die is a rectangle of exactly 3:2 with its long side east-west. Its core is the smallest one at which the starting utilization, that is scan-inserted cells, taps and macros over the core area on the placed database before the clock tree, is at most 50%. The outline is fixed at RTL freeze. The RTL was frozen at commit 547be7a, and the rule gives a die of 304.56 x 203.04 um (die_area_um2 61,837.9, exactly 3:2) on that RTL, the same die as on commit 6730a9c. The die and the core are fixed settings of the floorplan stage (``DIE_AREA`` and ``CORE_AREA`` in ``flow/variants/standard.mk``), and the floorplan script stops when the starting utilization on them is over 50%, with every flop counted as its scan twin and the taps as placed. The floorplan check fails when the floorplan or the placed layout has another die, or when that utilization is over 50%. The figures in this section come from the placed run of commit 6730a9c at 4 lanes.

The die was sized in steps of 15 sites by 2 rows (0.81 x 0.54 um), the smallest step that keeps 3:2 on whole sites and rows. The core lies 1.08 um (20 sites, 4 rows) inside the die on every side, so its own ratio is 1.505:1. The outline was chosen as the smallest step at which the starting area A is at most 50% of the core and the bus channel is at least 20 um high, with

  A = 1.12 x scan cells + taps + macros.

The factor 1.12 makes room for the buffers and resizing of placement and repair, measured as 11% of the scan netlist's area on the first placed run. The taps were estimated from the row count while the step was chosen.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - 4 lanes, commit 6730a9c
   * - scan cells (10,572 flops counted as their scan twins)
     - 6,710.2 um2, or 7,515.4 um2 with 12% growth
   * - taps (8,809 placed)
     - 256.9 um2
   * - macros, 4 x (33.25 x 84 + 2 x 16.72 x 84)
     - 22,407.8 um2
   * - die
     - 304.56 x 203.04 um (376 steps)
   * - core
     - 302.40 x 200.88 um, 744 rows
   * - starting utilization with growth
     - 49.68%
   * - utilization after placement
     - 49.58%

One step smaller gives 50.06% by the tap estimate. Utilization rises with the clock tree and repair after the outline is fixed.

The macros are arranged from the data flow.

* Banks 0 and 2 stand at the west, banks 1 and 3 at the east. Banks 0 and 1 sit on the south edge of the core, 2 and 3 on the north edge.
* A bank's three macros stand side by side and upright, each with its pin edge facing the centre of the die. The kit places the pins on the west edge, so the macros of the west banks are mirrored (MY) and those of the east banks are unrotated (R0).
* Seen from the centre, a bank has its config macro first, then status, then state. The config macro carries the widest read bus (256 bits) and so gets the shortest run to the lanes.
* A 9 um channel lies in front of each pin edge and holds the capture registers, the BIST multiplexers and, for a state macro, the write buffer. A placement region in each channel keeps the capture registers of its macro there, and every one of them lies within 9 um of its pin edge.
* The rows are cut 1 um around each macro.
* The centre column holds, from south to north, ingest, the config engine and BIST, then the pass engine and the lanes, then the crossbar and the egress queues.
* The bus runs west to east in the channel between the north and south bank rows. A placement region holds stage 1 in the west part of that channel and another holds stage 2 in the east part. The bus uses M4 and M6 in the channel and M6 over the macros. Table and crossbar traffic crosses it north-south on M5 and M7.
* Signals are routed on M2 to M7, and M1 is left to the cell pins and rails. M8 and M9 carry power only. The grid is not thinned for routing.

.. list-table:: Macro positions at 4 lanes (lower-left corners, um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - bank
     - state
     - status
     - config
   * - 0
     - 1.080, 2.160
     - 26.838, 2.160
     - 52.596, 2.160
   * - 1
     - 286.740, 2.160
     - 260.982, 2.160
     - 218.700, 2.160
   * - 2
     - 1.080, 116.640
     - 26.838, 116.640
     - 52.596, 116.640
   * - 3
     - 286.740, 116.640
     - 260.982, 116.640
     - 218.700, 116.640

A bank is 33.25 + 2 x 16.72 = 66.69 um wide, and with three channels of 9 um and the snap to the site grid it takes 93.77 um. The centre column between the channels of the two config macros is therefore 114.85 um wide (x from 94.85 to 209.70 um). Each bank row is moved by whole rows until the macro pins lie on the M4 tracks, the south row up by 4 rows and the north row down, which leaves a bus channel of 30.48 um (y from 86.16 to 116.64 um). That channel has 635 M4 tracks (48 nm pitch) and 476 M6 tracks (64 nm pitch), so the 512 bus wires need 46% of its horizontal tracks before the straps.

A channel is sized by its wires rather than its cells. The 256 capture flops of a config macro (0.3645 um2 each) and the BIST multiplexers on its 266 inputs (about 0.13 um2 each) take about 128 um2, or 17% of a 9 x 84 um channel. A state channel with its write buffer takes about 133 um2. The rows in the channels are shorter than 14 um, and the stock tap insertion can skip such rows beside macros, so the floorplan script gives every row piece without a tap one at its left end.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - edge
     - pins
     - layers
     - placement
   * - north
     - ``eg_valid``, ``eg_data``, ``eg_ready`` (544)
     - M5
     - fixed in port order from west to east over the centre column, each port's valid, 32 data bits and ready together, on average 0.211 um apart on the M5 tracks
   * - west
     - ``fab_in_data`` (512)
     - M4, M6
     - within 30 um of the bus channel (y from 55.08 to 147.72 um)
   * - east
     - ``fab_out_data`` (512)
     - M4, M6
     - within 30 um of the bus channel (y from 55.08 to 147.72 um)
   * - south
     - all other pins (303)
     - M5, M7
     - anywhere on the edge, 2 um from the corners

The bus pins stay near the channel so that the bus crosses the macros on M6 only for a short way. Spreading the egress pins over the whole centre column keeps the crossbar and the queues from crowding toward one spot of the north edge. Release 1.0 placed the pins by these rules. From release 1.1 on, the floorplan places every pin with the layer and shape that it had in release 1.0, from ``flow/variants/standard_pins.tsv``, which ``scripts/pin_positions.py`` wrote from that floorplan, so that a changed netlist cannot move a pin. Their positions are listed in *socotra-sncp pins*.

Power grid
----------

The supply enters only at the package bumps. They form a 50 um checkerboard anchored at the lower-left corner of the die. Square (i, j) covers x from 50i to 50i+50 and y from 50j to 50j+50 um, and its bump is at the centre. The bump is VDD where i + j is even and VSS where it is odd. A bump feeds the block only if its centre lies on the die, which gives 6 columns by 4 rows of bumps at 4 lanes, 12 for each net.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - layer
     - direction
     - width and pitch (um)
     - purpose
   * - M1, M2
     - east-west
     - 0.018, on every row
     - rails of the standard cells
   * - M5
     - north-south
     - 0.12, pitch 5.4
     - straps over the cells, and over the macros down to their M4 supply pins
   * - M6
     - east-west
     - 0.288, pitch 5.4
     - straps over the cells
   * - M7
     - north-south
     - 0.544, pitch 10.8
     - straps
   * - M8
     - east-west
     - 1.6, pitch 10
     - mesh
   * - M9
     - north-south
     - 1.6, one VDD strap 4 um west and one VSS strap 4 um east of each bump column
     - mesh under the bumps

Every bump therefore has an M9 strap of its own net beneath it. The via arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um, because the default pitch breaks the kit's via spacing rules. The sign-off configuration feeds each bump at three points on the M9 strap of its net under the bump's 16 um pad (at the bump's y and 6 um to either side), never over all straps at once. These 72 points are written by the power grid stage, and CI compares them with the committed list.

Power and IR drop
-----------------

Peak power is a fiber-cut mass switch: every group reselects in one pass, all 16 egress ports stream, ingest runs at one beat a cycle, and the bus carries random data, with both clocks at speed. The workload run of the testbench produces this case. Power is taken only from the pass's first table read to its last egress transfer, and ingest and the bus run at full rate throughout that window. The testbench prints its limits as FIGURE ``power_from_ns`` and FIGURE ``power_to_ns``. The selector is idle for about a fifth of a frame at 4 lanes, and an average over the whole frame would understate the peak.

The static drop limit is 3% of the supply at 1.25 times peak power. Static drop is linear in current, so the limit at the workload power is 3% / 1.25 = 2.4% for each rail, or 16.8 mV at the typical 0.7 V.

Each 256x256 macro counts 3.0 mW and each 256x128 1.8 mW at full access, so the macros take 4 x 3.0 + 8 x 1.8 = 26.4 mW. The kit's placeholder Liberty already gives each macro about 3.08 mW of clock and leakage power at 912 ps (1.345 pJ on each rising and each falling clock edge, plus 128.9 uW), which sign-off would add to the figures above. The sign-off configuration therefore names run-time copies of the kit Liberty files, made by a committed script, with internal and leakage power set to zero and the timing tables unchanged. The macro figures are estimates, and so is every drop figure that rests on them. The logic power and the drop are to be measured on the routed database.

Port budgets
------------

Port budgets count from the mean clock arrival. The time left inside the block is the period less the external delay and the 30 ps setup uncertainty. Every cell and net delay inside is derated by 5%, so the path delay before derating must stay within that time divided by 1.05. The faster grade leaves each ``core_clk`` port 46 to 67 ps less than the standard grade.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 24

   * - ports
     - standard: external delay
     - inside
     - after derate
     - 1,250 MHz: external delay
     - inside
     - after derate
     - path
   * - ``status_*``
     - 450
     - 432
     - 411
     - 395
     - 375
     - 357
     - south pins to ingest registers, ``status_tready`` out
   * - ``cfg_in_*``, ``cfg_out_*``
     - 400
     - 482
     - 459
     - 350
     - 420
     - 400
     - south pins to the config engine
   * - ``frame_pulse``
     - 400
     - 482
     - 459
     - 350
     - 420
     - 400
     - south pin to the pulse register and the ``status_tready`` flip-flop
   * - ``eg_*``
     - 360
     - 522
     - 497
     - 315
     - 455
     - 433
     - queue registers to the north pins, ``eg_ready`` in
   * - ``fab_in_data``, ``fab_out_data``
     - 500
     - 470
     - 448
     - 500
     - 470
     - 448
     - west pins to stage 1, stage 2 to the east pins (``fab_clk``, 1,000 ps in both grades)

All figures are in ps. Minimum external delays are 0 ps. The test ports have 40% of the period outside in every mode. Scan chains 0 and 1 and their ports are timed on ``fab_clk``, the others on ``core_clk``.

Bank read and bus paths
-----------------------

The macro model's access of 218 ps is typical only, so it carries a 10% derate, 240 ps in all. The capture register sits within 20 um of its macro pin with no logic between, so the read stage costs about 240 ps of access, a few ps of wire and about 30 ps of setup (slow-corner scan flop of the kit), plus the 30 ps uncertainty. That leaves more than 550 ps of the 912 ps cycle, and more than 430 ps of the 800 ps cycle. The short wire also keeps the macro output slew near the low end of its table (9 ps), and the aligner and lanes then start from a register with a whole cycle for the run of up to about 130 um to the centre column.

A bus stage crosses the die from stage 1 at the west end to stage 2 at the east end, about 300 um. With about 70 ps from clock to output and 30 ps of setup for the slow-corner scan flop and 30 ps of uncertainty, 870 ps remain, or 829 ps after the derate. The buffered route may take up to about 2.8 ps a um. The routed figure is to be measured. The bus stages belong to the fabric, so this path can take no further pipeline stage.

Cells
-----

Synthesis and repair may use LVT and SLVT cells of the kit. SLVT is limited to 28% of the instances by the chip's leakage budget. The following cells are barred:

* flip-flops without a scan twin, and in synthesis the scan flops themselves, which are swapped in after the floorplan,
* latches and the weakest drive strengths, except the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which only hold repair places,
* every RVT cell, except the RVT clock gates (``ICGx1``, which ``sncp_clock_gate`` instantiates, and ``ICGx4``, which synthesis infers),
* the LVT clock gates.

Layout may size the rising-edge scan flops from x1 to x3. Before the repair after placement, every flop whose output slew at SS is over 200 ps is sized up, because repair would buffer its net and leave the weak flop. Spare cells for metal-only changes are placed after the first global placement and are never touched by repair (see the integration notes, section Spare cells).

Scan
----

Every flip-flop is a scan flop. After the floorplan each flop is replaced by its scan twin in place, and the 16 chains are stitched by location after a first global placement. Once the clock tree is built, each chain is stitched again with the same flops, leaf by leaf from the latest clock arrival to the earliest, so that no hop captures later than it launches and the chains need almost no hold buffers. No chain mixes clocks. Chains 0 and 1 hold the 1,024 bus flops on ``fab_clk``, 512 each. Chains 2 to 15 hold the F core flops on ``core_clk``, balanced to ceil(F / 14) each. A scan load therefore takes max(512, ceil(F / 14)) shift cycles of 10 ns at 100 MHz. At 4 lanes synthesis gives 10,633 flops, so F = 9,607 and a core chain holds 687 flops. The two flops of the reset synchronizer stay out of the chains. In the routed layout of release 2.0, 10,631 flops are stitched: chains 0 and 1 hold 512 each, chains 2 to 15 hold 686 or 687. An ASAP7 scan flop has only an inverting output, so each flop passes on the inverse of what it holds, and a chain of odd length (chains 6, 11 and 15) returns the pattern inverted. The clock tree stage writes the chain list (chain, position, instance, clock, polarity) to ``build/cts/chains.tsv``, the final stage traces it again in the final netlist, and the scan shift check reads it. ``doc/scan_chains.rst`` gives each chain's ports, clock, length and end flops.

Scan test
---------

The block is tested for stuck-at faults through its 16 chains at 100 MHz, with ``test_mode`` held at 1 for the whole test. A pattern loads the chains with ``scan_en`` at 1 (687 shift cycles), sets the inputs and strobes the outputs with ``scan_en`` at 0, pulses both clocks once or several times at 10 ns, and is unloaded while the next pattern loads. With ``test_mode`` at 1 the reset synchronizer is bypassed, so ``core_rst_n`` is an ordinary input of a pattern. No path crosses between the two clocks, so both pulse together. The ``shift`` mode times this capture (see `Clocks, resets and modes`_).

The fault list holds every pin of every cell of the final netlist, stuck at 0 and at 1, the 12 macros and the spare cells included (394,870 faults). Faults with the same faulty function at a cell, and the output and input of a net with one reader, are collapsed into 248,272 classes. Each fault ends in one class:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - class
     - meaning
   * - DT
     - detected by a capture pattern, in fault simulation
   * - DI
     - detected by the chain test, in fault simulation of its shifts (scan inputs, scan enables, scan path and clock tree)
   * - TI
     - on a net that a tie cell drives (the spare cells' inputs and the constants of the logic)
   * - UU
     - with no path to an output, a register, a clock gate or a macro (the spare cells' outputs)
   * - RE
     - redundant: the search found no test with ``test_mode``, the macros' read data and the registers outside the chains set free, and an SMT solver (Z3) proves that no input makes the faulty netlist differ at an observed point. A fault that ``scan_en`` reaches is never RE, because the proof holds ``scan_en`` at 0.
   * - AU
     - untestable under the test's constraints, with the cause: ``test_mode`` held at 1, ``scan_en`` held at 0 in capture, a macro, or a register outside the chains
   * - ND
     - not detected, aborted searches included

Test coverage is (DT + DI) / (all - TI - UU - RE), and fault coverage is (DT + DI) / all. AU and ND count against both. A search that reaches its backtrack limit or a proof that does not finish makes a fault ND, never RE. The goal is a test coverage of at least 98%.

The patterns come from the project's own generator in ``dft/``, because the installable open generator did not finish a block of 2,700 cells in four minutes. The generator reads the final netlist without fill and tap cells, the cell functions from the kit's Liberty, and the chains that it traces in the netlist from each ``scan_in`` to its ``scan_out``. Every ASAP7 scan flop passes on its inverted output, so the bit that a flop holds is the scan-in bit inverted once for each flop and inverter before it, and each flop carries its own polarity. The generator runs on 8 threads and seed 1, so a run repeats exactly.

It models a capture as the tester applies it. Before every pulse each clock gate's enable (``ENA`` or ``SE``) is computed from the current state, the loaded state for the first pulse, and a flop behind a closed gate keeps its value. An unknown enable makes the flops behind it unknown unless their data equals their state. The two registers of the reset synchronizer and the macros' read data are unknown in a single capture, and the macros' inputs are not observed. With several pulses each macro behaves as the project's model of it: a write when its chip enable and write enable are 1, the read data registered at the edge when its chip enable is 1 (the old word on a write), unknown after an edge with the chip enable at 0, and every word unknown at the start of a pattern.

The test runs in five steps:

1. Chain test. Three loads shift through every chain: 0011 with a phase of its own on each chain, a pseudo-random word on each chain, and 0011 again, which unloads the second. The chains must not shift the same bits side by side, or a flop that loads its data input from a neighbour on another chain would go unseen. A fault on the shift path, a scan enable or the clock tree is DI when the fault simulation of these shifts shows a 0 or 1 at ``scan_out`` against the opposite value. A flop without a clock, or one that loads its data input because its scan enable is stuck at 0, holds a value of its own, so such a fault is simulated twice, from 0 and from 1, and counts only when both show it.
2. Random single-capture patterns, 64 at a time in parallel, while a block of 64 detects more than 64 new faults.
3. A deterministic search (PODEM) for each fault left, with 200 backtracks and then 4,000 for the aborted ones. The tests found are merged into as few patterns as they allow, the rest filled at random, and every new pattern is simulated against all open faults.
4. The faults that a single capture cannot test are searched again with the constraints set free one at a time, to find their cause (AU) or to confirm a redundancy, which the solver then proves (RE).
5. RAM-sequential patterns reach the paths into and out of the macros, which no test-mode bypass serves (see below).

A test-mode bypass at the capture registers is not taken. About 2,048 multiplexers and their select tree would take the standard grade over its cell and area goals, put logic between a macro pin and its capture register against the bank-read budget, and with ``test_mode`` held at 1 block the macro outputs that they are meant to reach. The macro paths are reached by sequences of pulses instead:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - sequence
     - pulses
     - what happens
   * - write, read, capture
     - 3
     - pulse 1 writes a word at an address, pulse 2 reads it (and sets the capture gate's enable register), pulse 3 loads the capture registers. It tests the read data pins, the capture registers and the write data path that pulse 1 selects.
   * - write, write, read, capture
     - 4
     - two addresses that differ in one bit get different words, then the first is read. It tests that address bit.
   * - write, read with other data, read, capture
     - 4
     - a write is followed by a read whose write port carries other data, then the address is read again. It tests the write enable.
   * - write, idle write, read, capture
     - 4
     - a write is followed by an edge with the chip enable low and the write enable high. It tests the chip enable.

Each sequence is justified backwards: the operations of the last macro pulse are set first, and the register values that they need become objectives at the pulse before, on the registers' next states. The inputs stay constant over all pulses. The 3-pulse sequences are also aimed at single faults: the search for a fault in the write data path carries its difference to a write data pin at pulse 1, with the write and the later read as side objectives.

The patterns are written in STIL (``build/atpg/patterns.stil``), with the chain test first. Every capture pattern is simulated on the final netlist with the flops loaded directly, and the chain test, every multi-pulse pattern and a capture pattern on every chain run serially through the chains. Both simulations must match the generator's expected values, and only the generator's X bits are masked.

At-speed test
-------------

Stuck-at patterns run at 10 ns and do not screen delay defects, so each layout also gets a transition-delay test at its grades' speed. It is made from the layout's final netlist with the same chains, generator and simulator as the stuck-at test, and it changes neither the RTL nor the layouts. The ``atspeed`` mode (see `Clocks, resets and modes`_) times its launch-to-capture interval.

A pattern launches on capture. The chains are loaded at 100 MHz with ``scan_en`` at 1. ``scan_en`` then falls, the inputs take the pattern's values, and one 10 ns cycle passes without a pulse. RAM-sequential patterns may add slow pulses of both clocks at 10 ns. Then both clocks give the launch pulse and the capture pulse, ``core_clk`` at the grade's period (912 ps, or 800 ps for the 1,250 MHz grade) and ``fab_clk`` at 1,000 ps. RAM-sequential patterns may add slow pulses after the capture, and the chains are unloaded. Only the interval from launch to capture is at speed. ``test_mode`` stays at 1 and ``core_rst_n`` at 1 from the end of the load to the unload, the inputs hold their values, and no output is strobed after the launch, because a tester cannot drive or strobe the ports at speed. The chip's clock controller gives the fast pulses. *socotra-sncp integration*, section At-speed test, gives the waveforms.

The fault list has a slow-to-rise and a slow-to-fall fault at every pin of the stuck-at list. A fault is detected when its net holds the initial value (0 for slow-to-rise) before the launch edge, and the net keeping that value from the launch edge through the capture edge changes a flop that is unloaded. Slow pulses after the capture are fault-free, since the defect is a delay. On a clock pin or a clock-tree net a slow-to-rise fault makes the flops below miss the launch and the capture edge, and a slow-to-fall fault makes them miss the capture edge. Faults are collapsed only where equivalence holds for transitions: along a net with one reader and through a buffer or an inverter, not across the inputs of a gate with several.

The classes are the stuck-at test's, with two differences:

* DI is given by the chain test only to faults on pins and nets that serve the scan path alone: the scan inputs, the scan enable and its tree, the SE and SI pins, the clock gates' test enables and the buffers between flops of a chain. The chain test shifts at 10 ns, so a fault on a flop output, a clock pin or a clock-tree net is left to the at-speed patterns.
* RE needs the same proof as for stuck-at, with the protocol's constraints set free: inputs that change, outputs that are observed, ``test_mode``, ``core_rst_n``, the macros' read data and the registers outside the chains. The proof is made for the stuck-at fault of the initial value at the site, since no transition test exists where that one has none. A fault that is untestable only under the protocol, such as a transition that only a held input or ``core_rst_n`` could launch, or one seen only at an output, is AU.

AU is reported by cause: ``held input``, ``reset``, ``output``, ``macro``, ``nonscan`` and ``scan_en``. Test coverage and fault coverage are counted as for stuck-at, and the goal is a test coverage of at least 90% for each layout.

The generator models the capture as for stuck-at. Each clock gate's enable is computed before every pulse from the current state, so a flop behind a gate that closes at the launch launches nothing, and the macros follow the project's model. Two-pulse patterns come first, random and then from a deterministic search in two frames: a search in the capture frame for the stuck-at fault of the initial value, with only the flops observed, and then a justification in the launch frame of the initial value at the site and of the state that the first search needs, with the inputs held. RAM-sequential patterns reach the macro paths at speed:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - sequence
     - what happens
   * - read side
     - slow writes of different words at two addresses and a slow read of the first, then the launch reads the second, so that the read data make a known transition, and the capture pulse loads it through the capture gate
   * - capture registers
     - a slow write and a slow read, so that the launch loads a known word into the capture registers and launches the lanes' paths from them
   * - write side
     - the launch pulse launches toward a macro's address, data, write enable or chip enable, the capture pulse writes, and slow pulses after it read the word back and load it into the capture registers

Don't-care flops are filled at random, as for stuck-at, or (``--fill adjacent``) each with the value that the flop before it in its chain holds, in its own polarity. Every ASAP7 scan flop passes on its inverted output, so along a chain the loaded values then repeat while the scan-in bits alternate. The generator reports the busiest launch-to-capture cycle of both fills for the same care bits.

The launch-to-capture cycle switches far more cells than the workload, because the don't-care bits of a load are filled. The sign-off's power and IR checks take the testbench's workload, and the testbench cannot load the chains, so a project step of its own measures the capture cycle (``make capture-ir``). For each layout and grade it takes the generator's busiest launch-to-capture cycle, annotates that cycle's switching at the grade's period with the macros at their full-access power, and solves the static drop with OpenROAD's grid analysis on the final layout's grid and the sign-off configuration's feed points, in the sign-off's conditions (TT, 0.7 V, its layer resistances). The drop must stay within the same 2.4% on each rail. The step also reports the shift cycle's power.

Every pattern is simulated on the final netlist without delays, with the flops loaded directly, and a sample runs serially through the chains: the chain test, the first pattern, every pattern of more than two pulses and one pattern on each chain. A net forced stuck fails the serial run, a flipped chain fails the direct run, and 50 detected faults are each forced as a delay of one cycle at their pattern's launch and must be caught. Timing at speed rests on the ``atspeed`` mode's static timing. The test time is reported at 100 MHz for the stuck-at and the transition-delay test together.

Compact derivative
------------------

A second chip of the family has a slot of 80% of the standard outline's area for the selector. The compact derivative fills it with the same design: the same RTL at 4 lanes, the same synthesized netlist, constraints, port names, clocks, modes and scan chains, laid out anew and signed off at the standard grade (912 ps) by ``signoff/sncp_compact.toml``. The layout comes from the variant ``compact`` (``flow/variants/compact.mk``), which gives the outline, the macro places, the pins, the bumps and the floorplan settings, and builds in ``build/compact``. Every other script and setting is shared with the standard variant, whose layout is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - standard
     - compact
   * - die, exactly 3:2
     - 304.56 x 203.04 um, 61,837.9 um2
     - 272.16 x 181.44 um (5,040 sites by 672 rows), 49,380.7 um2
   * - core, 1.08 um inside the die
     - 302.40 x 200.88 um
     - 270.00 x 179.28 um, 48,405.6 um2
   * - starting-utilization ceiling
     - 50%
     - 63%
   * - grades
     - 912 and 800 ps
     - 912 ps
   * - bumps
     - 24
     - 20
   * - bus channel
     - 30.48 um, at least 20 um
     - 8.88 um, at least 8.88 um
   * - pin channels
     - 9 um
     - 8 um

The slot fixes the outline, and with it the starting utilization. The same scan cells, taps and macros (about 29,200 um2) take 60.3% of the compact core at the floorplan and 61.4% after placement, before the clock tree, and no exactly 3:2 outline inside the slot comes down to 50%. The derivative's ceiling is therefore 63% at placement before the clock tree, which leaves 1.6 points for a different buffering. The floorplan stage stops above it, and the floorplan check fails above it and reports the routed utilization beside it. The check takes the ceiling from the outline, so the standard outline keeps its 50% and no setting can raise either.

Arrangement
~~~~~~~~~~~

The macros stand upright as in the standard block, mirrored (MY) in the west and unrotated (R0) in the east, with the pin edges facing the centre. A turned macro would put its M4 pins on an edge that runs along M4 and its M4 supply stripes beside the M5 straps that must cross them, and two banks of turned macros stacked in a column need 181.4 um of the 179.28 um core. Each bank row stands on M4 track origins as in the standard: the south row at y 2.16 um, the north row moved down by whole rows from the core's top to y 95.04 um. The gap between the rows is 8.88 um (y from 86.16 to 95.04 um, 25 rows after the 1 um cut around the macros), and it is the variant's bus channel and its minimum.

.. list-table:: Macro positions of the compact derivative (lower-left corners, um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - bank
     - state
     - status
     - config
   * - 0
     - 1.080, 2.160
     - 25.812, 2.160
     - 50.544, 2.160
   * - 1
     - 254.340, 2.160
     - 229.608, 2.160
     - 188.352, 2.160
   * - 2
     - 1.080, 95.040
     - 25.812, 95.040
     - 50.544, 95.040
   * - 3
     - 254.340, 95.040
     - 229.608, 95.040
     - 188.352, 95.040

With 8 um pin channels the centre column is 88.55 um wide (x from 91.80 to 180.35 um), against 114.85 um in the standard block. The bus stage registers stand at the gap's two ends, stage 1 west and stage 2 east of the config channels, and the bus's port cells, the input buffers of ``fab_in_data`` and the inverters that drive ``fab_out_data``, stand in the same placement regions. The legalizer keeps every other cell out of a placement region, and in the first placement it moved those port cells up to 180 um, into the rows above and below the banks and into the centre column.

The arrangement was chosen among three at placement and global route (*Compact derivative floorplan*, runs 75 to 77). The macro order in a bank stays as in the standard, because the config macro with its 256-bit read bus must stand next to the centre column.

.. list-table:: Arrangements at global route (flow figures at SS, 912 ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - 9 um pin channels
     - 8 um pin channels (chosen)
     - 8 um, stage registers within 60 um of the edges
   * - worst setup, all paths
     - +40.3 ps
     - +47.9 ps
     - -60.0 ps
   * - worst bus path
     - +94.2 ps
     - +141.4 ps
     - +113.1 ps
   * - worst path into a bank
     - +74.3 ps (bank 3)
     - +81.9 ps (bank 1)
     - -70.5 ps (bank 1)
   * - die above what detailed routing can fill
     - 19%, at most 142%
     - 17%, at most 144%
     - 21%, at most 152%
   * - overflow
     - 0
     - 0
     - 0
   * - wire length
     - 1,230,438 um
     - 1,229,976 um
     - 1,387,149 um
   * - M6 over the busiest config macro
     - 638 of 1,133 tracks
     - 643 of 1,133
     - 684 of 1,133

The 8 um channels give the centre column 6 um more than 9 um channels, and the narrower capture regions still hold their registers (a config channel's registers and multiplexers take about 128 um2 of 672 um2). Holding the stage registers to the outer 60 um of each gap end lengthened the bus and crowded the bank paths.

Bus over the banks
~~~~~~~~~~~~~~~~~~

The gap holds about 300 horizontal tracks on M4 and M6 after the straps, so at least 215 bus bits cross a bank row on M6, the only horizontal signal layer over a macro. The config macros already carry about 530 wires of the status and state tables on M6. The budget for the bus is at most 300 bus nets over any macro of either bank row, which keeps a config macro below 75% of its 1,133 free M6 tracks. ``scripts/m6_use.py`` counts the nets whose M6 guide crosses the vertical line through each macro's centre, from the global route, and fails above the budget or above the free tracks.

.. list-table:: M6 use over the bank rows at global route (run 78)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - row
     - macro
     - bus nets
     - other nets
     - used of 1,133
     - share
   * - south
     - bank 0 state
     - 97
     - 0
     - 97
     - 8.6%
   * - south
     - bank 0 status
     - 83
     - 281
     - 364
     - 32.1%
   * - south
     - bank 0 config
     - 34
     - 564
     - 598
     - 52.8%
   * - south
     - bank 1 config
     - 72
     - 530
     - 602
     - 53.1%
   * - south
     - bank 1 status
     - 116
     - 257
     - 373
     - 32.9%
   * - south
     - bank 1 state
     - 154
     - 0
     - 154
     - 13.6%
   * - north
     - bank 2 state
     - 87
     - 0
     - 87
     - 7.7%
   * - north
     - bank 2 status
     - 92
     - 265
     - 357
     - 31.5%
   * - north
     - bank 2 config
     - 116
     - 540
     - 656
     - 57.9%
   * - north
     - bank 3 config
     - 95
     - 530
     - 625
     - 55.2%
   * - north
     - bank 3 status
     - 112
     - 261
     - 373
     - 32.9%
   * - north
     - bank 3 state
     - 146
     - 0
     - 146
     - 12.9%

The bus nets include the wires from the ports beside the banks to the stage registers and the buffered wires between the stages.

Pins and bumps
~~~~~~~~~~~~~~

Every pin keeps its edge and its order along the edge. ``scripts/variant_pins.py`` draws the compact table (``flow/variants/compact_pins.tsv``) from the standard one, and the floorplan places every pin from it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - edge
     - pins
     - layers
     - placement
   * - north
     - ``eg_valid``, ``eg_data``, ``eg_ready`` (544)
     - M5
     - in port order over the centre column, x from 95.86 to 176.30 um, on average 0.148 um apart
   * - west
     - ``fab_in_data`` (512)
     - M4, M6
     - in the standard's order from south to north: 90 M4 and 56 M6 pins in the gap, the other 366 on M6 beside the banks, y from 58.88 to 122.30 um
   * - east
     - ``fab_out_data`` (512)
     - M4, M6
     - as on the west edge
   * - south
     - all other pins (303)
     - M5, M7
     - at the standard's offsets from the middle of the centre column, the scan inputs at their share of the die's width

The bus pins take every second track of their layer (0.096 um on M4, 0.128 um on M6) and no M6 track of the supply straps. Their positions are listed in *socotra-sncp compact pins*.

The bumps form the standard's 50 um checkerboard anchored at the die's lower-left corner. The 20 bumps whose centre lies in the core feed the grid, 10 for each net, in 5 columns and 4 rows. The top row, at y 175 um, lies past the last VDD M8 strap (173.9 um), so the power grid stage extends every M9 strap north to the die's edge, and each strap reaches its bump's centre and the feed points 6 um to either side. The feed-point script fails when a point lies past the end of its strap, rather than moving it onto the end. The pads of the top row overhang the die's north edge by 1.56 um. *socotra-sncp compact bumps* lists every bump with its pad and overhang, and ``signoff/sncp_compact.toml`` carries the 60 feed points of its own grid.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - target
     - checked by
   * - setup
     - SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV, 10% derate on the typical-only macro views, at 800 ps and at 912 ps
     - sign-off slack of each grade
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
     - at most 50% of the fixed outline before the clock tree, 63% in the compact derivative's outline
     - project floorplan check
   * - bus over the banks (compact derivative)
     - at most 300 bus nets on M6 over any macro, and no macro's M6 tracks over-used, at global route
     - ``scripts/m6_use.py``
   * - pass
     - at most 1,280 cycles at the peak (FIGURE ``pass_cycles``)
     - testbench goal
   * - update latency
     - at most 9 cycles without contention (FIGURE ``update_latency_cycles``)
     - testbench goal
   * - bus latency
     - two ``fab_clk`` cycles, port to port (FIGURE ``fab_latency_cycles``)
     - testbench goal
   * - IR drop
     - 2.4% per rail in the workload window
     - sign-off IR check
   * - cells
     - about 48,000 placed, set by ``LANES``
     - synthesis and placement reports
   * - power
     - at most 55.9 mW in the workload window at the standard grade, macro figures included
     - sign-off goal ``power_mw``
   * - cell area
     - at most 7,700 um2 of standard cells, spare cells included
     - sign-off goal ``cell_area_um2``
   * - placed cells
     - at most 49,000, spare cells included
     - sign-off goal ``placed_cells``
   * - stuck-at test coverage
     - at least 98% on the final netlist, by the classes of `Scan test`_
     - ``make atpg-coverage`` in ``make signoff``
   * - scan patterns
     - every pattern passes on the final netlist, loaded directly and, for a sample, through the chains
     - ``make patterns-sim`` in ``make signoff``
