// Core reset synchronizer

module sncp_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst
);

  wire rst_n_synced;

  sncp_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // Bypass the synchronizer in test mode so that scan controls the reset
  assign rst = test_mode ? ~rst_n_in : ~rst_n_synced;

endmodule
