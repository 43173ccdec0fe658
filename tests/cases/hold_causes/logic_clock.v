// A flop whose clock comes through an AND gate, which is no tree cell.
module tiny (clk, enable, d, q);
 input clk;
 input enable;
 input d;
 output q;

 wire clk_gated;
 wire q0;

 AND2x2_ASAP7_75t_L clock_and (.A(clk),
    .B(enable),
    .Y(clk_gated));
 SDFHx1_ASAP7_75t_L first (.CLK(clk_gated),
    .D(d),
    .SE(enable),
    .SI(d),
    .QN(q0));
 assign q = q0;
endmodule
