socotra-sncp integration
========================

socotra-sncp is one flat hard block of 304.56 x 203.04 um that sits between the framers' status stream, the config channel of the control processor and the 16 connection-memory banks of the switch fabric. The 512-bit fabric bus passes through it from west to east on the fabric clock. The ports, packets and registers are specified in *socotra-sncp interface* and the construction in *socotra-sncp specification*.

This is release 1.2.1, which adds the freeze and clear-freeze commands and a ``REVISION`` register to release 1.1 in metal only. Its layout is release 1.2's, byte for byte, and the repository now holds it as an ECO on release 1.1 (see `Spare cells`_). The figures below come from the sign-off run of its layout (run 60 of the run table, tag ``v1.2.1``), which ended SIGNOFF PASS (see `What was checked and what was not`_). The cells, the fill, the pins, the outline, the macros and the clock tree are exactly those of release 1.1, and the pins stand where release 1.0 placed them.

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

Drive ``core_clk`` at 912 ps (1.0965 GHz), so that a 1.168 us OTU4 frame is 1,280 cycles, and ``fab_clk`` at 1,000 ps from the fabric. The two clocks are asynchronous, and no path crosses between them. ``frame_pulse`` comes from the framers, high for one ``core_clk`` cycle at each frame start.

The port budgets of the block count from the mean clock arrival at its registers (*socotra-sncp specification*, section Port budgets). Balance your clock tree so that the chip registers that talk to the block get their edge at the same time as the block's registers. The block's clock pin must then see its edge earlier by the insertion delay below. The figures are the clock latencies of the register clock pins in the final layout, from the clock pin through the block's tree, with the extracted parasitics and without on-chip variation derates.

.. list-table:: Register clock latency (ps)
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - ``core_clk``, 9,548 registers, min / mean / max
     - ``fab_clk``, 1,024 registers, min / mean / max
     - ``core_clk`` at the 12 SRAM macros, min / mean / max
   * - SS 0.63 V 100 C
     - 330.8 / 358.6 / 382.7
     - 179.1 / 185.1 / 191.4
     - 350.9 / 365.2 / 379.5
   * - TT 0.7 V 25 C
     - 241.5 / 260.1 / 277.3
     - 131.1 / 135.7 / 140.1
     - 254.7 / 265.7 / 284.4
   * - FF 0.77 V 0 C
     - 190.4 / 204.7 / 217.6
     - 104.3 / 108.1 / 111.9
     - 199.3 / 209.8 / 230.6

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

At the peak workload, a fiber-cut mass switch with all ports streaming, the block takes 53.8 mW, of which the 12 SRAM macros take 26.7 mW. Its static IR drop is 10.36 mV (1.48%) on VDD and 8.55 mV (1.22%) on VSS, with each bump held ideal at three points on its strap. The block's limit over this window is 2.4% (16.8 mV at 0.7 V), which the specification derives from 3% per rail at 1.25 times the peak, so the bumps and the package can take the remaining 6.4 mV on VDD and 8.2 mV on VSS, because the drops add. These figures are estimates, since the macro power is taken from the specification's figures and not from the memories' own views.

Timing modes
------------

The block is timed in three modes, each with an SDC view.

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
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``test_mode`` 1
     - scan shift. ``scan_en`` is left free, so that its tree is timed at the shift clock.

Timing models
-------------

The Liberty views ``sncp_SS.lib``, ``sncp_TT.lib`` and ``sncp_FF.lib`` model the block in ``func`` mode at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C, one corner each. All 1,871 pins are in each model.

* Each input has a setup and a hold arc to its clock, and each output a clock-to-output arc from its clock. The arcs are measured from the block's clock pin, so they include the insertion delay. The clock pins also carry the minimum and maximum clock tree paths, which give your clock tree tool the insertion delay.
* The arcs hold the part of each port path inside the block. The rest of the period is left to the chip. A chip path meets the block's budget when its part outside stays within the external delay that *socotra-sncp specification*, section Port budgets, gives for that port, counted from a chip register that is balanced to the block as described under `Clocks`_.
* The bus pipeline appears only as its two register stages. ``fab_in_data`` has setup and hold arcs to ``fab_clk``, and ``fab_out_data`` has clock-to-output arcs from ``fab_clk``. There is no arc from ``fab_in_data`` to ``fab_out_data``, so the model shows no latency. Count the two ``fab_clk`` cycles in the fabric's schedule.
* ``scan_en`` and ``test_mode`` have no arcs, because ``func`` mode holds them at 0. ``scan_in`` and ``scan_out`` keep their arcs, with 40% of the period left outside as in the other modes.

The model does not carry the block's timing exceptions. Add these at the chip level:

1. Both clocks, at 912 ps and 1,000 ps, asynchronous to each other, with propagated latency at the block's clock pins.
2. ``core_rst_n`` as an asynchronous input. The model gives it ordinary setup and hold arcs to ``core_clk``, because the block's bound on this path (one core period to the first stage of the reset synchronizer, no hold check) refers to an internal pin. Bound the chip's path to the pin and drop its hold check.
3. ``scan_en`` and ``test_mode`` held at 0 for functional timing. Time scan shift with the ``shift`` SDC on the netlist and the SPEF, not with the model.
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
     - the timing models, one for each corner
   * - ``sncp.v``
     - the scan-inserted netlist with its 16 chains, without fill and tap cells
   * - ``sncp_SS.spef``, ``sncp_TT.spef``, ``sncp_FF.spef``
     - the extracted parasitics of each corner. The kit has one set of extraction rules, so the three files are nearly the same, and the corners differ in their cells.
   * - ``sncp_func.sdc``, ``sncp_bist.sdc``, ``sncp_shift.sdc``
     - the constraints of each mode, written from the final database as plain commands. Each file stands alone and reads no other file. The port delays refer to the clock pin of one register that stands for the mean clock arrival, so these files apply to the netlist, not to the Liberty models.

``make views-check`` reads each view back, the Liberty, LEF, netlist, SPEF and SDC views in the timer on the linked netlist and the GDS in the layout viewer, and writes one result line for each view to ``build/views/readback.log``. It fails if any view does not read.

Reset
-----

1. Start ``core_clk`` and hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles. The pin is synchronized inside, so you can drive it from any clock or none.
2. Expect transfers to complete for up to 5 edges after the fall. From edge 6 after the fall until edge 3 after the rise, ``status_tready``, ``cfg_in_tready``, ``cfg_out_tvalid`` and ``eg_valid`` are low.
3. Release ``core_rst_n``. From edge 6 after the rise the status and config inputs take beats again. Both drop what they receive up to and including the first ``tlast``, so a stream that was cut by the reset realigns by itself.

``fab_clk`` needs no reset. The bus output is undefined for the first two ``fab_clk`` cycles and then follows the input two cycles later, also through a core reset. The status source must absorb ``status_tready`` low for a few cycles after each frame pulse (longer when a config access delays the pass) and for the whole of a memory BIST run. The full port behaviour is given in *socotra-sncp interface*, section Reset.

Software bring-up
-----------------

After power-up, after memory BIST, or whenever you are unsure of the tables, bring the block up in this order.

1. Read ``ID``. It returns 0x534E43 in bits 31 to 8 and the lane count (4) in bits 7 to 0. Read ``REVISION`` (0x0B). It returns 1 in bits 31 to 24 on a part with freeze and clear freeze (release 1.2) and 0 on a release 1.1 part.
2. Write all 1,024 config words, and the state words as zero, with TABLE_WRITE packets. Write ``snc_type`` 0 for every group that is not provisioned. After BIST write the status words as well, or wait one frame of status.
3. Write ``TICK_PERIOD`` with the frames in a tick.
4. Set ``CONTROL.pass_enable``.
5. Write 1 to ``CONTROL.refresh``.
6. Wait until ``STATUS`` shows no refresh pending, then until ``PASS_COUNT`` has advanced once more, and read ``MARKED``. Repeat after each further pass until ``MARKED`` reads 0. The connection memories then hold the selected leg of every provisioned group.

After a core reset the tables keep their words, but updates that were queued are lost while the state table already records their legs. Passes are disabled and ``TICK_PERIOD`` is back at 1, so repeat steps 3 to 6.

Freezing a group
----------------

Give freeze (command 6) and clear freeze (command 7) with EXT_COMMAND like the other commands, and wait for ``PASS_COUNT`` to advance before the next command to the same group. A frozen group keeps the leg that its connection memory holds, whatever its conditions do, and rejects every command but clear freeze. Its state word reads held code 7, with no signal request and no hold-off or WTR count. A command that the group held before the freeze is forgotten, so give it again after the clear if you still want it. At the clear the group is evaluated from its present conditions, and a defect present then starts its hold-off anew. Check ``REVISION`` before you use the commands, because a release 1.1 part takes both as no command.

Memory BIST
-----------

Memory BIST runs March C- on all 12 macros at once at core speed and takes about 2,570 ``core_clk`` cycles.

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
3. Set ``scan_en`` high. Every clock gate opens, the 35 of the RTL and the 220 that synthesis infers, and the chip enables of the macros are held off, so shifting does not write a table.
4. Shift for as many cycles as the longest chain has flops (682). Give a shorter chain its pattern late, so that all chains finish together.
5. Expect the complement of the shifted bits on a chain whose polarity is inverted (chains 2 and 9 in release 1.1), because every scan flop passes its state on from its inverting output.

The scan ports have 40% of the 10 ns period outside the block. In normal operation tie ``scan_en``, ``test_mode`` and ``scan_in`` low.

Spare cells
-----------

The block holds 490 spare cells for metal-only ECOs, in 35 groups. Each group contains two INVx1, one INVx2, one BUFx2, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and AO22x1, and one SDFHx1 scan flop, all LVT. The kit has no multiplexer cell, so build a 2:1 multiplexer from the AO22x1 and one of the inverters for the inverted select. One group stands 10 um from the register centre of each lane, two beside that of the crossbar and one beside that of the config engine, and the other 28 lie on a grid of about 27 um over the free core between the macros. *socotra-sncp spare cells*, which ``make spare-table`` generates from the final DEF, lists every spare with its cell, position and group. The spares and their tie cells take 58.7 um2, 0.1% of the core.

Every spare input is tied low by a tie cell of its group, and every output is open. Each flop has a tie cell of its own on SE, SI, D and CLK, so it is neither a clock sink nor on a scan chain. All spares and tie cells are fixed in place. The logic spares, the tie cells and the tie nets are dont_touch, so repair never sizes, moves or removes them. The flops are not, because the clock tree builder stops on a dont_touch flop.

Release 1.2 made the first metal-only fix with the spares. From release 1.2.1 the repository holds it in the form of an ECO on a frozen design: the checkout's ``rtl/``, ``model/``, ``tb/``, ``design.json``, constraints, flow scripts and settings are release 1.1's, byte for byte, and release 1.2's change stands beside them as patches in ``eco/`` and a script on release 1.1's database. Nothing in the build reads the version history. A later fix follows the same steps.

1. Build the base. ``make final`` builds release 1.1's final database from the checkout in ``build/final``, at the flow's pinned thread counts. ``make eco-base`` stops unless its final DEF and netlist equal those of release 1.1's sign-off run (``eco/start.sha256``).
2. Write the change as patches. Make the change in a scratch copy of ``rtl/``, ``model/``, ``tb/`` and ``design.json``, and write it as unified diffs against the frozen files into ``eco/``, one for each of the RTL, the model, the bench and the design file, named in ``ECO_PATCHES`` of ``eco.mk`` in the order in which they apply. The frozen files are never edited. ``make eco-src`` copies them to ``build/eco/src``, applies each patch there with ``patch -p1``, and prints each patch and file as it goes; a hunk that needs an offset or fuzz, or does not apply, stops it (``make eco-case-offset-patch`` shows this on a lane with one line more). It then writes ``build/eco/design.json``, the copy's design file with the copy's sources, bench and model. ``make eco-synth`` synthesizes the copy into ``build/eco/synth``: that netlist is the reference for equivalence, and it is not laid out. Change the RTL so that each changed register's next state is the old one with a few terms added, on register inputs with slack to spare. Release 1.2's first form put the freeze on the E2 and E3 inputs, which have 65 to 135 ps of slack at SS, and the patched layout missed setup there by up to 155 ps. The form that was kept acts in E1, where the inputs have about 650 ps.
3. Map the change onto the spares. ``make eco-table`` runs ``scripts/eco_map.py`` on the base, which writes ``eco/spare_map.tsv`` and *socotra-sncp freeze ECO spares*. The script holds the patch logic of each lane and of the ``REVISION`` register as gates on the registers' outputs (QN, or the inverter that the base already has on it) and on the old next-state nets. It gives each gate the nearest free spare that can compute it, so that a chain of gates grows in one spot, with an inverter, NAND2, NOR2, AOI or OAI cell standing in for another where one input is tied or doubled. Every register whose next state changes gets a new net on its D pin, and its old next-state net stays on the old logic, which then drives only the patch. A new change needs its own mapping in the script.
4. Connect and route. ``make eco`` runs ``flow/eco.tcl`` on the base's final database. It connects the pins as the table gives them, takes the wires off every changed net (the new nets, the old next-state nets and the tie nets of the used spares) and routes them again incrementally with the flow's router settings. It stops if any cell was added, removed, resized or moved, and writes the final database, DEF, netlists and reports to ``build/eco/final``. The stage then compares the final DEF and netlist with ``eco/final.sha256``, those of the ECO's sign-off run, and fails on a difference. A new ECO writes its own checksums there, from the run that signs it off.
5. Check the result. ``signoff/sncp_eco.toml`` is the ECO's own sign-off configuration. It includes the same locked limits and coverage file as ``signoff/sncp.toml``, reads the copy's design file, takes the copy's synthesized netlist as ``files.synth`` and the ECO's DEF and GDS, and holds a ``[frozen]`` table on the base's final DEF that keeps ``base_layers``, ``pins``, ``outline`` and ``clock_tree``. Its only goals are the four cell figures, at most 0 each; release 1.1's goals stay in ``signoff/sncp.toml``. ``make signoff`` builds both, runs the sign-off command on each side by side and then the project's own checks on each final layout and netlist; on the ECO these read the copy's bench and the change table, so ``make signoff-spares`` expects exactly the listed connections on the used spares and every other spare still tied and open.

A later full layout takes the change into the frozen files: apply the patches in their order to ``rtl/``, ``model/``, ``tb/`` and ``design.json`` from the project's root (``patch -p1 < eco/01_rtl.patch`` and so on), delete them from ``eco/`` and from ``ECO_PATCHES``, and lay the RTL out with the full flow. That layout is a new base with cells and wires of its own, so the ECO's table, checksums and configuration no longer apply to it: ``signoff/sncp.toml`` then judges it with the new release's goals, and ``eco/start.sha256`` takes its final DEF and netlist once a later ECO starts from it.

The fix used 148 of the 455 logic spares (35 or 36 a lane and 7 for ``REVISION``) and no spare flop, so the clock tree is unchanged. The lanes' own groups and the grid groups between them filled up. A second fix of the same size in the lanes would have to reach further, to the crossbar's groups and the grid rows above and below.

What was checked and what was not
---------------------------------

The scan shift simulation passes through all 16 chains of both the final netlist and the hand-off netlist. All views read back (``make views-check``), and the Liberty, LEF and netlist views agree on 1,871 pins. The following were not checked.

* No chip-level timing was run with the Liberty models. They were read back, but they were not compared with flat timing of the netlist at a chip level.
* The SRAM macros have the kit's typical-only views, with a 10% derate in place of slow and fast corners. The timing of the macro paths, the Liberty models, and the power and drop figures above are estimates until the real memories' views replace them.
* DRC and LVS of the block ran against the kit's abstracts of the SRAM macros, whose cells are empty in the GDS.
* The IR analysis holds each bump ideal. The resistance of the bumps and the package is not included.
* Scan capture is neither constrained nor simulated, and no test patterns were generated. Only shift is timed and simulated.
* Crosstalk was not analysed, and the kit has no antenna rules.
* The clock latencies above were measured in ``func`` mode without derates. The block's sign-off applies 5% on-chip variation.
* The power target of release 1.1 (53.0 mW) is missed at 53.8 mW by release 1.1's layout and listed as open in ``signoff/pending``; ``runs/recovery.rst`` gives what limits it. The release draws 53.83 mW (run 60), which no goal of the release bounds.
* Release 1.2's tag (``v1.2``) has a freeze run without one check that was added after it (a clear freeze on a frozen state word written with a stored signal request). From release 1.2.1 the bench's patch holds that check.
