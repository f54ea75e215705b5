// Reset crossings, good and bad

module crossing_example #(
  parameter bit DERIVED_CLOCK = 1'b0
) (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic rst_fast_n,
  input  logic rst_slow_n,
  input  logic test_mode,
  input  logic data_in,
  output logic [5:0] data_out
);

  logic slow_rst_n;
  logic fast_flag_q;
  logic fast_up;
  logic flag_seen;
  logic raw_q;
  logic count_q;
  logic copy_q;

  // Slow domain reset
  ssu_reset_sync u_slow_reset_sync (
    .clk       (clk_slow),
    .rst_in_n  (rst_slow_n),
    .test_mode (test_mode),
    .rst_out_n (slow_rst_n)
  );

  // Fast flag, cleared at once by its own raw reset
  always_ff @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      fast_flag_q <= 1'b0;
    end else begin
      fast_flag_q <= data_in;
    end
  end

  // Good: a synchronizer takes the fast flag into the slow domain
  ssu_sync u_flag_sync (
    .clk (clk_slow),
    .d   (fast_flag_q),
    .q   (flag_seen)
  );

  // Bad (A): a slow synchronizer cleared at once by the fast raw reset
  ssu_sync_reset u_fast_up_sync (
    .clk   (clk_slow),
    .rst_n (rst_fast_n),
    .d     (1'b1),
    .q     (fast_up)
  );

  // Bad (B): slow registers that read the fast raw reset, the register that
  // it clears, and the fast flag without a synchronizer
  always_ff @(posedge clk_slow) begin
    if (!slow_rst_n) begin
      raw_q <= 1'b0;
      count_q <= 1'b0;
      copy_q <= 1'b0;
    end else begin
      raw_q <= data_in & rst_fast_n;
      if (fast_up) begin
        count_q <= !count_q;
      end
      copy_q <= fast_flag_q;
    end
  end

  // Broken input: a clock taken from a register, which the check can't trace
  logic divided_q;
  logic divided_user_q;

  if (DERIVED_CLOCK) begin : g_derived
    always_ff @(posedge clk_slow) begin
      divided_q <= !divided_q;
    end

    always_ff @(posedge divided_q) begin
      divided_user_q <= data_in;
    end
  end else begin : g_plain
    assign divided_q = 1'b0;
    assign divided_user_q = 1'b0;
  end

  assign data_out = {divided_user_q, flag_seen, fast_up, raw_q, count_q, copy_q};

endmodule
