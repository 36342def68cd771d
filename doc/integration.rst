socotra-sncp integration
========================

socotra-sncp is one flat hard block of 304.56 x 203.04 um that sits between the framers' status stream, the config channel of the control processor and the 16 connection-memory banks of the switch fabric. The 512-bit fabric bus passes through it from west to east on the fabric clock. The ports, packets and registers are specified in *socotra-sncp interface* and the construction in *socotra-sncp specification*.

This is release 3.0. It holds release 1.2's function (with the freeze and clear-freeze commands and the ``REVISION`` register) in two layouts of one netlist. The standard block, release 2.0's layout, is unchanged: one layout closed at 800 ps serves the standard grade with ``core_clk`` at 912 ps and the 1,250 MHz grade at 800 ps. The compact derivative, ``sncp_compact``, is the same block in the 272.16 x 181.44 um outline of a smaller slot, signed off at the standard grade only, and `Compact derivative`_ gives what differs for it. The figures below are the standard block's, from release 2.0's sign-off run (67 of the run table, tag ``v2.0``), which runs 73 and 81 repeat on the same layout (see `What was checked and what was not`_). The pins stand where release 1.0 placed them.

Placing the block
-----------------

Place the block unrotated (R0) with its lower-left corner on a corner of the package's 50 um bump checkerboard, such that the square to the upper right of that corner holds a VDD bump. The block's power grid is drawn for this position (see `Supply`_). A mirrored or rotated block would put its straps beside the bumps, because 304.56 um is not a multiple of the bump pitch.

Each interface leaves the block on the edge that faces its partner.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - ports
     - pins
     - edge
     - layers
   * - ``eg_valid``, ``eg_data``, ``eg_ready``
     - 544
     - north
     - M5, in port order from west to east with each port's valid, data and ready together
   * - ``fab_out_data``
     - 512
     - east
     - M4 and M6, near the bus channel
   * - ``fab_in_data``
     - 512
     - west
     - M4 and M6, near the bus channel
   * - clocks, reset, ``frame_pulse``, ``status_*``, ``cfg_in_*``, ``cfg_out_*``, test ports
     - 303
     - south
     - M5 and M7

The position, layer and direction of every pin, and the span of each port along its edge, are listed in *socotra-sncp pins*, which ``make pin-table`` generates from the LEF view. The LEF view itself is the exact reference. Positions count from the lower-left corner of the block.

Keep-outs and halos
-------------------

The block uses M1 to M7 for its signals and M8 and M9 for its power grid. The LEF view obstructs only the shapes that are drawn, so a chip router would find free tracks over the block. Cover the whole outline with a routing blockage on M1 to M9 to avoid this, because neither the block's parasitics nor its timing views include wires of the chip over it.

Give the block a placement halo of 1 um on all four sides, the same halo that the block gives its SRAM macros. The block's rows and macros stop 1.08 um inside its outline, so chip cells then stay at least 2 um from the block's cells. Note that the stock tap insertion can leave a row piece shorter than 14 um beside a macro without a tap, so check the chip rows that the halo cuts and give each piece a tap.

Keep the space in front of each pin edge free of other hard blocks. The north edge carries 544 pins on M5 over about 115 um, and the chip must turn them onto its horizontal layers close to the edge.

Clocks
------

Drive ``core_clk`` at the period of the grade that you use, and ``fab_clk`` at 1,000 ps from the fabric.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - grade
     - ``core_clk``
     - ``status_*``
     - ``cfg_in_*``, ``cfg_out_*``, ``frame_pulse``
     - ``eg_*``
     - ``fab_*``
   * - standard
     - 912 ps (1.0965 GHz), 1,280 cycles a frame
     - 450 ps
     - 400 ps
     - 360 ps
     - 500 ps
   * - 1,250 MHz
     - 800 ps (1.25 GHz), about 1,460 cycles a frame
     - 395 ps
     - 350 ps
     - 315 ps
     - 500 ps

The budgets are the external delays that the block allows at each port, as the maximum; the minimum is 0 ps. The test ports have 40% of their clock's period outside in every mode. The two clocks are asynchronous, and no path crosses between them. ``frame_pulse`` comes from the framers, high for one ``core_clk`` cycle at each frame start.

The port budgets of the block count from the mean clock arrival at its registers (*socotra-sncp specification*, section Port budgets). Balance your clock tree so that the chip registers that talk to the block get their edge at the same time as the block's registers. The block's clock pin must then see its edge earlier by the insertion delay below. The figures are the clock latencies of the register clock pins in the final layout, from the clock pin through the block's tree, with the extracted parasitics and without on-chip variation derates.

.. list-table:: Register clock latency (ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``core_clk``, 9,609 registers, min / mean / max
     - ``fab_clk``, 1,024 registers, min / mean / max
     - ``core_clk`` at the 12 SRAM macros, min / mean / max
   * - SS 0.63 V 100 C
     - 305.5 / 338.0 / 363.2
     - 190.7 / 207.7 / 215.8
     - 319.2 / 343.0 / 358.2
   * - TT 0.7 V 25 C
     - 222.8 / 246.9 / 263.7
     - 143.3 / 155.1 / 160.6
     - 231.3 / 248.4 / 258.0
   * - FF 0.77 V 0 C
     - 174.9 / 194.7 / 207.4
     - 116.3 / 125.7 / 129.9
     - 180.5 / 194.0 / 201.0

The tree is the same at both grades.

Supply
------

The supply enters only at the VDD and VSS bumps of the package's 50 um checkerboard. Counted from the block's lower-left corner, square (i, j) covers x from 50i to 50i+50 and y from 50j to 50j+50 um with its bump at the centre, VDD where i + j is even and VSS where it is odd. Six columns and four rows of bump centres fall on the block, which takes 24 bumps, 12 for each net.

The bumps land on the block's M9 straps, which the LEF view carries as part of its VDD and VSS pins. Each strap is 1.6 um wide and runs north-south under one bump column.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - net
     - strap centres (x, um)
     - y extent (um)
   * - VDD
     - 21, 71, 121, 171, 221, 271, 4 um west of each bump column
     - 2.28 to 193.88
   * - VSS
     - 29, 79, 129, 179, 229, 279, 4 um east of each bump column
     - 7.28 to 198.88

Both straps of a column lie under the bump's 16 um pad. Below them an M8 mesh of 1.6 um straps at a pitch of 10 um spreads the current. Do not add chip straps over the block.

At the peak workload, a fiber-cut mass switch with all ports streaming, the block takes 53.9 mW at the standard grade and 56.5 mW at 1,250 MHz, of which the 12 SRAM macros take 26.8 mW. Its worst static IR drop is 10.83 mV (1.55%) at the standard grade and 11.17 mV (1.60%) at 1,250 MHz, with each bump held ideal at three points on its strap. The block's limit over this window is 2.4% (16.8 mV at 0.7 V), which the specification derives from 3% per rail at 1.25 times the peak, so the bumps and the package can take the remaining 5.6 mV or more, because the drops add. These figures are estimates, since the macro power is taken from the specification's figures and not from the memories' own views.

Timing modes
------------

The block is timed in four modes, each with an SDC view.

.. list-table::
   :header-rows: 1
   :widths: 12 20 36 32

   * - mode
     - clocks
     - held constant
     - purpose
   * - ``func``
     - both at speed
     - ``scan_en`` 0, ``test_mode`` 0
     - normal operation. The BIST select of the macro inputs is timed both ways, so this mode also covers the macro paths of memory BIST.
   * - ``bist``
     - both at speed
     - ``scan_en`` 0, ``test_mode`` 0, the macro inputs on the BIST side
     - memory BIST at speed
   * - ``atspeed``
     - both at speed
     - ``test_mode`` 1, ``scan_en`` 0, ``core_rst_n`` 1
     - the launch-to-capture interval of the transition-delay test, with the functional port budgets. Its paths are the functional mode's without the reset paths.
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``test_mode`` 1. ``scan_en`` is left free.
     - scan shift and capture. Both sides of every scan multiplexer and the ``scan_en`` tree are timed at the shift clock.

Timing models
-------------

The Liberty views model the block in ``func`` mode at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C, one corner each, for each grade. ``sncp_SS.lib``, ``sncp_TT.lib`` and ``sncp_FF.lib`` serve the standard grade, and ``sncp_1250_SS.lib``, ``sncp_1250_TT.lib`` and ``sncp_1250_FF.lib`` the 1,250 MHz grade. Each was written in a session of its own, with the grade's constraints and one corner loaded. All 1,871 pins are in each model.

* Each input has a setup and a hold arc to its clock, and each output a clock-to-output arc from its clock. The arcs are measured from the block's clock pin, so they include the insertion delay. The clock pins also carry the minimum and maximum clock tree paths, which give your clock tree tool the insertion delay.
* The arcs hold the part of each port path inside the block. The rest of the period is left to the chip. A chip path meets the block's budget when its part outside stays within the external delay that *socotra-sncp specification*, section Port budgets, gives for that port, counted from a chip register that is balanced to the block as described under `Clocks`_.
* The bus pipeline appears only as its two register stages. ``fab_in_data`` has setup and hold arcs to ``fab_clk``, and ``fab_out_data`` has clock-to-output arcs from ``fab_clk``. There is no arc from ``fab_in_data`` to ``fab_out_data``, so the model shows no latency. Count the two ``fab_clk`` cycles in the fabric's schedule.
* ``scan_en`` and ``test_mode`` have no arcs, because ``func`` mode holds them at 0. ``scan_in`` and ``scan_out`` keep their arcs, with 40% of the period left outside as in the other modes.

The model does not carry the block's timing exceptions. Add these at the chip level:

1. Both clocks, ``core_clk`` at the grade's period and ``fab_clk`` at 1,000 ps, asynchronous to each other, with propagated latency at the block's clock pins.
2. ``core_rst_n`` as an asynchronous input. The model gives it ordinary setup and hold arcs to ``core_clk``, because the block's bound on this path (one core period to the first stage of the reset synchronizer, no hold check) refers to an internal pin. Bound the chip's path to the pin and drop its hold check.
3. ``scan_en`` and ``test_mode`` held at 0 for functional timing. Time scan shift and capture with the ``shift`` SDC on the netlist and the SPEF, not with the model.
4. The chip's uncertainty and derates for its part of each path.

Hand-off views
--------------

``make layout`` builds the views from a clean checkout. The GDS is written to ``build/final/`` and the other views to ``build/views/``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``sncp.gds``
     - the routed layout merged with the standard-cell layouts. The cells ``fakeram7_256x256`` and ``fakeram_256x128`` stay empty, as the kit provides no layout for them. Replace them with the real memories' layouts before chip DRC and LVS.
   * - ``sncp.lef``
     - the abstract: outline, signal pins, the VDD and VSS pins with their M9 straps, and the drawn shapes on M1 to M9 as obstructions
   * - ``sncp_SS.lib``, ``sncp_TT.lib``, ``sncp_FF.lib``
     - the timing models of the standard grade, one for each corner
   * - ``sncp_1250_SS.lib``, ``sncp_1250_TT.lib``, ``sncp_1250_FF.lib``
     - the timing models of the 1,250 MHz grade, one for each corner
   * - ``sncp.v``
     - the scan-inserted netlist with its 16 chains, without fill and tap cells
   * - ``sncp_SS.spef``, ``sncp_TT.spef``, ``sncp_FF.spef``
     - the extracted parasitics of each corner. The kit has one set of extraction rules, so the three files are nearly the same, and the corners differ in their cells.
   * - ``sncp_func.sdc``, ``sncp_bist.sdc``, ``sncp_shift.sdc``
     - the constraints of each mode at the standard grade, written from the final database as plain commands.
   * - ``sncp_1250_func.sdc``, ``sncp_1250_bist.sdc``, ``sncp_1250_shift.sdc``
     - the same at the 1,250 MHz grade. The two ``shift`` files differ only in name, because scan shift runs at 10 ns in both grades. Each file stands alone and reads no other file. The port delays refer to the clock pin of one register that stands for the mean clock arrival, so these files apply to the netlist, not to the Liberty models.

``make views-check`` reads each view back, the Liberty, LEF, netlist, SPEF and SDC views in the timer on the linked netlist and the GDS in the layout viewer, and writes one result line for each view to ``build/views/readback.log``. It fails if any view does not read.

Reset
-----

1. Start ``core_clk`` and hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles. The pin is synchronized inside, so you can drive it from any clock or none.
2. Expect transfers to complete for up to 5 edges after the fall. From edge 6 after the fall until edge 3 after the rise, ``status_tready``, ``cfg_in_tready``, ``cfg_out_tvalid`` and ``eg_valid`` are low.
3. Release ``core_rst_n``. From edge 6 after the rise the status and config inputs take beats again. Both drop what they receive up to and including the first ``tlast``, so a stream that was cut by the reset realigns by itself.

``fab_clk`` needs no reset. The bus output is undefined for the first two ``fab_clk`` cycles and then follows the input two cycles later, also through a core reset. The status source must absorb ``status_tready`` low for a few cycles after each frame pulse that starts a pass (longer when a config access delays the pass) and for the whole of a memory BIST run. The full port behaviour is given in *socotra-sncp interface*, section Reset.

Software bring-up
-----------------

After power-up, after memory BIST, or whenever you are unsure of the tables, bring the block up in this order.

1. Read ``ID``. It returns 0x534E43 in bits 31 to 8 and the lane count (4) in bits 7 to 0. Read ``REVISION`` (0x0B). It returns 1 in bits 31 to 24 on a part with freeze and clear freeze (release 1.2 and later) and 0 on a release 1.1 part.
2. Write all 1,024 config words, and the state words as zero, with TABLE_WRITE packets. Write ``snc_type`` 0 for every group that is not provisioned. After BIST write the status words as well, or wait one frame of status.
3. Write ``TICK_PERIOD`` with the frames in a tick.
4. Set ``CONTROL.pass_enable``.
5. Write 1 to ``CONTROL.refresh``.
6. Wait until ``STATUS`` shows no refresh pending, then until ``PASS_COUNT`` has advanced once more, and read ``MARKED``. Repeat after each further pass until ``MARKED`` reads 0. The connection memories then hold the leg that the state table records for every provisioned group.

After a core reset the tables keep their words, but updates that were queued are lost while the state table already records their legs. Passes are disabled and ``TICK_PERIOD`` is back at 1, so repeat steps 3 to 6.

Freezing a group
----------------

Give freeze (command 6) and clear freeze (command 7) with EXT_COMMAND like the other commands, and wait for ``PASS_COUNT`` to advance before the next command to the same group. A frozen group keeps the leg that its connection memory holds, whatever its conditions do, and rejects every command but clear freeze. Its state word reads held code 7, with no signal request and no hold-off or WTR count. A command that the group held before the freeze is forgotten, so give it again after the clear if you still want it. At the clear the group is evaluated from its present conditions, and a defect present then starts its hold-off anew. Check ``REVISION`` before you use the commands, because a release 1.1 part takes both as no command.

Memory BIST
-----------

Memory BIST runs March C- on all 12 macros at once at core speed and takes 2,569 ``core_clk`` cycles from the last beat of the start request until ``status_tready`` rises again.

1. Clear ``CONTROL.pass_enable`` and wait until ``STATUS.idle`` reads 1. A pass that is running completes first.
2. Write 1 to ``BIST_CONTROL``. If the response carries result 1, the start was refused (``BIST_STATUS[2]`` is set). Wait for ``STATUS.idle`` again and retry.
3. Poll ``BIST_STATUS`` until ``done`` (bit 1) is set.
4. Read the fail flags in bits 27 to 16. Bank b's config macro is bit 16+3b, its status macro bit 17+3b and its state macro bit 18+3b. A set flag names a macro that returned a wrong word.
5. Bring the block up again from step 2 of `Software bring-up`_, because the tables are undefined after BIST.

While BIST runs, ``status_tready`` is low, table packets are refused and register packets are served. Updates already queued keep draining to the egress ports.

Scan
----

The block has full scan with 16 chains. Chains 0 and 1 hold the 1,024 bus flops and shift on ``fab_clk``. Chains 2 to 15 hold the core flops and shift on ``core_clk``. The two flops of the reset synchronizer are not on a chain. The ports, clock, length, first and last flop and output polarity of each chain are listed in *socotra-sncp scan chains*, which ``make chain-table`` generates from the chain list of the final layout.

1. Hold ``test_mode`` high for the whole test. It bypasses the reset synchronizer, so ``core_rst_n`` drives the internal reset directly.
2. Run both clocks at 100 MHz (10 ns) while you shift.
3. Set ``scan_en`` high. Every clock gate opens, the 35 of the RTL and the 223 that synthesis infers, and the chip enables of the macros are held off, so shifting does not write a table.
4. Shift for as many cycles as the longest chain has flops (687). Give a shorter chain its pattern late, so that all chains finish together.
5. Expect the complement of the shifted bits on a chain whose polarity is inverted (chains 6, 11 and 15 in release 2.0), because every scan flop passes its state on from its inverting output.
6. To capture, set ``scan_en`` low with ``test_mode`` still high, and pulse both clocks together at 10 ns, once or several times. ``core_rst_n`` is then an ordinary input of the pattern.

Every port has 40% of the 10 ns period outside the block in shift and capture. In normal operation tie ``scan_en``, ``test_mode`` and ``scan_in`` low.

Capture is timed in the ``shift`` mode, which leaves ``scan_en`` free and so times both sides of every scan multiplexer at 10 ns. The functional paths of a capture are timed there and, at speed, in ``func``. Two groups of paths are timed in ``shift`` alone. ``make capture-timing`` reports them from the final layout at SS and FF and fails if any endpoint of either group has no timed path. On release 2.0's layout (run 68) every endpoint is timed, with these worst slacks:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - paths
     - endpoints
     - setup
     - hold
   * - ``scan_en`` to the SE pins of the scan flops and clock gates, the chip enables of the macros and the write enables of the status macros
     - 10,925
     - +4,162.0 ps at SS
     - +36.4 ps at FF
   * - ``core_rst_n`` through the bypass to the 976 registers that it resets and the 12 macro chip enables
     - 988
     - +5,264.5 ps at SS
     - +61.6 ps at FF

Manufacturing test
------------------

The block comes with a stuck-at scan test of its final layout. ``make atpg`` writes it to ``build/atpg/`` from the final netlist:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``patterns.stil``
     - the patterns in STIL 1.0: the chain test first, then the capture patterns
   * - ``chains.tsv``
     - the chain list traced in the final netlist, with each flop's polarity
   * - ``faults.tsv``
     - every fault (every pin of every cell, stuck at 0 and 1) with its class, its unit and the first pattern that detects it
   * - ``coverage.rpt``
     - the counts by class and unit, the test and fault coverage, the untested faults by cause, the pattern count and the test time

Apply the patterns with these values:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - signal
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``core_rst_n``
     - 1
     - the pattern's value
   * - ``core_clk``, ``fab_clk``
     - together, 100 MHz, rising at 5 ns of each 10 ns cycle
     - together, 1 to 5 pulses of the same waveform
   * - other inputs
     - 0
     - the pattern's values, held over all pulses
   * - ``scan_in``
     - one bit a cycle per chain
     - the pattern's values
   * - outputs
     - ``scan_out`` strobed at 4 ns of each cycle, before the edge
     - strobed at 4 ns of the one cycle before the first pulse

A pattern takes 689 cycles plus its pulses. The load is one cycle that sets the shift values and 687 shift cycles, and a shorter chain gets its bits late, so that all chains finish together. The capture is one cycle that applies the inputs and strobes the outputs without a clock, then the pulses. The unload of each pattern overlaps the load of the next. Memory contents and the macros' read data are never relied on across patterns, because they are unknown after a shift.

The chains are listed in *socotra-sncp scan chains* and, flop by flop, in ``chains.tsv``. No chain holds an inverter, so the flop at position p (0 next to ``scan_in``) holds the scan-in bit inverted p times. A chain of odd length returns the shifted bits inverted (``ScanInversion`` 1 in the STIL file):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1
     - ``fab_clk``
     - 512
     - true
   * - 2 to 5, 7 to 10, 12 to 14
     - ``core_clk``
     - 686
     - true
   * - 6, 11, 15
     - ``core_clk``
     - 687
     - inverted

On release 2.1's layout (run 72) the test holds 3 chain test loads and 6,344 capture patterns: 6,024 with one pulse, 263 with three and 57 with four. It reaches a stuck-at test coverage of 98.15% and a fault coverage of 92.85%. The generator masks 1,052 expected bits of a pattern on average and 2,560 at most. At 100 MHz the test takes 4,380,809 cycles, 43.8 ms. *socotra-sncp specification*, section Scan test, gives the fault classes and the method.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - class
     - faults
     - what they are
   * - DT
     - 288,952
     - detected by a capture pattern
   * - DI
     - 77,679
     - detected by the chain test
   * - TI
     - 2,636
     - on nets of tie cells, mostly the spare cells' inputs
   * - UU
     - 992
     - on outputs that drive nothing, mostly the spare cells'
   * - RE
     - 17,712
     - redundant, each proven by the solver. Most are pins that synthesis joined to one net (an ``AO32`` with ``B1`` and ``B2`` on one net, for example), whose faults change nothing.
   * - AU
     - 5,779
     - untestable under the test's constraints: 5,695 behind a macro, 67 behind ``scan_en`` held at 0 in capture, 17 behind the reset synchronizer
   * - ND
     - 1,120
     - not detected: 932 faults that stop a scan enable (stuck at 0) and that the chain test does not reveal, and 188 whose search aborted

``make patterns-sim`` runs the patterns on the final netlist in the simulator, without cell delays. For the direct load it reads a copy of the netlist in which each scan flop's SI pin comes through a multiplexer that the testbench drives for the one loading edge, and for the serial run the netlist as it is. With the flops loaded directly, all 6,344 capture patterns pass (67,898,948 expected bits compared, 6,674,772 masked). Shifted through the chains, the 3 chain test loads, the 320 multi-pulse patterns and the first single-pulse pattern pass (224,939 cycles). Each of 50 faults drawn from the detected ones, forced in the simulator, makes the patterns fail. A net forced stuck makes the serial run fail, and one chain's polarity flipped in a copy of the chain list makes the direct run fail.

The largest untested group is the write path into the macros: the write data and address logic of the status and state macros that no justified sequence of three or four pulses reaches, the capture registers' scan enables stuck at 0 (in shift they load the macro's read data, which the test never knows), and the macros' chip-enable, write-enable and clock pins stuck at 0, which leave a word unknown rather than wrong. The test covers neither transition nor at-speed faults, IDDQ or the macros' own cells. The memory BIST tests the macros' arrays with March C- (see `Memory BIST`_).

At-speed test
~~~~~~~~~~~~~

A transition-delay test comes with each layout beside the stuck-at test. ``make atpg-transition`` writes it to ``build/atpg_transition/`` with the same kinds of files, one STIL file a grade: ``patterns_sncp.stil`` (``core_clk`` 912 ps) and ``patterns_sncp_1250.stil`` (800 ps) for the standard layout, ``patterns_sncp_compact.stil`` (912 ps) for the compact one. The patterns of a layout are the same at both grades, only the pulse spacing differs. The faults are a slow-to-rise and a slow-to-fall fault at every pin, and a pattern launches a transition at one clock edge and captures it at the next (launch on capture). The tester loads and unloads the chains at 100 MHz as for the stuck-at test. The two fast pulses come from the chip's clock controller, which must produce this sequence after each load:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - step
     - what the chip applies
   * - slow gap
     - ``scan_en`` falls at the start of a 10 ns cycle without a clock pulse, and the inputs take the pattern's values
   * - slow pulses before
     - in RAM-sequential patterns, one or more pulses of both clocks at 10 ns, which set the macros up (writes and a read)
   * - launch
     - one pulse of both clocks late in a 10 ns cycle: ``fab_clk`` rises at 9 ns, ``core_clk`` at 10 ns less the grade's period (9.088 ns at 912 ps, 9.2 ns at 800 ps)
   * - capture
     - one pulse of both clocks at the start of the next cycle, so that each clock's two rising edges lie exactly its period apart: ``core_clk`` 912 or 800 ps, ``fab_clk`` 1,000 ps
   * - slow pulses after
     - in RAM-sequential patterns, pulses at 10 ns that read back what the capture pulse wrote and load it into the capture registers
   * - unload
     - ``scan_en`` rises, and the chains shift out while the next pattern shifts in

``test_mode`` stays at 1 and ``core_rst_n`` at 1 (inactive) from the end of the load to the unload. Every other input holds the pattern's value over all pulses, and no output is strobed after the launch, because the tester cannot drive or strobe the block's ports at speed. ``scan_en`` never switches between the two fast pulses, so its own paths keep their 10 ns timing in the ``shift`` mode. The ``atspeed`` SDC view times the launch-to-capture interval at each grade, with the functional port budgets.

Faults that only a transition at a port, a strobe at a port or a change of ``core_rst_n`` between the fast pulses could reveal are AU in the coverage report (causes ``held input``, ``output`` and ``reset``). They are the input buffers of ``fab_in_data`` and the other inputs, the output cones of ``eg_data``, ``eg_valid``, ``fab_out_data``, ``cfg_out_*`` and ``status_tready``, and the reset paths of the core registers. Only the chip's own at-speed patterns reach them, through the neighbouring logic that drives and samples those ports at speed, so include the block's ports in the chip's own transition test.

Spare cells
-----------

The block holds 490 spare cells for metal-only ECOs, in 35 groups. Each group contains two INVx1, one INVx2, one BUFx2, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and AO22x1, and one SDFHx1 scan flop, all LVT. The kit has no multiplexer cell, so build a 2:1 multiplexer from the AO22x1 and one of the inverters for the inverted select. One group stands 10 um from the register centre of each lane, two beside that of the crossbar and one beside that of the config engine, and the other 28 lie on a grid of about 27 um over the free core between the macros. *socotra-sncp spare cells*, which ``make spare-table`` generates from the final DEF, lists every spare with its cell, position and group. The spares and their tie cells take 58.7 um2, 0.1% of the core.

Every spare input is tied low by a tie cell of its group, and every output is open. Each flop has a tie cell of its own on SE, SI, D and CLK, so it is neither a clock sink nor on a scan chain. All spares and tie cells are fixed in place. The logic spares, the tie cells and the tie nets are dont_touch, so repair never sizes, moves or removes them. The flops are not, because the clock tree builder stops on a dont_touch flop.

Release 1.2 made the first metal-only fix with these spares on release 1.1's layout. Release 2.0 is a new layout with the change in its RTL, so all 490 spares are free again. A later fix in metal goes as follows.

1. Keep the release's sources, constraints, flow scripts and settings as they are, so that ``make final`` builds the release's database again at the flow's pinned thread counts.
2. Write the change to the RTL, model and bench as patches against the release's files, and synthesize the patched copy. Its netlist is the reference for equivalence, and it is not laid out. Put new logic on register inputs with slack to spare: release 1.2's first form put the freeze on lane inputs with 65 to 135 ps of slack and missed setup by up to 155 ps after the ECO.
3. Map the change onto the spares in a change table, one row for each cell to connect, with its pins and nets (the format that ``flow/eco.tcl`` reads). Take the nearest free spare that can compute each gate. The kit has no multiplexer cell, so build one from the AO22x1 and an inverter.
4. Run ``make eco ECO_TABLE=FILE``. ``flow/eco.tcl`` connects the pins on the final database, takes the wires off every changed net and routes them again with the flow's router settings, stops if any cell was added, removed, resized or moved, and writes the result to ``build/eco/final``. With ``ECO_TABLE`` set, the views, the project's checks and ``make signoff-spares`` read that layout, and the spare check expects exactly the listed connections.
5. Sign the change off with a configuration of its own, with the same locked limits, a ``[frozen]`` table on the release's final DEF and the four cell figures as goals, as release 1.2.1 did (``v1.2.1``).

Compact derivative
------------------

``sncp_compact`` is the same block in the 272.16 x 181.44 um outline of the
80% slot: the same netlist, ports, clocks, modes, scan chains and test, laid
out anew and signed off at the standard grade only (912 ps). Everything in
the sections above holds for it except what this section gives. Its views
are built by ``make layout VARIANT=compact`` into ``build/compact/`` and
read back by ``make views-check VARIANT=compact``.

Place it unrotated with its lower-left corner on a corner of the bump
checkerboard whose upper-right square holds a VDD bump, as the standard
block. Its core lies 1.08 um inside the outline, as in the standard block.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - ports
     - pins
     - edge
     - layers
   * - ``eg_valid``, ``eg_data``, ``eg_ready``
     - 544
     - north
     - M5, in port order from west to east over x 95.9 to 176.3 um
   * - ``fab_out_data``
     - 512
     - east
     - M4 in the gap between the bank rows (y 86.16 to 95.04 um) and M6 beside it, y 58.9 to 122.3 um
   * - ``fab_in_data``
     - 512
     - west
     - the same as ``fab_out_data``
   * - clocks, reset, ``frame_pulse``, ``status_*``, ``cfg_in_*``, ``cfg_out_*``, test ports
     - 303
     - south
     - M5 and M7, about the middle of the edge (x 111.7 to 140.6 um), the scan inputs spread over the edge

Every pin keeps its order along its edge from the standard block, so a chip
that routes to one routes to the other in the same order. The positions are
listed in *socotra-sncp compact pins*. The bus pins lie closer together than
in the standard block (0.096 um on M4 and 0.128 um on M6), and 366 of each
bus's pins stand beside the banks on M6.

The clocks and port budgets are those of the standard grade (see
`Clocks`_). The register clock latency of the derivative's tree:

.. list-table:: Register clock latency of the compact derivative (ps, run 80)
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``core_clk``, 9,609 registers, min / mean / max
     - ``fab_clk``, 1,024 registers, min / mean / max
     - ``core_clk`` at the 12 SRAM macros, min / mean / max
   * - SS 0.63 V 100 C
     - 289.5 / 312.3 / 343.5
     - 198.4 / 203.9 / 212.7
     - 300.4 / 310.9 / 322.2
   * - TT 0.7 V 25 C
     - 211.7 / 227.8 / 250.7
     - 144.1 / 148.2 / 154.9
     - 212.2 / 225.8 / 235.4
   * - FF 0.77 V 0 C
     - 166.5 / 180.1 / 198.8
     - 114.2 / 118.0 / 123.6
     - 163.9 / 178.1 / 186.3

Supply. 20 bumps fall on the derivative, 10 for each net, in five columns
(x 25 to 225 um) and four rows (y 25 to 175 um). The M9 straps stand 4 um
west (VDD) and east (VSS) of each bump column at x 21 to 221 and 29 to
229 um, and run north to the die's edge, so the top row's pads, which
overhang the north edge by 1.56 um, land on their straps. *socotra-sncp
compact bumps* lists every bump with its pad and overhang. At the peak workload the derivative takes 53.6 mW at the standard grade, 26.9 mW of it in the macros, and its worst static IR drop is 12.70 mV (1.81%) on VDD and 11.90 mV (1.70%) on VSS, with each bump held ideal at three points on its strap (run 80, estimates as for the standard block).

The views are named after the configuration: ``sncp_compact_SS.lib``,
``sncp_compact_TT.lib`` and ``sncp_compact_FF.lib``, ``sncp_compact_func.sdc``,
``sncp_compact_bist.sdc`` and ``sncp_compact_shift.sdc``, with the LEF,
netlist, SPEF and GDS named ``sncp`` as in the standard block, in
``build/compact/views/`` and ``build/compact/final/``.

Scan and manufacturing test. The chains hold the same flops in the order of
the derivative's placement, with the same lengths and the same inverted
chains (6, 11 and 15). *socotra-sncp compact scan chains* lists them.
``make atpg VARIANT=compact`` makes the derivative's own patterns from its
final netlist, with the protocol of `Manufacturing test`_. On run 80's layout it holds 392,292 faults, a chain test of three loads and 6,387 capture patterns (6,059 with one pulse, 227 with three and 101 with four), with a test coverage of 98.52% and a fault coverage of 93.06%, and takes 4,410,539 cycles, 44.1 ms at 100 MHz. The derivative's patterns apply to the derivative alone, since its chains order the flops differently.

What was checked and what was not
---------------------------------

The scan shift simulation passes through all 16 chains of the final netlist, and capture is timed as described under `Scan`_. Every stuck-at pattern passes on the final netlist with the flops loaded directly, and the chain test and every multi-pulse pattern pass when shifted through the chains (`Manufacturing test`_). All views of both grades read back (``make views-check``), and the Liberty, LEF and netlist views agree on 1,871 pins. The compact derivative passed the same checks on its own layout, with its own patterns and views (runs 80 and 81). The following were not checked.

* No chip-level timing was run with the Liberty models. They were read back, but they were not compared with flat timing of the netlist at a chip level.
* The SRAM macros have the kit's typical-only views, with a 10% derate in place of slow and fast corners. The timing of the macro paths, the Liberty models, and the power and drop figures above are estimates until the real memories' views replace them.
* DRC and LVS of the block ran against the kit's abstracts of the SRAM macros, whose cells are empty in the GDS.
* The IR analysis holds each bump ideal. The resistance of the bumps and the package is not included.
* The stuck-at patterns were simulated on the final netlist without fill and tap cells, with zero delay. Their timing at the tester rests on the ``shift`` mode's static timing. Transition and at-speed faults, IDDQ and the macros' own cells are not tested by them.
* Crosstalk was not analysed, and the kit has no antenna rules.
* The clock latencies above were measured in ``func`` mode without derates. The block's sign-off applies 5% on-chip variation.
* The power at 1,250 MHz is taken from the same workload run at 800 ps. No goal bounds it.
