// Glitch-free stack clock mux

module ssu_rate_mux (
  input  logic clk_full,
  input  logic clk_reduced,
  input  logic clk_scan,
  input  logic rst_n,
  input  logic reduced_select,
  input  logic scan_en,
  input  logic test_mode,
  output logic reduced_active,
  output logic clk_out
);

  logic enable_rst_n;
  logic full_active;
  logic full_request;
  logic reduced_request;
  logic clk_full_gated;
  logic clk_reduced_gated;

  // Start a branch only once the other branch is off
  assign full_request = !reduced_select & !reduced_active;
  assign reduced_request = reduced_select & !full_active;

  // Keep the rate through a reset pin that falls in test mode
  assign enable_rst_n = rst_n | test_mode;

  // Synchronize each enable to its own source clock
  ssu_sync_reset #(
    .RESET_VALUE (1'b1)
  ) u_full_enable_sync (
    .clk   (clk_full),
    .rst_n (enable_rst_n),
    .d     (full_request),
    .q     (full_active)
  );

  ssu_sync_reset #(
    .RESET_VALUE (1'b0)
  ) u_reduced_enable_sync (
    .clk   (clk_reduced),
    .rst_n (enable_rst_n),
    .d     (reduced_request),
    .q     (reduced_active)
  );

  // Gate each branch
  ssu_clock_gate u_gate_full (
    .clk         (clk_full),
    .enable      (full_active),
    .test_enable (scan_en),
    .gclk        (clk_full_gated)
  );

  ssu_clock_gate u_gate_red (
    .clk         (clk_reduced),
    .enable      (reduced_active),
    .test_enable (scan_en),
    .gclk        (clk_reduced_gated)
  );

  // Combine the branches and take the scan clock in test mode
  ssu_stack_clock_mux u_stack_clock_mux (
    .clk_full_gated    (clk_full_gated),
    .clk_reduced_gated (clk_reduced_gated),
    .clk_scan          (clk_scan),
    .test_mode         (test_mode),
    .clk_out           (clk_out)
  );

endmodule
