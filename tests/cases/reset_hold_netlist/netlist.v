// made-up netlist for the reset hold netlist script's cases
module top (clk, rst_n, out);
 input clk;
 input rst_n;
 output out;
 wire rst_pin;
 wire lane_reset;
 wire gated;
 SDFHx1_ASAP7_75t_L \rst_pin_n$_DFF_P_  (.CLK(clk),
    .QN(rst_pin),
    .D(rst_n));
 SDFHx1_ASAP7_75t_L \u_lane0.rst_lane_n$_DFF_P_  (.CLK(clk),
    .QN(lane_reset),
    .D(rst_n));
 AND2x2_ASAP7_75t_L _000001_ (.A(rst_pin),
    .B(lane_reset),
    .Y(gated));
 SDFHx1_ASAP7_75t_L \u_lane0.u_output_port.m_axis_tvalid$_DFF_P_  (.CLK(clk),
    .QN(out),
    .D(gated));
endmodule
