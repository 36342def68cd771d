Release 1.2's change to the bench against release 1.1: the freeze run, with
the check of a clear freeze after a state word written with a stored signal
request, and the commands run's checks of codes 6 and 7. make eco applies it
to a copy with patch -p1.

diff --git a/tb/sncp_tb.sv b/tb/sncp_tb.sv
index 5b7feb5..9bb17bc 100644
--- a/tb/sncp_tb.sv
+++ b/tb/sncp_tb.sv
@@ -948,6 +948,7 @@ module sncp_tb;
   localparam bit [31:0] WORKING_SSF = 32'h0000_0001;
   localparam bit [31:0] WORKING_SSD = 32'h0000_0002;
   localparam bit [31:0] PROTECTION_SSF = 32'h0001_0000;
+  localparam bit [31:0] PROTECTION_SSD = 32'h0002_0000;
   localparam bit [31:0] CLEAR = 32'h0000_0000;
 
   bit streaming = 1'b0;
@@ -1009,6 +1010,11 @@ module sncp_tb;
     if (t.leg != leg) fail($sformatf("group %0d: %s, expected leg %0d, model has %0d", group, what, leg, t.leg));
   endfunction
 
+  function automatic void expect_held(int group, bit [2:0] held, string what);
+    state_t t = state_t'(model.state_table[group]);
+    if (t.held != held) fail($sformatf("group %0d: %s, expected held %0d, model has %0d", group, what, held, t.held));
+  endfunction
+
   // Compare the whole state table with the model, when the run asks for it after every pass
   task automatic state_after_pass();
     if (state_every_pass) read_state_table();
@@ -1624,13 +1630,17 @@ module sncp_tb;
     expect_leg(0, 1'b1, "SF-W after LO clear");
     expect_leg(5, 1'b0, "FS cleared");
 
-    note("state words with unused request codes, and commands that do nothing");
+    note("state words with unused signal codes and frozen groups, freeze, and clear freeze on a group not frozen");
     table_write(TABLE_STATE, 8, {128'd0, 32'h0000_0047, 32'h0000_0038, 32'h0000_0030, 32'h0000_0007});
     external_command(36, COMMAND_NONE);
-    external_command(37, 3'd6);
-    external_command(38, 3'd7);
+    external_command(37, COMMAND_FREEZE);
+    external_command(38, COMMAND_CLEAR_FREEZE);
     frame();
-    expect_leg(35, 1'b0, "unused held code read as no request");
+    expect_leg(35, 1'b1, "held code 7 read as frozen");
+    expect_held(32, HELD_FROZEN, "held code 7 read as frozen");
+    expect_held(35, HELD_FROZEN, "held code 7 read as frozen");
+    expect_held(37, HELD_FROZEN, "freeze");
+    expect_held(38, HELD_NONE, "clear freeze on a group not frozen");
     table_read(TABLE_STATE, 8);
     table_read(TABLE_STATE, 9);
 
@@ -1655,6 +1665,387 @@ module sncp_tb;
     read_state_table();
   endtask
 
+  // Hold a group's state to the outcome that the rules fix; -1 leaves a field unchecked
+  function automatic void expect_state(int group, string what, int held, int signal, int leg,
+                                       int resend = -1, int holdoff = -1, int wtr = -1);
+    state_t t = state_t'(model.state_table[group]);
+    if ((held >= 0 && t.held != 3'(held)) || (signal >= 0 && t.signal != 3'(signal)) || (leg >= 0 && t.leg != 1'(leg)) ||
+        (resend >= 0 && t.resend != 1'(resend)) || (holdoff >= 0 && t.holdoff_count != 9'(holdoff)) ||
+        (wtr >= 0 && t.wtr_count != 14'(wtr))) begin
+      fail($sformatf("group %0d: %s, expected held %0d signal %0d leg %0d resend %0d hold-off %0d WTR %0d, model has %0d %0d %0d %0d %0d %0d",
+                     group, what, held, signal, leg, resend, holdoff, wtr,
+                     t.held, t.signal, t.leg, t.resend, t.holdoff_count, t.wtr_count));
+    end
+  endfunction
+
+  // The last pass sent the group's update with this leg, and the port took it or deferred it
+  function automatic void expect_update(int group, bit leg, bit taken, string what);
+    update_t update = update_t'(model.results[group].update);
+    if (!model.results[group].send || update.leg != leg || model.accepted[group] != taken) begin
+      fail($sformatf("group %0d: %s, expected an update of leg %0d %s, model has send %0d leg %0d accepted %0d",
+                     group, what, leg, taken ? "taken" : "deferred", model.results[group].send, update.leg,
+                     model.accepted[group]));
+    end
+  endfunction
+
+  // State words of the groups that the freeze run watches
+  int freeze_words[$] = '{16, 17, 18, 32, 33, 36, 37, 40, 41, 67, 71, 75, 79, 83, 87, 91, 100, 105, 110};
+
+  task automatic read_freeze_words();
+    foreach (freeze_words[i]) table_read(TABLE_STATE, freeze_words[i]);
+    wait_config_idle();
+  endtask
+
+  // Freeze and clear freeze against every request, commands while frozen, hold-off, WTR, refresh and deferral
+  task automatic run_freeze();
+    config_t c;
+    bit [31:0] value;
+    bit [63:0] none[$];
+    int rank_first = 64;
+    bit rank_leg[12] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
+    int working_first = 128;
+    int protection_first = 144;
+    int holdoff_first = 160;
+    int port_fillers[4] = '{270, 286, 302, 318};
+    int deferred_group = 334;
+    int unmarked_group = 366;
+    int refreshed_group = 350;
+    int unused_first = 400;
+    int toggled = 420;
+    int frozen_toggled = 421;
+    int frozen_cleared_toggled = 422;
+    int cleared_toggled = 423;
+    int written_first = 440;
+    int stored_first = 456;
+    state_t stored[4];
+
+    // Groups 64 to 75 are frozen on LO, FS, MS, MS-W, WTR, DNR, SF-P, SF-W, SD-P, SD-W and no request, the last
+    // with a defect that arrives in the pass of the freeze. Groups 128 to 134 and 144 to 150 take one command each.
+    // Groups 160 to 164 have H = 1: two on the working leg, and three on protection with W = 5, W = 0 and DNR.
+    // Group 366 (W = 3) and group 441 (non-revertive) are frozen on the working leg under SF-W.
+    // Groups 456 to 459 (H = 2) are written frozen with a stored signal request just before their clear freeze.
+    plan_uniform_config("uniform", SNC_N, 8'd0, 13'd0, 1'b1);
+    c = config_t'(config_plan[rank_first + 4]);
+    c.wtr = 13'd2;
+    config_plan[rank_first + 4] = 64'(c);
+    c = config_t'(config_plan[rank_first + 5]);
+    c.revertive = 1'b0;
+    config_plan[rank_first + 5] = 64'(c);
+    for (int g = protection_first; g < protection_first + 7; g++) begin
+      c = config_t'(config_plan[g]);
+      c.revertive = 1'b0;
+      config_plan[g] = 64'(c);
+    end
+    for (int g = holdoff_first; g < holdoff_first + 5; g++) begin
+      c = config_t'(config_plan[g]);
+      c.holdoff = 8'd1;
+      if (g == holdoff_first + 2) c.wtr = 13'd5;
+      if (g == holdoff_first + 4) c.revertive = 1'b0;
+      config_plan[g] = 64'(c);
+    end
+    c = config_t'(config_plan[unmarked_group]);
+    c.wtr = 13'd3;
+    config_plan[unmarked_group] = 64'(c);
+    c = config_t'(config_plan[written_first + 1]);
+    c.revertive = 1'b0;
+    config_plan[written_first + 1] = 64'(c);
+    for (int g = stored_first; g < stored_first + 4; g++) begin
+      c = config_t'(config_plan[g]);
+      c.holdoff = 8'd2;
+      config_plan[g] = 64'(c);
+    end
+    for (int g = unused_first; g < unused_first + 4; g++) config_plan[g][1:0] = SNC_UNUSED;
+    load_config();
+    load_state(32'd0);
+    plan_status(CLEAR);
+    push_status_frame();
+    wait_ingest_idle();
+
+    note("REVISION and ID");
+    reg_read(REG_REVISION, value);
+    if (value != REVISION) fail($sformatf("REVISION reads %h, expected %h", value, REVISION));
+    reg_write(REG_REVISION, 32'd0);
+    reg_read(REG_REVISION, value);
+    if (value != REVISION) fail($sformatf("REVISION reads %h after a write, expected %h", value, REVISION));
+    reg_read(REG_ID, value);
+    if (value != {ID_CODE, 8'(lanes)}) fail($sformatf("ID reads %h", value));
+    reg_check(REG_REVISION + 16'd1);
+    enable_passes(1'b1);
+    frame();
+
+    note("one group for each request");
+    external_command(rank_first, COMMAND_LO);
+    external_command(rank_first + 1, COMMAND_FS);
+    external_command(rank_first + 2, COMMAND_MS);
+    external_command(rank_first + 3, COMMAND_MSW);
+    set_status(rank_first + 4, WORKING_SSF);
+    set_status(rank_first + 5, WORKING_SSF);
+    set_status(rank_first + 6, PROTECTION_SSF);
+    set_status(rank_first + 7, WORKING_SSF);
+    set_status(rank_first + 8, PROTECTION_SSD);
+    set_status(rank_first + 9, WORKING_SSD);
+    for (int g = protection_first; g < protection_first + 7; g++) external_command(g, COMMAND_FS);
+    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) external_command(g, COMMAND_FS);
+    external_command(refreshed_group, COMMAND_FS);
+    frame();
+    for (int i = 0; i < 10; i++) expect_leg(rank_first + i, rank_leg[i], "request before the freeze");
+    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) expect_leg(g, 1'b1, "FS before the freeze");
+
+    note("WTR and DNR entered, a hold-off started, a freeze on FS");
+    set_status(rank_first + 4, CLEAR);
+    set_status(rank_first + 5, CLEAR);
+    set_status(holdoff_first + 1, WORKING_SSF);
+    external_command(refreshed_group, COMMAND_FREEZE);
+    frame();
+    expect_state(rank_first + 4, "WTR", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 3);
+    expect_state(rank_first + 5, "DNR", HELD_DNR, SIGNAL_NONE, 1);
+    expect_state(holdoff_first + 1, "hold-off loaded", HELD_NONE, SIGNAL_NONE, 0, -1, 2);
+    expect_state(refreshed_group, "freeze on FS", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    read_freeze_words();
+
+    note("freeze against every request, with a defect arriving in the pass of the freeze");
+    for (int g = rank_first; g < rank_first + 12; g++) external_command(g, COMMAND_FREEZE);
+    for (int g = working_first; g < working_first + 7; g++) external_command(g, COMMAND_FREEZE);
+    for (int g = protection_first; g < protection_first + 7; g++) external_command(g, COMMAND_FREEZE);
+    for (int g = holdoff_first; g < holdoff_first + 5; g++) external_command(g, COMMAND_FREEZE);
+    external_command(frozen_toggled, COMMAND_FREEZE);
+    external_command(frozen_cleared_toggled, COMMAND_FREEZE);
+    set_status(rank_first + 11, WORKING_SSF);
+    frame();
+    if (pass_sends != 0) fail($sformatf("the pass of the freeze sends %0d updates, expected none", pass_sends));
+    for (int i = 0; i < 12; i++) begin
+      expect_state(rank_first + i, "frozen on its request", HELD_FROZEN, SIGNAL_NONE, rank_leg[i], 0, 0, 0);
+    end
+    for (int g = working_first; g < working_first + 7; g++) expect_state(g, "frozen", HELD_FROZEN, SIGNAL_NONE, 0);
+    for (int g = protection_first; g < protection_first + 7; g++) expect_state(g, "frozen on FS", HELD_FROZEN, SIGNAL_NONE, 1);
+    expect_state(holdoff_first, "frozen", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(holdoff_first + 1, "hold-off ended by the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) expect_state(g, "frozen on FS", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    read_freeze_words();
+
+    note("every command given to a frozen group, and conditions changing under the freeze");
+    for (int command = 0; command < 7; command++) begin
+      external_command(working_first + command, 3'(command));
+      external_command(protection_first + command, 3'(command));
+    end
+    set_status(rank_first, WORKING_SSF);
+    set_status(rank_first + 6, CLEAR);
+    set_status(rank_first + 7, CLEAR);
+    set_status(rank_first + 8, WORKING_SSF);
+    set_status(rank_first + 9, PROTECTION_SSF);
+    set_status(rank_first + 10, WORKING_SSF);
+    set_status(holdoff_first, WORKING_SSF);
+    ready_mode[14] = 1;
+    foreach (port_fillers[i]) set_status(port_fillers[i], WORKING_SSF);
+    set_status(deferred_group, WORKING_SSF);
+    set_status(unmarked_group, WORKING_SSF);
+    set_config(deferred_group, config_plan[deferred_group]);
+    frame();
+    for (int command = 0; command < 7; command++) begin
+      expect_state(working_first + command, $sformatf("command %0d rejected while frozen", command), HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+      expect_state(protection_first + command, $sformatf("command %0d rejected while frozen", command), HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    end
+    for (int i = 6; i < 11; i++) begin
+      expect_state(rank_first + i, "condition changed under the freeze", HELD_FROZEN, SIGNAL_NONE, rank_leg[i], 0, 0, 0);
+    end
+    expect_state(rank_first, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(holdoff_first, "SF-W starts no hold-off under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(holdoff_first + 1, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    foreach (port_fillers[i]) expect_leg(port_fillers[i], 1'b1, "SF-W queued at port 14");
+    expect_state(deferred_group, "SF-W deferred at port 14, marked by a config write", HELD_NONE, SIGNAL_SFW, 0, 1);
+    expect_state(unmarked_group, "SF-W deferred at port 14", HELD_NONE, SIGNAL_SFW, 0, 0);
+    read_freeze_words();
+
+    note("freeze on a group whose update waits at a port held not ready, and two commands between passes");
+    external_command(deferred_group, COMMAND_FREEZE);
+    external_command(unmarked_group, COMMAND_FREEZE);
+    set_status(refreshed_group, PROTECTION_SSF);
+    external_command(toggled, COMMAND_FREEZE);
+    external_command(toggled, COMMAND_CLEAR_FREEZE);
+    external_command(frozen_toggled, COMMAND_CLEAR_FREEZE);
+    external_command(frozen_toggled, COMMAND_FREEZE);
+    external_command(frozen_cleared_toggled, COMMAND_FREEZE);
+    external_command(frozen_cleared_toggled, COMMAND_CLEAR_FREEZE);
+    external_command(cleared_toggled, COMMAND_CLEAR_FREEZE);
+    external_command(cleared_toggled, COMMAND_FREEZE);
+    frame();
+    expect_update(deferred_group, 1'b0, 1'b0, "marked group frozen and sent with its present leg");
+    expect_state(deferred_group, "frozen with its update deferred", HELD_FROZEN, SIGNAL_NONE, 0, 1, 0, 0);
+    if (model.results[unmarked_group].send) fail("a frozen group that is not marked sends the leg change that was deferred");
+    expect_state(unmarked_group, "frozen on the leg last taken, no WTR from the SF-W", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(refreshed_group, "SF-P under the freeze", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    expect_state(toggled, "freeze and clear freeze between passes", HELD_NONE, SIGNAL_NONE, 0);
+    expect_state(frozen_toggled, "clear freeze and freeze between passes", HELD_FROZEN, SIGNAL_NONE, 0);
+    expect_state(frozen_cleared_toggled, "freeze and clear freeze between passes", HELD_FROZEN, SIGNAL_NONE, 0);
+    expect_state(cleared_toggled, "clear freeze and freeze between passes", HELD_NONE, SIGNAL_NONE, 0);
+    for (int g = toggled; g < toggled + 4; g++) void'(send_request(OP_CFG_READ, 32'(g), none));
+    read_freeze_words();
+
+    note("port 14 released, defects under the freeze, state words written with held code 7");
+    ready_mode[14] = 0;
+    wait_edges(40);
+    for (int g = toggled; g < toggled + 4; g++) set_status(g, WORKING_SSF);
+    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) set_status(g, WORKING_SSF);
+    set_status(written_first, PROTECTION_SSF);
+    set_status(written_first + 1, WORKING_SSF);
+    set_status(written_first + 2, CLEAR);
+    set_status(written_first + 3, WORKING_SSD);
+    table_write(TABLE_STATE, written_first / 4, {128'd0, 32'h0000_0147, 32'h001C_0A5F, 32'h0000_001F, 32'h0000_0467});
+    table_read(TABLE_STATE, written_first / 4);
+    frame();
+    expect_update(deferred_group, 1'b0, 1'b1, "deferred update of a frozen group retried with its present leg");
+    expect_state(deferred_group, "frozen, update taken", HELD_FROZEN, SIGNAL_NONE, 0, 0);
+    expect_state(toggled, "SF-W on a group that the two commands left unfrozen", HELD_NONE, SIGNAL_SFW, 1);
+    expect_state(frozen_toggled, "SF-W on a group that the two commands left frozen", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(frozen_cleared_toggled, "SF-W on a group that the two commands left frozen", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(cleared_toggled, "SF-W on a group that the two commands left unfrozen", HELD_NONE, SIGNAL_SFW, 1);
+    for (int g = holdoff_first + 2; g < holdoff_first + 5; g++) expect_state(g, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    expect_state(written_first, "written held code 7 under SF-P", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    expect_state(written_first + 1, "written held code 7 with SF-W on the working leg, no DNR", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    if (model.results[written_first + 1].send) fail("a frozen group sends an update with no mark");
+    expect_state(written_first + 2, "written held code 7 with SF-W and both counts", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    expect_state(written_first + 3, "written held code 7 with its toggle set", HELD_FROZEN, SIGNAL_NONE, 1, 0, 0, 0);
+    read_freeze_words();
+
+    note("refresh of frozen groups, clear freeze in the refresh pass, port 14 held not ready");
+    ready_mode[14] = 1;
+    for (int g = rank_first + 6; g < rank_first + 10; g++) external_command(g, COMMAND_CLEAR_FREEZE);
+    reg_write(REG_CONTROL, 32'h3);
+    frame();
+    if (!model.pass_refresh) fail("bench: the pass did not take the refresh");
+    expect_update(rank_first, 1'b0, 1'b1, "refresh of a frozen group under SF-W");
+    expect_update(rank_first + 1, 1'b1, 1'b1, "refresh of a group frozen on FS");
+    expect_update(rank_first + 10, 1'b0, 1'b1, "refresh of a frozen group under SF-W");
+    expect_update(holdoff_first + 2, 1'b1, 1'b1, "refresh of a group frozen on FS under SF-W");
+    expect_update(refreshed_group, 1'b1, 1'b0, "refresh of a frozen group under SF-P, deferred");
+    expect_update(rank_first + 6, 1'b0, 1'b1, "clear freeze in a refresh pass, no request");
+    expect_update(rank_first + 7, 1'b0, 1'b1, "clear freeze in a refresh pass, protection leg, W = 0");
+    expect_update(rank_first + 8, 1'b1, 1'b1, "clear freeze in a refresh pass, SF-W");
+    expect_update(rank_first + 9, 1'b0, 1'b1, "clear freeze in a refresh pass, SF-P");
+    expect_state(rank_first + 6, "clear freeze on the working leg", HELD_NONE, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(rank_first + 7, "clear freeze on the protection leg, revertive, W = 0", HELD_NONE, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(rank_first + 8, "clear freeze under SF-W, H = 0", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_state(rank_first + 9, "clear freeze under SF-P, H = 0", HELD_NONE, SIGNAL_SFP, 0, 0, 0, 0);
+    expect_state(refreshed_group, "frozen, refresh deferred", HELD_FROZEN, SIGNAL_NONE, 1, 1);
+    check_counters();
+    read_freeze_words();
+
+    note("clear freeze after held commands, WTR, DNR and conditions that changed, and on unused groups");
+    for (int g = rank_first; g < rank_first + 6; g++) external_command(g, COMMAND_CLEAR_FREEZE);
+    external_command(rank_first + 10, COMMAND_CLEAR_FREEZE);
+    external_command(rank_first + 11, COMMAND_CLEAR_FREEZE);
+    for (int g = working_first; g < working_first + 7; g++) external_command(g, COMMAND_CLEAR_FREEZE);
+    for (int g = protection_first; g < protection_first + 7; g++) external_command(g, COMMAND_CLEAR_FREEZE);
+    table_write(TABLE_STATE, unused_first / 4, {128'd0, {4{32'h0000_0047}}});
+    for (int g = unused_first; g < unused_first + 4; g++) set_status(g, WORKING_SSF);
+    external_command(unused_first, COMMAND_FREEZE);
+    external_command(unused_first + 1, COMMAND_FREEZE);
+    external_command(unused_first + 2, COMMAND_CLEAR_FREEZE);
+    frame();
+    expect_state(rank_first, "LO forgotten, SF-W taken at clear freeze with H = 0", HELD_NONE, SIGNAL_SFW, 1, -1, 0, 0);
+    expect_state(rank_first + 1, "FS forgotten, revertive with W = 0", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
+    expect_state(rank_first + 2, "MS forgotten, revertive with W = 0", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
+    expect_state(rank_first + 3, "MS-W forgotten, working leg", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
+    expect_state(rank_first + 4, "WTR that ran before the freeze entered again with W + 1", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 3);
+    expect_state(rank_first + 5, "non-revertive, DNR at clear freeze", HELD_DNR, SIGNAL_NONE, 1, -1, 0, 0);
+    expect_state(rank_first + 10, "SF-W taken at clear freeze", HELD_NONE, SIGNAL_SFW, 1, -1, 0, 0);
+    expect_state(rank_first + 11, "SF-W from the pass of the freeze taken at clear freeze", HELD_NONE, SIGNAL_SFW, 1, -1, 0, 0);
+    for (int command = 0; command < 7; command++) begin
+      expect_state(working_first + command, $sformatf("command %0d forgotten, working leg", command), HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
+      expect_state(protection_first + command, $sformatf("command %0d forgotten, non-revertive", command), HELD_DNR, SIGNAL_NONE, 1, -1, 0, 0);
+    end
+    for (int g = unused_first; g < unused_first + 4; g++) begin
+      if (model.state_table[g] != 32'd0) fail($sformatf("unused group %0d keeps state %h", g, model.state_table[g]));
+    end
+    expect_update(refreshed_group, 1'b1, 1'b0, "frozen group still deferred");
+    expect_state(holdoff_first, "SF-W under the freeze", HELD_FROZEN, SIGNAL_NONE, 0, 0, 0, 0);
+    read_freeze_words();
+
+    note("port 14 released, clear freeze with a defect present and H = 1");
+    ready_mode[14] = 0;
+    wait_edges(40);
+    for (int g = holdoff_first; g < holdoff_first + 5; g++) external_command(g, COMMAND_CLEAR_FREEZE);
+    external_command(unused_first, COMMAND_CLEAR_FREEZE);
+    external_command(unused_first + 3, COMMAND_CLEAR_FREEZE);
+    frame();
+    expect_update(refreshed_group, 1'b1, 1'b1, "marked frozen group sent with its present leg");
+    expect_state(refreshed_group, "frozen, update taken", HELD_FROZEN, SIGNAL_NONE, 1, 0);
+    expect_state(holdoff_first, "hold-off started at clear freeze", HELD_NONE, SIGNAL_NONE, 0, 0, 2, 0);
+    expect_state(holdoff_first + 1, "hold-off that ran before the freeze started anew", HELD_NONE, SIGNAL_NONE, 0, 0, 2, 0);
+    expect_state(holdoff_first + 2, "hold-off and WTR at clear freeze, W = 5", HELD_WTR, SIGNAL_NONE, 1, 0, 2, 6);
+    expect_update(holdoff_first + 3, 1'b0, 1'b1, "working leg at clear freeze with W = 0 while the hold-off runs");
+    expect_state(holdoff_first + 3, "hold-off at clear freeze, W = 0", HELD_NONE, SIGNAL_NONE, 0, 0, 2, 0);
+    expect_state(holdoff_first + 4, "hold-off and DNR at clear freeze", HELD_DNR, SIGNAL_NONE, 1, 0, 2, 0);
+    expect_state(rank_first + 4, "WTR after clear freeze", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 2);
+    for (int g = unused_first; g < unused_first + 4; g++) begin
+      if (model.state_table[g] != 32'd0) fail($sformatf("unused group %0d keeps state %h", g, model.state_table[g]));
+    end
+    read_freeze_words();
+
+    note("clear freeze on groups frozen by a state word write, and after a deferral");
+    external_command(refreshed_group, COMMAND_CLEAR_FREEZE);
+    external_command(unmarked_group, COMMAND_CLEAR_FREEZE);
+    for (int g = written_first; g < written_first + 4; g++) external_command(g, COMMAND_CLEAR_FREEZE);
+
+    // Store SF-W, SF-W with a running count, SD-W, and SF-W on protection. The last is marked for resend,
+    // because its connection memory entry still holds the working leg.
+    foreach (stored[s]) begin
+      stored[s] = '0;
+      stored[s].held = HELD_FROZEN;
+      stored[s].signal = SIGNAL_SFW;
+      c = config_t'(model.config_table[stored_first + s]);
+      stored[s].toggle = c.command_toggle;
+    end
+    stored[1].holdoff_count = 9'd2;
+    stored[2].signal = SIGNAL_SDW;
+    stored[3].leg = 1'b1;
+    stored[3].resend = 1'b1;
+    for (int g = stored_first; g < stored_first + 3; g++) set_status(g, WORKING_SSF);
+    set_status(stored_first + 3, WORKING_SSD);
+    table_write(TABLE_STATE, stored_first / 4, {128'd0, 32'(stored[3]), 32'(stored[2]), 32'(stored[1]), 32'(stored[0])});
+    for (int g = stored_first; g < stored_first + 4; g++) external_command(g, COMMAND_CLEAR_FREEZE);
+    frame();
+    expect_update(refreshed_group, 1'b0, 1'b1, "SF-P after clear freeze");
+    expect_update(unmarked_group, 1'b1, 1'b1, "SF-W after clear freeze");
+    expect_state(written_first, "SF-P after clear freeze", HELD_NONE, SIGNAL_SFP, 0, 0, 0, 0);
+    expect_state(written_first + 1, "SF-W after clear freeze", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_state(written_first + 2, "clear freeze on the protection leg, revertive, W = 0", HELD_NONE, SIGNAL_NONE, 0, 0, 0, 0);
+    expect_state(written_first + 3, "SD-W after clear freeze", HELD_NONE, SIGNAL_SDW, 1, 0, 0, 0);
+    expect_update(stored_first, 1'b1, 1'b1, "stored SF-W taken at clear freeze with H = 2");
+    expect_state(stored_first, "stored SF-W taken at clear freeze with H = 2", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_update(stored_first + 1, 1'b1, 1'b1, "stored SF-W taken at clear freeze, stored count dropped");
+    expect_state(stored_first + 1, "stored SF-W taken at clear freeze, stored count dropped", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_update(stored_first + 2, 1'b1, 1'b1, "stored SD-W kept while SF-W starts the hold-off");
+    expect_state(stored_first + 2, "stored SD-W kept while SF-W starts the hold-off", HELD_NONE, SIGNAL_SDW, 1, 0, 3, 0);
+    expect_update(stored_first + 3, 1'b1, 1'b1, "SD-W taken under a stored SF-W, protection leg kept");
+    expect_state(stored_first + 3, "SD-W taken under a stored SF-W, no WTR", HELD_NONE, SIGNAL_SDW, 1, 0, 0, 0);
+    table_read(TABLE_STATE, stored_first / 4);
+    expect_state(holdoff_first, "hold-off goes on", HELD_NONE, SIGNAL_NONE, 0, 0, 1, 0);
+    expect_state(holdoff_first + 2, "hold-off and WTR go on", HELD_WTR, SIGNAL_NONE, 1, 0, 1, 5);
+    expect_state(holdoff_first + 3, "hold-off goes on", HELD_NONE, SIGNAL_NONE, 0, 0, 1, 0);
+    expect_state(holdoff_first + 4, "hold-off goes on under DNR", HELD_DNR, SIGNAL_NONE, 1, 0, 1, 0);
+    expect_state(rank_first + 4, "WTR after clear freeze", HELD_WTR, SIGNAL_NONE, 1, -1, 0, 1);
+    read_freeze_words();
+
+    note("hold-offs and the WTR from the clear freeze expire");
+    frame();
+    expect_state(rank_first + 4, "WTR after clear freeze expired", HELD_NONE, SIGNAL_NONE, 0, -1, 0, 0);
+    expect_state(holdoff_first, "SF-W after the hold-off", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_state(holdoff_first + 1, "SF-W after the hold-off", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_state(holdoff_first + 2, "SF-W after the hold-off overrides WTR", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_update(holdoff_first + 3, 1'b1, 1'b1, "SF-W after the hold-off");
+    expect_state(holdoff_first + 3, "SF-W after the hold-off", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    expect_state(holdoff_first + 4, "SF-W after the hold-off overrides DNR", HELD_NONE, SIGNAL_SFW, 1, 0, 0, 0);
+    for (int g = unused_first; g < unused_first + 4; g++) begin
+      c = config_t'(config_plan[g]);
+      if (connection_written[c.port][c.connection]) fail($sformatf("unused group %0d reached its port", g));
+    end
+    check_counters();
+    check_connection_memories();
+    read_state_table();
+    reg_check(REG_REVISION);
+  endtask
+
   // Count pulses with passes disabled, then run one pass
   task automatic pulses_while_disabled(int count);
     longint first_pulse;
@@ -1902,6 +2293,7 @@ module sncp_tb;
       "timers": run_timers();
       "bist": run_bist();
       "bist_fault": run_bist_fault();
+      "freeze": run_freeze();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
