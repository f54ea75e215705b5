// Stack clock combine and test mux

module ssu_stack_clock_mux (
  input  logic clk_full_gated,
  input  logic clk_reduced_gated,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic full_gated_n;
  logic reduced_gated_n;
  logic clk_functional;
  logic test_mode_n;
  logic functional_n;
  logic scan_n;

  // Build from kit cells so synthesis cannot merge other logic into the
  // clock path. Every side input is high in functional use, so both edges of
  // the full-rate clock pass the same gates with the same input states and
  // its high and low phases stay equal, whatever clk_scan does.

  // Combine the gated branches
  INVx2_ASAP7_75t_L u_full_inv (
    .A(clk_full_gated),
    .Y(full_gated_n)
  );

  INVx2_ASAP7_75t_L u_reduced_inv (
    .A(clk_reduced_gated),
    .Y(reduced_gated_n)
  );

  // The full-rate branch takes input B, whose rise and fall delays differ
  // less than A's, to offset the slower rise of the output gate
  NAND2x2_ASAP7_75t_L u_combine (
    .A(reduced_gated_n),
    .B(full_gated_n),
    .Y(clk_functional)
  );

  // Take the scan clock in test mode
  INVx2_ASAP7_75t_L u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  NAND2x2_ASAP7_75t_L u_functional (
    .A(clk_functional),
    .B(test_mode_n),
    .Y(functional_n)
  );

  NAND2x2_ASAP7_75t_L u_scan (
    .A(clk_scan),
    .B(test_mode),
    .Y(scan_n)
  );

  NAND2x2_ASAP7_75t_L u_output (
    .A(functional_n),
    .B(scan_n),
    .Y(clk_out)
  );

endmodule
