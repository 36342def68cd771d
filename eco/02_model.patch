Release 1.2's change to the reference model against release 1.1: freeze,
clear freeze, held code 7 and REVISION. make eco applies it to a copy with
patch -p1.

diff --git a/model/sncp_model.sv b/model/sncp_model.sv
index 28c9b4b..abeb1a5 100644
--- a/model/sncp_model.sv
+++ b/model/sncp_model.sv
@@ -16,6 +16,7 @@ package sncp_model_pkg;
   localparam bit [2:0] HELD_MSW = 3'd4;
   localparam bit [2:0] HELD_WTR = 3'd5;
   localparam bit [2:0] HELD_DNR = 3'd6;
+  localparam bit [2:0] HELD_FROZEN = 3'd7;
 
   // Signal requests
   localparam bit [2:0] SIGNAL_NONE = 3'd0;
@@ -31,6 +32,8 @@ package sncp_model_pkg;
   localparam bit [2:0] COMMAND_MS = 3'd3;
   localparam bit [2:0] COMMAND_MSW = 3'd4;
   localparam bit [2:0] COMMAND_CLEAR = 3'd5;
+  localparam bit [2:0] COMMAND_FREEZE = 3'd6;
+  localparam bit [2:0] COMMAND_CLEAR_FREEZE = 3'd7;
 
   // SNC types
   localparam bit [1:0] SNC_UNUSED = 2'd0;
@@ -70,11 +73,13 @@ package sncp_model_pkg;
   localparam bit [15:0] REG_PASS_CYCLES = 16'h08;
   localparam bit [15:0] REG_MARKED = 16'h09;
   localparam bit [15:0] REG_PASS_COUNT = 16'h0A;
+  localparam bit [15:0] REG_REVISION = 16'h0B;
   localparam bit [15:0] REG_DEFERRED = 16'h10;
   localparam bit [15:0] REG_BIST_CONTROL = 16'h20;
   localparam bit [15:0] REG_BIST_STATUS = 16'h21;
 
   localparam bit [23:0] ID_CODE = 24'h534E43;
+  localparam bit [31:0] REVISION = 32'h0100_0000;
 
   typedef struct packed {
     bit [8:0] source_p;
@@ -155,10 +160,6 @@ package sncp_model_pkg;
     return (signal <= SIGNAL_SFP) ? int'(signal) : 0;
   endfunction
 
-  function automatic bit [2:0] clean_held(bit [2:0] held);
-    return (held == 3'd7) ? HELD_NONE : held;
-  endfunction
-
   function automatic bit [2:0] clean_signal(bit [2:0] signal);
     return (signal > SIGNAL_SFP) ? SIGNAL_NONE : signal;
   endfunction
@@ -221,6 +222,10 @@ package sncp_model_pkg;
     int holdoff_count;
     int wtr_count;
     bit expired;
+    bit frozen;
+    bit given;
+    bit held_pass;
+    bit clearing;
     bit previous_leg_working_defect;
     bit leg_new;
     bit resend;
@@ -234,18 +239,26 @@ package sncp_model_pkg;
     end
     result.provisioned = 1'b1;
 
+    // Decide whether the group is held in this pass or its freeze ends
+    frozen = (t.held == HELD_FROZEN);
+    given = (c.command_toggle != t.toggle);
+    clearing = frozen && given && (c.command == COMMAND_CLEAR_FREEZE);
+    held_pass = frozen ? !clearing : (given && c.command == COMMAND_FREEZE);
+
     // Pick the raw signal request
     working = leg_defects(c.snc_type, c.layer_w, status_word[15:0]);
     protection = leg_defects(c.snc_type, c.layer_p, status_word[31:16]);
-    if (protection[1]) raw = SIGNAL_SFP;
+    if (held_pass) raw = SIGNAL_NONE;
+    else if (protection[1]) raw = SIGNAL_SFP;
     else if (working[1]) raw = SIGNAL_SFW;
     else if (protection[0]) raw = SIGNAL_SDP;
     else if (working[0]) raw = SIGNAL_SDW;
     else raw = SIGNAL_NONE;
 
-    // Apply the hold-off
+    // Apply the hold-off. A clear freeze also starts from the stored signal request, which only a
+    // TABLE_WRITE can leave other than none in a frozen state word.
     old_signal = clean_signal(t.signal);
-    old_held = clean_held(t.held);
+    old_held = t.held;
     holdoff_count = t.holdoff_count;
     expired = 1'b0;
     if (holdoff_count > 0) begin
@@ -268,10 +281,20 @@ package sncp_model_pkg;
       signal = old_signal;
     end
 
+    // Choose the held request to start from and the previous top request
+    if (held_pass) begin
+      held = t.leg ? HELD_DNR : HELD_NONE;
+      previous_leg_working_defect = 1'b0;
+    end else if (clearing) begin
+      held = HELD_NONE;
+      previous_leg_working_defect = t.leg;
+    end else begin
+      held = old_held;
+      previous_leg_working_defect = (old_signal == SIGNAL_SFW || old_signal == SIGNAL_SDW) &&
+                                    (signal_rank(old_signal) > held_rank(old_held));
+    end
+
     // Forget a held request that the signal outranks
-    previous_leg_working_defect = (old_signal == SIGNAL_SFW || old_signal == SIGNAL_SDW) &&
-                                  (signal_rank(old_signal) > held_rank(old_held));
-    held = old_held;
     if (signal_rank(signal) > held_rank(held)) held = HELD_NONE;
 
     // Enter WTR or DNR after a working-leg defect clears
@@ -292,8 +315,8 @@ package sncp_model_pkg;
       wtr_count = 0;
     end
 
-    // Take a new external command
-    if (c.command_toggle != t.toggle) begin
+    // Take a new external command. Freeze and clear freeze have acted above.
+    if (given && !held_pass) begin
       int current_rank = top_rank(held, signal);
       case (c.command)
         COMMAND_CLEAR: begin
@@ -340,7 +363,7 @@ package sncp_model_pkg;
     next.holdoff_count = 9'(holdoff_count);
     next.toggle = c.command_toggle;
     next.signal = signal;
-    next.held = held;
+    next.held = held_pass ? HELD_FROZEN : held;
     next.leg = t.leg;
     next.resend = 1'b0;
     if (result.send) begin
@@ -643,6 +666,7 @@ package sncp_model_pkg;
         REG_PACKET_ERRORS: return {16'd0, packet_errors};
         REG_MARKED: return {19'd0, marked};
         REG_PASS_COUNT: return {16'd0, pass_count};
+        REG_REVISION: return REVISION;
         REG_BIST_STATUS: return {4'd0, bist_fail, 13'd0, bist_refused, bist_done, bist_running};
         default: begin
           if (address >= REG_DEFERRED && address < REG_DEFERRED + PORTS) return {16'd0, deferred[address - REG_DEFERRED]};
