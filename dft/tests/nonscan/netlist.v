// Register outside the chain
module nonscan (clk,
    d_in,
    scan_en,
    si0,
    so0);
 input clk;
 input d_in;
 input scan_en;
 input si0;
 output so0;

 wire src_qn;
 wire div_qn;
 wire y;

 SDFHx1_ASAP7_75t_L src_reg (.CLK(clk),
    .D(d_in),
    .QN(src_qn),
    .SE(scan_en),
    .SI(si0));
 DFFHQNx1_ASAP7_75t_L div_reg (.CLK(clk),
    .D(div_qn),
    .QN(div_qn));
 NAND2xp5_ASAP7_75t_L u_nand (.A(div_qn),
    .B(src_qn),
    .Y(y));
 SDFHx1_ASAP7_75t_L out_reg (.CLK(clk),
    .D(y),
    .QN(so0),
    .SE(scan_en),
    .SI(src_qn));
endmodule
