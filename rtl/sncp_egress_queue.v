// Egress update queue

module sncp_egress_queue (
    input clk,
    input rst,
    input scan_en,

    // Accepted updates from the crossbar register
    input write0_valid,
    input [31:0] write0_data,
    input write1_valid,
    input [31:0] write1_data,

    // Egress port
    output eg_valid,
    output [31:0] eg_data,
    input eg_ready
);

// Entry 0 is the head and drives the port
reg [3:0] filled;
reg [31:0] entry [0:3];

assign eg_valid = filled[0];
assign eg_data = entry[0];

// Place new updates behind the kept entries, with and without a pop
reg [3:0] stay_filled;
reg [3:0] shift_filled;
reg [31:0] stay_entry [0:3];
reg [31:0] shift_entry [0:3];
reg [3:0] base_filled;
reg first_free;
reg second_free;
integer k;

always @* begin
    for (k = 0; k < 4; k = k + 1) begin
        // Keep the entries in place
        base_filled = filled;
        first_free = ~base_filled[k] & ((k == 0) | base_filled[(k + 3) % 4]);
        second_free = ~base_filled[k] & (k >= 1) & ~base_filled[(k + 3) % 4] & ((k == 1) | base_filled[(k + 2) % 4]);
        stay_filled[k] = base_filled[k] | (first_free & write0_valid) | (second_free & write1_valid);
        stay_entry[k] = base_filled[k] ? entry[k] : (first_free ? write0_data : write1_data);

        // Move the entries up by one
        base_filled = {1'b0, filled[3:1]};
        first_free = ~base_filled[k] & ((k == 0) | base_filled[(k + 3) % 4]);
        second_free = ~base_filled[k] & (k >= 1) & ~base_filled[(k + 3) % 4] & ((k == 1) | base_filled[(k + 2) % 4]);
        shift_filled[k] = base_filled[k] | (first_free & write0_valid) | (second_free & write1_valid);
        shift_entry[k] = base_filled[k] ? entry[(k + 1) % 4] : (first_free ? write0_data : write1_data);
    end
end

// Pop on the port handshake, which reaches only the last multiplexer
wire pop = filled[0] & eg_ready;
wire [3:0] filled_next = pop ? shift_filled : stay_filled;

always @(posedge clk) begin
    if (rst)
        filled <= 4'd0;
    else
        filled <= filled_next;
end

// Clock the storage only while it holds an entry or the crossbar register holds one for it
wire storage_on = filled[0] | write0_valid;
wire storage_clk;

sncp_clock_gate u_storage_gate (
    .clk(clk),
    .enable(storage_on),
    .test_enable(scan_en),
    .gated_clk(storage_clk)
);

always @(posedge storage_clk) begin
    for (k = 0; k < 4; k = k + 1)
        entry[k] <= pop ? shift_entry[k] : stay_entry[k];
end

// Check that the crossbar left room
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
        assert (!(write0_valid && filled[3]));
        assert (!(write1_valid && filled[2]));
        assert (!(write1_valid && !write0_valid));
    end
end

endmodule
