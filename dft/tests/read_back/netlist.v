// Write port of a small memory read back after the capture
module read_back (clk,
    din,
    ren,
    scan_en,
    si0,
    so0);
 input clk;
 input din;
 input ren;
 input scan_en;
 input si0;
 output so0;

 wire toggle_qn;
 wire follow_d;
 wire follow_qn;
 wire hi;
 wire lo;
 wire wd_qn;
 wire rd;
 wire cap_d;

 SDFHx1_ASAP7_75t_L toggle_reg (.CLK(clk),
    .D(toggle_qn),
    .QN(toggle_qn),
    .SE(scan_en),
    .SI(si0));
 INVx1_ASAP7_75t_L u_follow (.A(toggle_qn),
    .Y(follow_d));
 SDFHx1_ASAP7_75t_L follow_reg (.CLK(clk),
    .D(follow_d),
    .QN(follow_qn),
    .SE(scan_en),
    .SI(toggle_qn));
 TIEHIx1_ASAP7_75t_L u_hi (.H(hi));
 TIELOx1_ASAP7_75t_L u_lo (.L(lo));
 SDFHx1_ASAP7_75t_L wd_reg (.CLK(clk),
    .D(din),
    .QN(wd_qn),
    .SE(scan_en),
    .SI(follow_qn));
 ram2x1 u_ram (.rd_out(rd),
    .addr_in(lo),
    .we_in(hi),
    .wd_in(wd_qn),
    .clk(clk),
    .ce_in(hi));
 AND3x1_ASAP7_75t_L u_cap (.A(rd),
    .B(ren),
    .C(follow_qn),
    .Y(cap_d));
 SDFHx1_ASAP7_75t_L cap_reg (.CLK(clk),
    .D(cap_d),
    .QN(so0),
    .SE(scan_en),
    .SI(wd_qn));
endmodule
