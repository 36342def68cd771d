// Counter bit behind a clock gate that closes at the launch
module launch_gate (clk,
    scan_en,
    si0,
    so0);
 input clk;
 input scan_en;
 input si0;
 output so0;

 wire hi;
 wire enable;
 wire gclk;
 wire count_qn;
 wire watch_d;

 TIEHIx1_ASAP7_75t_L u_tie (.H(hi));
 SDFHx1_ASAP7_75t_L enable_reg (.CLK(clk),
    .D(hi),
    .QN(enable),
    .SE(scan_en),
    .SI(si0));
 ICGx1_ASAP7_75t_R u_gate (.ENA(enable),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L count_reg (.CLK(gclk),
    .D(count_qn),
    .QN(count_qn),
    .SE(scan_en),
    .SI(enable));
 INVx1_ASAP7_75t_L u_watch (.A(count_qn),
    .Y(watch_d));
 SDFHx1_ASAP7_75t_L watch_reg (.CLK(clk),
    .D(watch_d),
    .QN(so0),
    .SE(scan_en),
    .SI(count_qn));
endmodule
