// Consensus term behind launch registers
module transition_classes (clk,
    scan_en,
    si0,
    so0);
 input clk;
 input scan_en;
 input si0;
 output so0;

 wire pa_q;
 wire pb_q;
 wire pc_q;
 wire a;
 wire b;
 wire c;
 wire a_n;
 wire side;
 wire y;
 wire lo;

 SDFHx1_ASAP7_75t_L pa_reg (.CLK(clk),
    .D(pa_q),
    .QN(pa_q),
    .SE(scan_en),
    .SI(si0));
 SDFHx1_ASAP7_75t_L pb_reg (.CLK(clk),
    .D(pb_q),
    .QN(pb_q),
    .SE(scan_en),
    .SI(pa_q));
 SDFHx1_ASAP7_75t_L pc_reg (.CLK(clk),
    .D(pc_q),
    .QN(pc_q),
    .SE(scan_en),
    .SI(pb_q));
 SDFHx1_ASAP7_75t_L a_reg (.CLK(clk),
    .D(pa_q),
    .QN(a),
    .SE(scan_en),
    .SI(pc_q));
 SDFHx1_ASAP7_75t_L b_reg (.CLK(clk),
    .D(pb_q),
    .QN(b),
    .SE(scan_en),
    .SI(a));
 SDFHx1_ASAP7_75t_L c_reg (.CLK(clk),
    .D(pc_q),
    .QN(c),
    .SE(scan_en),
    .SI(b));
 INVx1_ASAP7_75t_L u_not (.A(a),
    .Y(a_n));
 AO22x1_ASAP7_75t_L u_side (.A1(a),
    .A2(b),
    .B1(a_n),
    .B2(c),
    .Y(side));
 AO21x1_ASAP7_75t_L u_sum (.A1(b),
    .A2(c),
    .B(side),
    .Y(y));
 SDFHx1_ASAP7_75t_L y_reg (.CLK(clk),
    .D(y),
    .QN(so0),
    .SE(scan_en),
    .SI(c));
 TIELOx1_ASAP7_75t_L u_tie (.L(lo));
 XOR2xp5_ASAP7_75t_L u_spare (.A(lo),
    .B(lo));
endmodule
