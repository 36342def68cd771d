// Scan path with a cell that the kit lacks
module scan_path (clk,
    scan_en,
    si0,
    so0,
    din);
 input clk;
 input scan_en;
 input si0;
 output so0;
 input [1:0] din;

 wire se;
 wire q0;
 wire q0_buf;
 wire q1;
 wire g;
 wire unused_y;
 wire lo;

 BUFx2_ASAP7_75t_L u_se (.A(scan_en),
    .Y(se));
 SDFHx1_ASAP7_75t_L \data_reg[0]  (.CLK(clk),
    .D(din[0]),
    .QN(q0),
    .SE(se),
    .SI(si0));
 BUFx2_ASAP7_75t_L u_scan (.A(q0),
    .Y(q0_buf));
 SDFHx1_ASAP7_75t_L \data_reg[1]  (.CLK(clk),
    .D(din[1]),
    .QN(q1),
    .SE(se),
    .SI(q0_buf));
 NAND2xp7_ASAP7_75t_L u_nand (.A(q0),
    .B(q1),
    .Y(g));
 SDFHx1_ASAP7_75t_L \data_reg[2]  (.CLK(clk),
    .D(g),
    .QN(so0),
    .SE(se),
    .SI(q1));
 INVx1_ASAP7_75t_L u_unused (.A(q1),
    .Y(unused_y));
 TIELOx1_ASAP7_75t_L u_tie (.L(lo));
 XOR2xp5_ASAP7_75t_L u_spare (.A(lo),
    .B(lo));
endmodule
