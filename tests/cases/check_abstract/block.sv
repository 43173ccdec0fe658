// A small top with port names of the block, for scripts/check_abstract.py
module tania_xeq (
  input  logic clk,
  input  logic rst_n,
  input  logic s0_axis_tvalid,
  output logic s0_axis_tready,
  output logic m0_axis_tvalid,
  input  logic m0_axis_tready
);
endmodule
