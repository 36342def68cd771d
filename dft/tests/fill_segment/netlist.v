// Chain segment loaded only by the fill
module fill_segment (clk,
    din,
    scan_en,
    si0,
    so0);
 input clk;
 input din;
 input scan_en;
 input si0;
 output so0;

 wire div_qn;
 wire fill_d;
 wire head_qn;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire tail_d;

 DFFHQNx1_ASAP7_75t_L div_reg (.CLK(clk),
    .D(div_qn),
    .QN(div_qn));
 NOR2xp33_ASAP7_75t_L u_fill (.A(scan_en),
    .B(div_qn),
    .Y(fill_d));
 SDFHx1_ASAP7_75t_L head_reg (.CLK(clk),
    .D(din),
    .QN(head_qn),
    .SE(scan_en),
    .SI(si0));
 SDFHx1_ASAP7_75t_L \fill_reg[1]  (.CLK(clk),
    .D(fill_d),
    .QN(q1),
    .SE(scan_en),
    .SI(head_qn));
 SDFHx1_ASAP7_75t_L \fill_reg[2]  (.CLK(clk),
    .D(fill_d),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 SDFHx1_ASAP7_75t_L \fill_reg[3]  (.CLK(clk),
    .D(fill_d),
    .QN(q3),
    .SE(scan_en),
    .SI(q2));
 SDFHx1_ASAP7_75t_L \fill_reg[4]  (.CLK(clk),
    .D(fill_d),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 INVx1_ASAP7_75t_L u_tail (.A(head_qn),
    .Y(tail_d));
 SDFHx1_ASAP7_75t_L tail_reg (.CLK(clk),
    .D(tail_d),
    .QN(so0),
    .SE(scan_en),
    .SI(q4));
endmodule
