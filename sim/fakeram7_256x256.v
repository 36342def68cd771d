// 256x256 SRAM model

module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

parameter BITS = 256;
parameter WORD_DEPTH = 256;
parameter ADDR_WIDTH = 8;

output reg [BITS-1:0] rd_out;
input [ADDR_WIDTH-1:0] addr_in;
input we_in;
input [BITS-1:0] wd_in;
input clk;
input ce_in;

reg [BITS-1:0] mem [0:WORD_DEPTH-1];
reg fault;
integer index;

// Read the fault hook once
initial begin
    fault = $test$plusargs("sram_fault_256x256");
end

always @(posedge clk) begin
    if (ce_in === 1'b0) begin
        rd_out <= {BITS{1'bx}};
    end
    else if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        // An unknown control may have written any word
        if (we_in !== 1'b0) begin
            for (index = 0; index < WORD_DEPTH; index = index + 1)
                mem[index] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
    end
    else begin
        if (we_in)
            mem[addr_in] <= wd_in;
        if (fault && addr_in == 0)
            rd_out <= mem[addr_in] ^ {{(BITS-1){1'b0}}, 1'b1};
        else
            rd_out <= mem[addr_in];
    end
end

endmodule
