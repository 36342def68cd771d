Clock skew and the setup loss of run 16
=======================================

Setup slack fell from +93.0 ps in run 14 to +39.2 ps in run 16, with the
same RTL and only the scan enable repair changed. Sign-off read a
``core_clk`` skew of 70.5 ps in run 14, although the tree is built for
30 ps. Both come from the clock tree.

Worst paths of run 16
---------------------

``scripts/path_compare.tcl`` took the 20 worst setup paths of each mode of
run 16 at SS and timed the paths to the same endpoints on the run-14 layout,
both with the constraints of the time. In func and bist the worst paths are
the same: ``eg_ready`` into the crossbar's ``occupancy`` and ``room``
registers, and ``frame_count`` into the tick counter. Shift has 5 ns of
slack and does not bind.

================================================ ====== ====== ============= =============
Endpoint (func, SS)                              Run 16 Run 14 Capture clock Capture clock
                                                 slack  slack  run 16        run 14
================================================ ====== ====== ============= =============
``u_crossbar.occupancy[4][2]``                   +46.4  +130.5 254.0 ps      291.2 ps
``u_crossbar.occupancy[15][2]``                  +53.0  +122.7 257.1 ps      291.9 ps
``u_crossbar.room_two[15]``                      +55.9  +139.8 256.8 ps      291.7 ps
``u_crossbar.occupancy[0][2]``                   +58.5  +131.4 254.9 ps      290.5 ps
``u_tick_counter.pass_ticks[7]``                 +77.0  +107.3 254.8 ps      295.0 ps
================================================ ====== ====== ============= =============

The probe's slacks run about 7 ps above sign-off's, and the capture clock
is the early arrival at SS. Every path of the list lost 28 to 84 ps. About
36 ps of it is the capture clock: in run 16 the crossbar and tick counter
registers sat on an ungated branch of six levels, which the tree builder
made 36 ps shorter than in run 14. The rest is the data path, where hold
buffers (on 10 of the 20 paths, against 5 in run 14) and rebuffering came in. The
scan enable repair of run 16 added about 200 buffers at placement, which
moved the cells around them, and the tree and repairs that followed landed
differently. The loss is therefore not in the scan enable's own paths, but
in how far a capture register can fall from the mean arrival that the port
budgets count from, and in a setup target of 5 ps that left the final
slack to placement.

Where the skew arises
---------------------

``scripts/clock_skew_causes.tcl`` walked each ``core_clk`` sink up to the
port and classed it by its branch. Late arrival at SS on the extracted
wires:

================================ ====== ========= ========= =========
Branch                           Sinks  Run 16    Run 17    Run 21
================================ ====== ========= ========= =========
Registers, no clock gate         2,312  295.5 ps  310.8 ps  314.0 ps
Registers behind a clock gate    5,188  304.9 ps  319.6 ps  323.9 ps
Bank capture registers, gated    2,048  333.8 ps  348.7 ps  322.6 ps
Macros                           12     300.2 ps  308.7 ps  310.0 ps
Spread over all sinks                   86.2 ps   74.2 ps   41.1 ps
================================ ====== ========= ========= =========

The bank capture registers sat 29 ps behind the rest in runs 16 and 17.
After the tree was built, the flow pulled each bank's clock gate into the
placement region of its registers and gave it a buffer of its own beside
it. That buffer added a whole level that the tree builder never saw, and it
moved the mean arrival that the port budgets count from by about 6 ps. The
macros arrive between the ungated and the gated registers, so their leaves
in the macro channels add no skew of their own. The displacement of the
other pulled buffers was not measured.

The clock gate levels add 9 to 10 ps between gated and ungated registers,
which is within the tree's bound. The remaining spread inside each class,
up to 35 ps, is the tree builder's own at a bound of 30 ps plus the 5%
derates, which separate the late launch and the early capture by about
16 ps at 320 ps of insertion.

What it costs
-------------

Skew costs setup on port inputs that are captured early, since their
budgets count from the mean arrival, and on register paths whose capture
branch is shorter than the launch branch. It costs hold on the opposite
pairs. With 86 ps of spread, a 30 ps hop into a later leaf needed hold
buffers, which is how the scan chains took 9,144 of them in run 16
(``cell_growth.rst``).

Fix
---

The flow now puts each clock gate whose registers all lie in one region
into that region before the tree is built, so that the tree builder
balances it where it stands, and adds no buffer after the tree. The spread
fell from 86.2 to 41.1 ps. The setup repair target was raised from 5 to
100 ps, so that the repair, rather than placement, sets the final slack.
In run 21 the paths of the table above gained 41 to 104 ps, and the worst
setup path of the functional mode is ``eg_ready[15]`` into
``u_crossbar.room_two[15]`` at +120.5 ps in the probe (+132.3 ps in the
flow).

Run 18 (trial t2) had the gate change with the old 5 ps target: its spread
was 47.5 ps, but setup came out at +53.5 ps in the flow, which is why the
target was raised. Runs 17 to 19 placed on a die one step too small
(``README.rst``), so their figures are not those of the release layout.
In sign-off's full run of run 21 the ``core_clk`` skew is 36.3 ps (run 14:
70.5 ps), the port-register skew 20.8 ps (32.2 ps), and setup +126.6 ps at
SS in func and bist (run 14: +93.0 ps), so the aim of at least the run-14
slack is met in every mode (``signoff_release.rst``).
