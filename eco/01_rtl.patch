Release 1.2's change to the RTL against release 1.1: commands 6 (freeze) and
7 (clear freeze) decided in E1 of each lane, held code 7 set in E3, and the
REVISION register at 0x0B. make eco applies it to a copy with patch -p1.

diff --git a/rtl/sncp_cfg_registers.v b/rtl/sncp_cfg_registers.v
index dcf7f67..b637971 100644
--- a/rtl/sncp_cfg_registers.v
+++ b/rtl/sncp_cfg_registers.v
@@ -47,6 +47,7 @@ module sncp_cfg_registers #(
   localparam [15:0] PASS_CYCLES   = 16'h0008;
   localparam [15:0] MARKED        = 16'h0009;
   localparam [15:0] PASS_COUNT    = 16'h000a;
+  localparam [15:0] REVISION      = 16'h000b;
   localparam [15:0] BIST_CONTROL  = 16'h0020;
   localparam [15:0] BIST_STATUS   = 16'h0021;
 
@@ -138,6 +139,7 @@ module sncp_cfg_registers #(
         EARLY_TLAST:   reg_rdata = {16'd0, early_count};
         EXTRA_BEATS:   reg_rdata = {16'd0, extra_count};
         PACKET_ERRORS: reg_rdata = {16'd0, packet_errors};
+        REVISION:      reg_rdata = 32'h0100_0000;
         BIST_STATUS:   reg_rdata = {4'd0, bist_fail, 13'd0, bist_refused, bist_done, bist_running};
         default:       reg_rdata = 32'd0;
       endcase
diff --git a/rtl/sncp_lane.v b/rtl/sncp_lane.v
index 46cad34..adf31a8 100644
--- a/rtl/sncp_lane.v
+++ b/rtl/sncp_lane.v
@@ -32,6 +32,7 @@ localparam [2:0] HELD_MS = 3'd3;
 localparam [2:0] HELD_MSW = 3'd4;
 localparam [2:0] HELD_WTR = 3'd5;
 localparam [2:0] HELD_DNR = 3'd6;
+localparam [2:0] HELD_FROZEN = 3'd7;
 
 // Signal requests, in rising severity
 localparam [2:0] SIGNAL_NONE = 3'd0;
@@ -41,11 +42,14 @@ localparam [2:0] SIGNAL_SFW = 3'd3;
 localparam [2:0] SIGNAL_SFP = 3'd4;
 
 // External commands
+localparam [2:0] COMMAND_NONE = 3'd0;
 localparam [2:0] COMMAND_LO = 3'd1;
 localparam [2:0] COMMAND_FS = 3'd2;
 localparam [2:0] COMMAND_MS = 3'd3;
 localparam [2:0] COMMAND_MSW = 3'd4;
 localparam [2:0] COMMAND_CLEAR = 3'd5;
+localparam [2:0] COMMAND_FREEZE = 3'd6;
+localparam [2:0] COMMAND_CLEAR_FREEZE = 3'd7;
 
 // Request priority, 10 for LO down to 0 for no request
 function [3:0] held_rank;
@@ -170,7 +174,7 @@ always @* begin
         raw_request = SIGNAL_NONE;
 end
 
-// Read unused codes of the state word as no request
+// Rank a frozen group and unused codes of the state word as no request
 wire [2:0] state_held = (input_state[2:0] == 3'd7) ? HELD_NONE : input_state[2:0];
 wire [2:0] state_signal = (input_state[5:3] > SIGNAL_SFP) ? SIGNAL_NONE : input_state[5:3];
 wire [8:0] state_holdoff = input_state[17:9];
@@ -185,6 +189,23 @@ wire [13:0] wtr_decremented = wtr_expiring ? 14'd0 : state_wtr - {6'd0, ticks};
 wire state_signal_on_top = signal_rank(state_signal) > held_rank(state_held);
 wire working_fault_before = state_signal_on_top & ((state_signal == SIGNAL_SFW) | (state_signal == SIGNAL_SDW));
 
+// Freeze and clear freeze
+wire [2:0] input_command = input_config[32:30];
+wire command_given = input_config[33] != input_state[8];
+wire input_frozen = input_state[2:0] == HELD_FROZEN;
+wire freeze_clearing = input_frozen & command_given & (input_command == COMMAND_CLEAR_FREEZE);
+wire frozen = input_frozen ? !freeze_clearing : command_given & (input_command == COMMAND_FREEZE);
+
+// A frozen group goes on as a group without a signal request whose held
+// request keeps its leg (DNR or none). Its command goes on as 6 or 7, on
+// which E3 does not act and which E3 turns into the frozen held code.
+// Freeze and clear freeze have acted here, so other groups pass them on as
+// no command.
+wire [2:0] frozen_held = input_state[6] ? HELD_DNR : HELD_NONE;
+wire freeze_command = input_command[2] & input_command[1];
+wire [2:0] passed_command = {frozen | (input_command[2] & !input_command[1]), frozen | (input_command[1] & !input_command[2]),
+                             input_command[0] & !freeze_command};
+
 reg e1_valid;
 reg e1_provisioned;
 reg [2:0] e1_raw;
@@ -211,8 +232,8 @@ end
 
 always @(posedge data_clk) begin
     e1_provisioned <= snc_type != 2'd0;
-    e1_raw <= raw_request;
-    e1_held <= state_held;
+    e1_raw <= frozen ? SIGNAL_NONE : raw_request;
+    e1_held <= frozen ? frozen_held : state_held;
     e1_signal <= state_signal;
     e1_leg <= input_state[6];
     e1_resend <= input_state[7];
@@ -222,8 +243,13 @@ always @(posedge data_clk) begin
     e1_holdoff_count <= holdoff_decremented;
     e1_wtr_expired <= wtr_expiring;
     e1_wtr_count <= wtr_decremented;
-    e1_working_fault <= working_fault_before;
-    e1_config <= input_config[63:8];
+    if (frozen)
+        e1_working_fault <= 1'b0;
+    else if (freeze_clearing)
+        e1_working_fault <= input_state[6];
+    else
+        e1_working_fault <= working_fault_before;
+    e1_config <= {input_config[63:33], passed_command, input_config[29:8]};
     e1_group <= input_group;
 end
 
@@ -330,6 +356,8 @@ wire [7:0] connection = e2_config[15:8];
 wire [8:0] source_working = e2_config[24:16];
 wire [8:0] source_protection = e2_config[33:25];
 
+wire group_frozen = command[2] & command[1];
+
 wire [3:0] current_rank = (held_rank(e2_held) > signal_rank(e2_signal)) ? held_rank(e2_held) : signal_rank(e2_signal);
 
 reg [2:0] final_held;
@@ -389,7 +417,7 @@ always @(posedge data_clk) begin
     out_kept_leg <= e2_provisioned & e2_leg;
     out_resend <= resend;
     if (e2_provisioned)
-        out_state <= {final_wtr, e2_holdoff_count, command_toggle, 1'b0, new_leg, e2_signal, final_held};
+        out_state <= {final_wtr, e2_holdoff_count, command_toggle, 1'b0, new_leg, e2_signal, group_frozen ? HELD_FROZEN : final_held};
     else
         out_state <= 32'd0;
 end
