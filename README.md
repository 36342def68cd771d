# socotra-sncp

socotra-sncp is the SNC/N and SNC/S protection selector of a 4.8 Tb/s OTN switch. It evaluates all 4,096 1+1 unidirectional protection groups of the chip once in every OTU4 frame, by the G.873.1 request priority with hold-off, wait-to-restore and external commands, and sends selector updates to the 16 connection-memory banks of the switch fabric. It also carries the fabric's 512-bit bus through two pipeline stages. The block is one flat ASAP7 hard macro with 12 SRAM macros and 4 evaluation lanes, clocked at 1.096 GHz (`core_clk`, 912 ps) and 1.0 GHz (`fab_clk`).

<img src="runs/placed_guides.png" width="480" alt="Placed layout: four banks of three SRAM macros at the corners, the bus channel across the middle, the logic in the centre column">

*Placed layout of run 5 (6 lanes) with the supply nets hidden. The banks stand at the four corners with their pin edges toward the centre column, and the bus crosses in the channel between the bank rows.*

## Results

Runs are numbered as in the run table in `runs/`. Run 6 is the placed database of commit 6730a9c, and the bench figures come from the workload run on the same commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C) | slack at least 0 with 30 ps uncertainty and 5% OCV | +39.8 ps, TNS 0, with ideal clocks and placement parasitics | run 6 |
| Hold at SS and FF | slack at least 0 with 8 ps uncertainty | -7.2 ps at SS with ideal clocks, before hold repair. FF not measured yet. | run 6 |
| SLVT share | at most 28% of instances | 0.8% | run 6 |
| Utilization before the clock tree | at most 50% | 49.58% | run 6 |
| Outline | 3:2, long side east-west | 304.56 x 203.04 um | run 6 |
| Cells | about 48,000 placed | 49,770, without taps and macros | run 6 |
| Pass length (`pass_cycles`) | at most 1,280 cycles | 1,032 | bench, 6730a9c |
| Update latency (`update_latency_cycles`) | at most 9 cycles | 7 | bench, 6730a9c |
| Bus latency (`fab_latency_cycles`) | exactly 2 fab cycles | 2 | bench, 6730a9c |
| Static IR drop | 2.4% per rail at the workload power | not measured yet | |

## Status

The design is not signed off. The flow reaches placement, the scan flops are in place but the chains are not stitched, and the clock tree, routing, hand-off views and IR drop have not been run. Of the sign-off command's steps, only lock, design and bench have passed.

All 11 testbench runs pass at 4 lanes. The design review table in `doc/` closes 14 of its 20 findings by these runs. Six stay open until their checks exist and pass: the gate-level workload run (R2), the lane regression at 4, 6 and 8 lanes (R3), memory BIST on the final netlist (R4), the sign-off power check of the macro figures (R10), the outline against sign-off's placement figures (R15) and the sign-off IR check in the workload window (S5).

## Tools

You need these on the path:

* `signoff`, the sign-off command, which also runs the testbench
* GNU make, bash and Tcl 8.6
* OpenROAD, for the floorplan check and the layout pictures
* the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`

The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Everything that names them stays in `tools/`.

## Building

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make floorplan` | floorplan, scan flops and power grid in `build/pdn/` |
| `make place` | placed database, netlist, DEF and reports in `build/place/` |
| `make picture` | picture of the placed design |
| `make lanes` | lane regression of the testbench at 4, 6 and 8 lanes |
| `make signoff` | every stage from a clean checkout, then the sign-off command and the project's own checks |

`build/` holds every output and is never committed. `make signoff` runs outside CI, and its failures are the next work.

## Testing

Run `make ci`, which `.ci/run` calls on every landing. It runs the testbench through the sign-off command, the flow through global placement with its checks, the equivalence check, the early sign-off on the placed DEF, the floorplan and scan check (and the same check on a copy with one macro turned, which must fail), and a comparison of the bump feed points with the grid just built. It takes about 13 minutes on a clean clone and prints each step's result as it goes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module a file |
| `tb/` | self-checking testbench |
| `model/` | reference model that the testbench checks against |
| `sim/` | simulation models of the two SRAM macros |
| `constraints/` | SDC of the `func`, `bist` and `shift` modes |
| `flow/` | floorplan, power grid and placement scripts and the flow settings |
| `signoff/` | sign-off configuration and limits |
| `checks/` | floorplan and scan check |
| `scripts/` | run-time libraries, feed points, pictures and the stage runner |
| `tests/cases/` | test inputs that the checks use |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool layer: commands, synthesis script and versions |
