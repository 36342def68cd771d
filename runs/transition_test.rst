Transition-delay test
=====================

Run 83 made the transition-delay test of release 3.0's layouts, unchanged,
with the generator of commit e0660a5: ``dft/atpg.py --fault-model transition
--seed 1 --atspeed-periods core_clk=912,fab_clk=1000`` on each final
netlist without fill and tap cells, at 6 threads for the derivative and 4
for the standard layout. The layouts' final databases are
run 81's (standard DEF 7bc903176f801777, compact DEF 076f23e3c19715c3). It
was a working run outside ``make signoff``, which has not been run with the
new test yet.

Derivative
----------

The run took 29 minutes on 6 threads and ended with these classes:

::

    classes: DT 278504 DI 31218 TI 2924 UU 1112 RE 17701 AU 56371 ND 4462
    total    278504    31218     2924     1112    17701    56371     4462   392292    83.58    78.95

    Untested faults by cause
      AU macro           22966
      AU scan_en         18039
      AU held input       8228
      AU output           7117
      ND aborted          4147
      ND state             221
      ND clock              94
      AU reset              11
      AU nonscan            10

    Patterns: 7484 capture patterns after the chain test (5365 with 2 pulses, 2110 with 4 pulses, 9 with 5 pulses), fill random
    Test time at 100 MHz: 5178443 cycles, 51.784 ms

The test coverage is 83.58% against the goal of 90%, and the fault coverage
78.95%. DI comes only from scan inputs (176), scan enables (8,050) and scan
wiring (22,992), so no flop output, clock pin or clock-tree net takes credit
from the chain test. The bank units reach 71% to 75%, the lanes 94.2% and the
macro pins 94.0%, so the RAM-sequential patterns reach both sides of the
macros at speed. Together with release 3.0's stuck-at test (4,410,539
cycles) the block's scan test takes 9,588,982 cycles, 95.9 ms at 100 MHz.

Standard layout
---------------

The same generator on the standard layout's final netlist, with 4 threads
(the seed and the options otherwise the same), took 45 minutes:

::

    classes: DT 277629 DI 30617 TI 2636 UU 992 RE 17712 AU 60734 ND 4550
    total    277629    30617     2636      992    17712    60734     4550   394870    82.52    78.06

    Untested faults by cause
      AU macro           25438
      AU scan_en         19278
      AU held input       9266
      AU output           6731
      ND aborted          4290

    Patterns: 9111 capture patterns after the chain test (5271 with 2 pulses, 3836 with 4 pulses, 4 with 5 pulses), fill random
    Test time at 100 MHz: 6306137 cycles, 63.061 ms

The test coverage is 82.52% (fault coverage 78.06%) against 90%. The
patterns serve both grades, with ``core_clk`` at 912 or 800 ps. With
release 2.1's stuck-at test (4,380,809 cycles) the standard block's scan
test takes 10,686,946 cycles, 106.9 ms at 100 MHz. The busiest capture
cycle toggles 19,577 of 48,372 nets with random fill (pattern 646) and
20,212 with the adjacent fill (pattern 399).

What limits the coverage
------------------------

33,384 faults, 9.0% of the testable ones, are untestable under the
protocol itself, whatever the generator does:

* ``scan_en`` (18,039): the falling transitions of every flop's SE pin and of
  the scan-enable tree, which only a ``scan_en`` that switches between the
  fast pulses could launch, and the scan wiring behind them. The protocol
  keeps ``scan_en`` low from one slow cycle before the launch.
* held input (8,228): the input buffers of ``fab_in_data`` and the other
  inputs, which hold their values from the load to the unload.
* output (7,117): the output cones of ``fab_out_data``, ``eg_data``,
  ``eg_valid``, ``cfg_out_*`` and ``status_tready``, which are not strobed.

So no pattern set can reach more than about 91% by these classes. The rest
of the gap is 22,966 AU faults behind the macros, read data and capture
registers that launch only from a known word and write-side logic that is
seen only through a read-back, of which the RAM-sequential patterns reach a
part, and 4,462 ND faults, 4,147 of them aborted searches.

Pattern simulation
------------------

``make patterns-sim-transition-run`` on the derivative's patterns, with the
final netlist and 3 simulator threads: every one of the 7,484 patterns
passes with the flops loaded directly (68,431,157 bits compared, 11,131,247
masked).

Capture-cycle switching
-----------------------

For the same care bits the busiest launch-to-capture cycle toggles 21,292 of
47,951 nets with random fill (pattern 2154) and 20,684 with the adjacent
fill (pattern 741), 54,468 and 48,913 weighted by fan-out. The adjacent fill
lowers the busiest cycle by 3% only, because the busiest patterns are those
with the most care bits, and every unknown net counts as toggling. The
busiest shift cycle toggles 31,438 nets.

Not run in run 83
-----------------

The serial run, the forced-fault run and the cases of the simulation on
the derivative's patterns were still running when this record was written,
and the standard layout's patterns were not simulated. ``make signoff`` with
the new test has not been run. ``make atpg-transition`` pins the
variant's ``ATPG_THREADS`` (8 on the standard layout, 7 on the derivative),
not the 4 and 6 threads of these runs, so its patterns and counts may differ
from these.
