// Test-mode reset bypass
module test_mode (clk,
    d_in,
    rst_n,
    scan_en,
    si0,
    so0,
    test_mode);
 input clk;
 input d_in;
 input rst_n;
 input scan_en;
 input si0;
 output so0;
 input test_mode;

 wire tm_n;
 wire sync_qn;
 wire rst_int;
 wire gated;

 INVx1_ASAP7_75t_L u_tm_inv (.A(test_mode),
    .Y(tm_n));
 SDFHx1_ASAP7_75t_L sync_reg (.CLK(clk),
    .D(rst_n),
    .QN(sync_qn),
    .SE(scan_en),
    .SI(si0));
 AO22x1_ASAP7_75t_L u_mux (.A1(test_mode),
    .A2(rst_n),
    .B1(tm_n),
    .B2(sync_qn),
    .Y(rst_int));
 AND2x2_ASAP7_75t_L u_gate (.A(rst_int),
    .B(d_in),
    .Y(gated));
 SDFHx1_ASAP7_75t_L out_reg (.CLK(clk),
    .D(gated),
    .QN(so0),
    .SE(scan_en),
    .SI(sync_qn));
endmodule
