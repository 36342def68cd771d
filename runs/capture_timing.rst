Capture timing in the shift mode
================================

A scan pattern captures with ``scan_en`` low, ``test_mode`` high and one or
more pulses of both clocks at 10 ns. The ``shift`` mode holds ``test_mode`` at
1 and leaves ``scan_en`` free, so it times both sides of every scan
multiplexer at 10 ns, and capture needs no mode of its own. Two groups of
paths are timed in this mode alone: ``scan_en`` to the scan enables, the
clock-gate test enables and the macro enables, and the bypassed
``core_rst_n`` to the registers that it resets and to the macro enables.
No report had named them, and the README and the integration guide still
said that capture was not constrained.

Run 68 timed both groups on the final layout of release 2.0 (the layout of
run 67), with ``constraints/shift.sdc`` and the SPEF of the hand-off views, at
SS and FF. ``make capture-timing`` runs ``scripts/capture_paths.tcl`` once per
corner at 4 threads and took under 4 minutes. For each group the script takes
every endpoint in the port's netlist fanout, through constants too, and looks
for a timed setup and hold path to each one. It reports the worst path of each
clock and fails when a group has no endpoint, when an endpoint has no timed
path, when a report holds no path or when a slack is negative. The reports are
written to ``build/checks/capture_timing/``.

Results
-------

::

    capture paths: SS scan_enable reaches 10925 endpoints: 10631 register SE, 258 clock gate SE, 18 register D, 12 macro ce_in, 4 macro we_in, 2 synchronizer SE
    capture paths: SS scan_enable setup +4162.0 ps at u_selector.g_bank[3].u_bank.u_state_gate.u_icg/SE, 10925 endpoints timed, 0 untimed
    capture paths: SS scan_enable hold +68.8 ps at u_selector.g_bank[0].u_bank.status_word[0]$_DFF_P_/SE, 10925 endpoints timed, 0 untimed
    capture paths: FF scan_enable setup +5013.3 ps at u_selector.g_bank[2].u_bank.state_word[9]$_DFF_P_/SE, 10925 endpoints timed, 0 untimed
    capture paths: FF scan_enable hold +36.4 ps at u_selector.g_bank[0].u_bank.state_word[65]$_DFF_P_/SE, 10925 endpoints timed, 0 untimed
    capture paths: SS bypassed_reset reaches 990 endpoints: 976 register D, 12 macro ce_in, 1 synchronizer D, 1 synchronizer SI
    capture paths: SS bypassed_reset setup +5264.5 ps at u_selector.u_pass_engine.pass_count[14]$_DFFE_PP_/D, 990 endpoints timed, 0 untimed
    capture paths: SS bypassed_reset hold +56.4 ps at u_reset_sync.u_sync.stage1$_DFF_P_/SI, 990 endpoints timed, 0 untimed
    capture paths: FF bypassed_reset setup +5586.3 ps at u_selector.g_bank[1].u_bank.u_config.u_ram/ce_in, 990 endpoints timed, 0 untimed
    capture paths: FF bypassed_reset hold +27.7 ps at u_reset_sync.u_sync.stage1$_DFF_P_/SI, 990 endpoints timed, 0 untimed

All startpoints are the ports. The ``scan_en`` group reaches the SE pin of
every chained flop and of all 258 clock gates (35 in the RTL, 223 inferred),
the chip enables of all 12 macros and the write enables of the 4 status
macros. Its 18 register inputs are the 12 capture-gate enables of the banks
(``*_capture_on``) and 6 registers of the ingest (its skid buffer state and
``status_tready``), which see the banks' write ready with its ``~scan_en``
term. The reset group reaches the 976 registers with a synchronous reset and
the 12 chip enables through ``macros_off``. It also reaches the D and SI pins
of the synchronizer's first stage, which share one net, directly and not
through the bypass.

=============================== ====== ========= ========== =========
Group                           Corner Endpoints Setup (ps) Hold (ps)
=============================== ====== ========= ========== =========
``scan_en``                     SS     10,925    +4,162.0   +68.8
``scan_en``                     FF     10,925    +5,013.3   +36.4
``core_rst_n``                  SS     990       +5,264.5   +56.4
``core_rst_n``                  FF     990       +5,586.3   +27.7
``core_rst_n``, bypass only     SS     988       +5,264.5   +168.7
``core_rst_n``, bypass only     FF     988       +5,586.3   +61.6
=============================== ====== ========= ========== =========

Every endpoint of both groups has a timed setup and hold path at both
corners, and the worst slack is +27.7 ps of hold. Sign-off of run 67 read
the same worst setup path at SS as +4,208.5 ps. The gap of 46.5 ps comes
mostly from the wires: this script reads the SPEF of the views, and sign-off
extracts its own with slightly lower capacitance on this path (10.6 against
11.4 fF on the net of ``input_buffer_597``).

Capture paths in the other modes
--------------------------------

Every other capture path is timed as well. The functional paths between
registers, into the macros and out of them are the same as in ``func`` and
are timed there at speed. Because ``scan_en`` is free in ``shift``, they are
also timed there at 10 ns with ``test_mode`` at 1. Sign-off of run 67 timed
24,786 setup endpoints in ``func`` at SS, and all of them are among the
35,678 of ``shift``. The 10,892 that ``shift`` adds are the 10,891 SE pins and
the SI pin of the synchronizer's first stage. The inputs and outputs have 40%
of the 10 ns period outside the block in ``shift``, and sign-off found no
unconstrained endpoint, input or output in any mode.

The only case value in ``shift`` is ``test_mode`` at 1. It blocks the path
from the synchronizer's second stage through the reset multiplexer, which
``func`` and ``bist`` time and which capture does not use. The paths that
start at ``test_mode`` itself are timed in no mode, because every mode holds
the port constant. They are not capture paths, since ``test_mode`` stays high
for the whole test, so no fix is proposed.

Failures and bad input
----------------------

The first version of the script read the worst path's slack after the
report had run a new search, which freed that path, and the timer crashed
at both corners. The make target failed as it should. The figures are now
read before the report.

A copy of the constraints with ``set_case_analysis 0 [get_ports scan_en]``
added (``build/checks/capture_timing/case_constant/``) made the target fail
at both corners, while the reset group still passed:

::

    capture paths: scan_enable: no setup path from scan_en reaches an endpoint
    capture paths: scan_enable: 10925 endpoints without a setup path from scan_en, first clockgate$_1/SE
    capture paths: scan_enable: the setup report from scan_en holds no path
    capture paths: scan_enable: no hold path from scan_en reaches an endpoint
    capture paths: scan_enable: 10925 endpoints without a hold path from scan_en, first clockgate$_1/SE
    capture paths: scan_enable: the hold report from scan_en holds no path
    capture paths: FAIL

A missing SPEF stopped the script before the layout was read
(``capture paths: missing input build/views/sncp_XX.spef``).

What was not checked
--------------------

TT was not run by this script. Sign-off times ``shift`` at TT as well. The
macro enables rest on the typical-only macro model, so their figures are
estimates. ``make capture-timing`` is not one of the steps of
``make signoff``. Capture was not simulated in this run, and no test pattern
was involved.
