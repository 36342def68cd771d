# socotra-sncp

socotra-sncp is the SNC/N and SNC/S protection selector of a 4.8 Tb/s OTN switch. It evaluates all 4,096 1+1 unidirectional protection groups of the chip once in every OTU4 frame, by the G.873.1 request priority with hold-off, wait-to-restore and external commands, and sends selector updates to the 16 connection-memory banks of the switch fabric. It also carries the fabric's 512-bit bus through two pipeline stages. The block is one flat ASAP7 hard macro with 12 SRAM macros and 4 evaluation lanes, clocked at 1.096 GHz (`core_clk`, 912 ps) and 1.0 GHz (`fab_clk`).

<img src="runs/routed.png" width="480" alt="Routed layout: four banks of three SRAM macros at the corners, the bus channel across the middle, the logic in the centre column">

*Routed layout of run 11 with the supply nets hidden. The banks stand at the four corners with their pin edges toward the centre column, and the bus crosses in the channel between the bank rows.*

## Results

Runs are numbered as in the run table in `runs/README.rst`. Run 14 is the full run of the sign-off command on the routed layout of the frozen RTL (commit 547be7a) with the flow of commit d09e875 (`runs/signoff_final.rst`). Run 16 is the layout that the committed flow builds now, after the scan enable repair of commit b07467d; so far only sign-off's electrical and slack checks have judged it (`runs/scan_enable_slew.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS 0.63 V 100 C | slack at least 0 with 30 ps uncertainty and 5% OCV | +39.2 ps (run 16), +93.0 ps (run 14); shift +5.24 ns | 16, 14 |
| Hold, every mode, SS, TT and FF | slack at least 0 with 8 ps uncertainty | +19.4 ps at FF (run 16), +19.3 ps (run 14) | 16, 14 |
| Slew, capacitance, fanout | Liberty's limits | no pin over (run 16); 19 `scan_en` pins over 320 ps, worst 329.4 ps (run 14) | 16, 14 |
| Static IR drop at the workload (peak) | 2.4% per rail | VDD 1.83%, VSS 1.77% (estimates: they rest on the macro power figures) | 14 |
| SLVT share | at most 28% of instances | 2.0% | 16 |
| Starting utilization | at most 50% | 49.58% on the placed database | 6 |
| Outline | 3:2, long side east-west | 304.56 x 203.04 um, 61,837.9 um2 | 14 |
| Cells | about 48,000 placed | 49,770 before the clock tree, 63,586 routed (taps, fill and macros left out) | 6, 16 |
| Pass length (`pass_cycles`) | at most 1,280 cycles | 1,032 | bench |
| Update latency (`update_latency_cycles`) | at most 9 cycles | 7 | bench |
| Bus latency (`fab_latency_cycles`) | exactly 2 fab cycles | 2 on every beat | bench |
| Routing, DRC, LVS | no violation, M1 to M7 for signals, M8 and M9 power only | 0 router violations, DRC and LVS pass | 14 |

## Status

The design is not signed off. Run 14 ended SIGNOFF FAIL with 27 checks passed, the scan enable slew open, and the record check in error, because `runs/signoff.csv` has no row yet. The slew miss was mended in commit b07467d, and sign-off's electrical and slack checks pass on the new layout (run 16). Still open:

* A full sign-off run of the layout of run 16, with `--record`, whose row in `runs/signoff.csv` closes the record check (`sncp:record` in `signoff/pending`).
* Design review finding R2: a four-state gate-level workload run that looks for X on a valid lane input. The two-state gate-level runs pass.

The project's own sign-off checks pass on the final netlist of run 14: the scan shift through all 16 chains, the four-state reset check of the control outputs, the memory BIST on all 12 macros (pass, and the expected fail flags with each fault), the clock tree's insertion and skew at SS, TT and FF, the IR maps and the floorplan and scan check. No constraint sets a clock-path slew limit, so none is measured. The testbench catches 26 of 30 mutants over all modules and 20 of 20 in control logic, and covers 99.9% of the RTL's lines and 100% of its branches. The design review table in `doc/design_review.rst` closes 19 of its 20 findings.

RTL freeze: the RTL is frozen at commit 547be7a. The outline that the 50% starting utilization rule gives on it is 304.56 x 203.04 um (exactly 3:2, die_area_um2 61,837.9). A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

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
| `make cts`, `make route`, `make final` | clock tree, routing, fill and the final database in `build/final/` |
| `make layout` | everything to the GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC by mode) in `build/views/` |
| `make picture` | picture of a stage (`PICTURE_STAGE=final`) |
| `make equivalence` | proof that the netlist of the last stage equals the RTL |
| `make lanes` | lane regression of the testbench at 4, 6 and 8 lanes |
| `make signoff` | every stage from a clean checkout, then the sign-off command and the project's own checks |

`build/` holds every output and is never committed. `make signoff` runs outside CI and takes about 80 minutes, most of it in the sign-off command; its failures are the next work.

## Testing

Run `make ci`, which `.ci/run` calls on every landing. It runs the testbench, mutants and coverage through the sign-off command, the flow through global placement with its checks, the equivalence check, the early sign-off on the placed DEF, the floorplan and scan check (and the same check on a copy with one macro turned, which must fail), and a comparison of the bump feed points with the grid just built. It took 9 minutes on a clean clone and prints each step's result as it goes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module a file |
| `tb/` | self-checking testbench |
| `model/` | reference model that the testbench checks against |
| `sim/` | simulation models of the two SRAM macros |
| `constraints/` | SDC of the `func`, `bist` and `shift` modes |
| `flow/` | one script per stage, from the floorplan to the final database, and the flow settings |
| `signoff/` | sign-off configuration, limits, coverage exclusions and open items |
| `checks/` | the project's own checks: floorplan and scan, scan shift, four-state reset, memory BIST, clock tree, IR maps |
| `scripts/` | run-time libraries, feed points, GDS merge, pictures, the stage runner and the lane regression |
| `tests/cases/` | scripts that make the bad inputs on which each check must fail |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool layer: commands, synthesis script and versions |
