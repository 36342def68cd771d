Clock tree on the final layout
==============================

``checks/clock_tree.tcl`` follows each clock from its port through the tree
buffers and clock gates of the final DEF to every register and macro clock
pin. It reads the extracted parasitics of each corner
(``build/views/sncp_CORNER.spef``) with that corner's Liberty, takes the
functional constraints with propagated clocks, and removes the 5% on-chip
variation derates, so that the figures are plain insertion delays. Skew is
the spread of arrivals over all pins of one kind, not only over pairs that
share a path. ``make signoff-clock-tree`` writes the table to
``build/signoff-checks/clock_tree.tsv``.

Insertion delay of the rising edge in ps, on the layout rebuilt on commit
547be7a:

====== ========== ========== ====== ====== ====== ==========
Corner Clock      Sinks      Min    Mean   Max    Skew
====== ========== ========== ====== ====== ====== ==========
SS     core_clk   9,548 reg  293.5  322.8  359.0  65.4
SS     core_clk   12 macros  298.3  313.6  335.7  37.5
SS     fab_clk    1,024 reg  184.6  187.9  193.1  8.6
TT     core_clk   9,548 reg  218.0  238.9  272.7  54.7
TT     core_clk   12 macros  220.4  234.5  254.4  34.0
TT     fab_clk    1,024 reg  137.6  140.8  145.4  7.8
FF     core_clk   9,548 reg  174.5  190.8  223.1  48.7
FF     core_clk   12 macros  175.6  189.1  207.7  32.0
FF     fab_clk    1,024 reg  110.9  114.2  118.5  7.6
====== ========== ========== ====== ====== ====== ==========

The core registers include the two reset synchronizer flops. The macros sit
inside the register range at every corner, 2 to 9 ps before the register
mean.

The constraints set no clock-path slew limit: no file in ``constraints/``
holds ``set_max_transition -clock_path``, and the check says so in its log::

    clock tree: the constraints set no clock-path slew limit (set_max_transition -clock_path)

The clock pin slew is therefore held only by the kit's limit in the sign-off
clocks check. If a clock-path limit is added to the constraints, the same
target measures the slew at every pin of the tree at each corner in all three
modes and fails where a pin is over.
