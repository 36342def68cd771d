Sign-off of release 1.2.1
=========================

Run 60 is ``make signoff`` on a copy of the tagged commit's tree without
version history (``git archive v1.2.1`` of commit a8bc9cf into an empty
folder, with the shared lock folder beside it as in CI) and an empty build
folder. It built release 1.1's layout from the checkout (``make final``),
the patched copy and its netlist (``make eco-src``, ``make eco-synth``), the
ECO (``make eco``), both GDS files and the release's views, then ran the
sign-off command on ``signoff/sncp.toml`` and ``signoff/sncp_eco.toml`` side
by side at ``-j 7`` each, and the project's own checks on each final layout
and netlist. It took 104 minutes, 72 of them in the two sign-off runs.
Nothing in it read the version history: the copy had none.

Verdicts
--------

::

    [sncp] SIGNOFF OPEN sncp (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    [sncp]         fail power_mw: 53.808 (at most 53) [open: 53.8 mW at best against 53.0 after three attempts ...]
    [sncp_eco] SIGNOFF PASS sncp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [sncp] signoff: sncp: 15 passed, 1 open, 0 failed
    [sncp_eco] signoff: sncp_eco: 20 passed, 0 open, 0 failed
    signoff: sncp OPEN
    signoff: sncp_eco PASS
    signoff: both configurations OPEN

``sncp``, release 1.1's layout, is open on release 1.1's power goal alone,
which ``signoff/pending`` lists as before, and its record check passed
20 of 20 figures within 2% of release 1.1's run 47 (the run compares with
the committed ``sncp`` rows and records nothing). ``sncp_eco``, the
release, is signed off: SIGNOFF PASS, and all 20 of its own steps passed.
Its record check is not applicable because the run wrote its first
``sncp_eco`` rows to ``runs/signoff.csv``. The summary of ``make signoff``
is OPEN because one configuration is open on a listed row alone.

Layout checksums
----------------

================================  ===================  ===================================
File                              SHA-256 (first 16)   Equal to
================================  ===================  ===================================
``build/final/sncp.def``          665ed34b1e020c95     release 1.1's run 47
                                                       (``eco/start.sha256``)
``build/final/sncp.v``            42a023c40e4541ee     release 1.1's run 47
``build/eco/final/sncp.def``      17a00d2bffc26255     release 1.2's run 59
                                                       (``eco/final.sha256``)
``build/eco/final/sncp.v``        cb751bb5cfda8192     release 1.2's run 59
``build/eco/synth/sncp.v``        e980f8217515311d     run 59's ``files.synth``
================================  ===================  ===================================

``make eco-base`` and the ECO stage compared the first four with the
committed checksums and printed ``OK`` for each. The layout picture of the
release (``make eco-picture``) is byte for byte ``runs/release.png``, and
the IR maps of ``sncp_eco`` are byte for byte ``runs/signoff_ir_VDD.png``
and ``runs/signoff_ir_VSS.png``.

The patched copy against release 1.2
------------------------------------

``make eco-src`` applied the four patches exactly::

    eco: applying eco/01_rtl.patch
    eco:   patching file rtl/sncp_cfg_registers.v
    eco:   patching file rtl/sncp_lane.v
    eco: applying eco/02_model.patch
    eco:   patching file model/sncp_model.sv
    eco: applying eco/03_bench.patch
    eco:   patching file tb/sncp_tb.sv
    eco: applying eco/04_design.patch
    eco:   patching file design.json

``diff -ru`` of release 1.2's tree (``git archive v1.2``) against the copy
found ``rtl/`` and ``design.json`` equal, and in ``model/`` and ``tb/``
exactly the change of commit 04b0b81 (the same diff, applied to release
1.2's files, gives the copy). The model's part of it::

    @@ -255,8 +255,9 @@
         else if (working[0]) raw = SIGNAL_SDW;
         else raw = SIGNAL_NONE;

    -    // Apply the hold-off. A group leaving a freeze starts from no signal request.
    -    old_signal = clearing ? SIGNAL_NONE : clean_signal(t.signal);
    +    // Apply the hold-off. A clear freeze also starts from the stored signal request, which only a
    +    // TABLE_WRITE can leave other than none in a frozen state word.
    +    old_signal = clean_signal(t.signal);

The bench's part adds 35 lines to the freeze run: groups 456 to 459 are
written frozen with a stored signal request just before their clear freeze.

Results by configuration
------------------------

====================  =============================  =============================
Check                 sncp (release 1.1's layout)    sncp_eco (the release)
====================  =============================  =============================
Setup, SS             func +52.5 ps, bist +59.6 ps,  func +47.9 ps, bist +47.9 ps,
                      shift +4.45 ns                 shift +4.45 ns
Setup, TT and FF      func +196.8 ps, +247.1 ps      func +196.8 ps, +247.0 ps
Hold, FF / TT / SS    +5.6 / +10.6 / +19.1 ps;       +5.9 / +10.6 / +18.5 ps;
                      bist FF +7.6 ps                bist FF +7.5 ps
Exceptions            8 (4 endpoints)                8 (4 endpoints)
Electrical, clocks    19 of 19, 24 of 24             19 of 19, 24 of 24
Clock tree            slew 47.3 ps, port skew        slew 47.4 ps, port skew
                      25.9 ps, latency 351.7 ps      26.0 ps, latency 351.8 ps
Routing, DRC, LVS     6 of 6, 3 of 3, 7 of 7         6 of 6, 3 of 3, 7 of 7
IR drop VDD, VSS      1.48%, 1.22%                   1.48%, 1.22%
Power                 53.81 mW: goal 53.0 open       53.83 mW, no goal (release
                                                     1.1's figure beside it: 53.81)
Cell area, cells      7,315.1 um2, 45,895            7,315.1 um2, 45,895
Frozen                N/A (nothing frozen)           4 of 4; cells added, removed,
                                                     resized and moved 0; 3,591 nets
                                                     rerouted
Goals                 11 of 12: power open; area     13 of 13, with the four cell
                      and cells met                  figures at most 0
Equivalence           equiv 6 of 6, rtl 6 of 6       equiv 6 of 6 against the
                                                     patched copy's netlist, rtl 6 of 6
Gate level            22 of 22 (11 runs, synthesized 24 of 24 (12 runs with the
                      and final)                     freeze run, synthesized and final)
Bench                 15 of 15                       16 of 16
Mutants               26 of 30, 20 of 20             26 of 30, 20 of 20
Coverage              99.9% (954 of 955), 100%       99.9% (961 of 962), 100%
====================  =============================  =============================

Both sign-off runs passed lock, design, size, structure, crossings,
placement, macros, grid, power, parasitics, corners, sdc and constrained.
The ECO's gate-level runs include the freeze run with the check of commit
04b0b81, on the patched copy's netlist and on the final netlist.

Worst paths by mode
-------------------

From ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each run, printed
by ``scripts/worst_paths.py``. The release::

    func  setup SS      +47.9 ps  u_config_engine.operand[10] -> u_config_engine.value[3]
    func  hold  FF       +5.9 ps  u_selector.g_bank[0].u_bank.buffer_address[2] -> u_selector.g_bank[0].u_bank.u_state.u_ram
    func  hold  SS      +18.5 ps  u_config_engine.cfg_out_tdata[34] -> u_config_engine.word[33]
    bist  setup SS      +47.9 ps  u_config_engine.operand[10] -> u_config_engine.value[3]
    bist  hold  FF       +7.5 ps  u_selector.g_lane[1].u_lane.out_state[20] -> u_selector.u_crossbar.result_state[52]
    shift setup SS    +4451.0 ps  scan_en -> u_selector.g_bank[0].u_bank.u_config.u_ram
    shift hold  FF       +5.9 ps  u_selector.g_bank[0].u_bank.buffer_address[2] -> u_selector.g_bank[0].u_bank.u_state.u_ram

Release 1.1's layout::

    func  setup SS      +52.5 ps  u_ingest.skid_count[1] -> u_selector.g_bank[3].u_bank.u_status.u_ram
    func  hold  FF       +5.6 ps  u_selector.g_bank[0].u_bank.buffer_address[2] -> u_selector.g_bank[0].u_bank.u_state.u_ram
    bist  setup SS      +59.6 ps  u_selector.u_tick_counter.frame_count[0] -> u_selector.u_tick_counter.ticks_since_start[1]
    shift setup SS    +4453.1 ps  scan_en -> u_selector.g_bank[0].u_bank.u_config.u_ram

These equal runs 59 and 47.

Own checks
----------

Each configuration ran its own steps on its own final netlist and layout,
each check with the bad input on which it must fail:

============================== ============================ ============================
Check                          sncp                         sncp_eco
============================== ============================ ============================
Scan shift                     PASS, 16 chains, 10,570      PASS, 16 chains, 10,570
                               flops                        flops
Four-state reset               PASS                         PASS
Four-state workload            PASS, 28,912 edges, release  PASS, 28,912 edges, the
                               1.1's bench                  patched bench
Memory BIST                    PASS, 3 runs, release 1.1's  PASS, 3 runs, the patched
                               bench                        bench
Clock tree, SS/TT/FF func      PASS, read with the sign-off PASS, read with the views'
                               run's parasitics             parasitics
IR maps                        PASS, VDD 10.35 mV           PASS, VDD 10.36 mV
Floorplan and scan             21 passed                    21 passed
Spare cells                    PASS, 490 spares tied and    PASS, 148 used as the
                               open                         change table gives
Views                          not run: the views are the   0 of 12 failed on read-back
                               release's
============================== ============================ ============================

What was not run
----------------

- Views of release 1.1's layout were not written, since ``make layout``
  writes the release's only; the base's clock tree was therefore read with
  the sign-off run's parasitics, not with the views' SPEF as in run 47.
- The lane regression (``make lanes``) did not run on the patched copy.
- Releases 1.1 and 1.2 were not rebuilt from their own tags in this run.
  Their layouts are those above, by the checksums. Release 1.1 builds from
  its tag as it did in run 47. Release 1.2's ``make eco`` unpacks commit
  df14a01 with ``git archive``, so it builds only in a clone that holds that
  commit, not from a copy of its tree alone.
- As in releases 1.1 and 1.2: scan capture, the SRAM macros' own views, and
  chip-level timing with the Liberty models (*socotra-sncp integration*,
  section What was checked and what was not).
