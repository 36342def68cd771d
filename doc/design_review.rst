socotra-sncp design review
==========================

Findings R1 to R15 come from a review of the plan before design work, which worked concrete cases through it. A second review added S1 to S5, the review of release 1.2's freeze and clear freeze added F1 to F10, the review of release 2.0's 1,250 MHz grade added G1 to G7, the review of release 2.1's scan test added T1 to T5, the review of the compact derivative's plan added C1 to C5, and the review of the at-speed test plan added A1 to A5. Every finding was accepted and its fix is part of *socotra-sncp specification* and *socotra-sncp interface*. A finding stays open until the test or run that covers it exists and passes. Bench runs are named by their plusarg (``+test=NAME``). All 12 of them pass at 4 lanes, checked by the bench step of the sign-off command. The gate-level, power, IR and placement figures come from the full sign-off run of the routed layout of commit 5a1ce86 (run 21 of the run table), which ended SIGNOFF PASS. The freeze findings F1 to F10 are covered by the bench runs of release 1.2's sign-off (run 59, tag ``v1.2``), which passed on the RTL, the synthesized netlist and the final netlist. From release 2.0 the bench in ``tb/`` holds all 12 runs again, with the freeze run, and the findings G1 to G7 are covered by the release's sign-off run at both grades (67, tag ``v2.0``). The findings T1 to T5 are covered by release 2.1's sign-off run (73, tag ``v2.1``), which makes the stuck-at patterns and simulates them on the final netlist after both grades. The findings C1 to C5 are covered by the compact derivative's floorplan runs (74 to 78), its sign-off (run 80, SIGNOFF PASS with every own step, repeated in the release run 81) and CI on a clean clone with both variants. The findings A1 to A5 are covered by the generator's own tests, which CI runs, and by runs 82 to 84 on release 3.0's layouts. A4 stays open until each capture cycle meets its bar.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - With a crossbar that stalls on collisions, the mapping port = (g / 4) mod 16 stretches a pass at 6 lanes to about 1,370 cycles and port = g / 256 to about 4,040.
     - serious
     - Egress contention never stalls a pass. An update without room is deferred and sent by a later pass.
     - ``+test=workload`` (uniform mapping) and ``+test=mapping`` (one word a port, then 256 groups a port), each with ``PASS_CYCLES`` at most 1,280, no overrun, and every connection memory equal to the state table
     - closed
   * - R2
     - A one-cycle stall lets the capture registers reload, so the word that the aligner had not taken is lost or X.
     - serious
     - No stall once a pass has started.
     - assertions in the pass engine that the reads never pause inside a pass, armed in every bench run (passing), the gate-level runs of the sign-off command, which pass every bench run on the synthesized and the final netlist from three random starts and from all ones (two-state), and the four-state workload check of the final netlist (``checks/four_state_workload.tcl``), which fails on any unknown valid lane input, macro enable or ``eg_valid`` after reset and passes in run 21. A copy of the netlist with one read-enable register left without its reset fails it at ``ce_in`` of bank 2
     - closed
   * - R3
     - At 6 lanes with write-back 7 cycles after the read, 337 of 1,024 state write-backs meet a read in the same bank.
     - serious
     - A one-word write buffer for each state macro. Reads win.
     - bank assertions (no read and write in one cycle, no lost write-back) in every bench run and the state table read back against the model, passing at 4 lanes, and the lane regression (``make lanes``) at LANES 4, 6 and 8, whose workload, mapping, backpressure and reset runs read the state table back after every pass (12 of 12 passed)
     - closed
   * - R4
     - The kit's SRAM models OR the write data into the word, so a cleared bit reads back as 1 and March C- fails on all 12 macros.
     - serious
     - Every simulation uses project models of the macros, which overwrite.
     - ``+test=config`` writing 0 over 1 in every table and ``+test=bist`` on the RTL (passing), and March C- on all 12 macros in the BIST simulation of the final netlist (``checks/bist_netlist.tcl``: passes without a fault, and fails exactly the expected macros with each fault)
     - closed
   * - R5
     - A core reset after status beat 399 restarts the beat count while the source goes on with beat 400, so every later frame is rotated.
     - serious
     - Frames align on ``tlast``, with early, missing and extra ``tlast`` handled and counted, and beats dropped through the first ``tlast`` after reset.
     - ``+test=ingest``: reset after beats 1, 400 and 1,022, a missing beat, a missing ``tlast`` and ``tlast`` on beat 500, with status words and counters compared with the model
     - closed
   * - R6
     - With stalls, ``eg_ready[5]`` held low stops every pass, then ingest, then config packets that need a table.
     - serious
     - Deferral (R1), so a port held not ready defers only its own groups.
     - ``+test=backpressure``: ``eg_ready[5]`` low for three frames of a mass switch, config reads within a frame, port 5's current legs after release
     - closed
   * - R7
     - A reset during a mass switch with all ports not ready loses 70 queued updates whose new legs are already in the state table.
     - serious
     - Refresh command, resend mark in each state word, and ``MARKED`` after each pass.
     - ``+test=reset``: resets during a mass switch with every port not ready, then a refresh, after which every connection memory equals the state table
     - closed
   * - R8
     - After a reset between beats 1 and 2 of a table write, beat 2 is parsed as a header and can write a random word, force a switch or start BIST.
     - serious
     - Header marker and length check, discard through ``tlast``, discard through the first ``tlast`` after reset, no response to a packet in flight.
     - ``+test=config``: a reset inside every kind of request, with header-like data beats, and nothing changed except by valid packets
     - closed
   * - R9
     - Passes disabled at cycle 300 of a pass and BIST started at 310 make the pass read March patterns and send updates built from them.
     - serious
     - BIST only with passes disabled and the engine idle, otherwise refused.
     - ``+test=bist``: passes disabled mid-pass and BIST started 10 cycles later, with every update of that pass matching the model
     - closed
   * - R10
     - The kit Liberty gives each macro about 3.08 mW, and sign-off adds the specified macro power on top, 63.4 mW against 26.4.
     - serious
     - Run-time Liberty copies with internal and leakage power zeroed, timing unchanged.
     - sign-off power check: the 12 macro rows carry no internal or leakage power, and macro power reads 26.81 mW, that is the 26.4 mW of the specification plus 0.41 mW of switching on the read-data nets that the macros drive, which the 3.0 and 1.8 mW figures do not include
     - closed
   * - R11
     - A config access delays a pass by three cycles, and ingest writes three words after the pulse that the pass then evaluates.
     - minor
     - The hold-back starts at the pulse edge.
     - ``+test=ingest``: a table read at every pulse with ingest at full rate, the model using only status from before the pulse
     - closed
   * - R12
     - A tick on a pulse that arrives mid-pass is counted by half the groups and lost for the others.
     - minor
     - Ticks since the previous pass start are latched at each start, saturating.
     - ``+test=timers``: a pulse on a tick boundary inside a pass, and two pulses in adjacent cycles, compared with the model
     - closed
   * - R13
     - A hold-off of one tick that starts in the frame before a tick ends after one frame.
     - minor
     - The hold-off loads H+1 ticks, so it lasts more than H and at most H+1 ticks.
     - ``+test=timers``: tick of 4 frames, hold-off of 1 tick, defect one frame before a tick, no switch before a full tick
     - closed
   * - R14
     - At 5, 6 and 7 lanes the second part of a split word reaches its port after edge 8.
     - minor
     - The latency table gives 8 edges for the worst group and no spare register on the path.
     - ``+test=workload``: ``update_latency_cycles`` as the maximum over every group of an uncontended pass. At 4 lanes no word is split and every group reads 7.
     - closed
   * - R15
     - The first outline, 305 x 205 um, is 1.488:1, and its 50% left out the taps and the scan flops.
     - minor
     - Exactly 3:2, the smallest core with starting utilization at most 50% including scan cells and taps.
     - CI floorplan check on the placed database (passing), and sign-off's placement figures on the routed layout (die 304.56 x 203.04 um, exactly 3:2)
     - closed
   * - S1
     - A group with zero hold-off waits for the next tick before it switches, up to a whole tick.
     - serious
     - With H = 0 the hold-off is bypassed, and the group switches in the first pass that sees the defect.
     - ``+test=timers``: H = 0 switching in the first pass after the failure, just after a tick
     - closed
   * - S2
     - A change of a group's source or connection never reaches the fabric while the leg stays the same.
     - serious
     - Every write of a group's config slot (CFG_WRITE, TABLE_WRITE of config) sets its resend mark before the acknowledgement.
     - ``+test=commands``: a CFG_WRITE that changes a group's source, seen at its port in the next pass, and ``+test=mapping``: a rewritten config sent for every group
     - closed
   * - S3
     - An external command stays in the config table and acts again after the request that overrode it clears.
     - serious
     - Command toggle in the config slot with its copy in the state word. A command acts once, and an overridden command is forgotten.
     - ``+test=commands``: MS and FS overridden by SF-P and not applied again when SF-P clears
     - closed
   * - S4
     - The refresh that every reset needs sends updates for unprovisioned groups with random ports and connections.
     - serious
     - ``snc_type`` 0 marks an unused group, which sends nothing and keeps a cleared state word.
     - ``+test=commands``: a refresh with half the table unused, in which no unused group reaches its port
     - closed
   * - S5
     - Peak power averaged over a whole frame, with the selector idle about half of it, understates the drop.
     - serious
     - Power activity is taken from the pass's first table read to its last egress transfer, with ingest and bus at full rate, and the 2.4% limit is kept.
     - ``+test=workload`` printing ``power_from_ns`` and ``power_to_ns`` (passing), and the sign-off IR check in that window: 1.59% on VDD and 1.50% on VSS against 2.4%, estimates that rest on the macro power figures
     - closed
   * - F1
     - Freeze stored as held code 7 replaces a held FS or DNR, so a group frozen on the protection leg is evaluated without a held request and returns to the working leg.
     - serious
     - A frozen group is evaluated from DNR when ``T.leg`` is 1 and from none when it is 0, so the held request keeps the leg.
     - ``+test=freeze``: freeze against LO, FS, MS, MS-W, WTR, DNR and every signal request, with the leg checked in each later pass
     - closed
   * - F2
     - A defect that arrives while the group is frozen becomes the top request and moves the leg.
     - serious
     - A frozen group sees no raw request, so its signal request is none and no hold-off runs.
     - ``+test=freeze``: conditions changed during the freeze, with the leg held
     - closed
   * - F3
     - A command given to a frozen group (LO, FS, MS, MS-W, clear) acts in E3 and moves the leg or the held request.
     - serious
     - E1 passes a frozen group's command on as 6 or 7, on which E3 does not act, so every command but clear freeze is rejected and forgotten.
     - ``+test=freeze``: commands 0 to 6 given while frozen
     - closed
   * - F4
     - A non-revertive group that stands on the protection leg has no request when the freeze is cleared and returns to the working leg, a switch that nothing calls for.
     - serious
     - Clear freeze counts ``T.leg`` = 1 as a working defect that just cleared, so the group enters DNR, or WTR if revertive, and stays.
     - ``+test=freeze``: clear freeze on revertive (W = 0 and W above 0) and non-revertive groups on the protection leg, and on a group on the working leg
     - closed
   * - F5
     - A hold-off or WTR that was running when the freeze came expires during the freeze and switches the group at the clear.
     - minor
     - Both end with the freeze. A defect present at the clear starts the hold-off anew, and a revertive group on protection enters WTR anew.
     - ``+test=freeze``: clear freeze with a hold-off and with a WTR that ran before the freeze
     - closed
   * - F6
     - The config slot keeps command 6 or 7 after it acted, so a later pass would take the group for frozen or clear it again.
     - serious
     - The toggle makes each command act once, and E1 passes commands 6 and 7 of a group that is not held on as no command.
     - ``+test=commands``: commands 6 and 7 as freeze and clear freeze, and ``+test=freeze``: passes after each command
     - closed
   * - F7
     - A freeze and a clear freeze given between two passes leave the toggle unchanged, and neither acts.
     - minor
     - Documented as for every other command pair. Software waits for ``PASS_COUNT`` between commands.
     - ``+test=freeze``: two toggles between passes
     - closed
   * - F8
     - A frozen group never sends its leg again after a reset or a deferred update, so the fabric and the state table can disagree.
     - serious
     - Refresh and resend marks still send a frozen group's update, with ``T.leg``.
     - ``+test=freeze``: refresh and a deferred update on a frozen group
     - closed
   * - F9
     - A state word of release 1.1, or an unused group, could read as frozen.
     - minor
     - Release 1.1 never writes held code 7, and an unused group's state word is written as zeros, so it ignores both commands.
     - ``+test=freeze``: unused groups given both commands, and a state word with held code 7 written by TABLE_WRITE
     - closed
   * - F10
     - Software cannot tell a part with freeze from a release 1.1 part, because the ID register is unchanged.
     - minor
     - ``REVISION`` (0x0B) reads 1 in bits 31:24 from release 1.2. Release 1.1 reads 0 at that unmapped address.
     - ``+test=freeze``: REVISION and ID read back
     - closed
   * - G1
     - At 800 ps the tables' register paths miss: ``ce_table`` is decoded into the bank and table after its register, drives the select of 128 data multiplexers in each bank and crosses about 150 um to the far banks, -190.9 ps at placement (run 61).
     - serious
     - One strobe for each bank and table (``ce_access``), decoded in the cycle before the access.
     - placed -16.9 ps after all changes (run 65); sign-off setup at both grades; ``+test=config`` and ``+test=commands`` on the RTL and both netlists
     - closed
   * - G2
     - One ``bist_active`` register selects the inputs of all 12 macros at both ends of the die, -125.9 ps at placement.
     - serious
     - One copy of the BIST macro commands for each bank.
     - sign-off setup of ``bist`` at both grades; ``+test=bist`` and both ``bist_fault`` runs, and the BIST check of the final netlist
     - closed
   * - G3
     - The register read of a counter goes from the packet's address to the counter multiplexer in the crossbar and back, -93.3 ps.
     - minor
     - The counter select is a register loaded with the address.
     - ``+test=config`` reads every counter; equivalence of both netlists to the RTL
     - closed
   * - G4
     - ``eg_ready`` passes nine gates to the crossbar's room flags, -134.1 ps at placement, against the rule that a ready reaches registers through a few gates.
     - serious
     - The room and occupancy are worked out with and without a pop, and the ready selects last.
     - ``+test=backpressure``; sign-off port budgets of ``eg_*`` at 315 ps
     - closed
   * - G5
     - The skid's busy compare sits on the status macro's write path, -106.3 ps.
     - minor
     - The busy flag is a register of its own.
     - ``+test=ingest`` and ``+test=workload``
     - closed
   * - G6
     - One set of SDC files serves two grades. A configuration that left the grade unset would be timed at whatever the environment held, or at a default, without notice.
     - serious
     - ``constraints/grade.tcl`` has no default and stops the read when a variable is missing or not a number. Each configuration sets all five for ``func`` and ``bist``.
     - CI step ``ci-grade-unset`` fails the read without ``CORE_PERIOD``
     - closed
   * - G7
     - The RTL changes moved the mutant draw, and a control mutant that makes the memory BIST run 12 operations a word survived the locked bench, which never times a BIST run.
     - minor
     - An extra bench (``tb/sncp_bist_tb.sv``) times a BIST run against 2,560 operations plus at most 16 cycles.
     - the extra bench fails on a copy with the mutant (3,079 cycles) and passes on the RTL (2,567)
     - closed
   * - T1
     - A test-mode bypass at the capture registers, about 2,048 multiplexers and their select tree, takes 46,961 placed cells to about 49,100 (goal 49,000) and 7,429 um2 to about 7,705 (goal 7,700), and puts logic between a macro pin and its capture register.
     - serious
     - No bypass. The macro paths are reached by RAM-sequential patterns of three and four pulses alone.
     - the standard grade's sign-off on the netlist that the patterns were made for meets the cell, area and power goals; the macro paths' faults in the coverage report
     - closed
   * - T2
     - With ``test_mode`` held at 1 every fault behind a test-mode select is undetectable, and a loose tied class would take such faults out of the denominator with no test behind them.
     - serious
     - TI only for nets that a tie cell drives. Faults behind ``test_mode``, ``scan_en``, a macro or a register outside the chains are AU and count against the coverage. RE only with a solver's proof, and an aborted search or proof is ND.
     - the coverage report lists AU and ND by cause; the generator's own tests hold one fault of each class with its class worked out by hand, and a redundant fault whose search aborts must come out ND
     - closed
   * - T3
     - A generator that keeps the loaded clock-gate enable over several pulses expects the loaded bits where a capture register has taken the macro's word at the second pulse.
     - serious
     - The enable of every clock gate is computed from the current state before every pulse, and an unknown enable makes its flops unknown.
     - the multi-pulse patterns pass on the final netlist in the serial run; a gated circuit made by hand with a capture of two pulses and one whose gate opens at the second pulse, in the generator's own tests
     - closed
   * - T4
     - Every ASAP7 scan flop passes on its inverted output. One polarity per chain loads the complement into about 5,300 flops, which the direct-load simulation cannot see.
     - serious
     - The generator traces the chains in the final netlist and carries each flop's polarity into the STIL file.
     - the serial run holds the chain test and capture patterns on every chain; a copy of the chain list with one chain flipped makes the direct run fail and stops the STIL writer
     - closed
   * - T5
     - A shift mode that held ``scan_en`` at 1 would time only the scan paths, and ``scan_en`` to the enables and the bypassed ``core_rst_n`` to every register would be timed in no mode while sign-off still passed.
     - serious
     - The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en`` free. The documents name the two groups that only this mode times.
     - ``make capture-timing`` (run 68): 10,925 and 990 endpoints at SS and FF, none untimed
     - closed
   * - C1
     - Turned macros and banks as columns cannot be built: two banks of turned macros stacked in a column need 181.4 um of the 179.28 um core, a turned macro's M4 supply stripes run beside the M5 straps and meet none or up to nine, and its M4 pins sit on an edge that runs along M4.
     - serious
     - The macros stay upright, MY in the west and R0 in the east, in two bank rows on M4 track origins. The arrangement is varied within that scheme.
     - the derivative's floorplan check (orientation, halos, pin edges), the power grid checks of its sign-off, and the detailed route of the chosen arrangement with every macro pin connected (run 78)
     - closed
   * - C2
     - Upright rows on M4 track origins leave a gap of 8.88 um, against the flow's 20 um bus-channel minimum. The gap has about 300 horizontal tracks, so at least 215 bus bits cross the bank rows on M6, where each config macro already carries about 530 of 1,125 free tracks.
     - serious
     - The variant's bus-channel minimum is the gap. Bus pins beside the banks are on M6 and M4 pins only in the gap, in the standard order, and the specification states the bus's M6 budget over each bank row (300 nets at any macro).
     - ``signoff-m6-use`` against the budget at global route, with its case of guides that cross every macro; the bus's worst paths at placement and global route (runs 75 to 78) and after routing; the sign-off's routing and DRC checks
     - closed
   * - C3
     - The standard's 50% starting-utilization bar stops the derivative at about 61%, and no exactly 3:2 outline in the slot reaches 50%. Raising the setting silently would relax a target.
     - serious
     - The slot fixes the derivative's outline, and its own ceiling is 63% at placement before the clock tree, with its reason in the specification and the variant's settings. The floorplan check takes the ceiling from the outline, so the standard keeps 50%.
     - the floorplan check of each variant reports starting and routed utilization, and ``signoff-case-over-utilization`` fails each variant's check with 4 points more of the core in cells
     - closed
   * - C4
     - CI and the build know one outline, so the derivative's correct feed points fail the comparison with the standard grid, or the derivative lands unchecked, and both variants would write the same build folders.
     - serious
     - Each variant builds in its own folder with its own grid, and each configuration's feed points are compared with its own variant's grid. CI runs the derivative's flow through global placement, its early sign-off and its floorplan check beside the standard's, on separate cores.
     - CI on a clean clone with both variants; ``ci-power-sources-other`` fails the compact grid against the standard's list
     - closed
   * - C5
     - The VDD bumps at (75, 175) and (175, 175) sit past the end of their M9 straps, which stop at the last VDD M8 strap (173.9 um), and the feed-point script moved their points onto the strap end.
     - serious
     - The power grid stage extends the M9 straps north to the die's edge. The feed-point script fails when a point lies past the end of its strap, and the bump list states each pad's overhang.
     - ``signoff-case-short-strap`` (the grid without the extension fails, 7 points short), the derivative's sign-off IR drop with 20 bumps and its IR maps
     - closed
   * - A1
     - A transition launched toward a macro's address, write data, write enable or chip enable is sampled at the capture edge and never read back, so the write side, where the 1,250 MHz grade's worst setup path ends (+26.3 ps), is never observed. In write, read, capture the read data before the launch are the old, unknown word, so no read-data transition is launched.
     - serious
     - RAM-sequential at-speed patterns put slow pulses before the at-speed pair (two writes of different words and a read) and after it (a read-back of the word that the capture edge wrote). Only launch to capture is at speed.
     - the coverage table by unit and class of run 83 (bank macro pins 94.0% on the derivative); ``read_back`` in the generator's tests, a two-word memory whose write-side faults are detected only with a read-back after the capture and whose read-data faults only with slow pulses before the launch
     - closed
   * - A2
     - With inputs held, outputs not strobed and ``core_rst_n`` held, every ``fab_in_data`` input buffer, the output cones of ``eg_data``, ``fab_out_data`` and ``cfg_out``, every ``core_rst_n`` path and the macro write side have valid proofs of being untestable under the protocol, would become RE and leave the denominator.
     - serious
     - Transition RE needs the proof with the protocol's constraints set free, made on the stuck-at fault of the initial value. A fault untestable only under the protocol is AU.
     - ``held_launch`` in the generator's tests (a transition that only a held input or the reset can launch is AU, never RE); the coverage report lists AU by cause (run 83)
     - closed
   * - A3
     - The stuck-at classes give DI to flop outputs, clock pins and the clock tree from the chain test, which shifts at 10 ns. A 300 ps slow-to-rise defect on a ``u_bus_pipeline.stage1`` output fails the 1,000 ps stage-to-stage path but passes the chain test.
     - serious
     - For transition faults the chain test credits only pins and nets that serve the scan path alone. Flop outputs, clock pins and clock-tree nets are targeted by the at-speed patterns.
     - ``shared_output`` and ``transition_classes`` in the generator's tests (flop outputs that feed the chain and logic are never DI); the coverage report's DI by pin kind (run 83: DI only on scan inputs, scan enables and scan wiring)
     - closed
   * - A4
     - The project had no IR step of its own, the sign-off's IR check reads the testbench's workload, which cannot load the chains, and scaling the workload's map by total power understates the drop, because 26.4 of the 53.9 mW are the macros at the bank corners. The 800 ps grade was left out.
     - serious
     - ``make capture-ir`` annotates the busiest launch-to-capture cycle of each layout and grade with the macros at full access and solves the static drop with OpenROAD's grid analysis on the sign-off grid and feed points, against the same 2.4%.
     - run 84: the step for the standard layout at 912 and 800 ps and the derivative at 912 ps, with maps; its solve repeats the sign-off's voltage maps byte for byte on the workload's powers; a missing activity file fails it and the random fill's activity doubled reads higher. The capture cycles read above 2.4%
     - open
   * - A5
     - Every ASAP7 scan flop passes on its inverted output, so filling each don't-care scan-in bit from the bit before it loads alternating values into neighbouring flops, and the launch switches about as much as with random fill.
     - serious
     - ``--fill adjacent`` fills each don't-care flop with the value that the flop before it in its chain holds, in its own polarity. The generator reports the busiest capture cycle of both fills for the same care bits.
     - ``adjacent_fill`` in the generator's tests (the loaded values along an inverting chain segment), and ``random_fill``, which must fail that check; both fills side by side in run 83
     - closed
