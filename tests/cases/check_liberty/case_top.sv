// Top of the bad case for the Liberty check
module xeq_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] din,
  output logic       dout,
  output logic       valid
);

  always_ff @(posedge clk) begin
    dout <= rst_n & ^din;
    valid <= rst_n;
  end

endmodule
