// Fabric bus pipeline

module sncp_bus_pipeline (
  input  wire         clk,
  input  wire [511:0] in_data,
  output wire [511:0] out_data
);

  // The bus carries data only, so neither stage has a reset
  reg [511:0] stage1;
  reg [511:0] stage2;

  always @(posedge clk) begin
    stage1 <= in_data;
    stage2 <= stage1;
  end

  assign out_data = stage2;

endmodule
