socotra-sncp integration
========================

socotra-sncp is one flat hard block that sits between the framers' status stream, the config channel of the control processor and the 16 connection-memory banks of the switch fabric. The 512-bit fabric bus passes through it from west to east. The block is 304.56 x 203.04 um at 4 lanes, an outline that is fixed at RTL freeze. The ports, packets and registers are specified in *socotra-sncp interface*, and the construction in *socotra-sncp specification*.

Clocks
------

Drive ``core_clk`` at 912 ps (1.0965 GHz), so that a 1.168 us OTU4 frame is 1,280 cycles, and ``fab_clk`` at 1,000 ps from the fabric. The two clocks are asynchronous and no path crosses between them. ``frame_pulse`` comes from the framers, high for one ``core_clk`` cycle at each frame start. For scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 and 1 shift on ``fab_clk`` and chains 2 to 15 on ``core_clk``. In operation tie ``scan_en``, ``test_mode`` and ``scan_in`` low.

Reset
-----

1. Start ``core_clk`` and hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles. The pin is asynchronous and is synchronized inside, so you can drive it from any clock or none.
2. Expect transfers to complete for up to 5 edges after the fall. From edge 6 after the fall until edge 3 after the rise, ``status_tready``, ``cfg_in_tready``, ``cfg_out_tvalid`` and ``eg_valid`` are low.
3. Release ``core_rst_n``. From edge 6 after the rise the status and config inputs take beats again. Both drop what they receive up to and including the first ``tlast``, so a stream that was cut by the reset realigns by itself.
4. ``fab_clk`` needs no reset. The bus output is undefined for the first two ``fab_clk`` cycles and then follows the input two cycles later, also through a core reset.

The status source must absorb ``status_tready`` low for a few cycles after each frame pulse (longer when a config access delays the pass) and for the whole of a memory BIST run.

Software bring-up
-----------------

After power-up, after memory BIST, or whenever you are unsure of the tables, bring the block up in this order.

1. Read ``ID``. It returns 0x534E43 in bits 31 to 8 and the lane count (4) in bits 7 to 0.
2. Write all 1,024 config words, and the state words as zero, with TABLE_WRITE packets. Write ``snc_type`` 0 for every group that is not provisioned. After BIST write the status words as well, or wait one frame of status.
3. Write ``TICK_PERIOD`` with the frames in a tick.
4. Set ``CONTROL.pass_enable``.
5. Write 1 to ``CONTROL.refresh``.
6. Wait until ``STATUS`` shows no refresh pending, then until ``PASS_COUNT`` has advanced once more, and read ``MARKED``. Repeat after each further pass until ``MARKED`` reads 0. The connection memories then hold the selected leg of every provisioned group.

After a core reset the tables keep their words, but updates that were queued are lost while the state table already records their legs. Passes are disabled and ``TICK_PERIOD`` is back at 1, so repeat steps 3 to 6. After memory BIST the tables are undefined, so repeat every step.

For memory BIST, clear ``CONTROL.pass_enable``, wait for ``STATUS.idle``, write 1 to ``BIST_CONTROL`` (retry if the response reports it refused), and poll ``BIST_STATUS`` until ``done`` is set. Its fail flags name each macro that failed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - pins
     - position and layer
   * - west
     - ``fab_in_data``
     - y from 55.08 to 147.72 um, on M4 and M6
   * - east
     - ``fab_out_data``
     - y from 55.08 to 147.72 um, on M4 and M6
   * - north
     - ``eg_valid``, ``eg_data``, ``eg_ready``
     - x from 94.85 to 209.70 um on M5, in port order from west to east with each port's pins together
   * - south
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``frame_pulse``, ``status_*``, ``cfg_in_*``, ``cfg_out_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - anywhere on the edge on M5 and M7, at least 2 um from the corners

Positions count from the lower-left corner of the block and are those of the placed run of commit 6730a9c. The LEF view gives every pin exactly. The bus pins stay near the middle of the west and east edges, where a 32.64 um channel carries the bus across the block.

Signals use M2 to M7 inside the block, and M1 carries only cell pins and rails. M8 and M9 carry its power grid, so do not route over the block on them. The supply enters only at the VDD and VSS bumps of the package's 50 um checkerboard, anchored at the block's lower-left corner with VDD where i + j is even. Place the block with its lower-left corner on a corner of that checkerboard, because the M9 straps and the drop figures assume this alignment. The block then takes 24 bumps, 12 for each net.

Hand-off views
--------------

``make layout`` builds these views from a clean checkout into ``build/final/`` and ``build/views/``. None of them is committed, and the design is not signed off yet (see the README).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the routed layout merged with the standard-cell layouts. The kit has no layout of the two SRAM macros, so they remain placeholders for the real memories.
   * - LEF
     - the abstract for placement and routing in the chip
   * - Liberty
     - one for each corner: SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C
   * - netlist
     - the scan-inserted final netlist, with the 16 chains stitched
   * - SPEF
     - extracted parasitics of the routed layout
   * - SDC
     - one for each mode: ``func``, ``bist`` and ``shift``

The timing of the SRAM macros rests on the kit's typical-only placeholder views, and their power on the specification's figures, so the Liberty views and every power and drop figure of the block are estimates until the real memories' views replace them.
