# socotra-sncp

socotra-sncp is the SNC/N and SNC/S protection selector of a 4.8 Tb/s OTN switch. It evaluates all 4,096 1+1 unidirectional protection groups of the chip once in every OTU4 frame, by the G.873.1 request priority with hold-off, wait-to-restore and external commands, freeze and clear freeze among them, and sends selector updates to the 16 connection-memory banks of the switch fabric. It also carries the fabric's 512-bit bus through two pipeline stages. The block is one flat ASAP7 hard macro with 12 SRAM macros and 4 evaluation lanes, in two layouts of one netlist. The standard block's layout serves two speed grades: the standard grade with `core_clk` at 912 ps (1.096 GHz) and the 1,250 MHz grade at 800 ps. The compact derivative, `sncp_compact`, fits the 272.16 x 181.44 um slot of a second chip of the family and is signed off at the standard grade. `fab_clk` runs at 1.0 GHz in all of them.

<img src="runs/repair_routed.png" width="480" alt="Routed layout: four banks of three SRAM macros at the corners, the bus channel across the middle, the logic in the centre column">

*Routed layout of the standard block (run 85) with the supply nets hidden. The banks stand at the four corners with their pin edges toward the centre column, and the bus crosses in the channel between the bank rows.*

<img src="runs/repair_compact_routed.png" width="430" alt="Routed layout of the compact derivative: the same four banks in a smaller outline, with an 8.88 um gap between the bank rows">

*Routed layout of the compact derivative (run 85), drawn at the same scale. The bank rows leave an 8.88 um gap for the bus's stage registers, and most bus wires cross the banks on M6.*

## Releases

| Release | Commit | What changed | How it builds | Sign-off run and verdict |
|---|---|---|---|---|
| 1.0 (`v1.0`) | 6367f59 | first release | `make signoff` in a clone at the tag | runs 21 and 22, SIGNOFF PASS |
| 1.1 (`v1.1`) | 02c331a, with its records in the tagged commit df14a01 | the same function and outline with the repair area and power given back, clock gates inferred in synthesis, 490 spare cells | `make signoff` in a clone at the tag | run 47, SIGNOFF OPEN on its power goal |
| 1.2 (`v1.2`) | 37cad6a | freeze and clear freeze, and a `REVISION` register, as a metal-only ECO on release 1.1's layout | only in a clone that holds commit df14a01, since its `make eco` unpacks that commit from the history | run 59, SIGNOFF OPEN on release 1.1's power goal alone |
| 1.2.1 (`v1.2.1`) | a8bc9cf | release 1.2 in the ECO form: release 1.1's design frozen, the change as patches in `eco/` | `make signoff` on `git archive v1.2.1`, without history | run 60: the release (`sncp_eco`) SIGNOFF PASS, release 1.1's layout OPEN on its power goal |
| 2.0 (`v2.0`) | 68fe5ec, with its records in the commit that follows | the same function as 1.2 in a new layout closed at 800 ps, signed off at the standard and the 1,250 MHz grade | `make signoff` on `git archive v2.0`, without history | run 67: `sncp` and `sncp_1250` SIGNOFF PASS |
| 2.1 (`v2.1`) | 0d602dd, with its records in the commit that follows | the stuck-at scan test of release 2.0's layout, which is unchanged: fault list and classes, patterns in STIL, their simulation on the final netlist, and the capture paths reported in the `shift` mode | `make signoff` on `git archive v2.1`, without history | run 73: `sncp` and `sncp_1250` SIGNOFF PASS, scan test PASS |
| 3.0 (`v3.0`) | bf28546, with its records in the commits that follow | the compact derivative `sncp_compact` in a 272.16 x 181.44 um outline beside the unchanged standard block: layout variants, the derivative's floorplan, power grid, sign-off at 912 ps, scan test and views | `make signoff` on `git archive v3.0`, without history | run 81: `sncp_1250`, `sncp_compact` and `sncp` SIGNOFF PASS, both scan tests PASS |


Each tag builds only its own release. Run its `make signoff` in a folder that holds the tag's tree and an empty `build/`.

## Results

Every figure comes from run 85 of the run table in `runs/README.rst`: `make signoff` at commit 29a3a95 on new layouts of both variants, built from the RTL with the status hold-back repair into a build folder that began empty (`runs/hold_back_repair.rst`). `sncp` is the standard grade with its locked limits and the release goals, `sncp_1250` the 1,250 MHz grade with its own locked limits, and `sncp_compact` the derivative at the standard grade with the same limits but its outline, and the same goals.

| Target | Limit | Standard block, `sncp` (912 ps) | Standard block, `sncp_1250` (800 ps) | Compact derivative, `sncp_compact` (912 ps) |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 28 passed |
| Own checks | all pass | clock tree and IR maps passed | scan shift, four-state, BIST, clock tree, IR maps, floorplan and scan, spares and views passed | the same as `sncp_1250`, and the bus's M6 use over the banks |
| Outline | 3:2, the standard fixed at RTL freeze, the derivative by its slot | 304.56 x 203.04 um, 61,837.9 um2 | the same layout | 272.16 x 181.44 um, 49,380.7 um2 |
| Setup, `func`, `bist` and `atspeed`, SS 0.63 V 100 C | at least 0, 30 ps uncertainty, 5% OCV | +48.8 ps; TT +178.0, FF +245.2 | +46.9 ps; TT +178.0, FF +244.5 | +84.8 ps (+85.4 in `bist`); TT +200.6, FF +266.6 |
| Setup, `shift` | at least 0 | +4.42 ns | +4.42 ns | +3.57 ns |
| Hold, every mode, SS, TT and FF | at least 0, 8 ps uncertainty | +5.4 ps at FF, +6.0 at TT, +10.5 at SS | +5.4 ps at FF, +6.0 at TT, +10.5 at SS | +6.9 ps at FF, +11.5 at TT, +10.6 at SS |
| Equivalence, gate-level runs | final netlist equal to the RTL; every bench run on both netlists | equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 | equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 | equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 |
| Slew, capacitance, fanout | Liberty's limits | no pin over in any mode | no pin over in any mode | no pin over in any mode |
| Clock tree | clock-pin slew, port registers near the mean | slew 44.5 ps, port registers 35.5 ps from the mean, skew 67.0 ps, latency 328.8 ps at SS | slew 44.5 ps, port registers 35.5 ps from the mean, skew 67.0 ps, latency 328.8 ps at SS | slew 52.4 ps, port registers 48.7 ps from the mean, skew 70.2 ps, latency 322.6 ps at SS |
| Static IR drop | 2.4% per rail over the peak window | 12.19 mV (1.74%), 24 bumps, estimate | 12.41 mV (1.77%) at 800 ps, estimate | 12.91 mV (1.84%), 20 bumps, estimate |
| Power at the workload | at most 55.9 mW at the standard grade | 53.76 mW, 26.73 mW of it in the macros (estimate) | 56.36 mW at 800 ps, 26.78 mW in the macros (estimate); no goal | 54.10 mW, 26.92 mW in the macros (estimate) |
| Cell area | at most 7,700 um2 | 7,405.5 um2 | the same layout | 7,398.2 um2 |
| Placed cells | at most 49,000, about 48,000 planned | 46,481, spare cells and their ties included (taps, fill and macros left out) | the same layout | 46,664 |
| SLVT share | at most 28% of instances | 5.0% routed | the same layout | 0.9% routed |
| Starting utilization | at most 50% of the standard outline, 63% of the derivative's, before the clock tree | 48.06% at the floorplan, 48.90% at placement, 49.50% routed | the same layout | 60.25% at the floorplan, 61.31% at placement, 62.05% routed |
| Bus over the banks | at most 300 bus nets on M6 over any macro at global route | not applicable (30.48 um bus channel) | the same | at most 152 bus nets, 689 of 1,133 tracks over the busiest config macro |
| Pass length (`pass_cycles`) | at most 1,280 cycles | 1,032 | 1,032 (about 1,460 cycles in a frame at 800 ps) | 1,032 |
| Update latency (`update_latency_cycles`) | at most 9 cycles | 7 | 7 | 7 |
| Bus latency (`fab_latency_cycles`) | exactly 2 fab cycles | 2 on every beat | 2 on every beat | 2 on every beat |
| Routing, DRC, LVS | no violation, M1 to M7 for signals, M8 and M9 power only | 0 router violations, DRC 3 of 3 and LVS 7 of 7 | the same | 0 router violations, DRC 3 of 3 and LVS 7 of 7 |
| Stuck-at scan test | test coverage at least 98%, by the classes of the specification | 98.34% (fault coverage 93.06%): 3 chain test loads and 6,255 capture patterns, 43.2 ms at 100 MHz | the same patterns | 98.48% (fault coverage 93.11%): 3 chain test loads and 6,238 capture patterns, 43.1 ms at 100 MHz |
| Pattern simulation | every pattern passes on the final netlist, every bad input fails | 6,255 of 6,255 loaded directly, the chain test and 318 capture patterns through the chains, 50 of 50 forced faults caught; a stuck net and a flipped chain fail | the same | 6,238 of 6,238 loaded directly, the chain test and 306 capture patterns through the chains, 50 of 50 forced faults caught; a stuck net and a flipped chain fail (run beside `make signoff`, see below) |
| Mutants and coverage | no lower than release 2.1 (26 of 30 and 18 of 20; 99.9% and 100%) | 26 of 30, **18 of 20** in control logic (open, see Status); 99.9% of lines, 100% of branches | 26 of 30, **18 of 20** in control logic (open, see Status); 99.9% of lines, 100% of branches | the same |

The derivative lays the same netlist out in 7,398.2 um2 of cells (7.3 um2 less than the standard block) with 183 more placed cells, and draws 54.10 mW against 53.76 mW, with 6% shorter wires (1,072,444 um against 1,142,181). Its detailed routing took 21.7 minutes against 1.5.

The IR maps of the standard block, at the 1,250 MHz grade with its higher power, are `runs/repair_ir_VDD.png` and `runs/repair_ir_VSS.png` (VDD 12.41 mV, VSS 11.51 mV), and those of the derivative `runs/repair_compact_ir_VDD.png` and `runs/repair_compact_ir_VSS.png` (VDD 12.91 mV, VSS 11.93 mV).

## Status

The main branch holds a repair of the status hold-back after release 3.0. Ingest now starts its hold-back at edge S from the pass engine's own start decision, so that exactly the pulses that start a pass hold the stream, and it holds the beat for word 1023 until the pass has read that word (*socotra-sncp interface*, section Ordering, rule 1). Three cases in the bench's `ingest` run failed before the repair and pass after it. The change is not metal-only, so both variants were laid out again from synthesis with the unchanged flow and settings. In run 85 all three configurations are signed off with SIGNOFF PASS on the new layouts, with every own step, and both layouts' stuck-at scan tests pass. `make signoff` did not reach its summary: it was stopped during the standard block's 800 ps run of the transition patterns, and the derivative's stuck-at steps and every configuration's capture step ran by hand from the same make targets (`runs/hold_back_repair.rst`). The tag `v3.0` keeps release 3.0's layouts, from before the repair.

Release 3.1, the transition-delay scan test of both layouts, is in progress and not released. The locked limits now give every configuration a mode `atspeed`, which times the launch-to-capture interval at the grade's periods with the functional port budgets. On release 3.0's layouts (run 82, `runs/atspeed_mode.rst`) and on the new layouts of run 85 the timing group passes in all three configurations with the new mode, and its worst setup and hold slacks equal the functional mode's. The generator in `dft/` now also makes launch-on-capture patterns for slow-to-rise and slow-to-fall faults, with RAM-sequential patterns through the macros, and the simulator runs them on the final netlist (*socotra-sncp specification*, section At-speed test). `make capture-ir` is the project's own capture-cycle power and IR analysis, because the sign-off's power and IR checks take the testbench's workload, and the testbench cannot load the chains. These results are open against their targets:

* Transition-delay test coverage against the goal of 90%: 83.29% on both new layouts (run 85; fault coverage 78.81% with 7,863 patterns, 54.4 ms at 100 MHz, on the standard block, and 78.75% with 8,521 patterns, 59.0 ms, on the derivative), after 83.58% on release 3.0's derivative (run 83). Structural AU limits it: on the standard layout 17,812 faults that only a switching `scan_en` could test (the falling SE pins among them), 9,346 behind held inputs and 6,713 seen only at outputs, together about 9% of the faults, and 23,942 behind the macros, which the RAM-sequential patterns reach only in part (`runs/transition_test.rst`).
* The transition patterns' forced-fault simulation catches 48 of 50 faults on the standard layout (run 85). The two missed are slow-to-fall faults on clock pins, which the generator and the simulator model differently (`runs/hold_back_repair.rst`). Every pattern passes loaded directly on both layouts, and through the chains on the standard layout.
* Capture-cycle IR drop against 2.4%: on the new layouts the busiest capture cycle draws 104.9 mW at 912 ps (VDD 2.92%, VSS 2.45%), 115.6 mW at 800 ps (VDD 3.29%, VSS 2.78%) and 102.2 mW on the derivative (VDD 3.31%, VSS 2.45%) (run 85, after run 84 on release 3.0's layouts, `runs/capture_ir.rst`). The adjacent fill does not lower the busiest cycle's power.
* The release run of `make signoff` on a `git archive` of a tag, with both tests, their simulations and the capture step, has not been made.

Release 3.0 adds the compact derivative beside the standard block, which keeps release 2.1's layout: the flow takes the outline, the macro places, the pins, the bumps and the floorplan settings from a variant in `flow/variants/`, each variant builds in its own folder, and in release 3.0 the standard variant's final DEF was the same file as in runs 67 and 73 (SHA-256 `7bc903176f801777`). The derivative lays the same synthesized netlist out in the 272.16 x 181.44 um outline: upright macros in two bank rows with the 8.88 um gap between them as the bus channel, 8 um pin channels, the bus's port cells with its stage registers, M9 straps extended north to reach the top row of its 20 bumps, and a starting-utilization ceiling of 63% that its slot fixes (*socotra-sncp specification*, section Compact derivative). Three arrangements were compared at global route and the chosen one routed in detail (runs 74 to 78, `runs/compact_floorplan.rst`). Its sign-off passed with every own step (run 80), and its own scan test reaches 98.52%. In the release run 81 all three configurations are signed off with SIGNOFF PASS and both scan tests pass, and the summary of `make signoff` is PASS.

Release 2.0 is the commit tagged `v2.0`. It holds release 1.2's function, freeze and clear freeze included, in `rtl/`, `model/`, `tb/` and `design.json`, laid out anew and closed at 800 ps. Five RTL changes shortened the paths that placement named at 800 ps without changing any cycle that the bench measures (*socotra-sncp specification*, section Speed grades, and `runs/timing_1250.rst`). One set of constraints serves both grades, with the core period and the core port budgets as variables that each configuration sets for its modes.

In run 73, as in run 67, both grades are signed off with SIGNOFF PASS on the one layout, and all of the project's own steps passed: the scan shift through all 16 chains, the four-state reset and workload runs, the memory BIST on the final netlist, the clock tree at SS, TT and FF at each grade, the IR maps of each grade, the read-back of every hand-off view, the floorplan and scan check and the spare check, each with the bad input on which it must fail. The scan test then passed every step: the generator's own tests, the patterns at 98.15%, the coverage goal, and both pattern simulations with the 50 forced faults, with each bad input failing as it must. The summary of `make signoff` is PASS.

Scan capture is timed in the `shift` mode, which holds `test_mode` at 1 and leaves `scan_en` free, so capture needs no mode of its own. Two groups of paths are timed in that mode alone, and run 68 reports them on the release layout at SS and FF (`make capture-timing`, `runs/capture_timing.rst`). `scan_en` reaches 10,925 endpoints, every scan enable, clock-gate test enable and macro enable among them, with at least +4,162.0 ps of setup and +36.4 ps of hold. The bypassed `core_rst_n` reaches the 976 registers that it resets and the 12 macro enables with at least +5,264.5 ps of setup and +61.6 ps of hold. No endpoint of either group is untimed.

Release 2.1 adds the stuck-at scan test of release 2.0's layout, which it leaves unchanged. `make atpg` generates it from the final netlist with the project's own generator in `dft/` (*socotra-sncp specification*, section Scan test): 394,870 faults, a chain test of three loads and 6,344 capture patterns (6,024 with one pulse, 320 with three or four pulses through the macros), 43.8 ms at 100 MHz. Its stuck-at test coverage is 98.15% and its fault coverage 92.85% (run 72, `runs/scan_test.rst`). Every pattern passes on the final netlist with the flops loaded directly, the chain test, the 320 multi-pulse patterns and one single-pulse pattern pass when shifted through the chains, and 50 faults drawn from the detected ones are each caught when forced in the simulator. The integration notes, section Manufacturing test, give the protocol and the chain table.

Release 1.1's power goal of 53.0 mW retired with release 1.1's layout. The standard grade's goal is release 1.0's figure, 55.9 mW.

What stays open or unchecked:

* The compact derivative's detailed routing takes 21.7 minutes against 1.5 for the standard block (run 85), because its gap meets the config macros' pin channels where the router's last violations cluster.
* The derivative's bus pins stand closer than the standard's and 366 of each bus's 512 pins lie beside the banks on M6, so a chip routes the bus onto M6 near the block's west and east edges.
* The derivative is signed off at the standard grade only. Its layout was not judged at 800 ps.
* Control mutants: 18 of 20, against release 1.2's 20 of 20. The RTL changes moved the draw. Mutant 109 (the BIST's operation count) is now caught by the BIST length bench. Mutants 104 (the config capture register also clocked on a write) and 107 (the state write buffer kept full while the macro is free) change nothing at the ports at 4 lanes: the capture register is read only after the next read has loaded it, and the write buffer loses a word only when its bank is busy in two cycles in a row, which 4 lanes never do. Both stay as listed misses. The bars of the sign-off command (26 of 30, 14 of 20) pass.
* The SRAM macros have typical-only timing views and no layout. Macro paths, power and IR drop are estimates, and the SRAM cells are empty in the GDS (`doc/integration.rst`).
* The standard block's stuck-at test leaves 4,914 faults AU and 1,233 ND (run 85). 4,872 of the AU faults lie behind a macro: write data and address logic that no justified sequence reaches, the capture registers' scan enables stuck at 0, and the macros' enable and clock pins stuck at 0. 1,051 ND faults stop a scan enable in a way that the chain test does not reveal, and 182 searches aborted. The derivative's leaves 4,555 AU (4,515 behind a macro) and 1,072 ND (888 scan enables, 184 aborted). Neither test's single-pulse patterns are compacted after generation. IDDQ and the macros' own cells are not tested.
* Hold at FF ends at +5.4 ps in the standard block and +6.9 ps in the derivative against a repair target of 8 ps, because sign-off reads FF hold a few ps below the flow.
* Four mutants outside control logic survive, because no run at 4 lanes can observe their change (`runs/mutants.rst`), and one RTL line is not covered (a split-word loop that 4 lanes never reach).
* The placed timing reached -16.9 ps (2.1% of the period) only with setup repaired on ideal clocks at placement. Without that repair the worst placed path stayed between -134 and -146 ps, on unbuffered fan-outs of the macro data selects.

The lane regression (`make lanes`) passed 12 of 12 runs at 4, 6 and 8 lanes on the release's RTL (run 66).

RTL freeze: the outline fixed at the first RTL freeze (commit 547be7a) stays, 304.56 x 203.04 um (exactly 3:2, die_area_um2 61,837.9), which the locked limits of both grades hold as goals and the floorplan stage takes as fixed settings. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Tools

You need these on the path:

* `signoff`, the sign-off command, which also runs the testbench, the gate-level runs, mutants and coverage
* GNU make, bash, Tcl 8.6 and Python 3.11 or later (the IR maps install matplotlib)
* OpenROAD and KLayout, for the checks, the layout pictures and the GDS merge
* g++, which builds the test generator's engine, and the SMT solver Z3 (`z3`), which proves the redundant faults of the scan test
* the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`

The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Everything that names them stays in `tools/`.

## Building

The block has two layouts of one netlist, each from a variant in `flow/variants/`: `standard`, the release 1.0 outline closed at the 1,250 MHz grade, and `compact`, the derivative in the 272.16 x 181.44 um outline of the 80% slot, closed and signed off at the standard grade. `VARIANT` selects one (`standard` unless given), and each builds in `build/VARIANT/`. Synthesis takes the core period and the core port budgets from the `func` mode of `signoff/sncp_1250.toml` in both, and each variant's layout stages take those of its own grade (`signoff/sncp_1250.toml` or `signoff/sncp_compact.toml`). The constraints in `constraints/` read them as variables.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/VARIANT/synth/` |
| `make floorplan` | floorplan, scan flops and power grid in `build/VARIANT/pdn/`, with the bump list and the feed points |
| `make place` | scan chains stitched, placed database in `build/VARIANT/place/` |
| `make cts` | clock tree, chains restitched by clock arrival, timing repair, in `build/VARIANT/cts/` |
| `make route` | global and detailed routing, then the timing ECO on the extracted wires (`build/VARIANT/route_eco/`) |
| `make final` | fill and the final database, DEF and netlist in `build/VARIANT/final/` |
| `make layout`, or `make layout-standard` and `make layout-compact` | the GDS, the synthesized netlist and the hand-off views of the variant's grades (LEF, netlist, SPEF per corner, Liberty per grade and corner, SDC per grade and mode) in `build/VARIANT/views/` |
| `make views-check` | every view read back once, one line a view in `build/VARIANT/views/readback.log` |
| `make capture-timing` | the capture paths of scan test in the `shift` mode at SS and FF, from the final layout and its SPEF, in `build/VARIANT/checks/capture_timing/` |
| `make atpg` | the stuck-at scan test of the final layout in `build/VARIANT/atpg/`: patterns in STIL, the chain list with polarities, every fault with its class, and the coverage report |
| `make atpg-coverage` | the test coverage held to its goal of 98% |
| `make patterns-sim` | every pattern simulated on the final netlist with the flops loaded directly, a sample run through the chains, and 50 detected faults forced one at a time, in `build/VARIANT/checks/patterns_sim/` |
| `make atpg-tests` | the test generator on its small circuits made by hand, in `build/VARIANT/atpg_tests/` |
| `make atpg-transition` | the transition-delay scan test of the final layout in `build/VARIANT/atpg_transition/`, with a STIL file for each of the layout's configurations at its pulse spacing (`patterns_sncp.stil`, `patterns_sncp_1250.stil`, `patterns_sncp_compact.stil`) and the busiest capture and shift cycles' activity |
| `make atpg-transition-coverage` | the transition-delay test coverage held to its goal of 90% |
| `make patterns-sim-transition` | the transition patterns simulated on the final netlist: every pattern loaded directly, a sample through the chains, 50 detected faults each forced as a delay of one cycle, and the cases that must fail, in `build/VARIANT/checks/patterns_sim_transition/` |
| `make scan-test-time` | the test time of both tests together at 100 MHz |
| `make capture-ir GRADE=CONFIG` | the capture cycle's power and static IR drop at the configuration's grade, with VDD and VSS maps, and the shift cycle's power, in `build/VARIANT/capture_ir/CONFIG/`; `make capture-ir-cases` runs its bad inputs and `make capture-ir-crosscheck` solves the sign-off's own workload powers, whose voltage maps must equal the sign-off's |
| `make eco ECO_TABLE=FILE` | a metal-only ECO on the final database by a change table, in `build/VARIANT/eco/final/` (no such change in this release) |
| `make chain-table`, `make pin-table`, `make spare-table`, `make bump-table` | the generated tables `doc/scan_chains.rst`, `doc/pins.rst`, `doc/spare_cells.rst` and `doc/bumps.rst` from the final layout, with `_compact` before the suffix for the derivative |
| `make pin-positions VARIANT=compact` | the derivative's pin table drawn again from the standard one |
| `make picture` | picture of a stage (`PICTURE_STAGE=final`) |
| `make equivalence` | proof that the netlist of the last stage equals the RTL |
| `make lanes` | lane regression of the testbench at 4, 6 and 8 lanes |
| `make signoff` | both layouts side by side from a clean checkout, then the sign-off command at 7 threads with the project's own checks on `signoff/sncp_1250.toml` and `signoff/sncp_compact.toml` side by side, then on `signoff/sncp.toml` beside both layouts' scan tests (stuck-at and transition-delay) and their simulations, one after the other, then the capture-cycle IR step of every configuration side by side; the summary is PASS only where every configuration, both scan tests and every capture step pass |

`build/` holds every output and is never committed. `make signoff` runs outside CI. It records each configuration's figures in `runs/signoff.csv` under its name; `make signoff SIGNOFF_RECORD=` compares them with the committed rows instead. `make signoff-checks VARIANT=standard CONFIG=sncp` (or `sncp_1250`, or `VARIANT=compact CONFIG=sncp_compact`) runs one configuration's steps alone, and `make signoff-test VARIANT=...` one layout's scan test.

## Testing

Run `make ci`, which `.ci/run` calls on every landing. It runs the testbench, the BIST length bench, mutants and coverage once through the sign-off command at the 1,250 MHz grade, since the RTL is shared, then the lock checks of the standard grade and of the compact derivative, a check that the constraints refuse to load without a speed grade, the test generator's own tests on its circuits made by hand (each bad input included) and the equivalence check. Each variant's flow through global placement with its checks and its early sign-off on the placed DEF run side by side, each on half of the cores, and then each variant's floorplan and scan check (and the standard's on a copy with one macro turned, which must fail). Each configuration's bump feed points are compared with its own variant's grid, and the compact grid must fail against a copy of its configuration that carries the standard's list. CI took 23 minutes on a clean clone of commit b67aebe with an empty home folder, 11 steps passed, while run 85's scan tests and capture steps ran on the machine (about 13 minutes on a quiet machine in earlier runs). It prints each step's start and result as it goes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module a file |
| `tb/` | self-checking testbench, and the BIST length bench |
| `model/` | reference model that the testbench checks against |
| `sim/` | simulation models of the two SRAM macros |
| `constraints/` | SDC of the `func`, `bist` and `shift` modes, the layout flow's own (`layout.sdc`), and the speed grade's variables (`grade.tcl`) |
| `flow/` | one script per stage, from the floorplan to the final database, the views and the metal-only ECO, and the flow settings |
| `signoff/` | sign-off configurations of the two grades, their locked limits, coverage exclusions and open items |
| `checks/` | the project's own checks: floorplan and scan, scan shift, four-state reset, four-state workload, memory BIST, clock tree, IR maps, spare cells and the scan patterns' simulation |
| `dft/` | the stuck-at pattern generator and fault simulator, its settings for the block (`sncp.json`) and its own tests on circuits made by hand (`dft/tests/`) |
| `scripts/` | run-time libraries, feed points, speed grade, GDS merge, pictures, view read-back, generated tables, the stage runner, the lane regression, the capture paths of scan test and the probes that the run records cite |
| `tests/cases/` | scripts that make the bad inputs on which each check must fail |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool layer: commands, synthesis script and versions |
