Stuck-at scan test of release 2.0's layout
==========================================

Runs 69 to 72 made the stuck-at test of the final layout of run 67 with the
project's generator (``make atpg``, 8 threads, seed 1) and took its test
coverage from 96.7% to 98.15%. The layout did not change. Each run takes
about 10 minutes: 2.5 for the chain test, 1 for the single-capture patterns,
1.5 for the proofs of redundancy and the rest for the patterns through the
macros.

The fault list has 394,870 faults (every pin of every cell, stuck at 0 and
1), in 248,272 classes after collapsing. 2,636 lie on tie nets and 992 on
outputs that drive nothing, nearly all of them on the 490 spare cells. The
solver proves 17,712 faults redundant in every run, 17,610 classes. Most are
pins that synthesis joined to one net, such as an ``AO32`` with ``B1`` and
``B2`` on one net, whose faults change nothing.

Run 69: the STIL writer stops on the chain test
-----------------------------------------------

The first complete run reached 97.64%, with 89,593 faults detected by the
chain test. The STIL writer then refused to write it::

    ValueError: chain 0: chain test load disagrees with the polarity of position 3

The writer rebuilds the scan-in bits of each chain test load from the
simulated load and each flop's polarity, and checks them against the bits
that were shifted. Every fourth position of every chain disagreed. The shift
simulation held every free input at 0 and then drove a scan-in bit of 1 on
the other rail as well, so each 1 was read as both values at once, and the
chain test counted detections on a wrong simulation. A scan-in bit now
drives one rail only.

Run 70: the test after the fix
------------------------------

The chain test detected 77,355 faults, 12,238 fewer, and the test coverage
fell to 96.74%. 10,651 faults were AU behind a macro: 7,917 in the logic
that feeds the macros' write data and address pins (status and state macros
most of all), 2,426 scan enables stuck at 0 whose flop loads the macro's read
data in shift, and the macros' own enable and clock pins. The sequences of
three pulses aimed at one fault each made 1,361 patterns, and only 180 of
them detected a fault. Their search stopped at the first difference on any
macro input, and a difference on an enable or an address pin leaves an
unwritten word, which reads back unknown.

Run 71: the chain test and the aimed sequences reworked
-------------------------------------------------------

Three changes, each from a case read in run 70:

* The chain test shifts 0011 with a phase of its own on each chain, then a
  pseudo-random word on each chain, then 0011 again to unload it. With the
  same bits side by side on every chain, a flop that loads its data input
  from a neighbour on another chain shows nothing: ``u_bus_pipeline.stage2[101]``
  with its scan enable stuck at 0 loads ``stage1[101]`` (chain 0, position
  501) in place of its own chain's bit (chain 1, position 456).
* A flop without a clock, or one that loads its data input in shift, holds a
  value that the simulation cannot know. Such a fault is simulated from 0
  and from 1, and counts only where both show it.
* The aimed search observes only the write data pins, and the tests of one
  batch are merged into as few patterns as they allow.

DI rose by 324, but the coverage stayed at 96.73%: of 5,730 aimed searches,
1,107 found a test and 4,623 reached their 1,000 backtracks. The search met
its side objectives (the write, the address and the registers that the read
at the second pulse needs) before it carried the fault's difference to a
write data pin, so every conflict on the path undid decisions that the side
objectives had made.

Run 72: the difference first
----------------------------

The search now carries the difference to an observed point first and meets
the side objectives after, so a conflict undoes the latest decisions of the
side objectives before those of the path. The aimed searches aborted 22
times instead of 4,623, and their 343 patterns detected 6,524 faults.

====================== ======= ======= ======= ======= ======= ======= ========= =========
Run                    DT      DI      RE      AU      ND      UU      patterns  test cov.
====================== ======= ======= ======= ======= ======= ======= ========= =========
69 (chain test wrong)  275,117 89,593  17,712  7,819   997     996     not read  97.64%
70                     283,996 77,355  17,712  10,731  1,444   996     6,261     96.74%
71                     283,627 77,679  17,712  11,100  1,120   996     6,216     96.73%
72                     288,952 77,679  17,712  5,779   1,120   992     6,344     98.15%
====================== ======= ======= ======= ======= ======= ======= ========= =========

Run 72 reads the clock pin of a register outside the chains as AU (4 faults
that run 71 had as UU), because the register drives logic. Its report::

    total                288952    77679     2636      992    17712     5779     1120   394870    98.15    92.85
    Untested faults by cause
      AU macro            5695
      ND shift             932
      ND aborted           188
      AU scan_en            67
      AU nonscan            17
    Patterns: 6344 capture patterns after the chain test (6024 with 1 pulse, 263 with 3 pulses, 57 with 4 pulses)
    Test time at 100 MHz: 4380809 cycles, 43.808 ms

What still limits the coverage is the write side of the macros (5,695 AU
faults): address and write data logic of the status and state macros that no
justified sequence reaches, the capture registers' scan enables stuck at 0,
and the macros' enable and clock pins stuck at 0, which leave a word unknown
rather than wrong. Of the four-pulse sequences for address, write enable and
chip enable, about 88 of 132 a round cannot be justified at their first
pulse, and the inputs, which stay constant over all pulses, cannot give two
writes at different addresses through most write paths. 932 faults that stop
a scan enable are found by neither the chain test nor a capture, and 188
searches aborted.

Not run: transition and at-speed faults, IDDQ, the macros' own cells, and
reverse-order compaction, so the single-capture patterns are not as few as
they could be (6,024, each kept only for the faults it detects first).
