Closing the layout at 800 ps
============================

Release 2.0 lays the block out again for the 1,250 MHz grade, with ``core_clk`` at 800 ps in ``func`` and ``bist`` and the ``core_clk`` port budgets scaled by 800 / 912. These runs took release 1.2's RTL (commit f06b6ed, the freeze change in the sources) to the faster grade. Runs 61 to 64 are trials in build folders of their own. Run 65 is the flow as committed in 4f3c52b. All slacks are the flow's own at SS with 30 ps of uncertainty and 5% OCV.

Release 1.2's RTL at 800 ps
---------------------------

Run 61 synthesized and placed release 1.2's RTL at 800 ps. Placed timing, after the slew repair and with ideal clocks, missed by 190.9 ps, and 200 endpoints failed. Nearly all of them were macro input pins in the far banks, reached from registers in the centre column:

::

    -190.9 u_config_engine.ce_table[1]   -> bank 3 status macro addr_in[7]
    -125.9 u_bist.bist_active            -> bank 3 status macro wd_in[63]
     -97.3 (state write data)            -> bank 3 state macro wd_in[119]
     -93.3 u_config_engine.operand[9]    -> u_config_engine.value[7]

The path from ``ce_table`` decoded the table and the bank after the register, drove the select of 128 data multiplexers and then crossed about 150 um to the macro. ``bist_active`` was one register that selected the inputs of all 12 macros, at both ends of the die. ``operand`` went through the counter select in the register file, out to the counter multiplexer in the crossbar and back to ``value``. Timing repair after the clock tree still closed this netlist: the run reached the final stage at +12.3 ps, and sign-off's slack and electrical checks alone (``--only slack,electrical`` on sncp_1250) read +22.9 ps of setup and +5.6 ps of hold, 54 of 54 and 19 of 19 items passed. Repair paid for it with 46,911 cells and 7.4% SLVT, against 45,895 cells and 3.6% SLVT at 912 ps.

RTL changes
-----------

Each change answers a path that the placement report named (commit 6951320, with the reasons in *socotra-sncp specification*, section Speed grades). The bench passed 16 of 16 after each step, with a pass of 1,032 cycles, an update latency of 7 and a fabric latency of 2.

=== ======================================================= ============== ======= =============== =============== ======= =======
Run Change                                                  Placed WNS     Placed  After the tree  Routed (flow)   Cells   SLVT
                                                            (ps)           TNS (ps)
=== ======================================================= ============== ======= =============== =============== ======= =======
61  release 1.2's RTL                                       -190.9         -15,134 +31.6           +12.3           46,911  7.4%
62  BIST commands per bank, table decode ahead, counter     -134.1         -10,484 +2.9            +24.5           44,980  5.7%
    select as a register
63  run 62, crossbar room with the pop last, skid busy      -145.7         -5,413  +27.8           -8.2            46,266  5.0%
    flag as a register
64  run 63, setup repair after placement                    -83.4          -477    -13.3           +18.6           45,891  4.1%
65  run 64, one strobe per bank and table (ce_access),      -16.9          -16.9   -243.2, then    +24.3           46,961  3.7%
    routing ECO stage on the extracted wires                                       +10.6 on the
                                                                                   global routes
=== ======================================================= ============== ======= =============== =============== ======= =======

Cells are the final stage's, without taps, fill and macros. The placed slack of runs 61 to 63 comes before any setup repair, so it mostly shows unbuffered fan-outs, and from run 64 on after setup repair with ideal clocks.

After run 62 the worst placed paths were ``eg_ready`` to the crossbar's ``room_one`` (-134.1 ps, nine gates after the port) and ``u_ingest.skid_count`` to the write enable of bank 1's status macro (-106.3 ps). Run 63 took both away, and its worst placed path moved to ``u_selector.u_pass_engine.read_enable`` to a status macro's chip enable (-145.7 ps) and ``u_config_engine.ce_valid`` to the status write data (-123.5 ps), which run 65's strobes answer. In run 65 the worst placed path is ``u_ingest.skid_busy`` to the write data of bank 2's status macro, at -16.9 ps, 2.1% of the period.

Placement repair and the scan chains
------------------------------------

Setup repair after placement (run 64 on) split the net of ``scan_in[1]`` with a pair of inverters. The clock tree stage restitches each chain by clock arrival and traced chains through buffers only, so it stopped:

::

    Error: cts.tcl, 129 scan_order: scan_in[1] reaches 0 scan inputs

The tracer now follows inverters as well as buffers. It reconnects each scan input straight to the previous flop's output, so the inverters drop out of the chain, and 8 buffers that fed only old scan connections were removed in run 65.

Routing ECO stage
-----------------

In run 63 the global routes read +22.1 ps and the extracted routes -8.2 ps, on ``u_config_engine.word[125]`` to the write data of bank 3's state macro:

::

    Startpoint: u_config_engine.word[125]$_DFFE_PP_
    Endpoint: u_selector.g_bank[3].u_bank.u_state.u_ram
       373.1   clock network delay (propagated)
       ...
        42.3 1013.9 ^ hold77200/Y (BUFx2_ASAP7_75t_L)
        34.1 1048.0 ^ hold77201/Y (BUFx2_ASAP7_75t_L)
       308.7 1108.7   clock network delay (propagated)
                -8.2   slack (VIOLATED)

The two hold buffers came from the hold repair on the global routes, and the long net was about 30 ps slower once extracted. Routing is now a stage of its own, and a new stage, ``route_eco``, repairs slew, setup and hold on the extracted wires and routes the changed nets again. In run 65 it raised FF hold from +1.9 to +8.1 ps and kept setup at +24.3 ps, with 13 cells added and no router violation.

The clock tree stage of run 65 ended at -243.2 ps, because the slew repair after its hold repair put a string of BUFx2 buffers on one net to bank 2's state macro. The global route stage repairs setup again before its own hold repair and brought it back to +10.6 ps. The figure after the tree is therefore not a guide to the routed result.

What was not checked
--------------------

Runs 62 to 65 were not signed off. Run 61's sign-off ran only the slack and electrical checks, on a layout from release 1.2's RTL, to compare sign-off's reading with the flow's.
