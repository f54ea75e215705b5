// Clock OR of two gated branches

module ssu_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk_out
);

  assign clk_out = clk_a | clk_b;

endmodule
