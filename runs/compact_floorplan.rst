Compact derivative floorplan
============================

The compact derivative lays the standard block's netlist out in the
272.16 x 181.44 um outline of the 80% slot, with the macros upright in two
bank rows and the 8.88 um gap between them as the bus channel. Runs 74 to 77
compared arrangements within that scheme at placement and global route, in
build folders of their own, and run 78 is the chosen one as committed in
e0b8a0c, routed in detail. All figures are the flow's own at SS with
``core_clk`` at 912 ps.

Port cells outside the gap
--------------------------

Run 74 placed the first arrangement: the standard's macro order and 9 um
pin channels, with only the stage registers in the gap's placement
regions. The legalizer keeps every other cell out of a placement region, and
in the gap the regions cover every row. It moved the bus's port cells, the
input buffers of ``fab_in_data`` and the output inverters of
``fab_out_data``, out of the gap, up to 180 um:

::

    max displacement          180.5 u
    fab_in_data[236]  input_buffer_235  BUFx2  (20.304, 180.090)    pin at (0, 114.6)
    fab_out_data[236] _39991_           INVx2  (176.904, 96.390)    flop at (225.9, 94.2)

An input buffer beside the banks landed in the rows above the north bank or
below the south one, and an output inverter in the centre column, 50 um from
its flop and 97 um from its pin. At global route the bus paths missed by up
to 362.5 ps before repair (``u_bus_pipeline.stage2[236]`` to
``fab_out_data[236]``, 46.6 fF on the flop and 59.8 fF on the inverter),
the repair's incremental route left an overflow of 35,065 to be rerouted,
and 27% of the die asked for more than detailed routing can fill, up to
153%. The variant now puts those port cells into the stage registers'
regions (``STAGE_PORT_CELLS``); the standard variant keeps its layout.

Arrangements
------------

=== ============================== ======= ======= ======= ========= ========== =========== ==========
Run Arrangement                    Placed  Tree    Global  Bus worst Bank worst Above DR    M6, worst
                                   (ps)    (ps)    route   (ps)      (ps)       capacity    config
                                                   (ps)                                     macro
=== ============================== ======= ======= ======= ========= ========== =========== ==========
74  9 um channels, port cells      +1.6    +22.8   -154.5  -362.5    not read   27%, 153%   not read
    outside the regions                                    (before
                                                           repair)
75  9 um channels                  +53.0   +35.0   +40.3   +94.2     +74.3      19%, 142%   638
76  8 um channels                  +42.4   -18.2   +47.9   +141.4    +81.9      17%, 144%   643
77  8 um channels, stage registers -14.2   +52.0   -60.0   +113.1    -70.5      21%, 152%   684
    within 60 um of the edges
78  run 76 as committed            +40.3   +44.9   +46.4   +164.0    +80.5      18%, 143%   656
=== ============================== ======= ======= ======= ========= ========== =========== ==========

Placed and tree slacks are the stage reports' worst setup slack at SS, the
global-route column the same after the repairs of that stage, on its global
routes. The bus and bank columns come from ``scripts/arrangement_paths.tcl``
on each global-routed database: the worst path into ``fab_clk`` registers
and ``fab_out_data``, and the worst path into the inputs of any bank's
macros. The capacity column is the router's share of the die that asks for
more than detailed routing can fill, with its highest gcell. Every
arrangement routed globally with no overflow. The M6 column counts the nets
over the busiest config macro of 1,133 free tracks (``scripts/m6_use.py``).

The 8 um pin channels of run 76 give the centre column 6 um more than
run 75's 9 um ones. Its bus and bank paths and its crowding come out ahead,
and its tree stage read -18.2 ps, which the global-route repair took back.
Run 77 held the stage registers to the outer 60 um of each end of the gap,
to free the gap's inner ends beside the config channels. It lengthened the
wires by 13% and missed by 60 ps at global route, with the bank paths at
-70.5 ps, so it was not routed. The macro order stays the standard's, since
the config macro with its 256-bit read bus has to stand next to the centre
column.

Run 78: the chosen arrangement routed
-------------------------------------

Run 78 is run 76's arrangement with the M9 straps extended north to the
die's edge (the extension changes no signal layer, but it moved placement
slightly). Detailed routing took 16.5 minutes on 8 threads, against about 1
minute for the standard layout, and ended with no violation:

::

    detailed_route: SS setup WNS 55.6 ps, hold worst slack 7.1 ps
    detailed_route: FF setup WNS 280.2 ps, hold worst slack 2.1 ps
    detailed_route: routing violations 0
    route_eco: SS setup WNS 55.6 ps, hold worst slack 9.9 ps
    route_eco: FF setup WNS 280.2 ps, hold worst slack 8.1 ps
    final: cells 46283 without taps, fill and macros, SLVT 220 (0.5%)
    final: scan chains 16, lengths 512 512 686 686 686 686 687 686 686 686 686 687 686 686 686 687

The routing ECO stage repaired FF hold to the 8 ps target on the extracted
wires. Run 76's own layout, with the straps extended to both die edges
before the extension was cut to the north, had also routed in detail with no
violation, in 11 minutes. Its violations clustered, until its last passes,
where the gap meets the config macros' pin channels (x 180 to 210 and 70 to
90 um, y 70 to 95 um), on M2, M4 and M6. The floorplan check reads a starting
utilization of 60.27% at the floorplan, 61.34% at placement and 61.92%
routed.

The M6 use over the banks at global route, against the bus's budget of 300
nets over any macro:

::

    m6 use: south u_selector.g_bank[0].u_bank.u_config.u_ram 34 bus + 564 other = 598 of 1133 free tracks (52.8%), ok
    m6 use: south u_selector.g_bank[1].u_bank.u_state.u_ram 154 bus + 0 other = 154 of 1133 free tracks (13.6%), ok
    m6 use: north u_selector.g_bank[2].u_bank.u_config.u_ram 116 bus + 540 other = 656 of 1133 free tracks (57.9%), ok
    m6 use: 4106 bus nets, 0 macros over, table build/compact/signoff-checks/sncp_compact/m6_use.tsv

The state macros carry the bus wires from the pins beside the banks to the
stage registers, and the config macros the status and state wires to the
centre column. ``compact_m6.png`` maps the M6 guides of each gcell over its
tracks, with the macros outlined, and ``compact_routed.png`` is the routed
layout.

Not run in these trials: detailed routing of runs 74, 75 and 77, and any
sign-off step, which run 79 takes on run 78's layout.
