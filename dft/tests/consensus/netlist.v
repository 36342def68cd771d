// Consensus term
module consensus (a,
    b,
    c,
    clk,
    scan_en,
    si0,
    so0);
 input a;
 input b;
 input c;
 input clk;
 input scan_en;
 input si0;
 output so0;

 wire a_n;
 wire side;
 wire y;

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
    .SI(si0));
endmodule
