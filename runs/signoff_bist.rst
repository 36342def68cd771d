Memory BIST on the final netlist
================================

The three BIST runs of the testbench ran on the final routed netlist
(``build/final/sncp.v`` with fill and taps, from the layout rebuilt on the RTL
of commit 547be7a) in the four-state simulator, with the kit's cell models,
the project's memory models in ``sim/`` and no cell delays. You can repeat
them with ``make signoff-bist``. ``checks/bist_netlist.tcl`` takes the runs
from the design description, so the list cannot drift from the bench.

======================================== ============== ==================================== ======
Run                                      BIST_STATUS    Fail flags [27:16]                   Result
======================================== ============== ==================================== ======
``+test=bist``                           ``0x00000006`` none                                 pass
``+test=bist_fault +sram_fault_256x128`` ``0x0db60006`` 0xDB6, the 8 status and state macros pass
``+test=bist_fault +sram_fault_256x256`` ``0x02490006`` 0x249, the 4 config macros           pass
======================================== ============== ==================================== ======

Each fault plusarg inverts bit 0 of address 0 in every model of one macro
type, so March C- must flag exactly those macros and no others. The bench
compares the flags itself and prints ``BENCH FAIL`` on any difference.

Lines from the first run::

    run bist, core_clk 0.912 ns, fab_clk 1.000 ns
    [27705] pass 1 starts at the pulse of edge 27705: ticks 1, refresh 0, 4096 updates to send
    [28027] BIST start during the pass answered with result 1
    [28896] BIST with passes disabled and the engine idle
    [31719] BIST done, BIST_STATUS 00000006
    [31725] core reset during BIST
    bus checked on 29432 fab cycles, latency 2 to 2
    4096 updates, 2098 config responses (longest 12 cycles), 2051 status beats
    BENCH PASS

and from the two fault runs::

    [31] BIST with expected fail flags db6
    [2854] BIST done, BIST_STATUS 0db60006
    BENCH PASS

    [31] BIST with expected fail flags 249
    [2854] BIST done, BIST_STATUS 02490006
    BENCH PASS

The check is seen to fail. ``tests/cases/stuck_write.tcl`` ties the write
enable of the bank 1 state macro low in a copy of the netlist, and
``make signoff-case-stuck-write`` requires the check to fail on it. All three
runs then fail (20, 12 and 10 bench failures), the first with
``cfg_out_tdata is unknown while valid`` as the config engine reads back
unwritten words.
