// Table bank

module sncp_bank (
    input clk,
    input rst,
    input scan_en,

    // Pass reads
    input pass_read,
    input [7:0] pass_address,

    // State write-back
    input writeback_valid,
    input [7:0] writeback_address,
    input [127:0] writeback_data,
    output buffer_held_next,

    // Config engine
    input ce_write,
    input [2:0] ce_access,
    input [7:0] ce_address,
    input [255:0] ce_wdata,
    input pass_running,

    // Ingest
    input ing_valid,
    input [7:0] ing_address,
    input [127:0] ing_data,
    output ing_ready,

    // Memory BIST
    input bist_active,
    input bist_ce,
    input bist_we,
    input [7:0] bist_addr,
    input bist_data,
    input bist_check,
    input bist_expect,
    output [2:0] bist_mismatch,

    // Capture registers
    output reg [255:0] config_word,
    output reg [127:0] status_word,
    output reg [127:0] state_word
);

reg buffer_full;
reg [7:0] buffer_address;
reg [127:0] buffer_data;

// Config engine access, decoded a cycle early by the engine
wire ce_config = ce_access[0];
wire ce_status = ce_access[1];
wire ce_state = ce_access[2];
wire ce_valid = ce_config | ce_status | ce_state;

// Arbitrate the config macro
wire config_enable_func = pass_read | ce_config;
wire config_write_func = ~pass_read & ce_config & ce_write;
wire [7:0] config_address_func = pass_read ? pass_address : ce_address;

// Arbitrate the status macro
assign ing_ready = ~pass_read & ~ce_status & ~bist_active & ~scan_en;
wire ing_take = ing_valid & ing_ready;
wire status_enable_func = pass_read | ce_status | ing_take;
wire status_write_func = ~pass_read & (ce_status ? ce_write : ing_take);
wire [7:0] status_address_func = pass_read ? pass_address : (ce_status ? ce_address : ing_address);
wire [127:0] status_data_func = ce_status ? ce_wdata[127:0] : ing_data;

// Arbitrate the state macro and its write buffer
wire state_busy = pass_read | ce_state;
wire buffer_drain = ~state_busy & buffer_full;
wire direct_write = ~state_busy & ~buffer_full & writeback_valid;
wire buffer_load = writeback_valid & (state_busy | buffer_full);
wire buffer_full_next = buffer_load | (buffer_full & state_busy);

// Tell the pass engine whether the buffer holds a word after this edge; the config engine never meets a pass
assign buffer_held_next = (writeback_valid & (pass_read | buffer_full)) | (buffer_full & pass_read);
wire state_enable_func = state_busy | buffer_drain | direct_write;
wire state_write_func = ~pass_read & (ce_state ? ce_write : (buffer_drain | direct_write));

// Steer address and data by pass state, not by the late config decode; the config engine never meets a pass
wire [7:0] pass_write_address = buffer_full ? buffer_address : writeback_address;
wire [127:0] pass_write_data = buffer_full ? buffer_data : writeback_data;
wire [7:0] state_address_func = pass_read ? pass_address : (pass_running ? pass_write_address : ce_address);
wire [127:0] state_data_func = pass_running ? pass_write_data : ce_wdata[127:0];

always @(posedge clk) begin
    if (rst)
        buffer_full <= 1'b0;
    else
        buffer_full <= buffer_full_next;
end

always @(posedge clk) begin
    if (buffer_load) begin
        buffer_address <= writeback_address;
        buffer_data <= writeback_data;
    end
end

// Select BIST and hold chip enables off during scan shift and reset
wire macros_off = scan_en | rst;
wire config_enable = ~macros_off & (bist_active ? bist_ce : config_enable_func);
wire config_write = bist_active ? bist_we : config_write_func;
wire [7:0] config_address = bist_active ? bist_addr : config_address_func;
wire [255:0] config_data = bist_active ? {256{bist_data}} : ce_wdata;

wire status_enable = ~macros_off & (bist_active ? bist_ce : status_enable_func);
wire status_write = bist_active ? bist_we : status_write_func;
wire [7:0] status_address = bist_active ? bist_addr : status_address_func;
wire [127:0] status_data = bist_active ? {128{bist_data}} : status_data_func;

wire state_enable = ~macros_off & (bist_active ? bist_ce : state_enable_func);
wire state_write = bist_active ? bist_we : state_write_func;
wire [7:0] state_address = bist_active ? bist_addr : state_address_func;
wire [127:0] state_data = bist_active ? {128{bist_data}} : state_data_func;

// Macros
wire [255:0] config_read;
wire [127:0] status_read;
wire [127:0] state_read;

sncp_sram_config u_config (
    .clk(clk),
    .enable(config_enable),
    .write(config_write),
    .address(config_address),
    .write_data(config_data),
    .read_data(config_read)
);

sncp_sram_table u_status (
    .clk(clk),
    .enable(status_enable),
    .write(status_write),
    .address(status_address),
    .write_data(status_data),
    .read_data(status_read)
);

sncp_sram_table u_state (
    .clk(clk),
    .enable(state_enable),
    .write(state_write),
    .address(state_address),
    .write_data(state_data),
    .read_data(state_read)
);

// Clock the capture registers only after a read
reg config_capture_on;
reg status_capture_on;
reg state_capture_on;

always @(posedge clk) begin
    if (rst) begin
        config_capture_on <= 1'b0;
        status_capture_on <= 1'b0;
        state_capture_on <= 1'b0;
    end
    else begin
        config_capture_on <= config_enable & ~config_write;
        status_capture_on <= status_enable & ~status_write;
        state_capture_on <= state_enable & ~state_write;
    end
end

wire config_capture_clk;
wire status_capture_clk;
wire state_capture_clk;

sncp_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_capture_on),
    .test_enable(scan_en),
    .gated_clk(config_capture_clk)
);

sncp_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_capture_on),
    .test_enable(scan_en),
    .gated_clk(status_capture_clk)
);

sncp_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_capture_on),
    .test_enable(scan_en),
    .gated_clk(state_capture_clk)
);

// Capture registers, straight from the read pins
always @(posedge config_capture_clk) begin
    config_word <= config_read;
end

always @(posedge status_capture_clk) begin
    status_word <= status_read;
end

always @(posedge state_capture_clk) begin
    state_word <= state_read;
end

// Compare BIST reads
assign bist_mismatch[0] = bist_check & (config_word != {256{bist_expect}});
assign bist_mismatch[1] = bist_check & (status_word != {128{bist_expect}});
assign bist_mismatch[2] = bist_check & (state_word != {128{bist_expect}});

// Check port use
// Hold the checks off until a reset has been seen, because a random start
// state is meaningless before it
reg checks_armed;

initial checks_armed = 1'b0;

always @(posedge clk) begin
    if (rst)
        checks_armed <= 1'b1;
end

always @(posedge clk) begin
    if (checks_armed && !rst && !bist_active) begin
        assert (!(pass_read && ce_valid));
        assert (!(pass_running && ce_valid));
        assert (!(writeback_valid && !buffer_load && !direct_write));
        assert (!(buffer_load && buffer_full && !buffer_drain));
        assert (!(buffer_full && !buffer_full_next && !buffer_drain));
    end
end

endmodule
