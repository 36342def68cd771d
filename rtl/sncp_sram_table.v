// Status and state table macro

module sncp_sram_table (
    input clk,
    input enable,
    input write,
    input [7:0] address,
    input [127:0] write_data,
    output [127:0] read_data
);

fakeram_256x128 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
);

endmodule
