// A tiny flat netlist for the power breakdown's bad cases; only the instance names are read.
module tiny (clk, s0_axis_tvalid, m0_axis_tvalid);
 input clk;
 input s0_axis_tvalid;
 output m0_axis_tvalid;

 SDFHx1_ASAP7_75t_L \u_lane0.u_filter.sum_l4[0]$_DFF_P_  (.CLK(gated), .D(n1), .SE(zero), .SI(zero), .QN(q0));
 SDFHx1_ASAP7_75t_L \g_lane1.u_lane1.u_caller.call_l7$_DFF_P_  (.CLK(clk_root), .D(n1), .SE(zero), .SI(n2), .QN(q1));
 AND2x2_ASAP7_75t_L _1_ (.A(s0_axis_tvalid), .B(q1), .Y(n1));
 HB1xp67_ASAP7_75t_L hold1 (.A(q0), .Y(n2));
 ICGx2_ASAP7_75t_L \u_lane0.u_filter.u_gate_l1.u_icg  (.CLK(clk_root), .ENA(n1), .SE(zero), .GCLK(gated));
 BUFx8_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
 BUFx2_ASAP7_75t_L output1 (.A(q0), .Y(m0_axis_tvalid));
 fakeram_256x64 \u_lane0.u_coef_store.u_ram.u_macro  (.clk(clk_root), .ce_in(n1));
endmodule
