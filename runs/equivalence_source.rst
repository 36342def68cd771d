Equivalence of the placed netlist
=================================

The first equivalence check of a placed netlist against the RTL ran for ten
minutes without an answer and was stopped. Its work folder showed that
simulation had already made paired registers differ while no port did, with
9,159 registers of the reference still unknown. The tool's own lines are kept in
``tools/logs/equivalence_stopped.txt``.

Cause
-----

The reference was written from the RTL in the checkout when the check
started, a minute after synthesis had read it. The RTL was being edited in
that minute, so the netlist and the reference came from different sources.

Fix
---

Synthesis now copies the sources it reads into ``build/synth/rtl``, and the
check writes its reference from that copy. ``make equivalence`` also brings the
chosen stage up to date first, so a changed RTL is synthesized and placed
again before it is compared.

========================== ================= ===============
Check                      Before            After
========================== ================= ===============
Synthesized netlist        not run           equivalent, 34 s
Placed netlist             no answer, 600 s  equivalent, 29 s
========================== ================= ===============

The check holds ``scan_en`` at 0 and runs with ``control_rule: off``, so
glitches on clocks and resets and the scan path are not checked. The scan
chains were not stitched yet.
