// Four-state workload monitor

`timescale 1ns/1ps

module four_state_workload_tb;

parameter FLUSH_EDGES = 4;
parameter REPORT_LIMIT = 16;

sncp_tb bench ();

`include "four_state_workload_probes.vh"

wire core_clk = bench.dut.core_clk;
wire core_rst_n = bench.dut.core_rst_n;
wire [15:0] eg_valid = bench.dut.eg_valid;
wire [511:0] eg_data = bench.dut.eg_data;

integer released_edges = 0;
integer first_checked_edge = -1;
integer checked_edges = 0;
integer unknown = 0;
integer lane;
integer bit_index;
integer macro;
integer port;
integer lane_valid_cycles [0:LANES-1];
integer macro_enable_cycles [0:MACROS-1];
reg [8*64-1:0] name;

function unknown_bit;
    input value;
    begin
        unknown_bit = value !== 1'b0 && value !== 1'b1;
    end
endfunction

task report;
    input [8*64-1:0] signal;
    input value;
    begin
        unknown = unknown + 1;
        if (unknown <= REPORT_LIMIT)
            $display("four_state_workload: unknown %0s is %b at %0.3f ns, edge %0d", signal, value, $realtime, bench.edge_count);
    end
endtask

initial begin
    for (lane = 0; lane < LANES; lane = lane + 1)
        lane_valid_cycles[lane] = 0;
    for (macro = 0; macro < MACROS; macro = macro + 1)
        macro_enable_cycles[macro] = 0;
end

// Sample a quarter cycle after the falling edge, where the bench has driven
// the inputs and the chip enables show what the macros take at the next edge
always @(negedge core_clk) begin
    #(bench.core_period_ns / 4.0);

    // Start a few edges after the reset pin rises, once the synchronizer has let go
    if (core_rst_n !== 1'b1)
        released_edges = 0;
    else
        released_edges = released_edges + 1;
    if (released_edges == FLUSH_EDGES && first_checked_edge < 0) begin
        first_checked_edge = bench.edge_count;
        $display("four_state_workload: checking %0d lanes, %0d macro enables and the egress ports from edge %0d",
                 LANES, MACROS, first_checked_edge);
    end

    if (released_edges >= FLUSH_EDGES) begin
        checked_edges = checked_edges + 1;

        // Check each lane valid, and the lane input while it is valid
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (unknown_bit(lane_valid[lane])) begin
                $sformat(name, "u_selector.g_lane[%0d].u_lane.input_valid", lane);
                report(name, lane_valid[lane]);
            end
            else if (lane_valid[lane]) begin
                lane_valid_cycles[lane] = lane_valid_cycles[lane] + 1;
                for (bit_index = lane * LANE_BITS; bit_index < (lane + 1) * LANE_BITS; bit_index = bit_index + 1)
                    if (unknown_bit(lane_inputs[bit_index]))
                        report(lane_input_name(bit_index), lane_inputs[bit_index]);
            end
        end

        // Check the chip enables
        for (macro = 0; macro < MACROS; macro = macro + 1) begin
            if (unknown_bit(macro_enable[macro]))
                report(macro_name(macro), macro_enable[macro]);
            else if (macro_enable[macro])
                macro_enable_cycles[macro] = macro_enable_cycles[macro] + 1;
        end

        // Check each egress valid, and the egress data while it is valid
        for (port = 0; port < 16; port = port + 1) begin
            if (unknown_bit(eg_valid[port])) begin
                $sformat(name, "eg_valid[%0d]", port);
                report(name, eg_valid[port]);
            end
            else if (eg_valid[port])
                for (bit_index = 32 * port; bit_index < 32 * port + 32; bit_index = bit_index + 1)
                    if (unknown_bit(eg_data[bit_index])) begin
                        $sformat(name, "eg_data[%0d]", bit_index);
                        report(name, eg_data[bit_index]);
                    end
        end

        // Stop at the first edge with an unknown, because X spreads from there
        if (unknown > 0) begin
            if (unknown > REPORT_LIMIT)
                $display("four_state_workload: %0d more unknown at edge %0d", unknown - REPORT_LIMIT, bench.edge_count);
            $finish;
        end
    end
end

final begin
    $display("four_state_workload: checked %0d edges from edge %0d, %0d unknown", checked_edges, first_checked_edge, unknown);
    $write("four_state_workload: lane valid cycles");
    for (lane = 0; lane < LANES; lane = lane + 1)
        $write(" %0d", lane_valid_cycles[lane]);
    $write("\nfour_state_workload: macro enable cycles");
    for (macro = 0; macro < MACROS; macro = macro + 1)
        $write(" %0d", macro_enable_cycles[macro]);
    $write("\n");
end

endmodule
