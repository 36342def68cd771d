Lane count
==========

``LANES`` sets most of the cell count, through the lanes, the aligner and the
crossbar. The plan sizes the block at about 48,000 placed cells, so the flow
was run to placement at 4, 6 and 8 lanes on the same RTL (commit e8a585e plus
the assertion guards), with the floorplan script sizing each core to its own
netlist.

====== ================= ============================ ============ ================ ==============
LANES  Synthesized cells Placed cells (no taps)       Utilization  Setup WNS (ps)   Pass (cycles)
====== ================= ============================ ============ ================ ==============
4      39,728            49,770                       49.58%       +39.8            1,032
6      46,967            59,208                       49.64%       +23.5            691
8      45,843            56,268                       49.43%       +25.8            520
====== ================= ============================ ============ ================ ==============

The placed count includes the buffers that placement and repair add (about
10,000 at every lane count, most of them on the ``scan_en`` tree and on the
wide enables of the egress queues), and leaves out 8,900 taps and the 12
macros. Eight lanes come out smaller than six because 4,096 groups divide
evenly into lane cycles of 8, so the aligner and the write-back need no
split-word multiplexers.

Decision
--------

``LANES`` is 4 in ``rtl/sncp.v`` and ``flow/config.mk``: 49,770 placed cells
is nearest to 48,000. A pass then takes 1,032 cycles of the 1,280 in a frame,
and no word is split between lane cycles, so every group's update latency is
7 cycles. The testbench's workload run gives::

    FIGURE pass_cycles 1032
    FIGURE update_latency_cycles 7
    FIGURE fab_latency_cycles 2

The die at 4 lanes is 304.56 x 203.04 um. The outline is fixed at RTL freeze,
so this figure can still move.
