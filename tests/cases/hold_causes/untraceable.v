// Two scan flops on one leaf buffer: hold1 sits on the path between them, hold2 hangs on a net
// that nothing drives.
module tiny (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input d;
 output q;

 wire clk_leaf;
 wire q0;
 wire q0_held;
 wire floating;
 wire floating_held;
 wire q1;

 BUFx4_ASAP7_75t_L clkbuf_leaf_0 (.A(clk),
    .Y(clk_leaf));
 SDFHx1_ASAP7_75t_L first (.CLK(clk_leaf),
    .D(d),
    .SE(scan_en),
    .SI(d),
    .QN(q0));
 HB1xp67_ASAP7_75t_L hold1 (.A(q0),
    .Y(q0_held));
 SDFHx1_ASAP7_75t_L second (.CLK(clk_leaf),
    .D(q0_held),
    .SE(scan_en),
    .SI(floating_held),
    .QN(q1));
 HB1xp67_ASAP7_75t_L hold2 (.A(floating),
    .Y(floating_held));
 assign q = q1;
endmodule
