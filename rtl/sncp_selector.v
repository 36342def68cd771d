// Selector datapath

module sncp_selector #(
    parameter LANES = 6
) (
    input clk,
    input rst,
    input scan_en,

    // Pass control and status
    input frame_pulse_in,
    input pass_enable_next,
    output pass_begin_next,
    input [23:0] tick_period,
    input refresh_request,
    output pass_active,
    output pass_idle,
    output [10:0] words_read,
    output refresh_pending,

    // Counters
    input [4:0] stat_addr,
    output reg [15:0] stat_data,
    input stat_clear,

    // Config engine table access
    input ce_want,
    input ce_lock,
    input ce_valid,
    input ce_write,
    input [1:0] ce_table,
    input [11:0] ce_access,
    input [9:0] ce_word,
    input [255:0] ce_wdata,
    output reg [255:0] ce_rdata,
    output reg ce_rvalid,

    // Ingest status write
    input ing_valid,
    input [9:0] ing_word,
    input [127:0] ing_data,
    output ing_ready,

    // Memory BIST
    input [3:0] bist_active,
    input [3:0] bist_ce,
    input [3:0] bist_we,
    input [31:0] bist_addr,
    input [3:0] bist_data,
    input bist_check,
    input bist_expect,
    output [11:0] bist_mismatch,

    // Egress ports
    output [15:0] eg_valid,
    output [511:0] eg_data,
    input [15:0] eg_ready
);

genvar n;

// Register the frame pulse pin (edge S)
reg frame_pulse;

always @(posedge clk) begin
    if (rst)
        frame_pulse <= 1'b0;
    else
        frame_pulse <= frame_pulse_in;
end

// Pass engine
wire pass_start;
wire pass_refresh;
wire pipe_clock_on;
wire [3:0] read_enable;
wire [31:0] read_address;
wire [1023:0] config_words;
wire [511:0] status_words;
wire [511:0] state_words;
wire [LANES-1:0] lane_in_valid;
wire [12*LANES-1:0] lane_in_group;
wire [64*LANES-1:0] lane_in_config;
wire [32*LANES-1:0] lane_in_status;
wire [32*LANES-1:0] lane_in_state;
wire [LANES-1:0] result_valid;
wire [32*LANES-1:0] result_state;
wire [3:0] writeback_valid;
wire [31:0] writeback_address;
wire [511:0] writeback_data;
wire [3:0] buffer_held_next;
wire [15:0] overruns;
wire [15:0] pass_cycles;
wire [12:0] marked;
wire [15:0] pass_count;
wire [255:0] deferred;
wire engine_clk;

sncp_clock_gate u_engine_gate (
    .clk(clk),
    .enable(pipe_clock_on),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
);

sncp_pass_engine #(
    .LANES(LANES)
) u_pass_engine (
    .clk(clk),
    .rst(rst),
    .pipe_clk(engine_clk),
    .frame_pulse(frame_pulse),
    .frame_pulse_next(frame_pulse_in),
    .pass_enable_next(pass_enable_next),
    .pass_begin_next(pass_begin_next),
    .refresh_request(refresh_request),
    .ce_want(ce_want),
    .ce_lock(ce_lock),
    .pass_active(pass_active),
    .pass_idle(pass_idle),
    .pass_start(pass_start),
    .pass_refresh(pass_refresh),
    .refresh_pending(refresh_pending),
    .pipe_clock_on(pipe_clock_on),
    .words_read(words_read),
    .read_enable(read_enable),
    .read_address(read_address),
    .config_words(config_words),
    .status_words(status_words),
    .state_words(state_words),
    .lane_valid(lane_in_valid),
    .lane_group(lane_in_group),
    .lane_config(lane_in_config),
    .lane_status(lane_in_status),
    .lane_state(lane_in_state),
    .result_valid(result_valid),
    .result_state(result_state),
    .writeback_valid(writeback_valid),
    .writeback_address(writeback_address),
    .writeback_data(writeback_data),
    .buffer_held_next(buffer_held_next),
    .clear_overruns(stat_clear && stat_addr == 5'd0),
    .clear_pass_count(stat_clear && stat_addr == 5'd3),
    .overruns(overruns),
    .pass_cycles(pass_cycles),
    .marked(marked),
    .pass_count(pass_count)
);

// Tick counter
wire [7:0] pass_ticks;

sncp_tick_counter u_tick_counter (
    .clk(clk),
    .rst(rst),
    .frame_pulse(frame_pulse),
    .tick_period(tick_period),
    .pass_start(pass_start),
    .pass_ticks(pass_ticks)
);

// Banks
wire [3:0] ing_ready_bank;

generate
    for (n = 0; n < 4; n = n + 1) begin : g_bank
        sncp_bank u_bank (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .pass_read(read_enable[n]),
            .pass_address(read_address[8*n +: 8]),
            .writeback_valid(writeback_valid[n]),
            .writeback_address(writeback_address[8*n +: 8]),
            .writeback_data(writeback_data[128*n +: 128]),
            .buffer_held_next(buffer_held_next[n]),
            .ce_access(ce_access[3*n +: 3]),
            .ce_write(ce_write),
            .ce_address(ce_word[9:2]),
            .ce_wdata(ce_wdata),
            .pass_running(pipe_clock_on),
            .ing_valid(ing_valid && ing_word[1:0] == n),
            .ing_address(ing_word[9:2]),
            .ing_data(ing_data),
            .ing_ready(ing_ready_bank[n]),
            .bist_active(bist_active[n]),
            .bist_ce(bist_ce[n]),
            .bist_we(bist_we[n]),
            .bist_addr(bist_addr[8*n +: 8]),
            .bist_data(bist_data[n]),
            .bist_check(bist_check),
            .bist_expect(bist_expect),
            .bist_mismatch(bist_mismatch[3*n +: 3]),
            .config_word(config_words[256*n +: 256]),
            .status_word(status_words[128*n +: 128]),
            .state_word(state_words[128*n +: 128])
        );
    end
endgenerate

assign ing_ready = ing_ready_bank[ing_word[1:0]];

// Return config engine reads from the capture registers
reg ce_read_issued;
reg [1:0] ce_bank_issued;
reg [1:0] ce_table_issued;
reg [1:0] ce_bank_captured;
reg [1:0] ce_table_captured;

always @(posedge clk) begin
    if (rst) begin
        ce_read_issued <= 1'b0;
        ce_rvalid <= 1'b0;
    end
    else begin
        ce_read_issued <= ce_valid & ~ce_write;
        ce_rvalid <= ce_read_issued;
    end
end

always @(posedge clk) begin
    ce_bank_issued <= ce_word[1:0];
    ce_table_issued <= ce_table;
    ce_bank_captured <= ce_bank_issued;
    ce_table_captured <= ce_table_issued;
end

always @* begin
    case (ce_table_captured)
        2'd0: ce_rdata = config_words[256*ce_bank_captured +: 256];
        2'd1: ce_rdata = {128'd0, status_words[128*ce_bank_captured +: 128]};
        2'd2: ce_rdata = {128'd0, state_words[128*ce_bank_captured +: 128]};
        default: ce_rdata = 256'd0;
    endcase
end

// Lanes
wire [LANES-1:0] lane_valid;
wire [LANES-1:0] lane_send;
wire [16*LANES-1:0] lane_port;
wire [32*LANES-1:0] lane_update;
wire [32*LANES-1:0] lane_state;
wire [LANES-1:0] lane_kept_leg;
wire [LANES-1:0] lane_resend;

generate
    for (n = 0; n < LANES; n = n + 1) begin : g_lane
        wire lane_clk;

        sncp_clock_gate u_lane_gate (
            .clk(clk),
            .enable(pipe_clock_on),
            .test_enable(scan_en),
            .gated_clk(lane_clk)
        );

        sncp_lane u_lane (
            .clk(clk),
            .rst(rst),
            .data_clk(lane_clk),
            .ticks(pass_ticks),
            .refresh(pass_refresh),
            .in_valid(lane_in_valid[n]),
            .in_group(lane_in_group[12*n +: 12]),
            .in_config(lane_in_config[64*n +: 64]),
            .in_status(lane_in_status[32*n +: 32]),
            .in_state(lane_in_state[32*n +: 32]),
            .out_valid(lane_valid[n]),
            .out_send(lane_send[n]),
            .out_port(lane_port[16*n +: 16]),
            .out_update(lane_update[32*n +: 32]),
            .out_state(lane_state[32*n +: 32]),
            .out_kept_leg(lane_kept_leg[n]),
            .out_resend(lane_resend[n])
        );
    end
endgenerate

// Crossbar
wire crossbar_clk;
wire [15:0] queue_pop;
wire [15:0] slot0_valid;
wire [511:0] slot0_data;
wire [15:0] slot1_valid;
wire [511:0] slot1_data;
wire [15:0] clear_deferred;

sncp_clock_gate u_crossbar_gate (
    .clk(clk),
    .enable(pipe_clock_on),
    .test_enable(scan_en),
    .gated_clk(crossbar_clk)
);

generate
    for (n = 0; n < 16; n = n + 1) begin : g_clear
        assign clear_deferred[n] = stat_clear && stat_addr == 5'd16 + n;
    end
endgenerate

sncp_crossbar #(
    .LANES(LANES)
) u_crossbar (
    .clk(clk),
    .rst(rst),
    .data_clk(crossbar_clk),
    .lane_valid(lane_valid),
    .lane_send(lane_send),
    .lane_port(lane_port),
    .lane_update(lane_update),
    .lane_state(lane_state),
    .lane_kept_leg(lane_kept_leg),
    .lane_resend(lane_resend),
    .queue_pop(queue_pop),
    .slot0_valid(slot0_valid),
    .slot0_data(slot0_data),
    .slot1_valid(slot1_valid),
    .slot1_data(slot1_data),
    .result_valid(result_valid),
    .result_state(result_state),
    .clear_deferred(clear_deferred),
    .deferred(deferred)
);

// Egress queues
assign queue_pop = eg_valid & eg_ready;

generate
    for (n = 0; n < 16; n = n + 1) begin : g_queue
        sncp_egress_queue u_queue (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .write0_valid(slot0_valid[n]),
            .write0_data(slot0_data[32*n +: 32]),
            .write1_valid(slot1_valid[n]),
            .write1_data(slot1_data[32*n +: 32]),
            .eg_valid(eg_valid[n]),
            .eg_data(eg_data[32*n +: 32]),
            .eg_ready(eg_ready[n])
        );
    end
endgenerate

// Counter read multiplexer
always @* begin
    case (stat_addr)
        5'd0: stat_data = overruns;
        5'd1: stat_data = pass_cycles;
        5'd2: stat_data = {3'd0, marked};
        5'd3: stat_data = pass_count;
        default: stat_data = stat_addr[4] ? deferred[16*stat_addr[3:0] +: 16] : 16'd0;
    endcase
end

endmodule
