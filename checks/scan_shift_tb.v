// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

parameter CHAINS = 16;
parameter MAX_LENGTH = 2048;
parameter TAIL = 64;
parameter HALF_PERIOD_NS = 5.0;

reg core_clk = 1'b0;
reg fab_clk = 1'b0;
reg core_rst_n = 1'b1;
reg scan_en = 1'b1;
reg test_mode = 1'b1;
reg [15:0] scan_in = 16'd0;
wire [15:0] scan_out;
wire status_tready;
wire cfg_in_tready;
wire [63:0] cfg_out_tdata;
wire cfg_out_tvalid;
wire cfg_out_tlast;
wire [15:0] eg_valid;
wire [511:0] eg_data;
wire [511:0] fab_out_data;

sncp dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .frame_pulse(1'b0),
    .status_tdata(128'd0),
    .status_tvalid(1'b0),
    .status_tlast(1'b0),
    .status_tready(status_tready),
    .cfg_in_tdata(64'd0),
    .cfg_in_tvalid(1'b0),
    .cfg_in_tlast(1'b0),
    .cfg_in_tready(cfg_in_tready),
    .cfg_out_tdata(cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tlast(cfg_out_tlast),
    .cfg_out_tready(1'b0),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_ready(16'd0),
    .fab_in_data(512'd0),
    .fab_out_data(fab_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// Shift clocks at 100 MHz
always #HALF_PERIOD_NS core_clk = ~core_clk;
always #HALF_PERIOD_NS fab_clk = ~fab_clk;

integer length [0:CHAINS-1];
integer inverted [0:CHAINS-1];
reg pattern [0:CHAINS-1][0:MAX_LENGTH+TAIL];
reg observed [0:CHAINS-1][0:MAX_LENGTH+TAIL];
integer chain;
integer shift;
integer shifts;
integer longest;
integer file;
integer fields;
integer seed;
integer failures;
integer matched;
integer mismatches;
integer delay;
integer found;
integer found_inverted;
reg [8*256-1:0] chains_file;

// Count the shifts at which a chain's output misses the pattern delayed by a given length
function integer misses;
    input integer chain_index;
    input integer delay_edges;
    input integer invert;
    integer edge_index;
    begin
        misses = 0;
        for (edge_index = delay_edges; edge_index <= shifts; edge_index = edge_index + 1)
            if (observed[chain_index][edge_index] !== (pattern[chain_index][edge_index - delay_edges] ^ invert[0]))
                misses = misses + 1;
    end
endfunction

initial begin
    // Read the chain lengths and output polarities
    if (!$value$plusargs("chains=%s", chains_file)) begin
        $display("scan_shift: FAIL, no +chains=FILE");
        $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
        $display("scan_shift: FAIL, cannot read %0s", chains_file);
        $finish;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        fields = $fscanf(file, "%d %d\n", length[chain], inverted[chain]);
        if (fields != 2 || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
            $display("scan_shift: FAIL, line %0d of %0s does not give a length of 1 to %0d", chain + 1, chains_file, MAX_LENGTH);
            $finish;
        end
        if (length[chain] > longest)
            longest = length[chain];
    end
    $fclose(file);
    shifts = longest + TAIL;

    // Draw a pattern for each chain
    seed = 7;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        for (shift = 0; shift <= shifts; shift = shift + 1)
            pattern[chain][shift] = $random(seed);
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d times at 100 MHz from all-X", CHAINS, longest, shifts);

    // Shift the pattern in: bit k enters at edge k + 1, and scan_out is sampled after each edge
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][0];
    for (shift = 1; shift <= shifts; shift = shift + 1) begin
        @(posedge core_clk);
        @(negedge core_clk);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            observed[chain][shift] = scan_out[chain];
            scan_in[chain] = pattern[chain][shift];
        end
        if (shift % 256 == 0)
            $display("scan_shift: %0d shifts", shift);
    end

    // Compare each chain with its pattern after exactly its length
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        mismatches = misses(chain, length[chain], inverted[chain]);
        if (mismatches == 0) begin
            $display("scan_shift: chain %0d passes, %0d flops, %0s", chain, length[chain], inverted[chain] ? "inverted" : "true");
        end else begin
            failures = failures + 1;
            found = 0;
            found_inverted = 0;
            for (delay = 1; delay < shifts - TAIL / 2 && found == 0; delay = delay + 1) begin
                if (misses(chain, delay, 0) == 0) begin
                    found = delay;
                end else if (misses(chain, delay, 1) == 0) begin
                    found = delay;
                    found_inverted = 1;
                end
            end
            if (found > 0)
                $display("scan_shift: chain %0d fails, %0d bits differ, it shifts %0s through %0d flops instead of %0d",
                         chain, mismatches, found_inverted ? "inverted" : "true", found, length[chain]);
            else
                $display("scan_shift: chain %0d fails, %0d bits differ, and no length up to %0d carries the pattern",
                         chain, mismatches, shifts - TAIL / 2);
        end
    end
    if (failures == 0)
        $display("scan_shift: PASS, %0d chains", CHAINS);
    else
        $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
end

endmodule
