// Table pass engine

module sncp_pass_engine #(
    parameter LANES = 6
) (
    input clk,
    input rst,
    input pipe_clk,

    // Pass control
    input frame_pulse,
    input frame_pulse_next,
    input pass_enable_next,
    output pass_begin_next,
    input refresh_request,
    input ce_want,
    input ce_lock,
    output pass_active,
    output pass_idle,
    output pass_start,
    output reg pass_refresh,
    output reg refresh_pending,
    output reg pipe_clock_on,
    output reg [10:0] words_read,

    // Read issue, one word a bank
    output reg [3:0] read_enable,
    output reg [31:0] read_address,

    // Capture registers of the banks
    input [1023:0] config_words,
    input [511:0] status_words,
    input [511:0] state_words,

    // Lane inputs
    output reg [LANES-1:0] lane_valid,
    output reg [12*LANES-1:0] lane_group,
    output reg [64*LANES-1:0] lane_config,
    output reg [32*LANES-1:0] lane_status,
    output reg [32*LANES-1:0] lane_state,

    // Crossbar results
    input [LANES-1:0] result_valid,
    input [32*LANES-1:0] result_state,

    // State write-back, one word a bank
    output reg [3:0] writeback_valid,
    output reg [31:0] writeback_address,
    output reg [511:0] writeback_data,
    input [3:0] buffer_held_next,

    // Counters
    input clear_overruns,
    input clear_pass_count,
    output reg [15:0] overruns,
    output reg [15:0] pass_cycles,
    output reg [12:0] marked,
    output reg [15:0] pass_count
);

// Lane cycles in one turn of the 16-group rotation over the banks
localparam PHASES = (LANES % 8 == 0) ? 2 : ((LANES % 4 == 0) ? 4 : ((LANES % 2 == 0) ? 8 : 16));
localparam GROUPS = 4096;
localparam [12:0] LANE_STEP = LANES[12:0];
localparam [3:0] LAST_PHASE = (LANES % 8 == 0) ? 4'd1 : ((LANES % 4 == 0) ? 4'd3 : ((LANES % 2 == 0) ? 4'd7 : 4'd15));

// Place a lane's group in the rotation: bank = position / 4, slot = position % 4
function integer position;
    input integer phase;
    input integer lane;
    begin
        position = (phase * LANES + lane) % 16;
    end
endfunction

integer i;
integer j;
integer ph;
integer s;

// Pass start, wait and end
reg running;
reg waiting;
reg delivered;
wire pass_end;

wire busy = running | waiting;

// Decide in the pulse's own cycle, from the enable and the busy flag that
// hold after its edge S, whether the pulse starts a pass. Status ingest
// starts its hold-back at S from this same decision.
reg pass_begin;
wire busy_next = pass_begin | waiting | (running & ~pass_end);
assign pass_begin_next = frame_pulse_next & pass_enable_next & ~busy_next;

always @(posedge clk) begin
    if (rst)
        pass_begin <= 1'b0;
    else
        pass_begin <= pass_begin_next;
end

assign pass_idle = ~busy;
assign pass_active = busy | pass_begin;

// Wait while the config engine holds or asks for the tables
wire tables_blocked = ce_lock | ce_want;
assign pass_start = (pass_begin | waiting) & ~tables_blocked;

always @(posedge clk) begin
    if (rst) begin
        running <= 1'b0;
        waiting <= 1'b0;
        pipe_clock_on <= 1'b0;
    end
    else begin
        running <= pass_start | (running & ~pass_end);
        waiting <= (pass_begin | waiting) & tables_blocked;
        pipe_clock_on <= pass_start | (running & ~pass_end);
    end
end

// Take a pending refresh at the start
always @(posedge clk) begin
    if (rst) begin
        refresh_pending <= 1'b0;
        pass_refresh <= 1'b0;
    end
    else begin
        refresh_pending <= refresh_request | (refresh_pending & ~pass_start);
        if (pass_start)
            pass_refresh <= refresh_pending;
    end
end

// Issue the reads of the words that start in the next lane cycle
reg issue_active;
reg [12:0] issue_base;
reg [3:0] issue_phase;
wire issuing = pass_start | issue_active;
wire [13:0] issue_end = {1'b0, issue_base} + {1'b0, LANE_STEP};
wire issue_last = issue_end >= GROUPS;

reg [3:0] read_enable_next;
reg [31:0] read_address_next;
reg [12:0] issue_group;

always @* begin
    read_enable_next = 4'd0;
    read_address_next = 32'd0;
    for (ph = 0; ph < PHASES; ph = ph + 1) begin
        for (i = 0; i < LANES; i = i + 1) begin
            issue_group = issue_base + i[12:0];
            if ({28'd0, issue_phase} == ph && position(ph, i) % 4 == 0 && issue_group < GROUPS) begin
                read_enable_next[position(ph, i) / 4] = issuing;
                read_address_next[8 * (position(ph, i) / 4) +: 8] = issue_group[11:4];
            end
        end
    end
end

always @(posedge clk) begin
    if (rst) begin
        issue_active <= 1'b0;
        issue_base <= 13'd0;
        issue_phase <= 4'd0;
        read_enable <= 4'd0;
    end
    else begin
        read_enable <= read_enable_next;
        if (issuing && !issue_last) begin
            issue_active <= 1'b1;
            issue_base <= issue_end[12:0];
            issue_phase <= (issue_phase == LAST_PHASE) ? 4'd0 : issue_phase + 4'd1;
        end
        else begin
            issue_active <= 1'b0;
            issue_base <= 13'd0;
            issue_phase <= 4'd0;
        end
    end
end

always @(posedge clk) begin
    read_address <= read_address_next;
end

// Count the words read by the macros
wire [2:0] reads_now = {2'b00, read_enable[0]} + {2'b00, read_enable[1]} + {2'b00, read_enable[2]} + {2'b00, read_enable[3]};

always @(posedge clk) begin
    if (rst || pass_end)
        words_read <= 11'd0;
    else
        words_read <= words_read + {8'd0, reads_now};
end

// Follow each lane cycle from the read issue (stage 0) to the crossbar register (stage 7)
reg [7:0] stage_valid;
reg [12:0] stage_base [0:7];
reg [3:0] stage_phase [0:7];

always @(posedge clk) begin
    if (rst)
        stage_valid <= 8'd0;
    else
        stage_valid <= {stage_valid[6:0], issuing};
end

always @(posedge clk) begin
    stage_base[0] <= issue_base;
    stage_phase[0] <= issue_phase;
    for (s = 1; s < 8; s = s + 1) begin
        stage_base[s] <= stage_base[s - 1];
        stage_phase[s] <= stage_phase[s - 1];
    end
end

// Gather {config, status, state} of every group in the capture registers
wire [127:0] position_data [0:15];

genvar q;

generate
    for (q = 0; q < 16; q = q + 1) begin : g_position
        assign position_data[q] = {config_words[256 * (q / 4) + 64 * (q % 4) +: 64], status_words[128 * (q / 4) + 32 * (q % 4) +: 32], state_words[128 * (q / 4) + 32 * (q % 4) +: 32]};
    end
endgenerate

// Align groups to lanes; the tail of a word that started in the last cycle comes from the hold register
reg [127:0] hold [0:2];
reg [127:0] lane_data;
reg [12:0] lane_number;

always @* begin
    for (i = 0; i < LANES; i = i + 1) begin
        lane_data = 128'd0;
        for (ph = 0; ph < PHASES; ph = ph + 1) begin
            if (stage_phase[2] == ph[3:0]) begin
                if (i < position(ph, i) % 4)
                    lane_data = hold[(i < 3) ? i : 0];
                else
                    lane_data = position_data[position(ph, i)];
            end
        end
        lane_number = stage_base[2] + i[12:0];
        lane_valid[i] = stage_valid[2] & (lane_number < GROUPS);
        lane_group[12 * i +: 12] = lane_number[11:0];
        lane_config[64 * i +: 64] = lane_data[127:64];
        lane_status[32 * i +: 32] = lane_data[63:32];
        lane_state[32 * i +: 32] = lane_data[31:0];
    end
end

always @(posedge pipe_clk) begin
    for (j = 0; j < 3; j = j + 1)
        for (ph = 0; ph < PHASES; ph = ph + 1)
            if (stage_phase[2] == ph[3:0])
                hold[j] <= position_data[position(ph + 1, j)];
end

// Find the slots that can start a word split over two lane cycles
function spill_slot;
    input integer slot;
    integer phase;
    begin
        spill_slot = 1'b0;
        for (phase = 0; phase < PHASES; phase = phase + 1)
            if (position(phase, LANES - 1) % 4 != 3 && slot <= position(phase, LANES - 1) % 4)
                spill_slot = 1'b1;
    end
endfunction

// Assemble whole state words; the head of a word that ends in the next cycle waits in the partial register
reg [31:0] partial [0:2];
reg [12:0] result_number [0:LANES-1];

always @* begin
    for (i = 0; i < LANES; i = i + 1)
        result_number[i] = stage_base[7] + i[12:0];
end

always @* begin
    writeback_valid = 4'd0;
    writeback_address = 32'd0;
    for (i = 0; i < 16; i = i + 1)
        writeback_data[32 * i +: 32] = spill_slot(i % 4) ? partial[(i % 4 < 3) ? i % 4 : 0] : 32'd0;
    for (ph = 0; ph < PHASES; ph = ph + 1) begin
        if (stage_phase[7] == ph[3:0]) begin
            for (i = 0; i < LANES; i = i + 1) begin
                writeback_data[32 * position(ph, i) +: 32] = result_state[32 * i +: 32];
                if (position(ph, i) % 4 == 3) begin
                    writeback_valid[position(ph, i) / 4] = result_valid[i];
                    writeback_address[8 * (position(ph, i) / 4) +: 8] = result_number[i][11:4];
                end
            end
        end
    end
end

always @(posedge pipe_clk) begin
    for (ph = 0; ph < PHASES; ph = ph + 1)
        if (stage_phase[7] == ph[3:0] && position(ph, LANES - 1) % 4 != 3)
            for (i = 0; i < LANES; i = i + 1)
                if (position(ph, i) / 4 == position(ph, LANES - 1) / 4 && i >= LANES - 1 - position(ph, LANES - 1) % 4)
                    partial[position(ph, i) % 4] <= result_state[32 * i +: 32];
end

// End the pass at the last state write, write buffers included
wire [13:0] result_end = {1'b0, stage_base[7]} + {1'b0, LANE_STEP};
wire delivering_last = stage_valid[7] & (result_end >= GROUPS);
assign pass_end = running & (delivered | delivering_last) & (buffer_held_next == 4'd0);

always @(posedge clk) begin
    if (rst || pass_end)
        delivered <= 1'b0;
    else if (delivering_last)
        delivered <= 1'b1;
end

// Count groups written back still marked for resend
reg [3:0] marked_now;

always @* begin
    marked_now = 4'd0;
    for (i = 0; i < LANES; i = i + 1)
        marked_now = marked_now + {3'd0, result_valid[i] & result_state[32 * i + 7]};
end

reg [15:0] pass_timer;
reg [12:0] marked_total;
wire [13:0] marked_sum = {1'b0, marked_total} + {10'd0, marked_now};
wire [12:0] marked_next = marked_sum[13] ? 13'h1fff : marked_sum[12:0];
wire overrun_event = frame_pulse & busy;

always @(posedge clk) begin
    if (rst) begin
        overruns <= 16'd0;
        pass_cycles <= 16'd0;
        marked <= 13'd0;
        pass_count <= 16'd0;
        pass_timer <= 16'd0;
        marked_total <= 13'd0;
    end
    else begin
        // Overruns, cleared on read without losing a pulse
        if (clear_overruns)
            overruns <= {15'd0, overrun_event};
        else if (overrun_event && overruns != 16'hffff)
            overruns <= overruns + 16'd1;

        // Edges from the pulse to the last state write
        if (pass_begin)
            pass_timer <= 16'd1;
        else if (busy && pass_timer != 16'hffff)
            pass_timer <= pass_timer + 16'd1;

        if (pass_start)
            marked_total <= 13'd0;
        else if (running)
            marked_total <= marked_next;

        if (pass_end) begin
            pass_cycles <= (pass_timer == 16'hffff) ? 16'hffff : pass_timer + 16'd1;
            marked <= marked_next;
        end

        if (clear_pass_count)
            pass_count <= {15'd0, pass_end};
        else if (pass_end && pass_count != 16'hffff)
            pass_count <= pass_count + 16'd1;
    end
end

// Check that the read issue never pauses inside a pass
wire [11:0] words_issued = {1'b0, words_read} + {9'd0, reads_now};

// Hold the checks off until a reset has been seen, because a random start
// state is meaningless before it
reg checks_armed;

initial checks_armed = 1'b0;

always @(posedge clk) begin
    if (rst)
        checks_armed <= 1'b1;
end

always @(posedge clk) begin
    if (checks_armed && !rst) begin
        assert (!issuing || read_enable_next != 4'd0 || words_issued == 12'd1024);
        assert (!running || issuing || words_issued == 12'd1024);
    end
end

endmodule
