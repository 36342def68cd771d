// Gated flops with a two-pulse capture
module gated (clk,
    data,
    scan_en,
    si0,
    so0,
    start);
 input clk;
 input data;
 input scan_en;
 input si0;
 output so0;
 input start;

 wire flag_qn;
 wire flag;
 wire gclk0;
 wire word_qn;
 wire hold_qn;
 wire gclk1;

 SDFHx1_ASAP7_75t_L flag_reg (.CLK(clk),
    .D(1'b1),
    .QN(flag_qn),
    .SE(scan_en),
    .SI(si0));
 INVx1_ASAP7_75t_L u_flag (.A(flag_qn),
    .Y(flag));
 ICGx1_ASAP7_75t_R u_gate0 (.ENA(flag),
    .GCLK(gclk0),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L word_reg (.CLK(gclk0),
    .D(data),
    .QN(word_qn),
    .SE(scan_en),
    .SI(flag_qn));
 DFFHQNx1_ASAP7_75t_L hold_reg (.CLK(clk),
    .D(start),
    .QN(hold_qn));
 ICGx1_ASAP7_75t_R u_gate1 (.ENA(hold_qn),
    .GCLK(gclk1),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L late_reg (.CLK(gclk1),
    .D(data),
    .QN(so0),
    .SE(scan_en),
    .SI(word_qn));
endmodule
