Capture registers, bus stages and egress pins
=============================================

Without guides the placer pulled most capture registers of the outer macros
into the centre column, up to 70 um from their macro pins, and left the bus
flops wherever the bus wires crossed. The egress pins were packed into 52 um
of the north edge. All three runs use the same netlist (RTL at commit
e8a585e, 46,967 cells after synthesis).

============================ ============ ============ ============
Figure                       No guides    Guides       Guides, pins
                                                       spread
============================ ============ ============ ============
Setup WNS, ideal clocks      +30.1 ps     +10.0 ps     +23.5 ps
Setup TNS                    0            0            0
Hold worst, ideal clocks     -7.3 ps      -7.3 ps      -7.3 ps
Utilization after placement  49.61%       49.64%       49.64%
Placed cells (no taps)       59,903       59,157       59,208
SLVT share of cells          1.6%         0.8%         1.0%
============================ ============ ============ ============

Change
------

The floorplan now creates a placement region for each macro's capture
registers, covering the channel in front of its pin edge, and one region for
each bus stage: stage 1 in the west part of the bus channel and stage 2 in
the east part. The scan swap keeps each replaced flop in its region.

With the guides alone the worst path became the status macro's write data
from the config engine (+10.0 ps), because the egress pins, packed at the
centre of the north edge, drew the crossbar and queues north. Spreading the
544 egress pins in port order over the full centre column, 0.223 um apart,
gave the centre back its room::

    slack_ps  depth  startpoint                           endpoint
    23.5      11     u_ingest.skid_count[0]$_DFF_P_/QN    ...g_bank[0].u_bank.u_status.u_ram/wd_in[1]
    41.4      10     u_config_engine.ce_table[0]$_DFFE_PP_/QN  ...g_bank[0].u_bank.u_status.u_ram/wd_in[5]
    50.8      20     ...g_lane[2].u_lane.e2_signal[0]$_DFF_P_/QN  ...g_lane[2].u_lane.out_update[14]$_DFF_P_/D

In the last run every capture register lies within 9 um of its macro's pin
edge (``capture_distance.rpt`` of the placement stage), against the plan's
budget of 20 um. The centre column holds the units in the planned order from
south to north. The centroids below come from a one-off query of the placed
database, which is not part of the flow:

========================= ====== ======================
Unit                      Cells  Centroid (x, y) in um
========================= ====== ======================
Ingest                    459    154.6, 44.2
Config engine             617    164.1, 73.7
Pass engine               626    150.1, 118.1
Lanes                     2,508  150.6, 112.8
Crossbar                  1,767  161.8, 162.7
Egress queues             2,128  156.2, 187.9
Bus stage 1               512    88.3, 103.4
Bus stage 2               512    230.2, 103.3
========================= ====== ======================

The picture ``placed_guides.png`` shows the last run, drawn by
``make picture`` from the placed DEF with the supply nets hidden.

Not checked
-----------

Timing uses ideal clocks and placement parasitics. Hold is repaired after the
clock tree, and the design was not routed, so overflow and DRC are unknown.
