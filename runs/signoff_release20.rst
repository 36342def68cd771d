Sign-off of release 2.0
=======================

Run 67 is ``make signoff`` on a copy of the tagged commit's tree without
version history (``git archive v2.0`` of commit 68fe5ec into an empty
folder, with the locked limits' folder beside it as in CI) and an empty build
folder. It built the layout once, from synthesis to the GDS, and the views
of both grades, then ran the sign-off command on ``signoff/sncp.toml``
(standard grade, 912 ps) and ``signoff/sncp_1250.toml`` (1,250 MHz, 800 ps)
side by side at ``-j 7`` each, and the project's own checks. It took
83 minutes, 65 of them in the two sign-off runs. Nothing in it read the version history: the copy had
none.

Run 66 was the first full sign-off of the same layout, from the working
tree at commit 46c0a1b. Its ``sncp`` run passed, and its ``sncp_1250`` run
failed two checks:

::

    [sncp_1250] FAIL  power        3 of 4 items passed, 1662 s
    [sncp_1250]         fail period/core_clk: the workload test=workload runs core_clk at 0.912 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload
    [sncp_1250] ERROR ir           0 of 1 items passed, 1662 s

The bench takes its clock period from ``+period_ns``, and the design file
gives 912 ps, so ``sncp_1250`` now names its workload as
``test=workload +period_ns=0.8`` (commit 6730914). ``--only power,ir`` on
that configuration then passed, at 56.53 mW and 1.60%. The IR maps and
their case failed in run 66 only because the run had no IR result. Run 66
also passed the lane regression (``make lanes``, 12 of 12 runs at 4, 6 and
8 lanes).

Verdicts
--------

::

    [sncp_1250] SIGNOFF PASS sncp_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp] SIGNOFF PASS sncp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [sncp] signoff: sncp: 4 passed, 0 open, 0 failed
    [sncp_1250] floorplan check: 21 passed, 0 failed
    [sncp_1250] spare check: 6 passed, 0 failed
    [sncp_1250] views: 0 of 18 views failed
    [sncp_1250] signoff: sncp_1250: 18 passed, 0 open, 0 failed
    signoff: sncp PASS
    signoff: sncp_1250 PASS
    signoff: both grades PASS

Both grades are signed off. The record check is not applicable in both
runs because they wrote their rows to ``runs/signoff.csv`` (``--record``).
The standard grade's goals pass: power 53.91 mW (at most 55.9), cell area
7,429.0 um2 (at most 7,700), 46,961 placed cells (at most 49,000). The
own steps of ``sncp`` are its sign-off run, its clock tree check at SS, TT
and FF, and its IR maps with their case. Those of ``sncp_1250`` add the
checks of the layout itself: scan shift through all 16 chains, four-state
reset and workload, memory BIST on the final netlist, floorplan and scan,
spare cells and the read-back of all 18 views, each with its bad input.

Further figures, the same at both grades unless given twice: equiv 6 of 6
and rtl 6 of 6; gatesim 24 of 24 (12 bench runs on the synthesized and the
final netlist); bench 16 of 16 with a pass of 1,032 cycles, an update
latency of 7 and a fabric latency of 2; coverage 99.9% of lines and 100%
of branches; mutants 26 of 30 and 18 of 20 in control logic (17 of 20 by
the locked bench alone, which is what a ``--release`` run would count);
electrical 19 of 19; clocks 24 of 24 with a clock-pin slew of 43.1 ps, port
registers 32.3 ps from the mean and a skew of 56.9 ps; DRC 3 of 3 and LVS
7 of 7; IR drop VDD 10.83 mV and VSS 8.91 mV at 912 ps, VDD 11.17 mV and
VSS 9.40 mV at 800 ps.

Layout checksums
----------------

The layout of run 67 is the layout of run 66, byte for byte, at the
flow's pinned thread counts. The GDS differs in its time stamps only.

================================  ===================
File                              SHA-256 (first 16)
================================  ===================
``build/final/sncp.def``          7bc903176f801777
``build/final/sncp.v``            a36c2c0c85494ee8
``build/synth/sncp.v``            0219e47c4102b18f
================================  ===================

Worst paths
-----------

From ``scripts/worst_paths.py`` on each configuration's sign-off folder:

::

    [sncp_1250]
    func  setup SS      +26.3 ps  u_selector.u_pass_engine.stage_phase[7][0] -> u_selector.g_bank[1].u_bank.u_state.u_ram
    func  setup TT     +163.3 ps  eg_ready[0] -> clockgate
    func  setup FF     +226.4 ps  eg_ready[0] -> clockgate
    func  hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    func  hold  TT       +7.0 ps  fab_in_data[12] -> u_bus_pipeline.stage1[12]
    func  hold  SS      +15.1 ps  fab_in_data[12] -> u_bus_pipeline.stage1[12]
    bist  setup SS      +34.3 ps  u_selector.g_lane[1].u_lane.out_port[0] -> u_selector.u_crossbar.room_two[14]
    bist  setup TT     +163.3 ps  eg_ready[0] -> clockgate
    bist  setup FF     +226.4 ps  eg_ready[0] -> clockgate
    bist  hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    shift setup SS    +4208.5 ps  scan_en -> u_selector.g_bank[3].u_bank.u_state_gate.u_icg
    shift hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    [sncp]
    func  setup SS     +105.0 ps  eg_ready[0] -> clockgate
    func  setup TT     +214.8 ps  fab_in_data[15] -> u_bus_pipeline.stage1[15]
    func  setup FF     +265.3 ps  fab_in_data[15] -> u_bus_pipeline.stage1[15]
    func  hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    func  hold  TT       +7.0 ps  fab_in_data[12] -> u_bus_pipeline.stage1[12]
    func  hold  SS      +15.1 ps  fab_in_data[12] -> u_bus_pipeline.stage1[12]
    bist  setup SS     +105.0 ps  eg_ready[0] -> clockgate
    bist  setup TT     +214.8 ps  fab_in_data[15] -> u_bus_pipeline.stage1[15]
    bist  setup FF     +265.3 ps  fab_in_data[15] -> u_bus_pipeline.stage1[15]
    bist  hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]
    shift setup SS    +4208.5 ps  scan_en -> u_selector.g_bank[3].u_bank.u_state_gate.u_icg
    shift hold  FF       +5.4 ps  fab_in_data[424] -> u_bus_pipeline.stage1[424]

At 800 ps the worst setup path runs from the pass engine's phase register
to the write data of bank 1's state macro, the kind of path that the RTL
changes and the routing ECO stage went after (``timing_1250.rst``). At
912 ps the worst setup path is the egress ready input into a queue's
clock gate, +105.0 ps. Hold is the same at both grades, since only the
core period and the core port budgets differ between them: the worst is
a bus input at FF, +5.4 ps.

The cost of the grade
---------------------

Against release 1.2.1 (run 60, the ECO on release 1.1's layout, judged at
912 ps):

=============================  ================  ================  ==============
Figure                         release 1.2.1     release 2.0       change
=============================  ================  ================  ==============
cell area                      7,315.1 um2       7,429.0 um2       +113.9 (+1.6%)
placed cells                   45,895            46,961            +1,066 (+2.3%)
registers (synthesis)          10,572            10,633            +61
SLVT share, routed             3.6%              3.7%              +0.1 point
power at 912 ps                53.83 mW          53.91 mW          +0.08 mW
power at 800 ps                not judged        56.53 mW
IR drop, worst rail, 912 ps    10.36 mV (1.48%)  10.83 mV (1.55%)  +0.47 mV
IR drop, worst rail, 800 ps    not judged        11.17 mV (1.60%)
setup at 912 ps, SS            +47.9 ps          +105.0 ps
setup at 800 ps, SS            not judged        +26.3 ps
hold, FF                       +5.9 ps           +5.4 ps
=============================  ================  ================  ==============

The 61 registers are the extra per-bank copies of the BIST commands (36),
the config engine's strobes with their bank and table selects (19), the
counter select (5) and the skid's busy flag (1). The macros stay at 26.8 mW, the specification's
figures. Of the power at 800 ps, 2.6 mW more is the logic's and clock's
switching at the higher rate.

Layout picture and IR maps
--------------------------

``runs/release.png`` is the routed layout of run 67 (``make picture
PICTURE_STAGE=final``). ``runs/signoff_ir_VDD.png`` and
``runs/signoff_ir_VSS.png`` are the IR maps of ``sncp_1250``, the grade
with the higher power.

What was not run
----------------

* No chip-level timing with the Liberty views of either grade. They were
  read back (``make views-check``, 0 of 18 views failed) and not compared
  with flat timing.
* The lane regression ran in run 66, on the same RTL, and not in run 67.
* Releases 1.0, 1.1 and 1.2.1 were not rebuilt from their tags in this
  run.
* The SRAM macros' views are typical-only, so macro paths, power and IR
  drop are estimates. Scan capture is neither constrained nor simulated.
* Control mutants reach 18 of 20, below release 1.2's 20 of 20: the two
  survivors (105 and 108) change nothing at the ports at 4 lanes (README,
  section Status).
