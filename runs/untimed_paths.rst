Paths that no mode timed
========================

Two groups of paths inside ``core_clk`` were timed in no mode up to run 16.

The functional and BIST modes both held the output of ``u_bist.bist_active``
at a constant, one with each value. Every path that starts at that register
was therefore untimed: the select of each macro input multiplexer (enable,
write, address and data of all 12 macros) and the ``~bist_active`` term of
the ingest ready. The functional mode now holds nothing on it, so both sides
of the multiplexers and their select are timed at speed. The BIST mode keeps
its constant.

Shift mode held ``scan_en`` at 1 and the at-speed modes held it at 0, so its
paths from the port to the SE pins, the clock-gate test enables and the
macro enables were never timed. That is why its slew stayed hidden until
sign-off in run 14. Shift mode now leaves ``scan_en`` free under its 40%
port budget, with ``test_mode`` still held at 1.

The flow repaired under the functional constraints with the constant on
``scan_en`` lifted around each repair. It now repairs under constraints of
its own (``constraints/layout.sdc``): the functional mode with ``scan_en``
free and its at-speed setup left to shift mode, where sign-off times it. One
set of repairs then covers every mode. The lifting of the constant and the
separate BIST repair pass were removed.

Before and after
----------------

The paths were timed with ``scripts/paths_from.tcl`` and
``scripts/scan_enable_tree.tcl`` at SS on the extracted wires. "Before" is
the routed layout of run 16 timed with the new constraints, and "after" is
run 21, the layout that the committed flow builds (trial t4 built the same
layout before the release run).

=================================== ====================== ======================
Paths                               Run 16 layout          Run 21 layout
=================================== ====================== ======================
From ``bist_active``, func, setup   -384.6 ps, 2,186 ends  +190.2 ps
From ``bist_active``, func, hold    +106.2 ps              +97.2 ps
From ``scan_en``, shift, setup      +4,836.1 ps            +4,244.1 ps
From ``scan_en``, shift, hold       -101.6 ps              +125.1 ps
``scan_en`` insertion to SE pins    35.0 to 881.0 ps       319.4 to 1,614.2 ps
=================================== ====================== ======================

On the run-16 layout the worst ``bist_active`` path ended at
``u_selector.g_bank[0].u_bank.u_state.u_ram/wd_in[115]``, and the worst
``scan_en`` hold path at ``u_ingest.in_data[68]$_DFF_P_/SE``. Both would have
failed sign-off once timed. Neither needed an RTL change.

The scan enable tree of run 21 reaches 10,572 SE pins, 35 clock-gate test
enables, 12 macro enables, 4 macro write enables and 17 register inputs. Its
insertion delay reaches 1.6 ns at SS, since the tree is built for slew and
hold only. That leaves 4.2 ns of setup slack at the 10 ns shift period.
Sign-off's figures for the same layout are in ``signoff_release.rst``.
