// Launch paths from held inputs
module held_launch (clk,
    din,
    rst_n,
    scan_en,
    si0,
    so0,
    test_mode);
 input clk;
 input din;
 input rst_n;
 input scan_en;
 input si0;
 output so0;
 input test_mode;

 wire din_n;
 wire in_qn;
 wire mode_d;
 wire mode_qn;
 wire reset_d;

 INVx1_ASAP7_75t_L u_din (.A(din),
    .Y(din_n));
 SDFHx1_ASAP7_75t_L in_reg (.CLK(clk),
    .D(din_n),
    .QN(in_qn),
    .SE(scan_en),
    .SI(si0));
 NAND2xp5_ASAP7_75t_L u_mode (.A(test_mode),
    .B(in_qn),
    .Y(mode_d));
 SDFHx1_ASAP7_75t_L mode_reg (.CLK(clk),
    .D(mode_d),
    .QN(mode_qn),
    .SE(scan_en),
    .SI(in_qn));
 NAND2xp5_ASAP7_75t_L u_reset (.A(rst_n),
    .B(mode_qn),
    .Y(reset_d));
 SDFHx1_ASAP7_75t_L reset_reg (.CLK(clk),
    .D(reset_d),
    .QN(so0),
    .SE(scan_en),
    .SI(mode_qn));
endmodule
