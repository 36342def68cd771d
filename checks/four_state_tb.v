// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

parameter RESET_CYCLES = 16;
parameter FIRST_CHECKED_EDGE = 6;
parameter CYCLES_AFTER_RESET = 48;

reg core_clk = 1'b0;
reg fab_clk = 1'b0;
reg core_rst_n = 1'b0;
reg frame_pulse = 1'b0;
reg [127:0] status_tdata = 128'd0;
reg status_tvalid = 1'b0;
reg status_tlast = 1'b0;
wire status_tready;
reg [63:0] cfg_in_tdata = 64'd0;
reg cfg_in_tvalid = 1'b0;
reg cfg_in_tlast = 1'b0;
wire cfg_in_tready;
wire [63:0] cfg_out_tdata;
wire cfg_out_tvalid;
wire cfg_out_tlast;
reg cfg_out_tready = 1'b1;
wire [15:0] eg_valid;
wire [511:0] eg_data;
reg [15:0] eg_ready = 16'hffff;
reg [511:0] fab_in_data = 512'd0;
wire [511:0] fab_out_data;
reg scan_en = 1'b0;
reg test_mode = 1'b0;
reg [15:0] scan_in = 16'd0;
wire [15:0] scan_out;

sncp dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .frame_pulse(frame_pulse),
    .status_tdata(status_tdata),
    .status_tvalid(status_tvalid),
    .status_tlast(status_tlast),
    .status_tready(status_tready),
    .cfg_in_tdata(cfg_in_tdata),
    .cfg_in_tvalid(cfg_in_tvalid),
    .cfg_in_tlast(cfg_in_tlast),
    .cfg_in_tready(cfg_in_tready),
    .cfg_out_tdata(cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tlast(cfg_out_tlast),
    .cfg_out_tready(cfg_out_tready),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .fab_in_data(fab_in_data),
    .fab_out_data(fab_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// Clocks at speed
always #0.456 core_clk = ~core_clk;
always #0.5 fab_clk = ~fab_clk;

wire [19:0] controls = {status_tready, cfg_in_tready, cfg_out_tvalid, cfg_out_tlast, eg_valid};
integer edge_number;
integer bit_number;
integer unknown_edges;
integer first_unknown [0:19];
integer unknown_outputs;

// Name a bit of the control outputs
function [8*16-1:0] output_name;
    input integer index;
    begin
        case (index)
            19: output_name = "status_tready";
            18: output_name = "cfg_in_tready";
            17: output_name = "cfg_out_tvalid";
            16: output_name = "cfg_out_tlast";
            default: $sformat(output_name, "eg_valid[%0d]", index);
        endcase
    end
endfunction

initial begin
    unknown_edges = 0;
    for (bit_number = 0; bit_number < 20; bit_number = bit_number + 1)
        first_unknown[bit_number] = -1;
    $display("four_state: core_rst_n low for %0d cycles from all-X, checking from edge %0d", RESET_CYCLES, FIRST_CHECKED_EDGE);

    // Hold the reset low, release it after the last reset edge, and check every later edge
    for (edge_number = 1; edge_number <= RESET_CYCLES + CYCLES_AFTER_RESET; edge_number = edge_number + 1) begin
        @(posedge core_clk);
        #0.2;
        if (edge_number == RESET_CYCLES) begin
            core_rst_n = 1'b1;
            $display("four_state: reset released after edge %0d, outputs %b", edge_number, controls);
        end
        if (edge_number >= FIRST_CHECKED_EDGE && ^controls === 1'bx) begin
            unknown_edges = unknown_edges + 1;
            for (bit_number = 0; bit_number < 20; bit_number = bit_number + 1)
                if (controls[bit_number] !== 1'b0 && controls[bit_number] !== 1'b1 && first_unknown[bit_number] < 0) begin
                    first_unknown[bit_number] = edge_number;
                    $display("four_state: %0s is %b at edge %0d", output_name(bit_number), controls[bit_number], edge_number);
                end
        end
    end

    // Report each output that was ever unknown
    unknown_outputs = 0;
    for (bit_number = 19; bit_number >= 0; bit_number = bit_number - 1)
        if (first_unknown[bit_number] >= 0) begin
            unknown_outputs = unknown_outputs + 1;
            $display("four_state: unknown output %0s, first at edge %0d", output_name(bit_number), first_unknown[bit_number]);
        end
    $display("four_state: outputs at the end %b (status_tready, cfg_in_tready, cfg_out_tvalid, cfg_out_tlast, eg_valid[15:0])", controls);
    if (unknown_edges == 0)
        $display("four_state: PASS, no control output unknown from edge %0d to edge %0d", FIRST_CHECKED_EDGE, RESET_CYCLES + CYCLES_AFTER_RESET);
    else
        $display("four_state: FAIL, %0d control outputs unknown at %0d edges", unknown_outputs, unknown_edges);
    $finish;
end

endmodule
