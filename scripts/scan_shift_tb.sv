// Scan shift bench: random bits into every chain, scan_en high, one line a cycle
`timescale 1ns/1ps
module scan_shift_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  int cycles;

  tania_xeq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s0_axis_tdata  (64'd0),
    .s0_axis_tuser  (2'd0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (),
    .s1_axis_tdata  (64'd0),
    .s1_axis_tuser  (2'd0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (),
    .m0_axis_tdata  (),
    .m0_axis_tuser  (),
    .m0_axis_tlast  (),
    .m0_axis_tvalid (),
    .m0_axis_tready (1'b1),
    .m1_axis_tdata  (),
    .m1_axis_tuser  (),
    .m1_axis_tlast  (),
    .m1_axis_tvalid (),
    .m1_axis_tready (1'b1)
  );

  // 5 ns shift clock
  always #2.5 clk = ~clk;

  // At each falling edge the output is sampled and the next input bit is set, so that a chain of
  // N flops shows input bit t at output sample t + N.
  logic [7:0] sampled;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      scan_in = random_state[7:0];
      $display("SHIFT %0d %b %b", cycle, scan_in, sampled);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
