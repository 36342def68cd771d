// Protection group evaluation lane

module sncp_lane (
    input clk,
    input rst,
    input data_clk,
    input [7:0] ticks,
    input refresh,

    // Lane input
    input in_valid,
    input [11:0] in_group,
    input [63:0] in_config,
    input [31:0] in_status,
    input [31:0] in_state,

    // E3 result
    output reg out_valid,
    output reg out_send,
    output reg [15:0] out_port,
    output reg [31:0] out_update,
    output reg [31:0] out_state,
    output reg out_kept_leg,
    output reg out_resend
);

// Held requests
localparam [2:0] HELD_NONE = 3'd0;
localparam [2:0] HELD_LO = 3'd1;
localparam [2:0] HELD_FS = 3'd2;
localparam [2:0] HELD_MS = 3'd3;
localparam [2:0] HELD_MSW = 3'd4;
localparam [2:0] HELD_WTR = 3'd5;
localparam [2:0] HELD_DNR = 3'd6;
localparam [2:0] HELD_FROZEN = 3'd7;

// Signal requests, in rising severity
localparam [2:0] SIGNAL_NONE = 3'd0;
localparam [2:0] SIGNAL_SDW = 3'd1;
localparam [2:0] SIGNAL_SDP = 3'd2;
localparam [2:0] SIGNAL_SFW = 3'd3;
localparam [2:0] SIGNAL_SFP = 3'd4;

// External commands
localparam [2:0] COMMAND_NONE = 3'd0;
localparam [2:0] COMMAND_LO = 3'd1;
localparam [2:0] COMMAND_FS = 3'd2;
localparam [2:0] COMMAND_MS = 3'd3;
localparam [2:0] COMMAND_MSW = 3'd4;
localparam [2:0] COMMAND_CLEAR = 3'd5;
localparam [2:0] COMMAND_FREEZE = 3'd6;
localparam [2:0] COMMAND_CLEAR_FREEZE = 3'd7;

// Request priority, 10 for LO down to 0 for no request
function [3:0] held_rank;
    input [2:0] held;
    begin
        case (held)
            HELD_LO: held_rank = 4'd10;
            HELD_FS: held_rank = 4'd8;
            HELD_MS: held_rank = 4'd4;
            HELD_MSW: held_rank = 4'd4;
            HELD_WTR: held_rank = 4'd3;
            HELD_DNR: held_rank = 4'd2;
            default: held_rank = 4'd0;
        endcase
    end
endfunction

function [3:0] signal_rank;
    input [2:0] signal;
    begin
        case (signal)
            SIGNAL_SFP: signal_rank = 4'd9;
            SIGNAL_SFW: signal_rank = 4'd7;
            SIGNAL_SDP: signal_rank = 4'd6;
            SIGNAL_SDW: signal_rank = 4'd5;
            default: signal_rank = 4'd0;
        endcase
    end
endfunction

// Selected leg of each request, 1 for protection
function held_leg;
    input [2:0] held;
    begin
        held_leg = (held == HELD_FS) | (held == HELD_MS) | (held == HELD_WTR) | (held == HELD_DNR);
    end
endfunction

function signal_leg;
    input [2:0] signal;
    begin
        signal_leg = (signal == SIGNAL_SFW) | (signal == SIGNAL_SDW);
    end
endfunction

// Signal fail and degrade of one leg, as {SF, SD}
function [1:0] leg_defects;
    input [1:0] snc_type;
    input [2:0] layer;
    input [15:0] leg;
    reg trail_fail;
    reg trail_degrade;
    begin
        case (layer)
            3'd0: trail_fail = leg[2];
            3'd1: trail_fail = leg[4];
            3'd2: trail_fail = leg[6];
            3'd3: trail_fail = leg[8];
            3'd4: trail_fail = leg[10];
            3'd5: trail_fail = leg[12];
            3'd6: trail_fail = leg[14];
            default: trail_fail = 1'b0;
        endcase
        case (layer)
            3'd0: trail_degrade = leg[3];
            3'd1: trail_degrade = leg[5];
            3'd2: trail_degrade = leg[7];
            3'd3: trail_degrade = leg[9];
            3'd4: trail_degrade = leg[11];
            3'd5: trail_degrade = leg[13];
            3'd6: trail_degrade = leg[15];
            default: trail_degrade = 1'b0;
        endcase
        case (snc_type)
            2'd1: leg_defects = {leg[0], leg[1]};
            2'd2: leg_defects = {leg[0] | trail_fail, leg[1] | trail_degrade};
            // Sublayer protection without a TCM counts as failed
            2'd3: leg_defects = (layer == 3'd0 || layer == 3'd7) ? {1'b1, leg[1]} : {leg[0] | trail_fail, leg[1] | trail_degrade};
            default: leg_defects = 2'b00;
        endcase
    end
endfunction

// Lane input register
reg input_valid;
reg [11:0] input_group;
reg [63:0] input_config;
reg [31:0] input_status;
reg [31:0] input_state;

always @(posedge clk) begin
    if (rst)
        input_valid <= 1'b0;
    else
        input_valid <= in_valid;
end

always @(posedge data_clk) begin
    input_group <= in_group;
    input_config <= in_config;
    input_status <= in_status;
    input_state <= in_state;
end

// E1: defects, raw request, count decrements
wire [1:0] snc_type = input_config[1:0];
wire [1:0] working_defects = leg_defects(snc_type, input_config[4:2], input_status[15:0]);
wire [1:0] protection_defects = leg_defects(snc_type, input_config[7:5], input_status[31:16]);

reg [2:0] raw_request;

always @* begin
    if (protection_defects[1])
        raw_request = SIGNAL_SFP;
    else if (working_defects[1])
        raw_request = SIGNAL_SFW;
    else if (protection_defects[0])
        raw_request = SIGNAL_SDP;
    else if (working_defects[0])
        raw_request = SIGNAL_SDW;
    else
        raw_request = SIGNAL_NONE;
end

// Rank a frozen group and unused codes of the state word as no request
wire [2:0] state_held = (input_state[2:0] == 3'd7) ? HELD_NONE : input_state[2:0];
wire [2:0] state_signal = (input_state[5:3] > SIGNAL_SFP) ? SIGNAL_NONE : input_state[5:3];
wire [8:0] state_holdoff = input_state[17:9];
wire [13:0] state_wtr = input_state[31:18];

wire holdoff_expiring = state_holdoff <= {1'b0, ticks};
wire [8:0] holdoff_decremented = holdoff_expiring ? 9'd0 : state_holdoff - {1'b0, ticks};
wire wtr_expiring = state_wtr <= {6'd0, ticks};
wire [13:0] wtr_decremented = wtr_expiring ? 14'd0 : state_wtr - {6'd0, ticks};

// Find whether a working defect selected the last leg
wire state_signal_on_top = signal_rank(state_signal) > held_rank(state_held);
wire working_fault_before = state_signal_on_top & ((state_signal == SIGNAL_SFW) | (state_signal == SIGNAL_SDW));

// Freeze and clear freeze
wire [2:0] input_command = input_config[32:30];
wire command_given = input_config[33] != input_state[8];
wire input_frozen = input_state[2:0] == HELD_FROZEN;
wire freeze_clearing = input_frozen & command_given & (input_command == COMMAND_CLEAR_FREEZE);
wire frozen = input_frozen ? !freeze_clearing : command_given & (input_command == COMMAND_FREEZE);

// A frozen group goes on as a group without a signal request whose held
// request keeps its leg (DNR or none). Its command goes on as 6 or 7, on
// which E3 does not act and which E3 turns into the frozen held code.
// Freeze and clear freeze have acted here, so other groups pass them on as
// no command.
wire [2:0] frozen_held = input_state[6] ? HELD_DNR : HELD_NONE;
wire freeze_command = input_command[2] & input_command[1];
wire [2:0] passed_command = {frozen | (input_command[2] & !input_command[1]), frozen | (input_command[1] & !input_command[2]),
                             input_command[0] & !freeze_command};

reg e1_valid;
reg e1_provisioned;
reg [2:0] e1_raw;
reg [2:0] e1_held;
reg [2:0] e1_signal;
reg e1_leg;
reg e1_resend;
reg e1_toggle;
reg e1_holdoff_running;
reg e1_holdoff_expired;
reg [8:0] e1_holdoff_count;
reg e1_wtr_expired;
reg [13:0] e1_wtr_count;
reg e1_working_fault;
reg [55:0] e1_config;
reg [11:0] e1_group;

always @(posedge clk) begin
    if (rst)
        e1_valid <= 1'b0;
    else
        e1_valid <= input_valid;
end

always @(posedge data_clk) begin
    e1_provisioned <= snc_type != 2'd0;
    e1_raw <= frozen ? SIGNAL_NONE : raw_request;
    e1_held <= frozen ? frozen_held : state_held;
    e1_signal <= state_signal;
    e1_leg <= input_state[6];
    e1_resend <= input_state[7];
    e1_toggle <= input_state[8];
    e1_holdoff_running <= state_holdoff != 9'd0;
    e1_holdoff_expired <= holdoff_expiring;
    e1_holdoff_count <= holdoff_decremented;
    e1_wtr_expired <= wtr_expiring;
    e1_wtr_count <= wtr_decremented;
    if (frozen)
        e1_working_fault <= 1'b0;
    else if (freeze_clearing)
        e1_working_fault <= input_state[6];
    else
        e1_working_fault <= working_fault_before;
    e1_config <= {input_config[63:33], passed_command, input_config[29:8]};
    e1_group <= input_group;
end

// E2: hold-off, override, WTR and DNR
wire [7:0] e1_holdoff_time = e1_config[7:0];
wire [12:0] e1_wtr_time = e1_config[20:8];
wire e1_revertive = e1_config[21];

reg [2:0] next_signal;
reg [8:0] next_holdoff;
reg [2:0] next_held;
reg [13:0] next_wtr;
reg wtr_entered;

always @* begin
    // Step 3, hold-off
    if (e1_raw <= e1_signal) begin
        next_signal = e1_raw;
        next_holdoff = 9'd0;
    end
    else if (e1_holdoff_time == 8'd0) begin
        next_signal = e1_raw;
        next_holdoff = 9'd0;
    end
    else if (!e1_holdoff_running) begin
        next_signal = e1_signal;
        next_holdoff = {1'b0, e1_holdoff_time} + 9'd1;
    end
    else if (e1_holdoff_expired) begin
        next_signal = e1_raw;
        next_holdoff = 9'd0;
    end
    else begin
        next_signal = e1_signal;
        next_holdoff = e1_holdoff_count;
    end

    // Step 4, a signal request overrides a lower held request
    if (signal_rank(next_signal) > held_rank(e1_held))
        next_held = HELD_NONE;
    else
        next_held = e1_held;

    // Step 5, WTR or DNR after a working defect clears
    wtr_entered = 1'b0;
    if (e1_working_fault && next_signal == SIGNAL_NONE && next_held == HELD_NONE) begin
        if (!e1_revertive)
            next_held = HELD_DNR;
        else if (e1_wtr_time != 13'd0) begin
            next_held = HELD_WTR;
            wtr_entered = 1'b1;
        end
    end

    // Step 6, WTR count
    if (wtr_entered)
        next_wtr = {1'b0, e1_wtr_time} + 14'd1;
    else if (next_held == HELD_WTR) begin
        next_wtr = e1_wtr_count;
        if (e1_wtr_expired)
            next_held = HELD_NONE;
    end
    else
        next_wtr = 14'd0;
end

reg e2_valid;
reg e2_provisioned;
reg [2:0] e2_signal;
reg [2:0] e2_held;
reg [8:0] e2_holdoff_count;
reg [13:0] e2_wtr_count;
reg e2_leg;
reg e2_resend;
reg e2_toggle;
reg [33:0] e2_config;
reg [11:0] e2_group;

always @(posedge clk) begin
    if (rst)
        e2_valid <= 1'b0;
    else
        e2_valid <= e1_valid;
end

always @(posedge data_clk) begin
    e2_provisioned <= e1_provisioned;
    e2_signal <= next_signal;
    e2_held <= next_held;
    e2_holdoff_count <= next_holdoff;
    e2_wtr_count <= next_wtr;
    e2_leg <= e1_leg;
    e2_resend <= e1_resend;
    e2_toggle <= e1_toggle;
    e2_config <= e1_config[55:22];
    e2_group <= e1_group;
end

// E3: external command, selected leg, update word
wire [2:0] command = e2_config[2:0];
wire command_toggle = e2_config[3];
wire [3:0] port = e2_config[7:4];
wire [7:0] connection = e2_config[15:8];
wire [8:0] source_working = e2_config[24:16];
wire [8:0] source_protection = e2_config[33:25];

wire group_frozen = command[2] & command[1];

wire [3:0] current_rank = (held_rank(e2_held) > signal_rank(e2_signal)) ? held_rank(e2_held) : signal_rank(e2_signal);

reg [2:0] final_held;
reg [13:0] final_wtr;

always @* begin
    final_held = e2_held;
    final_wtr = e2_wtr_count;
    if (command_toggle != e2_toggle) begin
        case (command)
            COMMAND_CLEAR: begin
                if (e2_held != HELD_NONE && e2_held != HELD_DNR) begin
                    final_held = HELD_NONE;
                    final_wtr = 14'd0;
                end
            end
            COMMAND_LO: begin
                final_held = HELD_LO;
                final_wtr = 14'd0;
            end
            COMMAND_FS: begin
                if (current_rank <= 4'd8) begin
                    final_held = HELD_FS;
                    final_wtr = 14'd0;
                end
            end
            COMMAND_MS,
            COMMAND_MSW: begin
                if (current_rank <= 4'd4) begin
                    final_held = command;
                    final_wtr = 14'd0;
                end
            end
            default: begin
                final_held = e2_held;
            end
        endcase
    end
end

wire new_leg = (held_rank(final_held) > signal_rank(e2_signal)) ? held_leg(final_held) : signal_leg(e2_signal);
wire resend = e2_resend | refresh;
wire send = e2_provisioned & ((new_leg != e2_leg) | resend);
wire [8:0] source = new_leg ? source_protection : source_working;

always @(posedge clk) begin
    if (rst)
        out_valid <= 1'b0;
    else
        out_valid <= e2_valid;
end

always @(posedge data_clk) begin
    out_send <= send;
    out_port <= 16'd1 << port;
    out_update <= {2'b00, e2_group, new_leg, source, connection};
    out_kept_leg <= e2_provisioned & e2_leg;
    out_resend <= resend;
    if (e2_provisioned)
        out_state <= {final_wtr, e2_holdoff_count, command_toggle, 1'b0, new_leg, e2_signal, group_frozen ? HELD_FROZEN : final_held};
    else
        out_state <= 32'd0;
end

endmodule
