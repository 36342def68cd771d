# socotra-sncp

socotra-sncp is the SNC/N and SNC/S protection selector of a 4.8 Tb/s OTN switch. It evaluates all 4,096 1+1 unidirectional protection groups of the chip once in every OTU4 frame, by the G.873.1 request priority with hold-off, wait-to-restore and external commands, freeze and clear freeze among them, and sends selector updates to the 16 connection-memory banks of the switch fabric. It also carries the fabric's 512-bit bus through two pipeline stages. The block is one flat ASAP7 hard macro with 12 SRAM macros and 4 evaluation lanes, clocked at 1.096 GHz (`core_clk`, 912 ps) and 1.0 GHz (`fab_clk`).

<img src="runs/release.png" width="480" alt="Routed layout: four banks of three SRAM macros at the corners, the bus channel across the middle, the logic in the centre column, with white marks on the spare-cell groups that release 1.2 uses">

*Routed layout of release 1.2.1 (run 60, byte for byte the picture of run 59) with the supply nets hidden. The banks stand at the four corners with their pin edges toward the centre column, and the bus crosses in the channel between the bank rows. The white marks are the 148 spare cells that the metal-only change of release 1.2 connects.*

## Releases

| Release | Commit | What changed | Sign-off run and verdict |
|---|---|---|---|
| 1.0 (`v1.0`) | 6367f59 | first release | runs 21 and 22, SIGNOFF PASS |
| 1.1 (`v1.1`) | 02c331a, with its records and documents in the tagged commit df14a01 | the same function and outline with the repair area and power given back (`runs/recovery.rst`), clock gates inferred in synthesis, 490 spare cells for metal-only changes, the outline a fixed input of the floorplan | run 47, SIGNOFF OPEN on the power goal |
| 1.2 (`v1.2`) | 37cad6a | the freeze and clear-freeze commands and a `REVISION` register, as a metal-only ECO on release 1.1's layout with 148 of its spare cells (`runs/eco_release12.rst`) | run 59 on the tagged commit, SIGNOFF OPEN on release 1.1's power goal alone |
| 1.2.1 (`v1.2.1`) | a8bc9cf | release 1.2 in the ECO form: the frozen design is release 1.1's, byte for byte, the change is patches in `eco/`, and the ECO has its own sign-off configuration; layouts and function unchanged | run 60 on a copy of the tagged tree without history: `sncp_eco` (the release) SIGNOFF PASS, `sncp` (release 1.1's layout) SIGNOFF OPEN on its power goal alone |

## Results

Every figure comes from run 60 of the run table in `runs/README.rst`: `make signoff` on a copy of the tagged commit's tree (`v1.2.1`, a8bc9cf) without version history and with an empty build (`runs/signoff_release121.rst`). The run signed off two configurations side by side. `sncp_eco` is the release: release 1.1's layout with 148 spare cells connected in metal, whose final DEF and netlist equal release 1.2's run 59 byte for byte, judged with the patched copy's RTL, bench and netlist. `sncp` is release 1.1's layout, which `make final` builds from this checkout and whose final DEF and netlist equal release 1.1's run 47 byte for byte. Its goals are release 1.1's. The bench figures come from the bench step of each run.

| Target | Limit | The release, `sncp_eco` (run 60) | Release 1.1's layout, `sncp` (run 60) |
|---|---|---|---|
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed; own checks 20 of 20 | SIGNOFF OPEN on the power goal alone, 28 passed; own checks 15 passed, 1 open |
| Freeze and clear freeze | as *socotra-sncp interface* specifies | the bench's freeze run (with the check of commit 04b0b81) and the changed commands run pass on the RTL, the synthesized patched copy and the final netlist | not in release 1.1 (held code 7 unused, commands 6 and 7 ignored) |
| Metal only | `frozen` with `base_layers`, `pins`, `outline` and `clock_tree` kept; no cell added, removed, resized or moved | 4 of 4; 0 cells added, removed, resized or moved; 3,591 nets with new wires, 279 of them changed by the ECO | the base |
| Equivalence | final netlist equal to the synthesized RTL, and to the RTL | equiv 6 of 6 against the patched copy's netlist, rtl 6 of 6 | equiv 6 of 6, rtl 6 of 6 |
| Setup, every mode, SS 0.63 V 100 C | slack at least 0 with 30 ps uncertainty and 5% OCV | +47.9 ps in func and bist, +4.45 ns in shift; TT +196.8 ps, FF +247.0 ps | +52.5 ps in func, +59.6 ps in bist, +4.45 ns in shift |
| Hold, every mode, SS, TT and FF | slack at least 0 with 8 ps uncertainty | +5.9 ps at FF, +10.6 ps at TT, +18.5 ps at SS | +5.6, +10.6 and +19.1 ps |
| Slew, capacitance, fanout | Liberty's limits | no pin over in any mode | no pin over in any mode |
| Clock tree | clock-pin slew at most 60 ps at TT, port registers within 45.6 ps of the mean | slew 47.4 ps, port registers 26.0 ps, `core_clk` skew 50.7 ps, latency 351.8 ps at SS | slew 47.3 ps, port registers 25.9 ps, latency 351.7 ps |
| Static IR drop | 3% per rail at 1.25 times the peak, judged as 2.4% per rail over the peak window | VDD 10.36 mV (1.48%), VSS 8.55 mV (1.22%) over the window from 25,297.5 to 26,237.8 ns of the workload run, estimates that rest on the macro power figures | VDD 10.35 mV (1.48%), VSS 8.55 mV (1.22%) |
| Power at the workload | at most 53.0 mW (release 1.1's goal, in `sncp` only) | 53.83 mW, 26.74 mW of it in the macros (estimate); not a goal of the release | 53.81 mW: **open** |
| Cell area | at most 7,400 um2 (release 1.1) | 7,315.1 um2 | 7,315.1 um2 |
| Placed cells | at most 49,000 (release 1.1), about 48,000 planned | 45,895, 560 of them spare cells and their ties (taps, fill and macros left out) | 45,895 |
| SLVT share | at most 28% of instances | 3.6% routed | 3.6% routed |
| Starting utilization | at most 50% of the fixed outline | 47.73% at the floorplan, 49.35% routed | the same |
| Outline and pins | 3:2, fixed at RTL freeze; pins as in release 1.0 | 304.56 x 203.04 um, 61,837.9 um2; pins unchanged (`frozen`) | the same |
| Pass length (`pass_cycles`) | at most 1,280 cycles | 1,032 | 1,032 |
| Update latency (`update_latency_cycles`) | at most 9 cycles | 7 | 7 |
| Bus latency (`fab_latency_cycles`) | exactly 2 fab cycles | 2 on every beat | 2 on every beat |
| Routing, DRC, LVS | no violation, M1 to M7 for signals, M8 and M9 power only | 0 router violations, DRC and LVS pass | the same |
| Mutants and coverage | no lower than release 1.2 (26 of 30, 20 of 20; 99.9% and 100%) | 26 of 30 over all modules, 20 of 20 in control logic; 99.9% of lines, 100% of branches | 26 of 30, 20 of 20; 99.9%, 100% |

The IR maps of the release are `runs/signoff_ir_VDD.png` and `runs/signoff_ir_VSS.png`.

## Status

Release 1.2.1 is the commit tagged `v1.2.1` (a8bc9cf). It holds release 1.2 in the form that the hand-off rules give an ECO. The frozen design, `rtl/`, `model/`, `tb/`, `design.json`, the constraints, the flow's scripts and settings and `signoff/sncp.toml`, is release 1.1's byte for byte, and `make final` builds release 1.1's layout from it. Release 1.2's changes to the RTL, the model, the bench and the design file are unified diffs in `eco/`, which `make eco-src` applies to a copy in `build/eco/src`, failing on any hunk that does not apply exactly. `make eco` synthesizes the copy and runs the ECO on the base's final database. The ECO has its own configuration, `signoff/sncp_eco.toml`, with the same locked limits, a `[frozen]` table and the four cell figures as its goals. Nothing reads the version history, and run 60 ran on a copy without it.

In run 60 the release, `sncp_eco`, is signed off with SIGNOFF PASS, and all 20 of its own steps passed: the scan shift through all 16 chains, the four-state reset and workload runs, the memory BIST with the patched bench, the clock tree at SS, TT and FF, the IR maps, the read-back of every hand-off view, the floorplan and scan check and the spare check against the change table, each with the bad input on which it must fail. Release 1.1's layout, `sncp`, is SIGNOFF OPEN on its power goal alone (53.81 mW against 53.0), which `signoff/pending` lists with its reason as in release 1.1, and its figures lie within 2% of its run 47. The summary of `make signoff` is therefore OPEN.

Earlier tags stay buildable as far as their own form allows. Release 1.1 (`v1.1`, df14a01) builds from its tag with its own `make signoff`, and its layout is the one that `make final` builds here (checksums of run 60). Release 1.2 (`v1.2`) builds only in a clone that holds commit df14a01, because its `make eco` unpacks that commit from the history; its layout is the one that `make eco` builds here. Neither was rebuilt from its tag in run 60. Release 1.0 (`v1.0`) stays signed off by runs 21 and 22.

What stays open or unchecked:

* Power of release 1.1's layout is 53.81 mW against its target of 53.0 mW, open since release 1.1 after three attempts (`runs/recovery.rst`). The release draws 53.83 mW, which no goal of the release bounds.
* The SRAM macros have typical-only timing views and no layout. Macro paths, power and IR drop are estimates, and the SRAM cells are empty in the GDS (`doc/integration.rst`).
* Scan capture is neither constrained nor simulated, and no test patterns were made.
* Hold at FF ends at +5.9 ps against a repair target of 8 ps, because sign-off reads FF hold a few ps below the flow.
* Four mutants outside control logic survive, because no run at LANES 4 can observe their change (`runs/mutants.rst`), and one RTL line is not covered (a split-word loop that LANES 4 never reaches). A second draw with another seed, run once on the first form of the freeze RTL (commit 4e76c68) outside the sign-off, caught 23 of 30, below the bar. Its survivors are all in release 1.1's RTL and were not chased.
* The spares around the lanes are mostly used: groups `grid_8`, `grid_9`, `grid_12`, `grid_13`, `grid_16`, `grid_17`, `grid_18` and `lane2_0` have one logic spare left each. A second change of this size in the lanes would have to reach the crossbar's groups and the grid rows above and below.
* The views are written for the release only, so release 1.1's clock tree check reads the sign-off run's parasitics, and the lane regression has not run on the patched copy.

RTL freeze: the RTL is frozen at commit 547be7a. The outline that the 50% starting utilization rule gives on it is 304.56 x 203.04 um (exactly 3:2, die_area_um2 61,837.9), which the locked limits hold as goals and the floorplan stage takes as fixed settings. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Release 1.2 changed the RTL for the freeze commands (commits 4e76c68 and c751c1d), and from release 1.2.1 that change stands as `eco/01_rtl.patch` on the frozen RTL; *socotra-sncp integration*, section Spare cells, says how a later full layout takes the patches into `rtl/`.

## Tools

You need these on the path:

* `signoff`, the sign-off command, which also runs the testbench, the gate-level runs, mutants and coverage
* GNU make, bash, Tcl 8.6 and Python 3 (the IR maps install matplotlib)
* OpenROAD and KLayout, for the checks, the layout pictures and the GDS merge
* the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`

The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Everything that names them stays in `tools/`.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan` | floorplan, scan flops and power grid in `build/pdn/` |
| `make place` | scan chains stitched, placed database in `build/place/` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and the final database in `build/final/`: release 1.1's layout, the base of the release |
| `make eco-base` | the base's final DEF and netlist compared with release 1.1's sign-off run (`eco/start.sha256`) |
| `make eco-src`, `make eco-synth` | a copy of `rtl/`, `model/`, `tb/` and `design.json` in `build/eco/src/` with release 1.2's patches from `eco/` applied (each must apply exactly), its design file `build/eco/design.json`, and its synthesized netlist in `build/eco/synth/` |
| `make eco` | the release: the base with the spare cells connected as `eco/spare_map.tsv` gives, and its final database and GDS in `build/eco/final/`, compared with release 1.2's sign-off run (`eco/final.sha256`) |
| `make eco-table` | the spare map `eco/spare_map.tsv` and `doc/eco_spares.rst` again from the base |
| `make eco-picture` | picture of the release with the used spares marked |
| `make layout` | the base and the release to their GDS, both synthesized netlists, and the release's hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC by mode) in `build/views/` |
| `make views-check` | every view read back once, one line a view in `build/views/readback.log` |
| `make chain-table`, `make pin-table`, `make spare-table` | the generated tables `doc/scan_chains.rst`, `doc/pins.rst` and `doc/spare_cells.rst` from the final layout |
| `make picture` | picture of a stage (`PICTURE_STAGE=final`) |
| `make equivalence` | proof that the netlist of the last stage equals the RTL |
| `make lanes` | lane regression of the testbench at 4, 6 and 8 lanes |
| `make signoff` | every stage from a clean checkout, then the sign-off command on `signoff/sncp.toml` (release 1.1's layout) and `signoff/sncp_eco.toml` (the release) side by side, and the project's own checks on each |

`build/` holds every output and is never committed. `make signoff` runs outside CI; run 60 took 104 minutes, 72 of them in the two sign-off runs side by side. It records the release's figures in `runs/signoff.csv` under `sncp_eco`, and compares the base's with the committed `sncp` rows of release 1.1's run 47; `make signoff SIGNOFF_RECORD=` compares both. `make signoff-checks CONFIG=sncp` (or `sncp_eco`) runs one configuration's steps alone.

## Testing

Run `make ci`, which `.ci/run` calls on every landing. It makes the patched copy and checks that the patches fail on a lane with one line more, runs the release's testbench, mutants and coverage on the patched copy (`sncp_eco`) and release 1.1's testbench on the frozen design (`sncp`) through the sign-off command, and then the base's flow through global placement with its checks, the equivalence check, the early sign-off on the placed DEF, the floorplan and scan check (and the same check on a copy with one macro turned, which must fail), and a comparison of the bump feed points with the grid just built. It took 14.3 minutes on a clean clone of commit a8bc9cf (`v1.2.1`), 10 steps passed, and prints each step's start and result as it goes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module a file |
| `tb/` | self-checking testbench |
| `model/` | reference model that the testbench checks against |
| `sim/` | simulation models of the two SRAM macros |
| `constraints/` | SDC of the `func`, `bist` and `shift` modes, and the layout flow's own (`layout.sdc`) |
| `flow/` | one script per stage, from the floorplan to the final database, and the flow settings |
| `signoff/` | sign-off configurations of the base (`sncp.toml`) and of the release (`sncp_eco.toml`), limits, coverage exclusions and open items |
| `checks/` | the project's own checks: floorplan and scan, scan shift, four-state reset, four-state workload, memory BIST, clock tree, IR maps, spare cells |
| `scripts/` | run-time libraries, feed points, GDS merge, pictures, view read-back, generated tables, the stage runner, the lane regression and the probes that the run records cite |
| `tests/cases/` | scripts that make the bad inputs on which each check must fail |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table and records of the runs that decided something |
| `eco/` | release 1.2's change as patches against the frozen RTL, model, bench and design file, its change table of spare cells, and the checksums of the base's and the release's final layouts |
| `tools/` | tool layer: commands, synthesis script and versions |
