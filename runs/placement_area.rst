Placement area against the outline
==================================

The first run on the full RTL sized the core for the scan netlist plus 3% of
its area for placement and repair. After placement the block used more than
the outline allows.

=========================== =========== ===========
Figure                      3% growth   12% growth
=========================== =========== ===========
Synthesized cells           46,466      46,279
Die (um)                    306.99 x    311.04 x
                            204.66      207.36
Utilization at floorplan    49.84%      49.69%
Utilization after placement 50.85%      49.61%
Placed cells (no taps)      59,006      58,781
Setup WNS, ideal clocks     +75.0 ps    +49.1 ps
=========================== =========== ===========

Cause
-----

Timing-driven global placement sizes and buffers the logic, and repair adds
the buffer tree of ``scan_en``, which reaches every scan flop. Together they
added about 12,500 cells and 11% of the scan netlist's cell area::

    floorplan: utilization 49.45%, 49.84% with repair growth
    place: utilization 50.85% (cells, taps and macros over the core)
    place: cells 59006 without taps and macros, SLVT 915 (1.6%)

Fix
---

``REPAIR_GROWTH`` in ``flow/config.mk`` is now 0.12, from the measured growth
of 11%. The floorplan script then picked a die five steps larger, and the
placed utilization came out just under the limit of 50%.

The RTL changed between the two runs (about 190 cells), so the WNS figures do
not compare. Hold was not repaired (worst -7.3 ps with ideal clocks), and the
design was not routed, so overflow and DRC were not measured.
