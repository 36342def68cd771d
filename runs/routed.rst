Routed layout and its sign-off findings
=======================================

Run 8 was the first layout routed to the end. The flow stitched 16 scan
chains after global placement, built the clock trees, repaired setup at SS
and hold at SS and FF, routed globally with no overflow and in detail with
no violation left, and filled every row. The flow read setup WNS +76.7 ps
at SS and hold +10.1 ps at FF on the extracted wires. Sign-off's slack,
clocks, electrical and placement checks on that layout then failed on five
points::

    fail legal: check_placement: region placement (44): hold16415, hold16475 and 42 more
    fail slew/func/SS: 68 pins over; worst ...g_bank[1].u_bank.state_word[102]$_DFF_P_/SE 0.347 ns (at most 0.32)
    fail port_buffers: 19 ports meet logic with no buffer or pad between: cfg_in_tvalid, cfg_out_tready, eg_ready[0] ...
    fail hold/func/FF: -0.002997 ns (at least 0), cfg_in_tdata[49] to u_config_engine.in_data[49]$_DFF_P_/D
    fail setup/bist/SS: -0.17544 ns (at least 0), u_bist.bist_data$_DFF_P_/QN to ...g_bank[3].u_bank.u_status.u_ram/wd_in[124]

Causes and fixes
----------------

The bus stage guides overlapped the capture register regions by 1.08 um
after the macro rows moved onto the M4 tracks (``macro_tracks.rst``). The
guides now end at the moved rows.

The flow repaired only the functional mode. In memory BIST mode one
register (``u_bist.bist_data``) drives every data bit of all 12 macros, and
its buffer tree missed by 175 ps at 511 macro pins. Setup is now repaired
in BIST mode as well, after the functional repair, in the clock tree and
global route stages.

The scan enable, held by case analysis, kept the buffer tree of placement
while later repairs moved its loads, so 68 scan enable pins saw 347 ps of
slew. Its tree is now repaired again after global and detailed routing.

Synthesis had left some ready and valid inputs driving logic directly.
Placement now puts a buffer behind each input port that meets logic.

Sign-off read hold at the configuration inputs 13 ps below the flow at FF,
so hold is repaired to a margin of 20 ps in place of 10. The first
detailed route of run 8 also showed that extracted wires reach the timer
only through a SPEF file (``scripts/extract_timing.tcl``): without it the
flow read hold -45 ps on wires that it had not annotated.

In run 9 sign-off's slack check passed in every mode at every corner, and
placement passed. The electrical check still found 19 scan enable pins up
to 329 ps against the limit of 320 ps, although the flow's own report on
the extracted wires showed none. Run 10 repaired slew after routing with a
margin of 10%. Sign-off then found 49 pins up to 334 ps, since the repair
buffers the nets by its own wire estimate, and the new buffers moved other
loads of the scan enable tree. The margin was taken out again, and run 11
rebuilt the layout of run 9. The scan enable slew stays open.

Sign-off's figures for run 10 were setup slack +74.5 ps and hold slack
+19.1 ps over all modes and corners::

    PASS  slack        54 of 54 items passed, 1006 s
    fail slew/func/SS: 49 pins over; worst u_selector.g_lane[0].u_lane.input_state[20]$_DFF_P_/SE 0.334 ns (at most 0.32)

Figures
-------

=============================== =========== =========== ===========
Figure                          Run 8       Run 9       Run 10
=============================== =========== =========== ===========
Setup WNS, SS, flow             +76.7 ps    +90.3 ps    +68.4 ps
Setup TNS, SS, flow             0           0           0
Hold worst, SS / FF, flow       +26.8 /     +48.1 /     +48.0 /
                                +10.1 ps    +20.0 ps    +20.1 ps
Global route overflow           0           0           0
Router violations               0           0           0
Utilization, fill left out      50.75%      51.59%      51.58%
Cells without taps and fill     57,019      63,885      63,782
Sign-off slack, items failed    4 of 54     0 of 54     0 of 54
Sign-off electrical, failed     4 of 19     3 of 19     3 of 19
Sign-off placement, failed      1 of 4      0 of 4      not run
Scan enable pins over the limit 68          19          49
=============================== =========== =========== ===========

Runs 9 to 11 use the RTL of commit 547be7a; run 8 used the RTL before
it. Run 11 gave the figures of run 9 to the last cell. The picture
``routed.png`` shows run 11, drawn by
``make picture PICTURE_STAGE=final`` from the final DEF with the supply
nets hidden.

Not checked
-----------

The flow times the functional and BIST modes. Sign-off's DRC, LVS, IR,
equivalence, simulation and power checks were not run on these layouts.
The typical-corner clock slew is left to sign-off's clocks check.
