// Config table macro

module sncp_sram_config (
    input clk,
    input enable,
    input write,
    input [7:0] address,
    input [255:0] write_data,
    output [255:0] read_data
);

fakeram7_256x256 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
);

endmodule
