socotra-sncp interface
======================

socotra-sncp selects the leg of every 1+1 unidirectional protection group of the switch, SNC/I, SNC/N and SNC/S alike, for 4,096 groups. In every OTU4 frame the status stream delivers the defects of both legs of every group. On the frame pulse the block evaluates all groups in one table pass and sends a selector update to the connection memories of the fabric for each group whose selected leg changed. You configure the groups, give external commands and read counters with packets on the config streams. The 512-bit fabric bus passes through the block on its own clock.

The block is built with ``LANES`` evaluation lanes, 4 in this design and legal from 4 to 8. You read the value in the ID register. Rules below that depend on ``LANES`` are given for every legal value. The units behind the ports, the floorplan and the budgets are described in *socotra-sncp specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 8 56

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 912 ps or 800 ps by grade
   * - ``fab_clk``
     - 1
     - in
     -
     - fabric bus clock, 1,000 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``frame_pulse``
     - 1
     - in
     - core
     - high for one cycle at the start of every frame
   * - ``status_tdata``
     - 128
     - in
     - core
     - status stream, four groups a beat
   * - ``status_tvalid``, ``status_tlast``
     - 1
     - in
     - core
     - status stream valid, last beat of a frame
   * - ``status_tready``
     - 1
     - out
     - core
     - status stream ready
   * - ``cfg_in_tdata``
     - 64
     - in
     - core
     - config requests
   * - ``cfg_in_tvalid``, ``cfg_in_tlast``
     - 1
     - in
     - core
     - config request valid, last beat of a packet
   * - ``cfg_in_tready``
     - 1
     - out
     - core
     - config request ready
   * - ``cfg_out_tdata``
     - 64
     - out
     - core
     - config responses
   * - ``cfg_out_tvalid``, ``cfg_out_tlast``
     - 1
     - out
     - core
     - config response valid, last beat of a packet
   * - ``cfg_out_tready``
     - 1
     - in
     - core
     - config response ready
   * - ``eg_valid``
     - 16
     - out
     - core
     - update valid, one bit for each egress port
   * - ``eg_data``
     - 512
     - out
     - core
     - update words, port p in bits 32p+31 to 32p
   * - ``eg_ready``
     - 16
     - in
     - core
     - update ready, one bit for each egress port
   * - ``fab_in_data``
     - 512
     - in
     - fab
     - fabric bus into the pipeline
   * - ``fab_out_data``
     - 512
     - out
     - fab
     - fabric bus out of the pipeline
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     -
     - scan shift enable, test mode (both 0 in operation)
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     -
     - scan chains 0 to 15. Chains 0 and 1 shift on ``fab_clk``, the others on ``core_clk``.

All streams follow AXI4-Stream. A transfer takes place at a rising edge at which valid and ready are both high. The block holds its output data stable while its valid is high and the ready is low. Edges below are rising edges of ``core_clk``. A signal "sampled at edge E" is its value in the cycle that ends at E.

Clocks
------

``core_clk`` runs at 912 ps (1.0965 GHz) in the standard grade, so a 1.168 us OTU4 frame lasts 1,280 cycles, and at 800 ps (1.25 GHz) in the 1,250 MHz grade, where a frame lasts about 1,460 cycles. The block behaves the same, cycle for cycle, at both grades. ``fab_clk`` runs at 1,000 ps and clocks only the bus pipeline. No signal crosses between the two clocks. In scan shift (``scan_en`` and ``test_mode`` high) both clocks run at 100 MHz.

Status ingest
-------------

A frame of status is 1,024 beats. Beat k of a frame carries the status words of groups 4k to 4k+3, with group 4k+s in bits 32s+31 to 32s. Within a status word, bits 15 to 0 are the working leg and bits 31 to 16 the protection leg. Each leg has 16 defect bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - leg bit
     - defect
   * - 0
     - server SSF (signal fail)
   * - 1
     - server SSD (signal degrade)
   * - 2
     - PM TSF
   * - 3
     - PM TSD
   * - 2+2n
     - TCMn TSF, for n = 1 to 6
   * - 3+2n
     - TCMn TSD, for n = 1 to 6

The beat after a ``status_tlast`` is always beat 0 of the next frame, and beat n is written to status word n. ``status_tlast`` belongs on beat 1,023. The handling of early, missing and extra ``tlast`` is given by rule 2 in `Ordering`_. ``status_tready`` is low during reset, during memory BIST, while a beat is held back for the pass (rule 1), and while the ingest skid buffer is full.

Config word
-----------

Each group has a 64-bit config slot.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 1:0
     - ``snc_type``
     - 0 unused group, 1 SNC/I, 2 SNC/N, 3 SNC/S
   * - 4:2
     - ``layer_w``
     - monitored layer of the working leg: 0 PM, 1 to 6 TCM1 to TCM6, 7 none
   * - 7:5
     - ``layer_p``
     - monitored layer of the protection leg, coded as ``layer_w``
   * - 15:8
     - ``holdoff``
     - hold-off time H in ticks, 0 to 255
   * - 28:16
     - ``wtr``
     - wait-to-restore time W in ticks, 0 to 8,191
   * - 29
     - ``revertive``
     - 1 revertive, 0 non-revertive
   * - 32:30
     - ``command``
     - 0 none, 1 LO (lockout of protection), 2 FS (forced switch to protection), 3 MS (manual switch to protection), 4 MS-W (manual switch to working), 5 clear, 6 freeze, 7 clear freeze
   * - 33
     - ``command_toggle``
     - the command acts once, in the first pass that finds this bit different from the state word's ``toggle``
   * - 37:34
     - ``port``
     - egress port 0 to 15
   * - 45:38
     - ``connection``
     - connection-memory address in the bank behind that port, 0 to 255
   * - 54:46
     - ``source_w``
     - source to select while the working leg is selected
   * - 63:55
     - ``source_p``
     - source to select while the protection leg is selected

Each leg's signal fail (SF) and signal degrade (SD) follow from ``snc_type`` and the leg's layer field L.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``snc_type``
     - SF and SD of a leg
   * - SNC/I
     - SF = SSF, SD = SSD
   * - SNC/N
     - SF = SSF or TSF(L), SD = SSD or TSD(L). With L = 7, SF = SSF and SD = SSD.
   * - SNC/S
     - SF = SSF or TSF(L), SD = SSD or TSD(L) for L = 1 to 6. With L = 0 or 7 the leg counts as failed (SF = 1), because sublayer protection needs a TCM.

State word
----------

Each group has a 32-bit state word, which the pass writes back after every evaluation.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 2:0
     - ``held``
     - held request: 0 none, 1 LO, 2 FS, 3 MS, 4 MS-W, 5 WTR, 6 DNR, 7 frozen
   * - 5:3
     - ``signal``
     - accepted signal request: 0 none, 1 SD-W, 2 SD-P, 3 SF-W, 4 SF-P, 5 to 7 read as none
   * - 6
     - ``leg``
     - leg last sent to the egress port: 0 working, 1 protection
   * - 7
     - ``resend``
     - resend mark
   * - 8
     - ``toggle``
     - ``command_toggle`` as seen at the last evaluation
   * - 17:9
     - ``holdoff_count``
     - remaining hold-off ticks, 0 while no hold-off runs
   * - 31:18
     - ``wtr_count``
     - remaining wait-to-restore ticks

Table words
-----------

Group g sits in word k = g / 4 of each table, in slot s = g mod 4. A config word is 256 bits with slot s in bits 64s+63 to 64s. A status or state word is 128 bits with slot s in bits 32s+31 to 32s. Table packets address a whole word by k (0 to 1,023), group packets address a slot by g. The tables have no reset. They keep their contents through a core reset and are undefined after memory BIST.

Protection selection
--------------------

Every pass evaluates each group once, as G.873.1 1+1 unidirectional protection without APS (ITU-T G.873.1, *Optical transport network: Linear protection*). The requests and the leg that each selects are ranked as follows, highest first. MS and MS-W have equal rank.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - rank
     - request
     - selects
     - source of the request
   * - 1
     - LO
     - working
     - external command
   * - 2
     - SF-P
     - working
     - signal fail on the protection leg
   * - 3
     - FS
     - protection
     - external command
   * - 4
     - SF-W
     - protection
     - signal fail on the working leg
   * - 5
     - SD-P
     - working
     - signal degrade on the protection leg
   * - 6
     - SD-W
     - protection
     - signal degrade on the working leg
   * - 7
     - MS, MS-W
     - protection, working
     - external command
   * - 8
     - WTR
     - protection
     - wait-to-restore after a working-leg defect cleared (revertive)
   * - 9
     - DNR
     - protection
     - do not revert after a working-leg defect cleared (non-revertive)
   * - 10
     - NR
     - working
     - no request

A pass gives each group the ticks counted since the previous pass start (t, at most 255, the same for every group of the pass) and says whether it is a refresh pass. It evaluates the group from its config slot C, status word S and state word T in these steps. T' is the new state word. The group is frozen when ``T.held`` is 7, and a command is given when ``C.command_toggle`` differs from ``T.toggle``. Rule 11 changes steps 2 to 8 for a frozen group and for freeze and clear freeze.

1. If ``C.snc_type`` is 0, T' is all zeros and no update is sent. The other steps do not apply.
2. The raw signal request is the most severe of SF-P, SF-W, SD-P and SD-W whose condition holds, or none. Severity follows that order, and none is the least severe.
3. Hold-off. A running count (``T.holdoff_count`` above 0) is first reduced by t, stopping at 0, and the hold-off has expired if it reaches 0.

   * If the raw request is not more severe than ``T.signal``, the signal request becomes the raw request and the count is 0.
   * If it is more severe and H is 0, the signal request becomes the raw request at once and the count is 0.
   * If it is more severe, H is above 0 and no count was running, the count is loaded with H+1 and ``T.signal`` is kept.
   * If it is more severe and the running count has expired, the signal request becomes the raw request and the count is 0.
   * Otherwise ``T.signal`` is kept and the reduced count goes on.

4. Override. The held request starts as ``T.held``. If the new signal request outranks it, it becomes none. No signal overrides LO, only SF-P overrides FS, and every signal request overrides MS, MS-W, WTR and DNR. An overridden command is forgotten and does not return when the signal clears.
5. Wait-to-restore. If the previous top request (the higher of ``T.held`` and ``T.signal``) was SF-W or SD-W, and the signal and held requests are now both none, the group leaves the defect. A revertive group with W = 0 returns to the working leg at once. A revertive group with W above 0 enters WTR with its count loaded with W+1. A non-revertive group enters DNR.
6. WTR count. If the held request is WTR and ``T.held`` was already WTR, the count is reduced by t, stopping at 0, and at 0 the held request becomes none. A WTR entered in this pass is not reduced in this pass. If the held request is not WTR, the count is 0.
7. External command. It acts only if a command is given. The current top request is the higher of the held and signal requests after step 6.

   * clear ends a held LO, FS, MS, MS-W or WTR (the WTR count becomes 0) and has no effect on anything else.
   * LO is always accepted and becomes the held request with the WTR count 0.
   * FS is accepted if the current top request is FS or lower, and then becomes the held request with the WTR count 0.
   * MS and MS-W are accepted if the current top request is MS, MS-W or lower, and then become the held request with the WTR count 0.
   * A rejected command is forgotten. Commands 0, 6 and 7 do nothing here, because freeze and clear freeze act by rule 11.

8. The new leg is the one selected by the higher of the held and signal requests.
9. The group is marked for resend if ``T.resend`` is set or this is a refresh pass. An update is sent if the new leg differs from ``T.leg`` or the group is marked.
10. T' holds the new held and signal requests, both counts, and ``toggle`` = ``C.command_toggle``. If an update was sent and accepted, ``leg`` is the new leg and ``resend`` is 0. If it was sent and deferred (rule 5), ``leg`` keeps ``T.leg`` and ``resend`` keeps the mark. If nothing was sent, ``leg`` keeps ``T.leg`` and ``resend`` is 0.
11. Freeze. The group is held in this pass if it is frozen and the given command is not clear freeze, or if it is not frozen and the given command is freeze. A held group is evaluated with these changes, and T'.held is 7 (frozen).

    * Steps 2 and 3 see no raw request, so the signal request becomes none and the hold-off count 0.
    * Step 4 starts from DNR if ``T.leg`` is 1 and from none if ``T.leg`` is 0, and in step 5 the previous top request counts as none. The held request therefore keeps ``T.leg``, and the WTR count is 0.
    * No command acts in step 7, and the command is forgotten.

    The new leg is therefore ``T.leg``. If the group is frozen and the given command is clear freeze, the freeze ends in this pass. Step 3 runs from ``T.signal`` and ``T.holdoff_count`` as stored, which are none and 0 in every state word that a held pass writes. Step 4 then starts from a held request of none, and in step 5 the previous top request counts as SF-W if ``T.leg`` is 1 (protection) and as none if ``T.leg`` is 0.

The counts give these times, with one pass in every frame and a tick every N frames.

* A hold-off of H above 0 switches in the pass that counts the (H+1)-th tick after the pass that first saw the more severe defect. It therefore lasts more than H and at most H+1 ticks, from H x N + 1 to (H+1) x N frames. With H = 0 the group switches in the first pass that sees the defect.
* A WTR of W above 0 reverts with the same tolerance, more than W and at most W+1 ticks after the pass that entered WTR.
* If the raw request falls back to the accepted signal request or below during the hold-off, the count stops, and a later defect starts it again from H+1.

Note that the toggle bit makes a command act in exactly one pass. Two EXT_COMMAND packets to one group between two passes turn the toggle back, so neither acts. Wait for ``PASS_COUNT`` to advance before you give a group its next command. A CFG_WRITE or TABLE_WRITE of config also writes ``command`` and ``command_toggle``. Write back the values that you read to leave commands alone.

Freeze
------

Freeze and clear freeze are the local commands of linear protection (ITU-T G.808.1, *Generic protection switching*, section on external commands). They are given like the other commands, through ``command`` and ``command_toggle``, and each acts once.

Freeze holds the selector of the group on ``T.leg``, the leg last sent and accepted. The group is frozen from the pass that takes the freeze (rule 11). While it is frozen the following apply.

* A change of condition does not move the leg. The signal request is none, no hold-off runs and no WTR runs, so a hold-off or a WTR that was running when the freeze came ends.
* Every command other than clear freeze is rejected and forgotten, and freeze itself does nothing more.
* The freeze replaces the held request. A command held before the freeze (LO, FS, MS or MS-W) is forgotten and does not return after the freeze.
* A refresh pass resends ``T.leg``, and a group marked for resend is sent with ``T.leg`` until its update is accepted. A leg change that was deferred before the freeze is not sent, because ``T.leg`` is the leg that the connection memory still holds.

Clear freeze ends the freeze and evaluates the group again in the same pass from its present conditions (rule 11). The state word of a frozen group holds no signal request and no hold-off count, so the group is evaluated as one that had no signal request before. A defect that is present then starts the hold-off, or with H = 0 is taken at once. Without a signal request, a group that stands on the protection leg leaves it as it leaves a working-leg defect: a revertive group enters WTR with its count loaded with W+1, or with W = 0 returns to the working leg at once, and a non-revertive group enters DNR and stays. A group that stands on the working leg stays there. Clearing a freeze therefore makes no switch that the conditions and the remaining requests do not call for.

A group with ``snc_type`` 0 ignores both commands, because its state word is written as zeros. The freeze is kept in the state table like the rest of the state, so it lasts through a core reset and is undefined after memory BIST. Release 1.1 reads held code 7 as none and never writes it, so a state word written by release 1.1 reads as not frozen. Read ``REVISION`` to tell the two releases apart.

Egress updates
--------------

Each egress port p (``eg_valid[p]``, ``eg_data[32p+31:32p]``, ``eg_ready[p]``) feeds one connection-memory bank of the fabric and has a four-entry queue. The update word names the group, its new leg and the source that the connection memory selects.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 7:0
     - ``connection``
     - ``C.connection``
   * - 16:8
     - ``source``
     - ``C.source_w`` for the working leg, ``C.source_p`` for the protection leg
   * - 17
     - ``leg``
     - new leg: 0 working, 1 protection
   * - 29:18
     - ``group``
     - group number g
   * - 31:30
     -
     - 0

An update goes to the port in ``C.port``. The order of updates and the deferral of updates that find no room are given by rule 5 in `Ordering`_.

Passes and ticks
----------------

Each cycle in which ``frame_pulse`` is high is one pulse. S is the edge that samples it.

Ticks are counted in frames. A tick occurs on a pulse when the pulses since the previous tick, this one included, reach or pass ``TICK_PERIOD`` (0 and 1 both give a tick on every pulse). The first tick after reset falls on pulse ``TICK_PERIOD``. Every pulse is counted, whether it starts a pass or not.

A pulse starts a pass when ``CONTROL.pass_enable`` is 1, no pass is running or waiting, and no memory BIST runs. A CONTROL write whose data beat transfers at edge E sets ``pass_enable`` for the pulses sampled from edge E + 2 on. If the config engine holds the tables, or asks for them in the same cycle, the pass waits and starts in the cycle after the access ends. It waits at most 16 cycles. A pass also waits, for at most 3 cycles, while status beats transferred before its pulse are still being written to the status table. Beats wait there only when a config access or the previous pass has just blocked their writes, so a pass without either never waits for them. A pulse that finds a pass running or waiting is an overrun (rule 3 in `Ordering`_), and with passes disabled and no pass running or waiting, a pulse only counts ticks.

An undelayed pass started by the pulse sampled at edge S has this schedule, for word k and group g in that word.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - event
     - edge
   * - read of word k
     - R(k) = S + 2 + floor(4k / LANES)
   * - lane cycle of group g
     - c(g) = floor(g / LANES)
   * - split of group g
     - split(g) = c(g) - floor(4k / LANES), which is 0 or 1
   * - update of group g visible at its port
     - from R(k) + 7 + split(g), with the port's queue empty and ``eg_ready`` high
   * - last state write of the pass
     - S + ``PASS_CYCLES``

A pass that waited d cycles has every edge after S moved by d, and ``PASS_CYCLES`` includes the wait. The ticks and the refresh of a pass are latched at its start edge, the tick of a pulse sampled at that edge included. A refresh write that takes effect in the cycle in which a pass starts stays pending for the next pass. The update latency of a group is the first edge at which ``eg_valid`` carries its update, less R(k). It is 7, or 8 for a group in the second part of a split word, and it must not exceed 9. A pass never stalls, so its length does not depend on egress backpressure or on the group-to-port mapping. ``PASS_CYCLES`` must not exceed 1,280. The expected values for each ``LANES`` are derived in *socotra-sncp specification*, section Pass length.

Writing 1 to ``CONTROL.refresh`` makes a refresh pending. The next pass that starts takes it and is a refresh pass, in which every group in use is marked and sent (step 9). After every pass ``MARKED`` gives the number of groups in use that were written back with ``resend`` set, which are the marked groups (refresh or resend) whose update was deferred.

Config packets
--------------

Requests on ``cfg_in`` and responses on ``cfg_out`` are packets of 64-bit beats. The first beat is the header, and ``tlast`` marks the last beat.

.. list-table:: Request header
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:56
     - marker, 0xA5
   * - 55:52
     - opcode
   * - 51:48
     - length, the number of data beats after the header
   * - 47:32
     - tag, returned in the response
   * - 31:0
     - operand

.. list-table:: Requests
   :header-rows: 1
   :widths: 6 14 10 22 30 18

   * - code
     - name
     - length
     - operand
     - action
     - response data beats
   * - 1
     - REG_WRITE
     - 1
     - [15:0] register
     - writes bits 31 to 0 of the data beat to the register
     - 0
   * - 2
     - REG_READ
     - 0
     - [15:0] register
     - reads the register
     - 1, value in [31:0], 0 in [63:32]
   * - 3
     - CFG_WRITE
     - 1
     - [11:0] group
     - writes the data beat to the group's config slot and sets its resend mark
     - 0
   * - 4
     - CFG_READ
     - 0
     - [11:0] group
     - reads the group's config slot
     - 1
   * - 5
     - TABLE_WRITE
     - 4 for config, 2 otherwise
     - [13:12] table (0 config, 1 status, 2 state), [9:0] word
     - writes a whole word, beat i holding bits 64i+63 to 64i. A config word also sets the resend marks of its four groups.
     - 0
   * - 6
     - TABLE_READ
     - 0
     - as TABLE_WRITE
     - reads a whole word
     - 4 for config, 2 otherwise
   * - 7
     - EXT_COMMAND
     - 0
     - [11:0] group, [18:16] command
     - writes the command into the group's config slot and inverts its ``command_toggle``
     - 0

Operand bits that the table does not name are ignored. A CFG_WRITE changes only the addressed slot of the config word. The resend marks are set in the state table by a read-modify-write that changes no other state bit. EXT_COMMAND sets no resend mark, because a command that moves the leg sends an update anyway.

.. list-table:: Response header
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:56
     - marker, 0x5A
   * - 55:52
     - opcode of the request
   * - 51:48
     - number of data beats that follow
   * - 47:32
     - tag of the request
   * - 31:24
     - result: 0 done, 1 refused, 2 bad address
   * - 23:0
     - bits 23 to 0 of the request's operand

A request is refused while memory BIST runs if it accesses a table (CFG_WRITE, CFG_READ, TABLE_WRITE, TABLE_READ, EXT_COMMAND), and a BIST start is refused when it is not allowed (see `Memory BIST`_). Table 3 is a bad address. A response with a result other than 0 has no data beats, so its header carries ``tlast``. The response of a write is its acknowledgement and is sent after the write, resend marks included, is complete.

The config engine serves one packet at a time and answers in request order. A table access waits for the gap between passes, so it is answered within one frame. A request for table 3 does not wait for a pass. With no pass in the way and ``cfg_out_tready`` high, the response header transfers 4 edges after the last beat of a register request or of a table-3 request, and at most 16 edges after the last beat of a table request (CFG_WRITE takes 16). ``cfg_in_tready`` falls after every beat that carries ``tlast`` and rises again when the engine can take the next packet, so it can stay low while a response waits for ``cfg_out_tready``. A packet can be executed while up to two beats of earlier responses wait for ``cfg_out_tready``.

A packet is discarded if its marker is wrong, its opcode is 0 or above 7, its length is not the one that the table gives for its opcode and table, or its ``tlast`` is not on its last beat. A TABLE_WRITE of table 3 must carry 2 data beats and a TABLE_READ none, and both are answered with result 2. A packet with an early ``tlast`` is discarded through that beat. A packet whose last beat lacks ``tlast`` is discarded through the next ``tlast``. A discarded packet gets no response, changes nothing and adds 1 to ``PACKET_ERRORS``. After reset the parser discards every beat up to and including the first ``tlast`` without counting.

Registers
---------

Registers are 32 bits wide and are reached by REG_WRITE and REG_READ. RO registers ignore writes. RC registers are counters that any write clears. Counters stop at all ones. A clear and the events counted in the same cycle leave the count at the number of those events. ``DEFERRED[p]`` counts a deferred update two cycles after the crossbar edge that defers it. Unmapped addresses read 0 and ignore writes, and their response result is 0. Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x534E4304 at 4 lanes
     - [31:8] 0x534E43 ("SNC"), [7:0] LANES
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``pass_enable``. [1] ``refresh``: writing 1 makes a refresh pending, writing 0 has no effect, and a read returns the pending flag.
   * - 0x02
     - ``TICK_PERIOD``
     - RW
     - 1
     - [23:0] frames in a tick
   * - 0x03
     - ``STATUS``
     - RO
     - 0x2
     - [0] a pass is running or waiting. [1] idle: no pass running or waiting, and the pass pipeline and the state write buffers are empty. [2] memory BIST runs. [3] a refresh is pending.
   * - 0x04
     - ``OVERRUNS``
     - RC
     - 0
     - [15:0] pulses that arrived while a pass was running or waiting
   * - 0x05
     - ``EARLY_TLAST``
     - RC
     - 0
     - [15:0] status frames ended by an early ``tlast``
   * - 0x06
     - ``EXTRA_BEATS``
     - RC
     - 0
     - [15:0] status beats dropped after beat 1,023
   * - 0x07
     - ``PACKET_ERRORS``
     - RC
     - 0
     - [15:0] discarded config packets
   * - 0x08
     - ``PASS_CYCLES``
     - RO
     - 0
     - [15:0] edges from S to the last state write of the last completed pass
   * - 0x09
     - ``MARKED``
     - RO
     - 0
     - [12:0] groups still marked after the last completed pass
   * - 0x0A
     - ``PASS_COUNT``
     - RC
     - 0
     - [15:0] completed passes
   * - 0x0B
     - ``REVISION``
     - RO
     - 0x01000000
     - [31:24] metal revision: 1 from release 1.2, which adds freeze and clear freeze. Release 1.1 reads 0, as at any unmapped address. [23:0] read 0.
   * - 0x10 + p
     - ``DEFERRED[p]``
     - RC
     - 0
     - [15:0] deferred updates of egress port p, for p = 0 to 15
   * - 0x20
     - ``BIST_CONTROL``
     - WO
     - 0
     - [0] write 1 to start memory BIST. Reads return 0.
   * - 0x21
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] running, [1] done, [2] the last start was refused, [27:16] fail flags, one for each macro

Memory BIST
-----------

Memory BIST runs March C- on all 12 table macros at once at core speed: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), with all-zero and all-one words and one operation a cycle. A run takes 2,569 cycles from the last beat of the start request until ``status_tready`` rises again: 2,560 operations, and the cycles to start and to compare the last reads. You start it by writing 1 to ``BIST_CONTROL``. The start is accepted only if, when the write is executed, ``CONTROL.pass_enable`` is 0, ``STATUS.idle`` is 1 and the ingest skid buffer is empty. Otherwise the response carries result 1 and ``BIST_STATUS[2]`` is set; bits 1 and 0 keep their values. Because a start can be refused while a status beat is still being written, clear ``pass_enable``, wait for ``STATUS.idle`` and retry a refused start. An accepted start clears ``BIST_STATUS`` and sets ``running``.

At the end ``running`` falls and ``done`` rises. The fail flag of bank b's config macro is bit 16+3b, its status macro bit 17+3b and its state macro bit 18+3b. A set flag means that at least one read of that macro differed from the expected word.

While BIST runs, ``status_tready`` is low, table packets are refused and register packets are served. No pass starts, and a pulse only counts ticks (it is not an overrun). A ``pass_enable`` written during BIST is kept and acts on the first pulse after BIST ends. Updates already queued keep draining to the egress ports. After BIST the three tables are undefined. Rewrite all of them and request a refresh before you enable passes.

Bus pipeline
------------

``fab_out_data`` at a ``fab_clk`` edge equals ``fab_in_data`` sampled two ``fab_clk`` edges earlier. The pipeline has no reset and no other logic, and it runs on through a core reset and through memory BIST. Its output is undefined for the first two ``fab_clk`` cycles after the clock starts.

Reset
-----

``core_rst_n`` is asynchronous at the pin and active low. It resets the whole core domain, and the bus pipeline does not notice it. It must stay low for at least 16 ``core_clk`` cycles with ``core_clk`` running. Inside, a two-flop synchronizer delays it, and every core register resets synchronously for at least 13 cycles. The 16 cycles cover the synchronizer (2), the asynchronous sampling (1), the pass pipeline from a read to the write-back of a split word through the write buffer (9), and 4 spare.

A core reset has these effects.

* Passes are disabled, ``TICK_PERIOD`` is 1, every counter is 0, no refresh is pending, and ``BIST_STATUS`` is 0. A running BIST stops.
* A pass in flight is abandoned. Each table word keeps either its value from before or one complete write, and the tables are otherwise kept. A CFG_WRITE cut by the reset can leave its config written without the resend mark, which the refresh after the reset makes up for.
* Updates in the egress queues are lost.
* A config packet in flight gets no response. A response that is being sent is cut off without its ``tlast``, so drop a partial response when you reset the block.
* Ingest drops status beats up to and including the first ``tlast``, and the config parser discards beats up to and including the first ``tlast``. Neither is counted.

No port accepts a transfer while the logic behind it is in reset. Counting edges from the first one after ``core_rst_n`` changes, the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interval
     - ports
   * - edges 1 to 5 after ``core_rst_n`` falls
     - transfers can still complete, and count as in flight at the reset
   * - from edge 6 after the fall to edge 3 after ``core_rst_n`` rises
     - ``status_tready``, ``cfg_in_tready``, ``cfg_out_tvalid`` and ``eg_valid`` are low
   * - from edge 4 after the rise
     - ``status_tready`` and ``cfg_in_tready`` can be high. From edge 6 they are high, except that ``cfg_in_tready`` falls after a beat with ``tlast``, as at any time (beats are taken and dropped as above). ``cfg_out_tvalid`` and ``eg_valid`` stay low until there is something to send

With ``test_mode`` high the synchronizer is bypassed and ``core_rst_n`` drives the internal reset directly, so scan controls it.

After a reset the tables still hold their words, but queued updates are lost while the state table already records their legs. Request a refresh and wait for a pass that reports ``MARKED`` = 0 (see *socotra-sncp integration*, section Software bring-up).

Ordering
--------

These rules hold at the ports.

1. A pass evaluates the status beats transferred at or before edge S of its pulse. From edge S on, while a pass is running or waiting, a beat for word w transfers only at an edge after R(w). A beat held back for word w transfers by edge R(w) + 4, and it is kept for the next pass. No beat is lost by this hold-back. With passes disabled, a pulse holds nothing back.
2. Status frames align on ``status_tlast``. The beat after a ``tlast`` is word 0. A ``tlast`` on a beat before beat 1,023 ends the frame early. That beat is written, the later words keep their older status, and ``EARLY_TLAST`` counts the frame. Beats after beat 1,023 are dropped up to and including the next ``tlast``, and ``EXTRA_BEATS`` counts each dropped beat.
3. Passes never overlap, and a started pass never stalls. A pulse sampled while a pass is running or waiting starts no pass and adds 1 to ``OVERRUNS``. A pulse sampled before the edge of the last state write is such a pulse, and a pulse sampled at that edge or later starts a pass. Ticks are counted on every pulse, and a pass uses the ticks counted since the previous pass start, the tick on its own pulse included.
4. The config engine reads and writes tables only between passes. A write or command is used by every pass that starts after its acknowledgement. A pass that starts between the end of the write and the transfer of its acknowledgement (``cfg_out_tready`` low) can use it too. A pass sees a write entirely or not at all, resend marks included.
5. Each egress port receives the updates of a pass in group order. An update that finds no room in its queue is deferred, counted in ``DEFERRED[p]``, and sent by a later pass, because the state keeps the leg last sent. A deferred update therefore arrives after the later groups of its own pass. A port held not ready defers only its own groups. Updates that entered a queue leave it in order and are never dropped, except by reset. Room is decided at the crossbar edge of each lane cycle c (edge S + 8 + c of an undelayed pass). Port p then accepts the first min(2, 4 - N) of that lane cycle's updates to p, in lane order, where N is the number of updates to p accepted at earlier edges and not transferred before this edge. A transfer at the same edge frees its entry only from the next edge on.
6. Memory BIST starts only with passes disabled and the block idle. Clearing ``pass_enable`` starts no further pass, and a pass that is running or waiting completes.
7. A refresh marks every group in use, and a marked group is sent in every pass until its update is accepted. A deferred refresh update is therefore retried in later passes, and ``MARKED`` counts the groups still marked. Unused groups are never sent and never marked.

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - status beat and a pass read of the status table
     - the read goes first, and the beat waits in the skid buffer (``status_tready`` may fall)
   * - status beat and a TABLE_READ of the same status word
     - order free. The read returns the whole word from before or after the beat, never a mix.
   * - status beat and a TABLE_WRITE of the same status word
     - order free. The written word lasts until the next beat for that word is written.
   * - pulse and a config table access
     - the access goes first, and the pass waits. The hold-back of rule 1 still starts at S.
   * - config table access during a pass
     - waits until the pass has ended, then sees the state that the pass wrote
   * - two EXT_COMMAND packets to one group between passes
     - the toggle returns to its old value and neither command acts
   * - CFG_WRITE or TABLE_WRITE that changes ``command_toggle``
     - the written command acts in the next pass, like an EXT_COMMAND
   * - freeze and clear freeze to one group between passes
     - the toggle returns to its old value and neither acts
   * - a command given to a frozen group
     - rejected and forgotten, except clear freeze
   * - a change of condition on a frozen group
     - the leg stays, and the condition is read again at the clear freeze
   * - clear freeze and a refresh in one pass
     - the group is evaluated from its conditions and the update carries the new leg
   * - refresh written while a pass runs
     - stays pending for the next pass. Two refresh writes before that pass give one refresh pass.
   * - refresh and a deferred update
     - the group stays marked and is sent again in each later pass until accepted
   * - BIST start and a pass, running or waiting
     - refused (result 1)
   * - BIST and ingest
     - ingest is held, and resumes on the same beat count when BIST ends
   * - BIST and table packets
     - refused (result 1)
   * - BIST and register packets
     - served. A second BIST start is refused.
   * - BIST and a pulse
     - ticks are counted, and no pass starts or waits
   * - BIST and a reset
     - BIST stops, and the tables are undefined
   * - reset and a config packet in flight
     - no response. The addressed word holds its old value or the complete write.
   * - reset and a pass, queued updates or an ingest frame
     - as listed under `Reset`_
