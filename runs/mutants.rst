Mutants and coverage of the testbench
=====================================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The first run on the bench of commit
6730a9c caught 20 of 20 in control logic but only 21 of 30 over all modules::

    FAIL  mutants      1 of 2 items passed, 310 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

Cause
-----

Nine mutants survived. Five changed logic that no run exercised in a way
that an output showed.

* The ingest skid buffer was never used, so a skid read from the wrong entry
  (mutant 2) wrote nothing wrong. At LANES 4 ingest trails the pass reads in
  a fixed order that never meets a read of its own bank.
* No run cleared ``PACKET_ERRORS``, so a clear decoded at 0x27 (mutant 5)
  went unseen.
* No ``DEFERRED`` counter came near its limit, so a counter that wraps
  instead of saturating (mutant 8, port 12) went unseen.
* The tick period never exceeded 4, so a tick counter with bit 6 of its
  frame count stuck at 0 (mutant 12) still ticked correctly.
* The only WTR in lane 0 was ended by a clear command, so a WTR that ended
  one pass early in lane 0 (mutant 27) gave the same leg.

Fix
---

The bench, not the design, was changed.

* The ingest run sends 200 status beats while status table reads of bank 0
  take the macro at varied gaps, then reads the 200 words back.
* The config and ingest runs write to unmapped neighbours of every counter,
  check that nothing changed, then clear each counter and check it.
* The backpressure run maps every group to port 12, holds the port not
  ready for 17 passes and reads ``DEFERRED[12]`` at its limit of 0xFFFF.
* The timers run counts 250 pulses at a tick period of 100 and then 260
  ticks between two passes with passes disabled, and reads the hold-off
  counts back. Groups 8 to 23 carry a WTR or hold-off of two ticks, so every
  lane runs one across several passes.

The runs now also write state words with unused request codes, give
commands 0, 6 and 7, and reset the block with ``test_mode`` high.

Results
-------

========================== =========== ===========
Figure                     Before      After
========================== =========== ===========
All modules, caught        21 of 30    26 of 30
Control logic, caught      20 of 20    20 of 20
Lines covered              96.6%       99.9%
Branches covered           94.6%       100%
Bench, all 11 runs         6.7 s       7.8 s
========================== =========== ===========

Coverage after counts the exclusions in ``signoff/coverage.toml``, which take
24 of 662 points out. Before, nothing was excluded. The one line left is the
loop over lanes that loads the partial registers for split words, which
LANES 4 never enters::

    lines | 99.895 % (at least 90), 954 of 955 covered; not rtl/sncp_pass_engine.v:288
    branches | 100 % (at least 90), 491 of 491 covered

================== ============================================================ =============================
Mutant             Change                                                       Caught by
================== ============================================================ =============================
2                  ``skid_head`` stuck at 1 in the skid data read, bank 0       ingest
5                  ``reg_address[5]`` inverted in the ``PACKET_ERRORS`` clear   config
8                  ``DEFERRED[12]`` wraps instead of saturating                 backpressure
12                 ``frames_seen[6]`` stuck at 0 in the tick counter            timers
27                 ``e1_wtr_expired`` stuck at 1 in lane 0                      timers
================== ============================================================ =============================

Of the 26 caught over all modules, the config run caught 9, workload 5,
commands 4, timers 3, ingest 3, backpressure 1 and bist_fault 1. Mutant 16
hung the config run until its watchdog, which counts as caught. In control
logic the config run caught 8, workload 5, bist_fault 3, commands 2, bist 1
and mapping 1.

What is left
------------

Four mutants survive, and no run at LANES 4 can catch them.

* Mutant 4 drops ``~pass_read`` from the state macro's write enable. The
  config engine never accesses a table during a pass (an assertion in the
  bank holds this), so the term is always 1 when it matters.
* Mutant 11 holds the BIST sequencer's clock gate open. The idle sequencer
  then reloads the values that it holds, and only ``bist_addr`` moves, which
  no macro sees while BIST is idle.
* Mutant 15 holds the chip enable of one config macro high. Its reads are
  only captured after a real read, so no output changes.
* Mutant 22 corrupts the address of the state write buffer, which LANES 4
  never loads. The lane regression (``make lanes``) runs the buffer at 6 and
  8 lanes and compares the state table with the model after every pass.

The mutant runs use the design at its built ``LANES`` of 4, because the bench
may not override parameters. Coverage and mutants were not run at 6 or 8
lanes.
