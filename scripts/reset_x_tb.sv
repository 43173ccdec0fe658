// Four-state reset bench: every register starts unknown, data inputs stay unknown
// The outputs are never taken, so that a valid bit without a reset holds its unknown value.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s0_axis_tready;
  logic s1_axis_tready;
  logic m0_axis_tvalid;
  logic m1_axis_tvalid;
  logic [1:0] m0_axis_tuser;
  logic [1:0] m1_axis_tuser;
  logic m0_axis_tlast;
  logic m1_axis_tlast;
  logic [31:0] m0_axis_tdata;
  logic [31:0] m1_axis_tdata;
  logic [7:0] scan_out;

  tania_xeq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .s0_axis_tdata  ('x),
    .s0_axis_tuser  ('x),
    .s0_axis_tlast  (1'bx),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (s0_axis_tready),
    .s1_axis_tdata  ('x),
    .s1_axis_tuser  ('x),
    .s1_axis_tlast  (1'bx),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (s1_axis_tready),
    .m0_axis_tdata  (m0_axis_tdata),
    .m0_axis_tuser  (m0_axis_tuser),
    .m0_axis_tlast  (m0_axis_tlast),
    .m0_axis_tvalid (m0_axis_tvalid),
    .m0_axis_tready (1'b0),
    .m1_axis_tdata  (m1_axis_tdata),
    .m1_axis_tuser  (m1_axis_tuser),
    .m1_axis_tlast  (m1_axis_tlast),
    .m1_axis_tvalid (m1_axis_tvalid),
    .m1_axis_tready (1'b0)
  );

  // 909 ps clock
  always #0.4545 clk = ~clk;

  // Outputs are read at each falling edge from the third edge of the reset on, when the lanes
  // must have dropped both handshakes.
  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES - 1)
        rst_n = 1'b1;
      if (cycle >= 2)
        $display("RESET_X %0d %b %b %b %b %b %b %b %b %b", cycle, rst_n, s0_axis_tready, s1_axis_tready,
                 m0_axis_tvalid, m1_axis_tvalid, m0_axis_tuser, m1_axis_tuser, m0_axis_tlast, m1_axis_tlast);
    end
    $display("RESET_X DONE");
    $finish;
  end

endmodule
