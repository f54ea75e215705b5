// Stack port partition

module ssu_port #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         clk_stk_full,
  input  logic         clk_stk_red,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_stk_n,

  input  logic         core_req_valid,
  input  logic [1:0]   core_req_op,
  input  logic [41:0]  core_req_addr,
  input  logic [11:0]  core_req_id,
  input  logic [11:0]  core_req_group,
  input  logic [255:0] core_req_data,
  input  logic [31:0]  core_req_be,
  input  logic         core_req_last,
  output logic         core_req_credit,

  output logic         core_rsp_valid,
  input  logic         core_rsp_ready,
  output logic [11:0]  core_rsp_id,
  output logic [255:0] core_rsp_data,
  output logic         core_rsp_last,
  output logic         core_rsp_err,

  input  logic [11:0]  drain_group,
  output logic         drain_busy,
  output logic         flush_done,
  output logic         flush_abort,

  input  logic         rate_set,
  input  logic         rate_target,
  output logic         rate_current,
  output logic         rate_busy,

  output logic         stk_cmd_valid,
  input  logic         stk_cmd_ready,
  output logic [1:0]   stk_cmd_op,
  output logic [41:0]  stk_cmd_addr,
  output logic [4:0]   stk_cmd_tag,
  output logic         stk_wr_valid,
  input  logic         stk_wr_ready,
  output logic [127:0] stk_wr_data,
  output logic [15:0]  stk_wr_strb,
  output logic         stk_wr_last,
  input  logic         stk_rsp_valid,
  output logic         stk_rsp_ready,
  input  logic [4:0]   stk_rsp_tag,
  input  logic [127:0] stk_rsp_data,
  input  logic         stk_rsp_last,
  output logic         stk_rate,
  input  logic         stk_rate_ack,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int FREE_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic clk_stack;
  logic core_rst_n;
  logic stack_rst_n;
  logic core_fifo_rst_n;
  logic stack_fifo_rst_n;

  // Core side to stack side
  logic         core_up;
  logic         rate_toggle_seen;
  logic         rate_target_seen;
  logic         rate_ack_seen;

  // Stack side to core side
  logic         stack_alive_seen;
  logic         stack_alive_q;
  logic         stack_clean;
  logic         rate_taken_seen;
  logic         rate_busy_seen;

  logic         rate_set_q;
  logic         rate_target_q;
  logic         rate_toggle_q;
  logic         rate_busy_q;

  logic         reduced_active;
  logic         reduced_select;
  logic         stack_clean_raw;
  logic         stack_rate_taken;
  logic         stack_rate_busy;

  logic                  command_write_enable;
  logic [48:0]           command_write_data;
  logic [FREE_WIDTH-1:0] command_free;
  logic                  command_read_enable;
  logic                  command_read_valid;
  logic [48:0]           command_read_data;

  logic                  data_write_enable;
  logic [287:0]          data_write_data;
  logic [FREE_WIDTH-1:0] data_free;
  logic                  data_read_enable;
  logic                  data_read_valid;
  logic [287:0]          data_read_data;

  logic                  response_write_enable;
  logic [133:0]          response_write_data;
  logic [FREE_WIDTH-1:0] response_free;
  logic                  response_read_enable;
  logic                  response_read_valid;
  logic [133:0]          response_read_data;

  logic         tag_available;
  logic [4:0]   tag;
  logic         allocate;
  logic [11:0]  allocate_id;
  logic [11:0]  allocate_group;
  logic [1:0]   allocate_op;
  logic [11:0]  query_group;
  logic [4:0]   buffer_match;
  logic [31:0]  lookup_select;
  logic         lookup_valid;
  logic [1:0]   lookup_op;
  logic [11:0]  lookup_id;
  logic         tag_free;
  logic [4:0]   tag_free_tag;
  logic         error_valid;
  logic [11:0]  error_id;
  logic         error_take;
  logic         abort_valid;
  logic         abort_take;

  logic         credit;
  logic         core_response_ready;
  logic         stack_command_ready;
  logic         stack_write_ready;
  logic         stack_response_valid;
  logic         response_valid;
  logic         flush_done_pulse;
  logic         flush_abort_pulse;
  logic         command_valid;
  logic         data_valid;
  logic         response_ready;

  // Stack clock tree root
  ssu_rate_mux u_rate_mux (
    .clk_full       (clk_stk_full),
    .clk_reduced    (clk_stk_red),
    .clk_scan       (clk_scan),
    .rst_n          (rst_stk_n),
    .reduced_select (reduced_select),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .reduced_active (reduced_active),
    .clk_out        (clk_stack)
  );

  // Domain resets
  ssu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ssu_reset_sync u_stack_reset_sync (
    .clk       (clk_stack),
    .rst_in_n  (rst_stk_n),
    .test_mode (test_mode),
    .rst_out_n (stack_rst_n)
  );

  // Tell each side whether the other side is out of reset. Plain
  // synchronizers carry each side's released reset, so that a reset reaches
  // the other side's registers only on that side's clock.
  ssu_sync u_core_up_sync (
    .clk (clk_stack),
    .d   (core_rst_n),
    .q   (core_up)
  );

  ssu_sync u_stack_alive_sync (
    .clk (clk_core),
    .d   (stack_rst_n),
    .q   (stack_alive_seen)
  );

  // Carry the clean report low from the first instant of a core reset, so
  // that a report from before the reset can never release the credits
  ssu_sync_reset u_stack_clean_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (stack_clean_raw & core_up),
    .q     (stack_clean)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stack_alive_q <= 1'b0;
    end else begin
      stack_alive_q <= stack_alive_seen;
    end
  end

  // Wanted rate, followed one cycle later by a toggle for each request
  always_ff @(posedge clk_core) begin
    if (rate_set) begin
      rate_target_q <= rate_target;
    end
  end

  // The toggle reloads from the stack side in a core reset, so that the
  // reset starts no rate change
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rate_set_q <= 1'b0;
      rate_toggle_q <= stack_alive_seen & rate_taken_seen;
      rate_busy_q <= 1'b0;
    end else begin
      rate_set_q <= rate_set;
      if (rate_set_q) begin
        rate_toggle_q <= !rate_toggle_q;
      end
      rate_busy_q <= (rate_toggle_q != rate_taken_seen) | rate_busy_seen;
    end
  end

  ssu_sync u_rate_toggle_sync (
    .clk (clk_stack),
    .d   (rate_toggle_q),
    .q   (rate_toggle_seen)
  );

  ssu_sync u_rate_target_sync (
    .clk (clk_stack),
    .d   (rate_target_q),
    .q   (rate_target_seen)
  );

  ssu_sync_reset u_rate_ack_sync (
    .clk   (clk_stack),
    .rst_n (stack_rst_n),
    .d     (stk_rate_ack),
    .q     (rate_ack_seen)
  );

  ssu_sync u_rate_taken_sync (
    .clk (clk_core),
    .d   (stack_rate_taken),
    .q   (rate_taken_seen)
  );

  ssu_sync u_rate_busy_sync (
    .clk (clk_core),
    .d   (stack_rate_busy),
    .q   (rate_busy_seen)
  );

  ssu_sync u_rate_current_sync (
    .clk (clk_core),
    .d   (stk_rate),
    .q   (rate_current)
  );

  assign rate_busy = rate_busy_q;

  // Core side
  ssu_port_ingress #(
    .FREE_WIDTH (FREE_WIDTH)
  ) u_ingress (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .core_req_valid       (core_req_valid),
    .core_req_op          (core_req_op),
    .core_req_addr        (core_req_addr),
    .core_req_id          (core_req_id),
    .core_req_group       (core_req_group),
    .core_req_data        (core_req_data),
    .core_req_be          (core_req_be),
    .core_req_last        (core_req_last),
    .core_req_credit      (credit),
    .stack_alive          (stack_alive_q),
    .stack_clean          (stack_clean),
    .command_write_enable (command_write_enable),
    .command_write_data   (command_write_data),
    .command_free         (command_free),
    .data_write_enable    (data_write_enable),
    .data_write_data      (data_write_data),
    .data_free            (data_free),
    .tag_available        (tag_available),
    .tag                  (tag),
    .allocate             (allocate),
    .allocate_id          (allocate_id),
    .allocate_group       (allocate_group),
    .allocate_op          (allocate_op),
    .query_group          (query_group),
    .buffer_match         (buffer_match)
  );

  ssu_port_tracker u_tracker (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .stack_alive       (stack_alive_q),
    .allocate          (allocate),
    .allocate_id       (allocate_id),
    .allocate_group    (allocate_group),
    .allocate_op       (allocate_op),
    .tag_available     (tag_available),
    .tag               (tag),
    .lookup_select     (lookup_select),
    .lookup_valid      (lookup_valid),
    .lookup_op         (lookup_op),
    .lookup_id         (lookup_id),
    .response_free     (tag_free),
    .response_free_tag (tag_free_tag),
    .error_valid       (error_valid),
    .error_id          (error_id),
    .error_take        (error_take),
    .abort_valid       (abort_valid),
    .abort_take        (abort_take),
    .drain_group       (drain_group),
    .query_group       (query_group),
    .buffer_match      (buffer_match),
    .drain_busy        (drain_busy)
  );

  ssu_port_egress u_egress (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .stack_alive          (stack_alive_q),
    .response_read_valid  (response_read_valid),
    .response_read_data   (response_read_data),
    .response_read_enable (response_read_enable),
    .lookup_select        (lookup_select),
    .lookup_valid         (lookup_valid),
    .lookup_op            (lookup_op),
    .lookup_id            (lookup_id),
    .response_free        (tag_free),
    .response_free_tag    (tag_free_tag),
    .error_valid          (error_valid),
    .error_id             (error_id),
    .error_take           (error_take),
    .abort_valid          (abort_valid),
    .abort_take           (abort_take),
    .core_rsp_valid       (response_valid),
    .core_rsp_ready       (core_response_ready),
    .core_rsp_id          (core_rsp_id),
    .core_rsp_data        (core_rsp_data),
    .core_rsp_last        (core_rsp_last),
    .core_rsp_err         (core_rsp_err),
    .flush_done           (flush_done_pulse),
    .flush_abort          (flush_abort_pulse)
  );

  // Crossing FIFOs
  // Reset each side of a FIFO by its own domain's reset and by the
  // synchronized view of the other side's reset
  assign core_fifo_rst_n = core_rst_n & stack_alive_seen;
  assign stack_fifo_rst_n = stack_rst_n & core_up;

  ssu_async_fifo #(
    .WIDTH      (49),
    .DEPTH      (FIFO_DEPTH),
    .FREE_WIDTH (FREE_WIDTH)
  ) u_cmd_fifo (
    .write_rst_n  (core_fifo_rst_n),
    .read_rst_n   (stack_fifo_rst_n),
    .write_clk    (clk_core),
    .write_enable (command_write_enable),
    .write_data   (command_write_data),
    .write_free   (command_free),
    .read_clk     (clk_stack),
    .read_enable  (command_read_enable),
    .read_valid   (command_read_valid),
    .read_data    (command_read_data)
  );

  ssu_async_fifo #(
    .WIDTH      (288),
    .DEPTH      (FIFO_DEPTH),
    .FREE_WIDTH (FREE_WIDTH)
  ) u_wr_fifo (
    .write_rst_n  (core_fifo_rst_n),
    .read_rst_n   (stack_fifo_rst_n),
    .write_clk    (clk_core),
    .write_enable (data_write_enable),
    .write_data   (data_write_data),
    .write_free   (data_free),
    .read_clk     (clk_stack),
    .read_enable  (data_read_enable),
    .read_valid   (data_read_valid),
    .read_data    (data_read_data)
  );

  ssu_async_fifo #(
    .WIDTH      (134),
    .DEPTH      (FIFO_DEPTH),
    .FREE_WIDTH (FREE_WIDTH)
  ) u_rd_fifo (
    .write_rst_n  (stack_fifo_rst_n),
    .read_rst_n   (core_fifo_rst_n),
    .write_clk    (clk_stack),
    .write_enable (response_write_enable),
    .write_data   (response_write_data),
    .write_free   (response_free),
    .read_clk     (clk_core),
    .read_enable  (response_read_enable),
    .read_valid   (response_read_valid),
    .read_data    (response_read_data)
  );

  // Stack side
  ssu_port_stack #(
    .FREE_WIDTH (FREE_WIDTH)
  ) u_stack (
    .clk                   (clk_stack),
    .rst_n                 (stack_rst_n),
    .core_up               (core_up),
    .command_read_valid    (command_read_valid),
    .command_read_data     (command_read_data),
    .command_read_enable   (command_read_enable),
    .data_read_valid       (data_read_valid),
    .data_read_data        (data_read_data),
    .data_read_enable      (data_read_enable),
    .response_write_enable (response_write_enable),
    .response_write_data   (response_write_data),
    .response_free         (response_free),
    .rate_toggle           (rate_toggle_seen),
    .rate_target           (rate_target_seen),
    .rate_ack              (rate_ack_seen),
    .reduced_active        (reduced_active),
    .reduced_select        (reduced_select),
    .rate_taken            (stack_rate_taken),
    .rate_busy             (stack_rate_busy),
    .clean                 (stack_clean_raw),
    .stk_cmd_valid         (command_valid),
    .stk_cmd_ready         (stack_command_ready),
    .stk_cmd_op            (stk_cmd_op),
    .stk_cmd_addr          (stk_cmd_addr),
    .stk_cmd_tag           (stk_cmd_tag),
    .stk_wr_valid          (data_valid),
    .stk_wr_ready          (stack_write_ready),
    .stk_wr_data           (stk_wr_data),
    .stk_wr_strb           (stk_wr_strb),
    .stk_wr_last           (stk_wr_last),
    .stk_rsp_valid         (stack_response_valid),
    .stk_rsp_ready         (response_ready),
    .stk_rsp_tag           (stk_rsp_tag),
    .stk_rsp_data          (stk_rsp_data),
    .stk_rsp_last          (stk_rsp_last),
    .stk_rate              (stk_rate)
  );

  // Gate every handshake with its domain's raw reset, on both sides. In test
  // mode the registers behind a low pin keep running, so they must act only
  // on what the pins show.
  assign core_response_ready = core_rsp_ready & rst_core_n;
  assign core_rsp_valid = response_valid & rst_core_n;
  assign stack_command_ready = stk_cmd_ready & rst_stk_n;
  assign stack_write_ready = stk_wr_ready & rst_stk_n;
  assign stack_response_valid = stk_rsp_valid & rst_stk_n;
  assign stk_cmd_valid = command_valid & rst_stk_n;
  assign stk_wr_valid = data_valid & rst_stk_n;
  assign stk_rsp_ready = response_ready & rst_stk_n;

  // Leave the credit and flush pulses open in test mode, since the top's
  // counters that take them keep running and a hidden pulse would be lost
  assign core_req_credit = credit & (rst_core_n | test_mode);
  assign flush_done = flush_done_pulse & (rst_core_n | test_mode);
  assign flush_abort = flush_abort_pulse & (rst_core_n | test_mode);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
