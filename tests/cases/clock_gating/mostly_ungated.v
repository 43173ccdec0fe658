// Ten flops, four of them behind a clock gate
module tania_xeq (clk, enable, d, q);
 input clk;
 input enable;
 input [9:0] d;
 output [9:0] q;

 wire gated_clk;
 wire tree_clk;

 ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
 BUFx4_ASAP7_75t_L tree (.A(clk), .Y(tree_clk));
 SDFHx1_ASAP7_75t_L \flop[0]$_DFF_P_  (.CLK(gated_clk), .D(d[0]), .SE(1'b0), .SI(1'b0), .QN(q[0]));
 SDFHx1_ASAP7_75t_L \flop[1]$_DFF_P_  (.CLK(gated_clk), .D(d[1]), .SE(1'b0), .SI(1'b0), .QN(q[1]));
 SDFHx1_ASAP7_75t_L \flop[2]$_DFF_P_  (.CLK(gated_clk), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(q[2]));
 SDFHx1_ASAP7_75t_L \flop[3]$_DFF_P_  (.CLK(gated_clk), .D(d[3]), .SE(1'b0), .SI(1'b0), .QN(q[3]));
 SDFHx1_ASAP7_75t_L \flop[4]$_DFF_P_  (.CLK(tree_clk), .D(d[4]), .SE(1'b0), .SI(1'b0), .QN(q[4]));
 SDFHx1_ASAP7_75t_L \flop[5]$_DFF_P_  (.CLK(tree_clk), .D(d[5]), .SE(1'b0), .SI(1'b0), .QN(q[5]));
 SDFHx1_ASAP7_75t_L \flop[6]$_DFF_P_  (.CLK(tree_clk), .D(d[6]), .SE(1'b0), .SI(1'b0), .QN(q[6]));
 SDFHx1_ASAP7_75t_L \flop[7]$_DFF_P_  (.CLK(tree_clk), .D(d[7]), .SE(1'b0), .SI(1'b0), .QN(q[7]));
 SDFHx1_ASAP7_75t_L \flop[8]$_DFF_P_  (.CLK(tree_clk), .D(d[8]), .SE(1'b0), .SI(1'b0), .QN(q[8]));
 SDFHx1_ASAP7_75t_L \flop[9]$_DFF_P_  (.CLK(tree_clk), .D(d[9]), .SE(1'b0), .SI(1'b0), .QN(q[9]));
endmodule
