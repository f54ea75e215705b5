// Mayfly-SSU top-level testbench

`timescale 1ns/1ps

module mayfly_ssu_tb;

  import ssu_reference_pkg::*;
  import ssu_tb_pkg::*;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_RATE_SEL = 16'h0004;
  localparam logic [15:0] REG_RATE_STATUS = 16'h0008;
  localparam logic [15:0] REG_RETIRE = 16'h0010;
  localparam logic [15:0] REG_RETIRED = 16'h0014;
  localparam logic [15:0] REG_WALK_STATUS = 16'h0018;
  localparam logic [15:0] REG_WALK_MOVED = 16'h001C;
  localparam logic [31:0] ID_VALUE = 32'h4D53_0002;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [7:0] rst_stk_n = 8'hff;

  // Functional clocks stop low when this falls
  bit functional_clocks_on = 1'b1;

  // Fabric
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic         fab_req_write;
  logic [41:0]  fab_req_addr;
  logic [11:0]  fab_req_id;
  logic [255:0] fab_req_data;
  logic [31:0]  fab_req_be;
  logic         fab_req_last;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [11:0]  fab_rsp_id;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_last;
  logic         fab_rsp_err;

  // Register port and scan
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  wire [7:0] stk_rate_pins;
  wire [7:0] stk_cmd_valid_pins;
  wire [7:0] stk_wr_valid_pins;
  wire [7:0] stk_wr_ready_pins;
  wire [7:0] stk_wr_last_pins;
  wire [41:0] stk_cmd_addr_pins [STACKS];
  int stack_edges [STACKS];
  int functional_edges = 0;

  function automatic real clock_scale();
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction

  initial begin
    real half;
    half = 0.5 * clock_scale();
    forever #(half) if (functional_clocks_on || clk_core) clk_core = ~clk_core;
  end

  initial begin
    real half;
    half = 2.5 * clock_scale();
    #(1.7 * clock_scale());
    forever #(half) if (functional_clocks_on || clk_reg) clk_reg = ~clk_reg;
  end

  initial begin
    real half;
    half = 5.0 * clock_scale();
    #(3.1 * clock_scale());
    forever #(half) clk_scan = ~clk_scan;
  end

  // Bench models run on the clock that the block takes, clk_scan in test mode
  wire clk_fabric = test_mode ? clk_scan : clk_core;
  wire clk_register = test_mode ? clk_scan : clk_reg;

  // Stack clocks with a different phase per stack, and the controllers
  for (genvar n = 0; n < STACKS; n++) begin : g_stack
    logic clk_full = 1'b0;
    logic clk_red = 1'b0;
    logic         cmd_valid;
    logic         cmd_ready;
    logic [1:0]   cmd_op;
    logic [41:0]  cmd_addr;
    logic [4:0]   cmd_tag;
    logic         wr_valid;
    logic         wr_ready;
    logic [127:0] wr_data;
    logic [15:0]  wr_strb;
    logic         wr_last;
    logic         rsp_valid;
    logic         rsp_ready;
    logic [4:0]   rsp_tag;
    logic [127:0] rsp_data;
    logic         rsp_last;
    logic         rate;
    logic         rate_ack;
    wire          clk_model_full = test_mode ? clk_scan : clk_full;
    wire          clk_model_red = test_mode ? clk_scan : clk_red;

    initial begin
      real half;
      half = 0.625 * clock_scale();
      #((0.0625 + 0.125 * n) * clock_scale());
      forever #(half) if (functional_clocks_on || clk_full) clk_full = ~clk_full;
    end

    initial begin
      real half;
      half = 0.83335 * clock_scale();
      #((0.29 + 0.173 * n) * clock_scale());
      forever #(half) if (functional_clocks_on || clk_red) clk_red = ~clk_red;
    end

    assign stk_rate_pins[n] = rate;
    assign stk_cmd_valid_pins[n] = cmd_valid;
    assign stk_wr_valid_pins[n] = wr_valid;
    assign stk_wr_ready_pins[n] = wr_ready;
    assign stk_wr_last_pins[n] = wr_last;
    assign stk_cmd_addr_pins[n] = cmd_addr;

    // Count full-rate stack edges
    int full_edges = 0;
    always @(posedge clk_full) begin
      full_edges++;
    end
    assign stack_edges[n] = full_edges;

    ssu_stack_controller #(
      .PORT(n)
    ) u_controller (
      .clk_full(clk_model_full),
      .clk_red(clk_model_red),
      .rst_n(rst_stk_n[n]),
      .rst_core_n(rst_core_n),
      .cmd_valid(cmd_valid),
      .cmd_ready(cmd_ready),
      .cmd_op(cmd_op),
      .cmd_addr(cmd_addr),
      .cmd_tag(cmd_tag),
      .wr_valid(wr_valid),
      .wr_ready(wr_ready),
      .wr_data(wr_data),
      .wr_strb(wr_strb),
      .wr_last(wr_last),
      .rsp_valid(rsp_valid),
      .rsp_ready(rsp_ready),
      .rsp_tag(rsp_tag),
      .rsp_data(rsp_data),
      .rsp_last(rsp_last),
      .rate(rate),
      .rate_ack(rate_ack)
    );
  end

  // Count functional clock edges at the block, with stack 0 for the stacks
  always @(posedge clk_core or posedge clk_reg or posedge g_stack[0].clk_full or posedge g_stack[0].clk_red) begin
    functional_edges++;
  end

  mayfly_ssu dut (
    .clk_core(clk_core),
    .clk_stk_full_0(g_stack[0].clk_full),
    .clk_stk_full_1(g_stack[1].clk_full),
    .clk_stk_full_2(g_stack[2].clk_full),
    .clk_stk_full_3(g_stack[3].clk_full),
    .clk_stk_full_4(g_stack[4].clk_full),
    .clk_stk_full_5(g_stack[5].clk_full),
    .clk_stk_full_6(g_stack[6].clk_full),
    .clk_stk_full_7(g_stack[7].clk_full),
    .clk_stk_red_0(g_stack[0].clk_red),
    .clk_stk_red_1(g_stack[1].clk_red),
    .clk_stk_red_2(g_stack[2].clk_red),
    .clk_stk_red_3(g_stack[3].clk_red),
    .clk_stk_red_4(g_stack[4].clk_red),
    .clk_stk_red_5(g_stack[5].clk_red),
    .clk_stk_red_6(g_stack[6].clk_red),
    .clk_stk_red_7(g_stack[7].clk_red),
    .clk_reg(clk_reg),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n_0(rst_stk_n[0]),
    .rst_stk_n_1(rst_stk_n[1]),
    .rst_stk_n_2(rst_stk_n[2]),
    .rst_stk_n_3(rst_stk_n[3]),
    .rst_stk_n_4(rst_stk_n[4]),
    .rst_stk_n_5(rst_stk_n[5]),
    .rst_stk_n_6(rst_stk_n[6]),
    .rst_stk_n_7(rst_stk_n[7]),
    .rst_reg_n(rst_reg_n),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_write(fab_req_write),
    .fab_req_addr(fab_req_addr),
    .fab_req_id(fab_req_id),
    .fab_req_data(fab_req_data),
    .fab_req_be(fab_req_be),
    .fab_req_last(fab_req_last),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_id(fab_rsp_id),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_err(fab_rsp_err),
    .stk0_cmd_valid(g_stack[0].cmd_valid),
    .stk0_cmd_ready(g_stack[0].cmd_ready),
    .stk0_cmd_op(g_stack[0].cmd_op),
    .stk0_cmd_addr(g_stack[0].cmd_addr),
    .stk0_cmd_tag(g_stack[0].cmd_tag),
    .stk0_wr_valid(g_stack[0].wr_valid),
    .stk0_wr_ready(g_stack[0].wr_ready),
    .stk0_wr_data(g_stack[0].wr_data),
    .stk0_wr_strb(g_stack[0].wr_strb),
    .stk0_wr_last(g_stack[0].wr_last),
    .stk0_rsp_valid(g_stack[0].rsp_valid),
    .stk0_rsp_ready(g_stack[0].rsp_ready),
    .stk0_rsp_tag(g_stack[0].rsp_tag),
    .stk0_rsp_data(g_stack[0].rsp_data),
    .stk0_rsp_last(g_stack[0].rsp_last),
    .stk0_rate(g_stack[0].rate),
    .stk0_rate_ack(g_stack[0].rate_ack),
    .stk1_cmd_valid(g_stack[1].cmd_valid),
    .stk1_cmd_ready(g_stack[1].cmd_ready),
    .stk1_cmd_op(g_stack[1].cmd_op),
    .stk1_cmd_addr(g_stack[1].cmd_addr),
    .stk1_cmd_tag(g_stack[1].cmd_tag),
    .stk1_wr_valid(g_stack[1].wr_valid),
    .stk1_wr_ready(g_stack[1].wr_ready),
    .stk1_wr_data(g_stack[1].wr_data),
    .stk1_wr_strb(g_stack[1].wr_strb),
    .stk1_wr_last(g_stack[1].wr_last),
    .stk1_rsp_valid(g_stack[1].rsp_valid),
    .stk1_rsp_ready(g_stack[1].rsp_ready),
    .stk1_rsp_tag(g_stack[1].rsp_tag),
    .stk1_rsp_data(g_stack[1].rsp_data),
    .stk1_rsp_last(g_stack[1].rsp_last),
    .stk1_rate(g_stack[1].rate),
    .stk1_rate_ack(g_stack[1].rate_ack),
    .stk2_cmd_valid(g_stack[2].cmd_valid),
    .stk2_cmd_ready(g_stack[2].cmd_ready),
    .stk2_cmd_op(g_stack[2].cmd_op),
    .stk2_cmd_addr(g_stack[2].cmd_addr),
    .stk2_cmd_tag(g_stack[2].cmd_tag),
    .stk2_wr_valid(g_stack[2].wr_valid),
    .stk2_wr_ready(g_stack[2].wr_ready),
    .stk2_wr_data(g_stack[2].wr_data),
    .stk2_wr_strb(g_stack[2].wr_strb),
    .stk2_wr_last(g_stack[2].wr_last),
    .stk2_rsp_valid(g_stack[2].rsp_valid),
    .stk2_rsp_ready(g_stack[2].rsp_ready),
    .stk2_rsp_tag(g_stack[2].rsp_tag),
    .stk2_rsp_data(g_stack[2].rsp_data),
    .stk2_rsp_last(g_stack[2].rsp_last),
    .stk2_rate(g_stack[2].rate),
    .stk2_rate_ack(g_stack[2].rate_ack),
    .stk3_cmd_valid(g_stack[3].cmd_valid),
    .stk3_cmd_ready(g_stack[3].cmd_ready),
    .stk3_cmd_op(g_stack[3].cmd_op),
    .stk3_cmd_addr(g_stack[3].cmd_addr),
    .stk3_cmd_tag(g_stack[3].cmd_tag),
    .stk3_wr_valid(g_stack[3].wr_valid),
    .stk3_wr_ready(g_stack[3].wr_ready),
    .stk3_wr_data(g_stack[3].wr_data),
    .stk3_wr_strb(g_stack[3].wr_strb),
    .stk3_wr_last(g_stack[3].wr_last),
    .stk3_rsp_valid(g_stack[3].rsp_valid),
    .stk3_rsp_ready(g_stack[3].rsp_ready),
    .stk3_rsp_tag(g_stack[3].rsp_tag),
    .stk3_rsp_data(g_stack[3].rsp_data),
    .stk3_rsp_last(g_stack[3].rsp_last),
    .stk3_rate(g_stack[3].rate),
    .stk3_rate_ack(g_stack[3].rate_ack),
    .stk4_cmd_valid(g_stack[4].cmd_valid),
    .stk4_cmd_ready(g_stack[4].cmd_ready),
    .stk4_cmd_op(g_stack[4].cmd_op),
    .stk4_cmd_addr(g_stack[4].cmd_addr),
    .stk4_cmd_tag(g_stack[4].cmd_tag),
    .stk4_wr_valid(g_stack[4].wr_valid),
    .stk4_wr_ready(g_stack[4].wr_ready),
    .stk4_wr_data(g_stack[4].wr_data),
    .stk4_wr_strb(g_stack[4].wr_strb),
    .stk4_wr_last(g_stack[4].wr_last),
    .stk4_rsp_valid(g_stack[4].rsp_valid),
    .stk4_rsp_ready(g_stack[4].rsp_ready),
    .stk4_rsp_tag(g_stack[4].rsp_tag),
    .stk4_rsp_data(g_stack[4].rsp_data),
    .stk4_rsp_last(g_stack[4].rsp_last),
    .stk4_rate(g_stack[4].rate),
    .stk4_rate_ack(g_stack[4].rate_ack),
    .stk5_cmd_valid(g_stack[5].cmd_valid),
    .stk5_cmd_ready(g_stack[5].cmd_ready),
    .stk5_cmd_op(g_stack[5].cmd_op),
    .stk5_cmd_addr(g_stack[5].cmd_addr),
    .stk5_cmd_tag(g_stack[5].cmd_tag),
    .stk5_wr_valid(g_stack[5].wr_valid),
    .stk5_wr_ready(g_stack[5].wr_ready),
    .stk5_wr_data(g_stack[5].wr_data),
    .stk5_wr_strb(g_stack[5].wr_strb),
    .stk5_wr_last(g_stack[5].wr_last),
    .stk5_rsp_valid(g_stack[5].rsp_valid),
    .stk5_rsp_ready(g_stack[5].rsp_ready),
    .stk5_rsp_tag(g_stack[5].rsp_tag),
    .stk5_rsp_data(g_stack[5].rsp_data),
    .stk5_rsp_last(g_stack[5].rsp_last),
    .stk5_rate(g_stack[5].rate),
    .stk5_rate_ack(g_stack[5].rate_ack),
    .stk6_cmd_valid(g_stack[6].cmd_valid),
    .stk6_cmd_ready(g_stack[6].cmd_ready),
    .stk6_cmd_op(g_stack[6].cmd_op),
    .stk6_cmd_addr(g_stack[6].cmd_addr),
    .stk6_cmd_tag(g_stack[6].cmd_tag),
    .stk6_wr_valid(g_stack[6].wr_valid),
    .stk6_wr_ready(g_stack[6].wr_ready),
    .stk6_wr_data(g_stack[6].wr_data),
    .stk6_wr_strb(g_stack[6].wr_strb),
    .stk6_wr_last(g_stack[6].wr_last),
    .stk6_rsp_valid(g_stack[6].rsp_valid),
    .stk6_rsp_ready(g_stack[6].rsp_ready),
    .stk6_rsp_tag(g_stack[6].rsp_tag),
    .stk6_rsp_data(g_stack[6].rsp_data),
    .stk6_rsp_last(g_stack[6].rsp_last),
    .stk6_rate(g_stack[6].rate),
    .stk6_rate_ack(g_stack[6].rate_ack),
    .stk7_cmd_valid(g_stack[7].cmd_valid),
    .stk7_cmd_ready(g_stack[7].cmd_ready),
    .stk7_cmd_op(g_stack[7].cmd_op),
    .stk7_cmd_addr(g_stack[7].cmd_addr),
    .stk7_cmd_tag(g_stack[7].cmd_tag),
    .stk7_wr_valid(g_stack[7].wr_valid),
    .stk7_wr_ready(g_stack[7].wr_ready),
    .stk7_wr_data(g_stack[7].wr_data),
    .stk7_wr_strb(g_stack[7].wr_strb),
    .stk7_wr_last(g_stack[7].wr_last),
    .stk7_rsp_valid(g_stack[7].rsp_valid),
    .stk7_rsp_ready(g_stack[7].rsp_ready),
    .stk7_rsp_tag(g_stack[7].rsp_tag),
    .stk7_rsp_data(g_stack[7].rsp_data),
    .stk7_rsp_last(g_stack[7].rsp_last),
    .stk7_rate(g_stack[7].rate),
    .stk7_rate_ack(g_stack[7].rate_ack),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ssu_fabric_driver u_fabric (
    .clk(clk_fabric),
    .req_valid(fab_req_valid),
    .req_ready(fab_req_ready),
    .req_write(fab_req_write),
    .req_addr(fab_req_addr),
    .req_id(fab_req_id),
    .req_data(fab_req_data),
    .req_be(fab_req_be),
    .req_last(fab_req_last)
  );

  ssu_fabric_monitor u_monitor (
    .clk(clk_fabric),
    .rst_n(rst_core_n),
    .req_ready(fab_req_ready),
    .rsp_valid(fab_rsp_valid),
    .rsp_ready(fab_rsp_ready),
    .rsp_id(fab_rsp_id),
    .rsp_data(fab_rsp_data),
    .rsp_last(fab_rsp_last),
    .rsp_err(fab_rsp_err)
  );

  ssu_register_driver u_registers (
    .clk(clk_register),
    .rst_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  string test_name;
  string case_names[$];
  ssu_random test_random;
  real watchdog_ns = 0.0;
  realtime case_start = 0.0;
  int walk_expected = 0;
  bit stall_loop_on = 1'b0;
  bit watch_test_rates = 1'b0;
  int unsigned errors_at_start = 0;

  // Watchdog, restarted with every case
  initial begin
    forever begin
      #(1000.0);
      if ($realtime - case_start > watchdog_ns * clock_scale()) begin
        $display("ERROR at %t: watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // Split a comma-separated list of case names
  function automatic void parse_cases(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    string list;
    $timeformat(-9, 3, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    parse_cases(list);
    core_period = clock_scale();

    // Run the cases in order, each from a power-on reset. Stop what a case
    // left running in the background, such as its credit stalls, only after
    // its drain, because the drain lets them end their last stall.
    foreach (case_names[i]) begin
      if (i > 0) begin
        restart_bench();
      end
      start_case(case_names[i]);
      fork
        begin
          run_case(case_names[i]);
          finish_case();
        end
      join
      disable fork;
    end

    if (case_names.size() > 1) begin
      $display("%0d cases in this run, simulated %0.2f us", case_names.size(), $realtime / 1000.0);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

  task automatic run_case(input string name);
    case (name)
      "workload": test_workload();
      "retire": test_retire();
      "retire_six": test_retire_six();
      "reset_core": test_reset_core();
      "reset_stack": test_reset_stack();
      "reset_reg": test_reset_reg();
      "rate": test_rate();
      "hold_full": test_hold_full();
      "retire_core_reset": test_retire_core_reset();
      "registers": test_registers();
      "refusal": test_refusal();
      "refusal_last": test_refusal_last();
      "capture": test_capture();
      "random": test_random_mix();
      "rate_reselect": test_rate_reselect();
      "rate_core_reset": test_rate_core_reset();
      "rate_stack_reset": test_rate_stack_reset();
      "test_mode_resets": test_test_mode_resets();
      "capture_pulses": test_capture_pulses();
      "command_hold": test_command_hold();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Fresh models, settings and random streams, then the power-on reset
  task automatic start_case(input string name);
    test_name = name;
    case_start = $realtime;
    errors_at_start = error_count;
    watchdog_ns = 150000.0;
    far_memory = new();
    reference = new();
    reference.reset_margin = 20.0 * core_period;
    reference.trace = $test$plusargs("trace");
    test_random = new(seed, 3);
    walk_expected = 0;
    stall_loop_on = 1'b0;
    watch_test_rates = 1'b0;
    bench_defaults();
    fabric_defaults();
    $display("test %s, seed %0d, clk_core period %0.3f ns", name, seed, core_period);
    power_on_reset();
  endtask

  // Bring the bench back to its state at time zero for the next case
  task automatic restart_bench();
    real common;
    int unsigned errors_before;
    errors_before = error_count;
    if (test_mode) begin
      leave_test_mode();
    end

    // Assert every reset while the models of the last case still watch the
    // pins, so that they check the reset and drop what they hold, as at any
    // reset. Restarted with the pins high, they would see a port still at
    // reduced rate, or a flush that the walk still sends, as an error.
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_stk_n = 8'h00;
    $display("%t: every reset asserted to restart the bench for the next case", $realtime);

    // Restart at a multiple of 10 clk_core periods, the common period of
    // every clock but the reduced stack clocks, so that the power-on reset
    // and its first register access fall where they fall in a run of their own
    common = 10.0 * core_period;
    #(common * $ceil(($realtime + core_period) / common) - $realtime);
    if (error_count != errors_before) begin
      $display("%0d errors while the bench restarted after test %s", error_count - errors_before, test_name);
    end
    -> bench_restart;
  endtask

  // Common steps

  function automatic void fabric_defaults();
    traffic_on = 1'b0;
    gap_percent = 20;
    beat_gap_percent = 10;
    write_percent = 50;
    partial_percent = 15;
    focus_percent = 0;
    fabric_ready_percent = 85;
    address_pool.delete();
    focus_pool.delete();
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  task automatic wait_fabric_open(string after);
    int cycles;
    cycles = 0;
    while (fab_req_ready !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 4000) begin
        report_error($sformatf("fab_req_ready never rose after %s", after));
        return;
      end
    end
    $display("%t: fabric open %0d cycles after %s%s", $realtime, cycles, after, when(fab_req_valid === 1'b1, ", request taken in its first ready cycle"));
  endtask

  task automatic power_on_reset();
    logic [31:0] data;
    // Assert the resets by an edge ahead of the first clock edge, so that
    // the asynchronous clears act on a netlist that starts in a random state
    #(0.1 * core_period);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_stk_n = 8'h00;
    #(40.3 * core_period);
    rst_reg_n = 1'b1;

    // Read a register at once while the core domain is still in reset
    u_registers.access_now(1'b0, REG_ID, '0, data);
    if (data !== ID_VALUE) begin
      report_error($sformatf("ID reads %08h in the first access after the register reset, with rst_core_n asserted", data));
    end
    for (int n = 0; n < STACKS; n++) begin
      #(0.37 * core_period);
      rst_stk_n[n] = 1'b1;
    end
    #(2.1 * core_period);
    rst_core_n = 1'b1;
    wait_fabric_open("power-on reset");
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b0;
    $display("%t: rst_core_n asserted, %0d requests outstanding", $realtime, reference.outstanding_count());
    repeat (cycles) @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    wait_fabric_open("rst_core_n");
  endtask

  task automatic pulse_stack_reset(int port, int cycles);
    #(0.21 * core_period);
    rst_stk_n[port] = 1'b0;
    $display("%t: rst_stk_n_%0d asserted", $realtime, port);
    #(cycles * 1.25 * core_period);
    rst_stk_n[port] = 1'b1;
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    u_registers.read_register(addr, data);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    u_registers.write_register(addr, data);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask)) begin
      report_error($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
    end
  endtask

  // Change port rates and wait until status and pins follow
  task automatic set_rates(input logic [7:0] mask);
    logic [31:0] status;
    int polls;
    for (int s = 0; s < STACKS; s++) begin
      requested_rate[s] = mask[s];
    end
    $display("%t: RATE_SEL <= %02h", $realtime, mask);
    write_reg(REG_RATE_SEL, {24'b0, mask});
    polls = 0;
    do begin
      repeat (4) @(posedge clk_reg);
      read_reg(REG_RATE_STATUS, status);
      polls++;
    end while ((status[7:0] !== mask || status[15:8] !== 8'h00) && polls < 100);
    if (status[7:0] !== mask || status[15:8] !== 8'h00) begin
      report_error($sformatf("RATE_STATUS reads %04h after a rate change to %02h", status[15:0], mask));
    end
    if (stk_rate_pins !== mask) begin
      report_error($sformatf("stk_rate pins are %02h after a rate change to %02h", stk_rate_pins, mask));
    end
    expect_reg(REG_RATE_SEL, 32'hFF, {24'b0, mask}, "rate select read back");
    $display("%t: ports run at rates %02h", $realtime, stk_rate_pins);
  endtask

  task automatic retire(input logic [2:0] stack);
    reference.start_retire(stack);
    walk_expected = reference.walk_moved;
    $display("%t: retiring stack %0d, %0d groups to move", $realtime, stack, walk_expected);
    write_reg(REG_RETIRE, 32'h8000_0000 | 32'(stack));
    expect_reg(REG_WALK_STATUS, 32'h3, 32'h1, "walk status after an accepted retire");
    expect_reg(REG_RETIRE, 32'h7, 32'(stack), "retire stack read back");
  endtask

  // Poll the walk until it ends
  task automatic wait_walk(input real limit_ns);
    logic [31:0] status;
    logic [31:0] moved;
    int last_moved;
    int last_group;
    realtime start;
    start = $realtime;
    last_moved = 0;
    last_group = 0;
    forever begin
      repeat (40) @(posedge clk_reg);
      read_reg(REG_WALK_STATUS, status);
      read_reg(REG_WALK_MOVED, moved);
      if (int'(moved[12:0]) < last_moved || int'(moved[12:0]) > walk_expected) begin
        report_error($sformatf("WALK_MOVED reads %0d after %0d, walk moves %0d", moved[12:0], last_moved, walk_expected));
      end
      last_moved = moved[12:0];
      if (!status[0]) begin
        break;
      end
      if (int'(status[27:16]) < last_group) begin
        report_error($sformatf("WALK_STATUS current group went back from %03h to %03h", last_group, status[27:16]));
      end
      last_group = status[27:16];
      check_walk_group(status[27:16]);
      if ($realtime - start > limit_ns * core_period) begin
        report_error($sformatf("walk of stack %0d not finished after %0.0f ns, %0d of %0d groups moved", reference.walk_stack, limit_ns, moved[12:0], walk_expected));
        return;
      end
    end
    expect_reg(REG_WALK_MOVED, 32'h1FFF, 32'(walk_expected), "groups moved at the end of a walk");
    expect_reg(REG_WALK_STATUS, 32'h0FFF_0001, 32'h0FFF_0000, "walk status at the end of a walk");
    void'(reference.finish_retire());
    expect_reg(REG_RETIRED, 32'hFF, {24'b0, reference.retired}, "retired mask at the end of a walk");
    $display("%t: walk of stack %0d done after %0.1f us, %0d groups moved", $realtime, reference.walk_stack, ($realtime - start) / 1000.0, walk_expected);
  endtask

  // Every group below the one that the walk has reached has moved
  function automatic void check_walk_group(input group_t reached);
    for (int g = 0; g < int'(reached); g++) begin
      if (reference.walk_member[g] && !reference.flush_completed[g]) begin
        report_error($sformatf("WALK_STATUS shows group %03h reached but group %03h of the walk has not been flushed", reached, g));
        return;
      end
    end
  endfunction

  // Poll until the walk has moved a number of groups
  task automatic wait_moved(input int groups, input int limit_cycles);
    logic [31:0] moved;
    logic [31:0] status;
    int cycles;
    cycles = 0;
    do begin
      repeat (20) @(posedge clk_reg);
      cycles += 100;
      read_reg(REG_WALK_MOVED, moved);
      read_reg(REG_WALK_STATUS, status);
      if (status[0]) begin
        check_walk_group(status[27:16]);
      end
    end while (int'(moved[12:0]) < groups && cycles < limit_cycles);
    if (int'(moved[12:0]) < groups) begin
      report_error($sformatf("walk of stack %0d moved only %0d groups in %0d cycles, expected %0d", reference.walk_stack, moved[12:0], cycles, groups));
    end else begin
      $display("%t: walk of stack %0d has moved %0d groups", $realtime, reference.walk_stack, moved[12:0]);
    end
  endtask

  task automatic wait_until_flush(input group_t group, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!reference.flush_seen[group] && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!reference.flush_seen[group]) begin
      report_error($sformatf("no flush of group %03h within %0d cycles", group, limit_cycles));
    end
  endtask

  task automatic wait_until_landed(input group_t group, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!reference.landed[group] && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!reference.landed[group]) begin
      report_error($sformatf("no request for group %03h reached its new stack within %0d cycles", group, limit_cycles));
    end
  endtask

  task automatic wait_script_sent(input int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    while ((scripted.size() > 0 || !u_fabric.idle()) && cycles < limit_cycles) begin
      @(posedge clk_fabric);
      cycles++;
    end
  endtask

  // Stop traffic and wait for every response
  task automatic drain(input int limit_cycles);
    int cycles;
    traffic_on = 1'b0;
    stall_loop_on = 1'b0;
    cycles = 0;
    while ((scripted.size() > 0 || !u_fabric.idle() || reference.outstanding_count() > 0) && cycles < limit_cycles) begin
      @(posedge clk_fabric);
      cycles++;
    end
    if (reference.outstanding_count() > 0 || scripted.size() > 0) begin
      report_error($sformatf("%0d requests never got a response:%s", reference.outstanding_count(), reference.outstanding_summary()));
    end
  endtask

  task automatic finish_case();
    drain(30000);
    if (reference.walking) begin
      $display("note: the walk of stack %0d was still running at the end", reference.walk_stack);
    end
    if (reference.reads_checked < 10) begin
      report_error($sformatf("only %0d read responses were checked", reference.reads_checked));
    end
    $display("requests %0d, answered %0d, error responses %0d, dropped by core reset %0d, reads checked %0d, flushes %0d of %0d answered",
             reference.accepted, reference.completed_ok, reference.completed_err, reference.dropped_count, reference.reads_checked,
             reference.flushes_done, reference.flushes_sent);
    $display("simulated %0.2f us in test %s", ($realtime - case_start) / 1000.0, test_name);
    if (error_count == errors_at_start) begin
      $display("test %s passed", test_name);
    end else begin
      $display("test %s failed with %0d errors", test_name, error_count - errors_at_start);
    end
  endtask

  // Address pools

  function automatic line_addr_t line_in_group(input group_t group);
    return address_in_group(group, 30'(test_random.next64()));
  endfunction

  function automatic group_t nth_group_of_stack(input int stack, input int index);
    int found;
    found = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (stack_of(group_t'(g), reference.retired) == 3'(stack)) begin
        if (found == index) begin
          return group_t'(g);
        end
        found++;
      end
    end
    return '0;
  endfunction

  function automatic void pool_random(input int count);
    address_pool.delete();
    for (int i = 0; i < count; i++) begin
      address_pool.push_back(line_in_group(group_t'(test_random.below(GROUPS))));
    end
  endfunction

  // Lines whose groups avoid one stack
  function automatic void pool_avoiding(input int stack, input int count);
    group_t group;
    address_pool.delete();
    while (address_pool.size() < count) begin
      group = group_t'(test_random.below(GROUPS));
      if (stack_of(group, reference.retired) != 3'(stack)) begin
        address_pool.push_back(line_in_group(group));
      end
    end
  endfunction

  function automatic void focus_on_stack(input int stack, input int count);
    group_t group;
    focus_pool.delete();
    while (focus_pool.size() < count) begin
      group = group_t'(test_random.below(GROUPS));
      if (stack_of(group, reference.retired) == 3'(stack)) begin
        focus_pool.push_back(line_in_group(group));
      end
    end
  endfunction

  function automatic void focus_on_group(input group_t group, input int count);
    focus_pool.delete();
    for (int i = 0; i < count; i++) begin
      focus_pool.push_back(line_in_group(group));
    end
  endfunction

  function automatic void script(input bit write, input line_addr_t addr);
    scripted_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = test_random.line();
    request.enables = test_random.chance(20) ? line_mask_t'(test_random.next64()) : '1;
    scripted.push_back(request);
  endfunction

  // Credit stalls on random ports
  task automatic stall_loop();
    int port;
    while (stall_loop_on) begin
      wait_core(test_random.range(100, 300));
      port = test_random.below(STACKS);
      cmd_stall[port] = 1'b1;
      wait_core(test_random.range(60, 160));
      cmd_stall[port] = 1'b0;
    end
  endtask

  // Tests

  task automatic measure_window(input int cycles, input string figure);
    int first;
    first = u_fabric.accepted;
    wait_core(cycles);
    $display("FIGURE %s %0.1f", figure, 1000.0 * real'(u_fabric.accepted - first) / real'(cycles));
  endtask

  // Time lone requests into idle ports at full rate. The command FIFO is
  // written at edge 7 and the stack side moves the command to the pins on its
  // own clock, so the stack edges from edge 7 to the pins are the same for
  // every port and every phase between the two clocks.
  task automatic measure_request_path();
    int ports[2] = '{0, 7};
    int counts[$];
    string listing;
    int cycles;
    int edges_at_write;
    line_addr_t line;
    beat_gap_percent = 0;
    listing = "";
    foreach (ports[p]) begin
      for (int phase = 0; phase < 5; phase++) begin
        line = line_in_group(nth_group_of_stack(ports[p], phase + 1));

        // Send the request in a chosen phase against the stack clock
        while ($rtoi($realtime / core_period) % 5 != phase) begin
          @(posedge clk_core);
        end
        script(phase % 2 == 0, line);
        cycles = 0;
        do begin
          @(posedge clk_core);
          cycles++;
        end while (!(fab_req_valid === 1'b1 && fab_req_ready === 1'b1 && fab_req_last === 1'b0 && fab_req_addr === line) && cycles < 100);
        if (cycles >= 100) begin
          report_error($sformatf("fabric did not take the request to line %011h for port %0d", line, ports[p]));
          return;
        end
        @(posedge clk_core);
        if (!(fab_req_valid === 1'b1 && fab_req_ready === 1'b1 && fab_req_last === 1'b1)) begin
          report_error($sformatf("second beat of the request to line %011h not taken at edge 2", line));
        end

        // Count stack edges from edge 7 to the command at the pins
        wait_core(5);
        edges_at_write = stack_edges[ports[p]];
        cycles = 0;
        while (!(stk_cmd_valid_pins[ports[p]] === 1'b1 && stk_cmd_addr_pins[ports[p]] === line) && cycles < 400) begin
          #(0.05 * core_period);
          cycles++;
        end
        if (cycles >= 400) begin
          report_error($sformatf("command for line %011h never reached the pins of stack %0d", line, ports[p]));
          return;
        end
        counts.push_back(stack_edges[ports[p]] - edges_at_write);
        listing = {listing, $sformatf(" %0d", counts[$])};
        wait_core(40);
      end
      listing = {listing, $sformatf(" (port %0d)", ports[p])};
    end
    $display("%t: stack edges from edge 7 to the command at the stack pins, in phases 0 to 4:%s", $realtime, listing);
    foreach (counts[i]) begin
      if (counts[i] != counts[0]) begin
        report_error($sformatf("stack edges from edge 7 to the command at the stack pins differ by port or phase:%s", listing));
        break;
      end
    end
  endtask

  task automatic test_workload();
    measure_request_path();
    pool_random(2048);
    gap_percent = 0;
    beat_gap_percent = 0;
    write_percent = 50;
    partial_percent = 10;
    fabric_ready_percent = 98;
    for (int s = 0; s < STACKS; s++) begin
      cmd_ready_percent[s] = 98;
      wr_ready_percent[s] = 98;
      rsp_gap_percent[s] = 2;
      latency_min[s] = 2;
      latency_max[s] = 16;
    end
    traffic_on = 1'b1;
    wait_core(500);
    measure_window(3000, "requests_per_kcycle");
    set_rates(8'hFF);
    wait_core(300);
    measure_window(2000, "requests_per_kcycle_reduced");
  endtask

  task automatic test_rate();
    logic [7:0] masks[8] = '{8'h55, 8'hFF, 8'hAA, 8'h00, 8'h55, 8'hFF, 8'hAA, 8'h00};
    pool_random(1024);
    for (int s = 0; s < STACKS; s++) begin
      ack_delay_max[s] = 40;
    end
    traffic_on = 1'b1;
    foreach (masks[i]) begin
      wait_core(300);
      set_rates(masks[i]);
    end
    wait_core(500);
  endtask

  task automatic test_retire();
    logic [2:0] stack;
    group_t first_group;
    group_t replay_group;
    group_t stream_group;
    line_addr_t first_lines[4];
    line_addr_t replay_line;
    int sent;
    stack = 3'd0;
    first_group = nth_group_of_stack(stack, 0);
    replay_group = nth_group_of_stack(stack, 2);
    stream_group = nth_group_of_stack(stack, 3);
    pool_random(1024);
    gap_percent = 30;
    traffic_on = 1'b1;
    wait_core(300);

    // Writes to the first group that the old stack answers late, so that only
    // the old port's tracker shows them when the walk starts
    for (int i = 0; i < 4; i++) begin
      first_lines[i] = line_in_group(first_group);
    end
    latency_min[stack] = 1000;
    latency_max[stack] = 1000;
    script(1'b1, first_lines[0]);
    script(1'b1, first_lines[1]);
    wait_script_sent();
    wait_core(40);
    latency_min[stack] = 2;
    latency_max[stack] = 24;

    // More writes to the first group in flight while the old port has no credit
    $display("%t: stack %0d stalled, writes to group %03h at the stack and in flight", $realtime, stack, first_group);
    cmd_stall[stack] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      script(1'b1, line_in_group(nth_group_of_stack(stack, 8 + i)));
    end
    for (int i = 0; i < 4; i++) begin
      script(1'b1, first_lines[i]);
    end
    wait_core(150);
    retire(stack);
    wait_core(300);
    cmd_stall[stack] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      script(1'b0, first_lines[i]);
    end
    wait_script_sent();

    // Credit stalls on random ports while the walker runs
    stall_loop_on = 1'b1;
    fork
      stall_loop();
    join_none

    // Held writes, then reads of the last one's line across the end of replay
    held_flush_group = replay_group;
    focus_on_group(replay_group, 4);
    focus_percent = 25;
    wait_until_flush(replay_group, 20000);
    wait_core(100);
    focus_percent = 0;
    replay_line = focus_pool[0];
    script(1'b1, replay_line);
    for (int i = 0; i < 100; i++) begin
      script(1'b0, replay_line);
    end
    sent = u_fabric.accepted;
    for (int cycles = 0; cycles < 300 && u_fabric.accepted - sent < 20; cycles++) begin
      @(posedge clk_core);
    end
    $display("%t: flush of group %03h released with reads of line %011h streaming", $realtime, replay_group, replay_line);
    held_flush_group = -1;
    wait_script_sent();

    // Stream of writes to the next group through its landing
    focus_on_group(stream_group, 4);
    focus_percent = 60;
    write_percent = 80;
    wait_until_landed(stream_group, 20000);
    wait_core(300);
    focus_percent = 0;
    write_percent = 50;
    $display("%t: group %03h landed under a stream of writes", $realtime, stream_group);

    // Refuse a second retire while the walk is busy
    write_reg(REG_RETIRE, 32'h8000_0001);
    expect_reg(REG_WALK_STATUS, 32'h3, 32'h3, "retire refused while a walk is busy");
    expect_reg(REG_RETIRE, 32'h7, 32'(stack), "retiring stack after a refused command");
    expect_reg(REG_RETIRED, 32'hFF, 32'h00, "retired mask after a refused command");
    wait_moved(24, 20000);
    stall_loop_on = 1'b0;
    wait_core(300);
  endtask

  task automatic test_reset_core();
    logic [2:0] stack;
    logic [2:0] new_stack;
    group_t group;
    line_addr_t lines[4];
    int answered;
    int flushes;
    int cycles;
    pool_random(1024);
    traffic_on = 1'b1;

    // Core reset alone in mid-traffic
    wait_core(500);
    pulse_core_reset(20);
    wait_core(300);

    // Reset after a first beat, with the second beat still to come
    beat_gap_percent = 60;
    do begin
      @(posedge clk_core);
    end while (!(fab_req_valid === 1'b1 && fab_req_ready === 1'b1 && fab_req_last === 1'b0));
    $display("%t: first beat of ID %03h taken, resetting before its second beat", $realtime, fab_req_id);
    #(0.3 * core_period);
    rst_core_n = 1'b0;
    wait_core(16);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    wait_fabric_open("rst_core_n between beats");
    beat_gap_percent = 10;
    wait_core(300);

    // Write commands accepted but none of their data taken
    write_percent = 90;
    for (int s = 0; s < STACKS; s++) begin
      wr_stall[s] = 1'b1;
    end
    wait_core(150);
    pulse_core_reset(20);
    for (int s = 0; s < STACKS; s++) begin
      wr_stall[s] = 1'b0;
    end
    write_percent = 50;
    wait_core(400);

    // Stack latency longer than the table fill
    for (int s = 0; s < STACKS; s++) begin
      latency_min[s] = 480;
      latency_max[s] = 520;
    end
    wait_core(200);
    pulse_core_reset(20);
    for (int s = 0; s < STACKS; s++) begin
      latency_min[s] = 2;
      latency_max[s] = 24;
    end
    wait_core(1000);

    // Core reset while held requests replay to the new stack
    stack = 3'd2;
    group = nth_group_of_stack(stack, 0);
    new_stack = stack_of(group, reference.retired | (8'b1 << stack));
    held_flush_group = group;
    retire(stack);
    wait_until_flush(group, 20000);
    traffic_on = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_in_group(group);
    end
    for (int i = 0; i < 32; i++) begin
      script(i % 5 != 4, lines[i % 4]);
    end
    wait_script_sent();
    wait_core(40);
    cmd_ready_percent[new_stack] = 15;
    held_flush_group = -1;
    wait_until_landed(group, 20000);
    answered = reference.completed_ok;
    for (cycles = 0; cycles < 5000 && reference.completed_ok - answered < 3; cycles++) begin
      @(posedge clk_core);
    end
    $display("%t: %0d held requests still outstanding during replay", $realtime, reference.outstanding_count());
    flushes = flushes_accepted[stack];
    pulse_core_reset(16);
    cmd_ready_percent[new_stack] = 85;
    for (int i = 0; i < 4; i++) begin
      script(1'b0, lines[i]);
    end
    traffic_on = 1'b1;

    // The interrupted walk resumes
    cycles = 0;
    while (flushes_accepted[stack] < flushes + 2 && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (flushes_accepted[stack] < flushes + 2) begin
      report_error($sformatf("walk of stack %0d did not resume after the core reset", stack));
    end
    wait_core(300);
  endtask

  task automatic test_reset_stack();
    logic [2:0] stack;
    group_t group;
    int flushes;
    int cycles;
    pool_random(1024);
    traffic_on = 1'b1;
    set_rates(8'h08);

    // Each stack reset alone, with traffic aimed at its port
    for (int n = 0; n < STACKS; n++) begin
      focus_on_stack(n, 64);
      focus_percent = 60;
      wait_core(200);
      pulse_stack_reset(n, 16);
      wait_core(200);
      if (n == 3) begin
        if (stk_rate_pins[3] !== 1'b0) begin
          report_error("stack 3 did not return to full rate at its reset");
        end
        repeat (30) @(posedge clk_reg);
        expect_reg(REG_RATE_STATUS, 32'h0808, 32'h0000, "rate status after the reset of stack 3");
        expect_reg(REG_RATE_SEL, 32'hFF, 32'h08, "rate select kept over the reset of stack 3");
        set_rates(8'h08);
      end
    end
    focus_percent = 0;

    // Stack reset while a flush is outstanding, released briefly 40 times and
    // a little longer each time, so that some release ends about when the
    // core side sees the stack side run. The flush must still end in an abort
    // and be sent again after the last release.
    stack = 3'd0;
    group = nth_group_of_stack(stack, 0);
    held_flush_group = group;
    retire(stack);
    wait_until_flush(group, 20000);
    wait_core(30);
    #(0.21 * core_period);
    rst_stk_n[stack] = 1'b0;
    $display("%t: rst_stk_n_%0d asserted with a flush outstanding, released briefly 40 times", $realtime, stack);
    for (int i = 0; i < 40; i++) begin
      wait_core(41);
      #(0.3 * core_period);
      rst_stk_n[stack] = 1'b1;
      #((2.5 + 0.1 * i) * core_period);
      rst_stk_n[stack] = 1'b0;
    end
    wait_core(41);
    flushes = flushes_accepted[stack];
    held_flush_group = -1;
    #(0.3 * core_period);
    rst_stk_n[stack] = 1'b1;
    cycles = 0;
    while (flushes_accepted[stack] == flushes && cycles < 5000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (flushes_accepted[stack] == flushes) begin
      report_error($sformatf("flush of group %03h not sent again after the last release of stack %0d", group, stack));
    end else if (reference.last_flush_group != int'(group)) begin
      report_error($sformatf("walk went on to group %03h after the flush of group %03h was lost", reference.last_flush_group, group));
    end else begin
      $display("%t: flush of group %03h sent again %0d cycles after the last release", $realtime, group, cycles);
    end
    wait_moved(4, 20000);
    wait_core(300);
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] moved_before;
    pool_random(512);
    gap_percent = 40;
    traffic_on = 1'b1;
    set_rates(8'h24);
    retire(3'd1);
    wait_moved(6, 20000);
    read_reg(REG_WALK_MOVED, moved_before);

    // Register reset alone in a walk, with an access in the first cycle after it
    @(posedge clk_reg);
    #(1.5 * core_period);
    rst_reg_n = 1'b0;
    $display("%t: rst_reg_n asserted", $realtime);
    repeat (10) @(posedge clk_reg);
    #(1.5 * core_period);
    rst_reg_n = 1'b1;
    u_registers.access_now(1'b0, REG_RATE_SEL, '0, data);
    if (data[7:0] !== 8'h24) begin
      report_error($sformatf("RATE_SEL reads %02h in the first access after the register reset, expected 24", data[7:0]));
    end
    repeat (30) @(posedge clk_reg);
    expect_reg(REG_RATE_STATUS, 32'hFFFF, 32'h0024, "rate status after the register reset");
    expect_reg(REG_RETIRED, 32'hFF, 32'h00, "retired mask after the register reset");
    expect_reg(REG_RETIRE, 32'h7, 32'h1, "retiring stack after the register reset");
    expect_reg(REG_WALK_STATUS, 32'h7, 32'h5, "walk status after the register reset");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the register reset");
    read_reg(REG_WALK_MOVED, data);
    if (data[12:0] < moved_before[12:0]) begin
      report_error($sformatf("WALK_MOVED reads %0d after the register reset, %0d before", data[12:0], moved_before[12:0]));
    end
    if (stk_rate_pins !== 8'h24) begin
      report_error($sformatf("stk_rate pins are %02h after the register reset, expected 24", stk_rate_pins));
    end

    // The walk goes on and rates can still change
    wait_moved(int'(data[12:0]) + 4, 20000);
    set_rates(8'h04);
    wait_core(200);
  endtask

  task automatic test_hold_full();
    logic [2:0] stack;
    group_t group;
    line_addr_t lines[4];
    int base;
    int last;
    int quiet;
    int parked;
    stack = 3'd2;
    group = nth_group_of_stack(stack, 0);
    pool_avoiding(stack, 512);
    gap_percent = 50;
    traffic_on = 1'b1;
    held_flush_group = group;
    retire(stack);
    wait_until_flush(group, 20000);
    traffic_on = 1'b0;
    wait_script_sent();
    wait_core(100);

    // Requests to other groups pass the parked ones
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_in_group(group);
    end
    for (int i = 0; i < 10; i++) begin
      script(1'b1, lines[i % 4]);
    end
    for (int i = 0; i < 20; i++) begin
      script(test_random.chance(50), address_pool[test_random.below(address_pool.size())]);
    end
    wait_script_sent();
    base = 0;
    while (reference.outstanding_count() > 10 && base < 2000) begin
      @(posedge clk_core);
      base++;
    end
    if (reference.outstanding_count() != 10) begin
      report_error($sformatf("%0d requests outstanding with 10 parked: other groups waited behind the moving group", reference.outstanding_count()));
    end

    // Fill the hold buffer and see the fabric stop
    base = u_fabric.accepted;
    for (int i = 0; i < 90; i++) begin
      script(test_random.chance(70), lines[i % 4]);
    end
    last = u_fabric.accepted;
    quiet = 0;
    while (quiet < 300) begin
      @(posedge clk_core);
      quiet = u_fabric.accepted == last ? quiet + 1 : 0;
      last = u_fabric.accepted;
    end
    parked = 10 + u_fabric.accepted - base;
    $display("%t: %0d requests to group %03h accepted while its flush is held", $realtime, parked, group);
    if (parked < 64) begin
      report_error($sformatf("fabric stopped after %0d requests to the moving group, the hold buffer holds 64", parked));
    end
    if (parked > 68) begin
      report_error($sformatf("fabric took %0d requests to the moving group, more than the hold buffer and the stages before it", parked));
    end
    if (fab_req_valid !== 1'b1 || fab_req_ready !== 1'b0) begin
      report_error("fabric not held off with the hold buffer full");
    end

    // Release the flush so that the held requests replay
    held_flush_group = -1;
    wait_script_sent();
    traffic_on = 1'b1;
    wait_core(1000);
  endtask

  // The one run that waits for a whole walk
  task automatic test_retire_core_reset();
    logic [31:0] data;
    pool_random(1024);
    gap_percent = 40;
    traffic_on = 1'b1;
    set_rates(8'h41);
    retire(3'd3);

    // Stop traffic after the first groups to keep the run short
    wait_moved(16, 20000);
    traffic_on = 1'b0;
    wait_walk(80000.0);
    traffic_on = 1'b1;

    // A retired stack is refused
    write_reg(REG_RETIRE, 32'h8000_0003);
    expect_reg(REG_WALK_STATUS, 32'h3, 32'h2, "retire of a retired stack refused");
    expect_reg(REG_RETIRED, 32'hFF, 32'h08, "retired mask after a second retire of stack 3");
    write_reg(REG_RETIRE, 32'h0000_0002);
    expect_reg(REG_WALK_STATUS, 32'h3, 32'h2, "retire write without start");
    expect_reg(REG_RETIRE, 32'h7, 32'h3, "retiring stack after a write without start");

    // Core reset alone, after which the retired stack gets no request
    wait_core(300);
    pulse_core_reset(20);
    wait_core(1500);
    expect_reg(REG_RETIRED, 32'hFF, 32'h08, "retired mask after a core reset");
    expect_reg(REG_WALK_STATUS, 32'h1, 32'h0, "walk status after a core reset");

    // Register reset alone, with rates and the retired mask kept
    @(posedge clk_reg);
    #(1.5 * core_period);
    rst_reg_n = 1'b0;
    $display("%t: rst_reg_n asserted", $realtime);
    repeat (10) @(posedge clk_reg);
    #(1.5 * core_period);
    rst_reg_n = 1'b1;
    u_registers.access_now(1'b0, REG_RETIRED, '0, data);
    if (data[7:0] !== 8'h08) begin
      report_error($sformatf("RETIRED reads %02h in the first access after the register reset, expected 08", data[7:0]));
    end
    repeat (30) @(posedge clk_reg);
    expect_reg(REG_RATE_SEL, 32'hFF, 32'h41, "rate select after the register reset");
    expect_reg(REG_RATE_STATUS, 32'hFFFF, 32'h0041, "rate status after the register reset");
    expect_reg(REG_RETIRE, 32'h7, 32'h3, "retiring stack after the register reset");
    expect_reg(REG_WALK_MOVED, 32'h1FFF, 32'(walk_expected), "groups moved after the register reset");
    expect_reg(REG_WALK_STATUS, 32'h5, 32'h4, "walk status after the register reset");
    if (stk_rate_pins !== 8'h41) begin
      report_error($sformatf("stk_rate pins are %02h after the register reset, expected 41", stk_rate_pins));
    end
    wait_core(500);
  endtask

  // Six whole walks leave groups of table entry 8 with step 3 (0x008, 0x048
  // and so on) on stack 2, the seventh of their order, and the walk of stack
  // 2 then moves them to 5, the last. The six walks take about 350 us of
  // simulated time and the seventh 180 us, far over the sign-off runs'
  // budget, so this case is not one of them.
  task automatic test_retire_six();
    logic [2:0] order[6] = '{3'd0, 3'd3, 3'd1, 3'd6, 3'd7, 3'd4};
    group_t watched;
    line_addr_t watched_lines[4];
    watchdog_ns = 2000000.0;
    watched = group_t'(12'h008);
    pool_random(512);
    gap_percent = 40;
    traffic_on = 1'b1;
    wait_core(1000);

    // Retire six stacks without traffic, with stacks that answer at once
    traffic_on = 1'b0;
    wait_core(200);
    for (int s = 0; s < STACKS; s++) begin
      cmd_ready_percent[s] = 100;
      wr_ready_percent[s] = 100;
      rsp_gap_percent[s] = 0;
      latency_min[s] = 1;
      latency_max[s] = 2;
    end
    foreach (order[i]) begin
      retire(order[i]);
      wait_walk(400000.0);
    end
    if (stack_of(watched, reference.retired) != 3'd2) begin
      report_error($sformatf("group %03h maps to stack %0d with retired mask %02h, expected 2",
                             watched, stack_of(watched, reference.retired), reference.retired));
    end

    // Traffic to every group of entry 8 and to others, now on stacks 2 and 5
    controller_defaults();
    for (int i = 0; i < 4; i++) begin
      watched_lines[i] = line_in_group(watched);
    end
    focus_pool.delete();
    for (int word = 0; word < GROUPS / 16; word++) begin
      focus_pool.push_back(line_in_group(group_t'(16 * word + 8)));
    end
    foreach (watched_lines[i]) begin
      focus_pool.push_back(watched_lines[i]);
    end
    focus_percent = 50;
    gap_percent = 50;
    traffic_on = 1'b1;
    wait_core(1000);

    // Hold the flush of group 008 and park requests to it behind the flush
    held_flush_group = int'(watched);
    retire(3'd2);
    wait_until_flush(watched, 20000);
    for (int i = 0; i < 24; i++) begin
      script(i % 3 != 2, watched_lines[i % 4]);
    end
    wait_script_sent();
    wait_core(100);
    $display("%t: flush of group %03h released with %0d requests outstanding", $realtime, watched, reference.outstanding_count());
    held_flush_group = -1;
    wait_until_landed(watched, 20000);
    $display("%t: group %03h landed on stack %0d", $realtime, watched, stack_of(watched, reference.retired | 8'h04));

    // Rest of the walk under traffic, then traffic to stack 5 alone
    wait_walk(600000.0);
    expect_reg(REG_RETIRED, 32'hFF, 32'hDF, "retired mask after the seventh walk");
    for (int i = 0; i < 4; i++) begin
      script(1'b0, watched_lines[i]);
    end
    wait_core(3000);
  endtask

  task automatic test_registers();
    logic [15:0] unused[6] = '{16'h000C, 16'h0020, 16'h0024, 16'h0100, 16'h8000, 16'hFFFC};
    logic [31:0] status;
    logic [31:0] busy_seen;
    pool_random(256);
    gap_percent = 70;
    traffic_on = 1'b1;

    // Reset values and unused addresses
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_RATE_SEL, 32'hFF, 32'h00, "rate select after reset");
    expect_reg(REG_RATE_STATUS, 32'hFFFF, 32'h0000, "rate status after reset");
    expect_reg(REG_RETIRED, 32'hFF, 32'h00, "retired mask after reset");
    expect_reg(REG_WALK_STATUS, 32'h7, 32'h4, "walk status after reset");
    expect_reg(REG_WALK_MOVED, 32'h1FFF, 32'h0, "groups moved after reset");
    expect_reg(REG_RETIRE, 32'h7, 32'h0, "retiring stack before any command");
    foreach (unused[i]) begin
      expect_reg(unused[i], 32'hFFFF_FFFF, 32'h0, "unused address");
    end

    // Writes to read-only and unused addresses change nothing
    foreach (unused[i]) begin
      write_reg(unused[i], 32'hFFFF_FFFF);
    end
    write_reg(REG_ID, 32'h0);
    write_reg(REG_RATE_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_RETIRED, 32'hFFFF_FFFF);
    write_reg(REG_WALK_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_WALK_MOVED, 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    expect_reg(REG_RATE_SEL, 32'hFF, 32'h00, "rate select after writes elsewhere");
    expect_reg(REG_RETIRED, 32'hFF, 32'h00, "retired mask after writes");
    expect_reg(REG_WALK_STATUS, 32'h7, 32'h4, "walk status after writes");
    expect_reg(REG_WALK_MOVED, 32'h1FFF, 32'h0, "groups moved after writes");
    foreach (unused[i]) begin
      expect_reg(unused[i], 32'hFFFF_FFFF, 32'h0, "unused address after a write");
    end
    if (stk_rate_pins !== 8'h00) begin
      report_error("a write to a read-only register changed a port rate");
    end

    // Rate select, with change-in-progress bits only on the ports that change
    for (int s = 0; s < STACKS; s++) begin
      requested_rate[s] = s == 0 || s == 7;
    end
    write_reg(REG_RATE_SEL, 32'h81);
    busy_seen = '0;
    repeat (6) begin
      read_reg(REG_RATE_STATUS, status);
      busy_seen |= status;
    end
    if ((busy_seen[15:8] & 8'h7E) != 0 || (busy_seen[7:0] & 8'h7E) != 0) begin
      report_error($sformatf("RATE_STATUS showed %04h while only ports 0 and 7 changed", busy_seen[15:0]));
    end
    set_rates(8'h81);
    set_rates(8'h00);

    // Retire status while busy, and a write without start
    retire(3'd4);
    write_reg(REG_RETIRE, 32'h0000_0006);
    expect_reg(REG_WALK_STATUS, 32'h3, 32'h1, "retire write without start during a walk");
    expect_reg(REG_RETIRE, 32'h7, 32'h4, "retiring stack after a write without start");
    write_reg(REG_RETIRE, 32'h8000_0006);
    expect_reg(REG_WALK_STATUS, 32'h3, 32'h3, "retire refused while a walk is busy");
    expect_reg(REG_RETIRE, 32'h7, 32'h4, "retiring stack after a refused command");
    expect_reg(REG_RETIRED, 32'hFF, 32'h00, "retired mask after a refused command");
    wait_moved(8, 20000);
    expect_reg(REG_WALK_STATUS, 32'h3, 32'h3, "refusal flag kept during the walk");
    wait_core(200);
  endtask

  // Refusal flag and reason, read together in one access
  task automatic expect_refusal(input logic [1:0] reason, input string what);
    logic [31:0] status;
    read_reg(REG_WALK_STATUS, status);
    if (status[1] !== (reason != 2'd0) || status[4:3] !== reason) begin
      report_error($sformatf("%s: WALK_STATUS[1] reads %b and [4:3] reads %0d, expected %b and %0d",
                             what, status[1], status[4:3], reason != 2'd0, reason));
    end else begin
      $display("%t: %s: refused %b, reason %0d", $realtime, what, status[1], status[4:3]);
    end
  endtask

  // Write a retire command that must be refused, and see nothing else change
  task automatic refuse_retire(input logic [2:0] stack, input logic [1:0] reason, input string what);
    logic [31:0] stack_before;
    read_reg(REG_RETIRE, stack_before);
    write_reg(REG_RETIRE, 32'h8000_0000 | 32'(stack));
    expect_refusal(reason, what);
    expect_reg(REG_RETIRE, 32'h7, stack_before, {what, ", retiring stack"});
    expect_reg(REG_RETIRED, 32'hFF, {24'b0, reference.retired}, {what, ", retired mask"});
  endtask

  // Register reset alone, and the refusal bits in the first access after it
  task automatic pulse_register_reset(input string what);
    logic [31:0] status;
    @(posedge clk_reg);
    #(1.5 * core_period);
    rst_reg_n = 1'b0;
    $display("%t: rst_reg_n asserted", $realtime);
    repeat (10) @(posedge clk_reg);
    #(1.5 * core_period);
    rst_reg_n = 1'b1;
    u_registers.access_now(1'b0, REG_WALK_STATUS, '0, status);
    if (status[1] !== 1'b0 || status[4:3] !== 2'd0) begin
      report_error($sformatf("%s: WALK_STATUS[1] reads %b and [4:3] reads %0d in the first access after the register reset, expected 0 and 0",
                             what, status[1], status[4:3]));
    end
    repeat (30) @(posedge clk_reg);
  endtask

  // Stack controllers that answer at once, to shorten whole walks
  function automatic void quick_stacks();
    for (int s = 0; s < STACKS; s++) begin
      cmd_ready_percent[s] = 100;
      wr_ready_percent[s] = 100;
      rsp_gap_percent[s] = 0;
      latency_min[s] = 1;
      latency_max[s] = 2;
    end
  endfunction

  // Refusal reasons that arise with at most one stack retired
  task automatic test_refusal();
    pool_random(256);
    gap_percent = 60;
    traffic_on = 1'b1;
    wait_core(200);
    expect_refusal(2'd0, "after power-on reset");

    // Busy alone, also for the stack that the walk retires
    retire(3'd4);
    expect_refusal(2'd0, "retire of stack 4 accepted");
    refuse_retire(3'd6, 2'd1, "retire of stack 6 during the walk of stack 4");
    write_reg(REG_RETIRE, 32'h0000_0006);
    expect_refusal(2'd1, "retire write without start after a refusal");
    refuse_retire(3'd4, 2'd1, "retire of stack 4 during its own walk");

    // Core and stack resets keep the refusal
    pulse_core_reset(20);
    expect_refusal(2'd1, "core reset after a refusal");
    pulse_stack_reset(1, 16);
    wait_core(60);
    expect_refusal(2'd1, "reset of stack 1 after a refusal");

    // Register reset clears it, and the next refusal sets it again
    pulse_register_reset("register reset after a refusal");
    expect_refusal(2'd0, "register reset after a refusal");
    expect_reg(REG_WALK_STATUS, 32'h5, 32'h5, "walk busy after the register reset");
    refuse_retire(3'd6, 2'd1, "retire of stack 6 after the register reset");

    // Walk to the end without traffic, which leaves the refusal as it was
    traffic_on = 1'b0;
    quick_stacks();
    wait_walk(80000.0);
    expect_refusal(2'd1, "end of the walk of stack 4");
    controller_defaults();
    traffic_on = 1'b1;

    // Already retired alone
    refuse_retire(3'd4, 2'd2, "retire of retired stack 4");
    write_reg(REG_RETIRE, 32'h0000_0002);
    expect_refusal(2'd2, "retire write without start after a refusal");

    // An accepted command clears the reason
    retire(3'd2);
    expect_refusal(2'd0, "retire of stack 2 accepted after a refusal");

    // Busy and already retired give the lower code
    refuse_retire(3'd4, 2'd1, "retire of retired stack 4 during the walk of stack 2");
    pulse_core_reset(20);
    expect_refusal(2'd1, "core reset after a refusal with two reasons");
    wait_moved(4, 20000);
  endtask

  // Seven whole walks, in the order that moves the fewest groups, so that
  // one stack is left. This takes about 434 us of simulated time, far more
  // than the other runs together, so it is not one of the sign-off runs.
  task automatic test_refusal_last();
    logic [2:0] order[7] = '{3'd0, 3'd2, 3'd4, 3'd6, 3'd1, 3'd5, 3'd3};
    watchdog_ns = 1000000.0;
    pool_random(256);
    gap_percent = 40;
    traffic_on = 1'b1;
    wait_core(1000);
    traffic_on = 1'b0;
    wait_core(200);
    quick_stacks();

    // Retire every stack but 7
    foreach (order[i]) begin
      retire(order[i]);
      if (i == 6) begin
        refuse_retire(3'd7, 2'd1, "retire of stack 7 during the walk of stack 3, with both not retired");
        refuse_retire(3'd0, 2'd1, "retire of retired stack 0 during the walk of stack 3");
      end
      wait_walk(400000.0);
    end

    // Last stack alone, and already retired with one stack left
    refuse_retire(3'd7, 2'd3, "retire of stack 7, the last stack not retired");
    refuse_retire(3'd3, 2'd2, "retire of retired stack 3 with one stack left");
    refuse_retire(3'd7, 2'd3, "second retire of stack 7");

    // Core reset keeps the reason and register reset clears it
    pulse_core_reset(20);
    expect_refusal(2'd3, "core reset after a last-stack refusal");
    pulse_register_reset("register reset after a last-stack refusal");
    expect_refusal(2'd0, "register reset after a last-stack refusal");
    expect_reg(REG_RETIRED, 32'hFF, 32'h7F, "retired mask after the register reset");

    // Every request now goes to stack 7
    controller_defaults();
    traffic_on = 1'b1;
    wait_core(1000);
  endtask

  // Stop the functional clocks low, then hand every tree to clk_scan while
  // it is low, so that no tree sees a short pulse
  task automatic enter_test_mode();
    functional_clocks_on = 1'b0;
    #(6.0 * core_period);
    @(negedge clk_scan);
    #(1.0 * core_period);
    test_mode = 1'b1;
    $display("%t: functional clocks stopped, test_mode high, scan_en low", $realtime);
  endtask

  task automatic leave_test_mode();
    @(negedge clk_scan);
    #(1.0 * core_period);
    test_mode = 1'b0;
    functional_clocks_on = 1'b1;
    $display("%t: test_mode low, functional clocks running", $realtime);
  endtask

  // Traffic in capture, with every tree on clk_scan
  task automatic test_capture();
    line_addr_t lines[8];
    int commands;
    int answered;
    int reads;
    int edges;
    pool_random(256);
    gap_percent = 40;
    for (int i = 0; i < 8; i++) begin
      lines[i] = line_in_group(nth_group_of_stack(0, i));
    end
    set_rates(8'h80);
    enter_test_mode();
    edges = functional_edges;
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in capture");

    // Write and read back lines on stack 0, then mix in every port
    commands = commands_accepted[0];
    answered = reference.completed_ok;
    reads = reference.reads_checked;
    for (int i = 0; i < 8; i++) begin
      script(1'b1, lines[i]);
    end
    for (int i = 0; i < 8; i++) begin
      script(1'b0, lines[i]);
    end
    wait_script_sent(500);
    if (scripted.size() > 0) begin
      report_error($sformatf("fabric took only %0d of the 16 requests to stack 0 in capture", 16 - scripted.size()));
    end
    traffic_on = 1'b1;
    wait_fabric(300);
    drain(2000);
    $display("%t: capture answered %0d requests with %0d reads checked, %0d commands reached stack 0",
             $realtime, reference.completed_ok - answered, reference.reads_checked - reads, commands_accepted[0] - commands);
    if (commands_accepted[0] - commands < 16) begin
      report_error($sformatf("only %0d of the 16 requests to stack 0 reached it in capture", commands_accepted[0] - commands));
    end
    expect_reg(REG_RATE_STATUS, 32'hFFFF, 32'h0080, "rate status in capture");
    if (stk_rate_pins !== 8'h80) begin
      report_error($sformatf("stk_rate pins are %02h in capture, expected 80", stk_rate_pins));
    end
    if (functional_edges != edges) begin
      report_error($sformatf("%0d functional clock edges in capture", functional_edges - edges));
    end

    // Leave with requests in flight, which functional use completes
    traffic_on = 1'b1;
    wait_fabric(100);
    $display("%t: leaving test mode with %0d requests outstanding", $realtime, reference.outstanding_count());
    leave_test_mode();
    wait_core(300);
  endtask

  task automatic test_random_mix();
    bit retire_started;
    logic [2:0] stack;
    int choice;
    gap_percent = test_random.range(0, 50);
    beat_gap_percent = test_random.range(0, 30);
    write_percent = test_random.range(30, 70);
    partial_percent = test_random.range(0, 40);
    fabric_ready_percent = test_random.range(50, 100);
    pool_random(test_random.range(64, 2048));
    for (int s = 0; s < STACKS; s++) begin
      cmd_ready_percent[s] = test_random.range(40, 100);
      wr_ready_percent[s] = test_random.range(40, 100);
      latency_min[s] = test_random.range(1, 10);
      latency_max[s] = latency_min[s] + test_random.range(0, 60);
    end
    traffic_on = 1'b1;
    retire_started = 1'b0;
    for (int step = 0; step < 8; step++) begin
      wait_core(test_random.range(200, 700));
      choice = test_random.below(6);
      case (choice)
        0: set_rates(8'(test_random.next64()));
        1: pulse_stack_reset(test_random.below(STACKS), test_random.range(14, 40));
        2: pulse_core_reset(test_random.range(16, 40));
        3: begin
          stall_loop_on = 1'b1;
          fork
            stall_loop();
          join_none
        end
        4: begin
          if (!retire_started) begin
            stack = 3'(test_random.below(STACKS));
            retire(stack);
            retire_started = 1'b1;
          end
        end
        default: begin
          gap_percent = test_random.range(0, 50);
          write_percent = test_random.range(30, 70);
        end
      endcase
    end
    stall_loop_on = 1'b0;
    if (retire_started) begin
      wait_moved(4, 20000);
    end
    wait_core(300);
  endtask

  // Rate writes that follow each other during one change

  // Let every port pass through any rate until the writes settle
  function automatic void free_rates();
    for (int s = 0; s < STACKS; s++) begin
      rate_free[s] = 1'b1;
    end
  endfunction

  task automatic write_rate_sel(input logic [7:0] mask);
    for (int s = 0; s < STACKS; s++) begin
      requested_rate[s] = mask[s];
    end
    $display("%t: RATE_SEL <= %02h", $realtime, mask);
    write_reg(REG_RATE_SEL, {24'b0, mask});
  endtask

  // Wait for the writes to settle, then the last one must have won
  task automatic expect_last_rate(input logic [7:0] mask, input string what);
    logic [31:0] status;
    int polls;
    repeat (30) @(posedge clk_register);
    polls = 0;
    do begin
      read_reg(REG_RATE_STATUS, status);
      polls++;
      if (status[15:0] !== {8'h00, mask}) begin
        repeat (4) @(posedge clk_register);
      end
    end while (status[15:0] !== {8'h00, mask} && polls < 40);

    // Stay there a while, so that a late change is seen too
    repeat (60) @(posedge clk_register);
    read_reg(REG_RATE_STATUS, status);
    if (status[15:0] !== {8'h00, mask}) begin
      report_error($sformatf("%s: RATE_STATUS reads %04h after the writes settled, expected %04h", what, status[15:0], {8'h00, mask}));
    end
    if (stk_rate_pins !== mask) begin
      report_error($sformatf("%s: stk_rate pins are %02h, expected %02h, the last value written", what, stk_rate_pins, mask));
    end
    expect_reg(REG_RATE_SEL, 32'hFF, {24'b0, mask}, {what, ": rate select read back"});
    for (int s = 0; s < STACKS; s++) begin
      requested_rate[s] = mask[s];
      rate_free[s] = 1'b0;
    end
    $display("%t: %s: ports run at rates %02h, RATE_STATUS %04h", $realtime, what, stk_rate_pins, status[15:0]);
  endtask

  // From settled rates, write the first masks of a list with a gap of
  // clk_reg cycles from the end of one write to the next request, and
  // expect the last
  task automatic reselect(input logic [7:0] start, input logic [7:0] masks[3], input int count, input int gap,
                          input string what);
    set_rates(start);
    free_rates();
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        repeat (gap - 1) @(posedge clk_reg);
      end
      write_rate_sel(masks[i]);
    end
    expect_last_rate(masks[count - 1], what);
    set_rates(8'h00);
  endtask

  task automatic test_rate_reselect();
    line_addr_t line;
    logic [31:0] status;
    int commands;
    int cycles;
    pool_random(256);

    // After a stack reset the same value starts the change again
    set_rates(8'h08);
    pulse_stack_reset(3, 16);
    wait_core(200);
    if (stk_rate_pins[3] !== 1'b0) begin
      report_error("stack 3 did not return to full rate at its reset");
    end
    expect_reg(REG_RATE_STATUS, 32'hFFFF, 32'h0000, "rate status after the reset of stack 3");
    expect_reg(REG_RATE_SEL, 32'hFF, 32'h08, "rate select kept over the reset of stack 3");
    set_rates(8'h08);
    $display("%t: the same RATE_SEL value moved port 3 back to reduced rate after its reset", $realtime);
    set_rates(8'h00);

    // Hold the response to a read on stack 2, so that its change waits
    line = line_in_group(nth_group_of_stack(2, 0));
    response_hold[2] = 1'b1;
    commands = commands_accepted[2];
    script(1'b0, line);
    cycles = 0;
    while (commands_accepted[2] == commands && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (commands_accepted[2] == commands) begin
      report_error($sformatf("stack 2 never took the read of line %011h", line));
    end
    free_rates();
    write_rate_sel(8'h04);
    repeat (100) @(posedge clk_reg);
    read_reg(REG_RATE_STATUS, status);
    $display("%t: RATE_STATUS reads %04h with the read held at stack 2", $realtime, status[15:0]);
    if (status[15:0] !== 16'h0400) begin
      report_error($sformatf("RATE_STATUS reads %04h while stack 2 holds a response, expected 0400", status[15:0]));
    end
    write_rate_sel(8'h00);
    wait_core(100);
    response_hold[2] = 1'b0;
    $display("%t: response of stack 2 released", $realtime);
    expect_last_rate(8'h00, "second write while stack 2 held a response");
    set_rates(8'h00);

    // No traffic, second write one or two cycles after the first ended
    reselect(8'h00, '{8'h01, 8'h00, 8'h00}, 2, 1, "port 0, second write 1 clk_reg cycle after the first");
    reselect(8'h00, '{8'h10, 8'h00, 8'h00}, 2, 2, "port 4, second write 2 clk_reg cycles after the first");
    for (int gap = 1; gap <= 2; gap++) begin
      reselect(8'h00, '{8'hFF, 8'h00, 8'h00}, 2, gap, $sformatf("every port from full rate, second write %0d clk_reg cycles after the first", gap));
      reselect(8'hFF, '{8'h00, 8'hFF, 8'h00}, 2, gap, $sformatf("every port from reduced rate, second write %0d clk_reg cycles after the first", gap));
    end

    // Three writes during one change
    reselect(8'h00, '{8'h20, 8'h00, 8'h00}, 3, 1, "writes 1, 0, 0 to port 5");
    reselect(8'h00, '{8'h40, 8'h00, 8'h40}, 3, 1, "writes 1, 0, 1 to port 6");
    reselect(8'h00, '{8'hFF, 8'h00, 8'h00}, 3, 1, "writes 1, 0, 0 to every port");
    reselect(8'h00, '{8'hFF, 8'h00, 8'hFF}, 3, 1, "writes 1, 0, 1 to every port");

    // Two writes during a core reset that reverse each other
    free_rates();
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b0;
    $display("%t: rst_core_n asserted", $realtime);
    wait_core(20);
    write_rate_sel(8'h02);
    write_rate_sel(8'h00);
    wait_core(20);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    wait_fabric_open("rst_core_n");
    expect_last_rate(8'h00, "two writes during a core reset");
    set_rates(8'h00);

    // Traffic at the final rates
    traffic_on = 1'b1;
    wait_core(1500);
  endtask

  // Rate writes while the core domain is held in reset
  task automatic test_rate_core_reset();
    logic [31:0] data;
    int cycles;
    bit acknowledged;
    pool_random(256);
    @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b0;
    $display("%t: rst_core_n asserted, rst_reg_n high and clk_reg running", $realtime);
    wait_core(20);
    write_rate_sel(8'h01);

    // Hold the second write's request until it is acknowledged, and free the
    // core after 400 cycles if it never is
    for (int s = 0; s < STACKS; s++) begin
      requested_rate[s] = s < 2;
    end
    $display("%t: RATE_SEL <= 03, request held until acknowledged", $realtime);
    acknowledged = 1'b0;
    fork
      begin
        u_registers.access_counted(1'b1, REG_RATE_SEL, 32'h03, 2000, data, cycles);
        acknowledged = 1'b1;
      end
      begin
        for (int i = 0; i < 400 && !acknowledged; i++) begin
          @(posedge clk_reg);
        end
        if (!acknowledged) begin
          $display("%t: RATE_SEL write still waits 400 clk_reg cycles later, releasing rst_core_n", $realtime);
          rst_core_n = 1'b1;
        end
      end
    join
    if (cycles > 16) begin
      report_error($sformatf("RATE_SEL write during rst_core_n acknowledged after %0d clk_reg cycles, expected within 16", cycles));
    end else begin
      $display("%t: RATE_SEL write during rst_core_n acknowledged after %0d clk_reg cycles", $realtime, cycles);
    end

    // Further accesses, then release the core
    if (rst_core_n === 1'b0) begin
      expect_reg(REG_RATE_SEL, 32'hFF, 32'h03, "rate select during rst_core_n");
      expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during rst_core_n");
      read_reg(REG_RATE_STATUS, data);
      $display("%t: RATE_STATUS reads %04h during rst_core_n", $realtime, data[15:0]);
      @(posedge clk_core);
      #(0.3 * core_period);
      rst_core_n = 1'b1;
    end
    wait_fabric_open("rst_core_n");
    expect_last_rate(8'h03, "writes during rst_core_n");

    // Traffic at the final rates
    traffic_on = 1'b1;
    wait_core(1500);
  endtask

  // Every port at reduced rate through a stack reset. Keep to one RATE_SEL
  // write before the reset, so that the write after it must turn each port's
  // request toggle back to 0, as rate_reselect does for port 3 alone.
  task automatic test_rate_stack_reset();
    pool_random(256);
    set_rates(8'hFF);

    // Reset every stack together
    #(0.21 * core_period);
    rst_stk_n = 8'h00;
    $display("%t: every rst_stk_n asserted with every port at reduced rate", $realtime);
    #(16 * 1.25 * core_period);
    rst_stk_n = 8'hFF;
    wait_core(200);
    if (stk_rate_pins !== 8'h00) begin
      report_error($sformatf("stk_rate pins are %02h after every stack reset, expected 00", stk_rate_pins));
    end
    expect_reg(REG_RATE_STATUS, 32'hFFFF, 32'h0000, "rate status after every stack reset");
    expect_reg(REG_RATE_SEL, 32'hFF, 32'hFF, "rate select kept over every stack reset");

    // Write the same value again, then go back to full rate
    set_rates(8'hFF);
    if (stk_rate_pins === 8'hFF) begin
      $display("%t: the same RATE_SEL value moved every port back to reduced rate after its reset", $realtime);
    end
    set_rates(8'h00);

    // Traffic at full rate
    traffic_on = 1'b1;
    wait_core(1000);
  endtask

  // A port's rate must not move in test mode
  task automatic watch_rates_in_test_mode(input logic [7:0] mask);
    watch_test_rates = 1'b1;
    while (watch_test_rates) begin
      @(posedge clk_scan);
      if (stk_rate_pins !== mask) begin
        report_error($sformatf("stk_rate pins changed from %02h to %02h in test mode", mask, stk_rate_pins));
        break;
      end
    end
  endtask

  task automatic wait_answered(input int limit_cycles, input string what, output bit answered);
    int cycles;
    cycles = 0;
    while ((scripted.size() > 0 || !u_fabric.idle() || reference.outstanding_count() > 0) && cycles < limit_cycles) begin
      @(posedge clk_fabric);
      cycles++;
    end
    if (reference.outstanding_count() > 0) begin
      report_error($sformatf("%s: %0d requests not answered after %0d cycles", what, reference.outstanding_count(), cycles));
    end
    answered = reference.outstanding_count() == 0;
  endtask

  function automatic void script_full(input bit write, input line_addr_t addr);
    scripted_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = test_random.line();
    request.enables = '1;
    scripted.push_back(request);
  endfunction

  // Pulse rst_core_n, or rst_stk_n_N for a port, for four clk_scan cycles
  task automatic pulse_in_test_mode(input int port);
    string name;
    name = port < 0 ? "rst_core_n" : $sformatf("rst_stk_n_%0d", port);
    @(posedge clk_scan);
    #(2.0 * core_period);
    if (port < 0) begin
      rst_core_n = 1'b0;
    end else begin
      rst_stk_n[port] = 1'b0;
    end
    $display("%t: %s low in test mode", $realtime, name);
    repeat (4) @(posedge clk_scan);
    #(2.0 * core_period);
    if (port < 0) begin
      rst_core_n = 1'b1;
    end else begin
      rst_stk_n[port] = 1'b1;
    end
    $display("%t: %s high again", $realtime, name);
  endtask

  // Reset pins that fall in capture
  task automatic test_test_mode_resets();
    line_addr_t line;
    int commands;
    int cycles;
    bit answered;
    set_rates(8'h40);
    enter_test_mode();
    resets_keep_state = 1'b1;
    fork
      watch_rates_in_test_mode(8'h40);
    join_none

    // A write on stack 5 with its beats held over a core reset pulse
    wr_stall[5] = 1'b1;
    commands = commands_accepted[5];
    line = line_in_group(nth_group_of_stack(5, 0));
    script_full(1'b1, line);
    cycles = 0;
    while (commands_accepted[5] == commands && cycles < 200) begin
      @(posedge clk_scan);
      cycles++;
    end
    if (commands_accepted[5] == commands) begin
      report_error("stack 5 never took the write command in test mode");
    end
    wait_fabric(4);
    pulse_in_test_mode(-1);
    wait_fabric(4);
    wr_stall[5] = 1'b0;
    wait_answered(300, "write on stack 5 after a core reset pulse", answered);
    script(1'b0, line);
    wait_answered(300, "read back on stack 5", answered);
    if (answered) begin
      $display("%t: write to line %011h on stack 5 answered and read back", $realtime, line);
    end

    // A read and a write held at stack 6's command port over a pulse of its reset
    cmd_stall[6] = 1'b1;
    script_full(1'b0, line_in_group(nth_group_of_stack(6, 0)));
    script_full(1'b1, line_in_group(nth_group_of_stack(6, 1)));
    wait_script_sent(200);
    wait_fabric(30);
    if (stk_cmd_valid_pins[6] !== 1'b1) begin
      report_error("stack 6 shows no command before its reset pulse");
    end
    pulse_in_test_mode(6);
    wait_fabric(4);
    cmd_stall[6] = 1'b0;
    wait_answered(300, "read and write on stack 6 after its reset pulse", answered);
    if (answered) begin
      $display("%t: read and write on stack 6 answered after its reset pulse", $realtime);
    end

    // A pulse with stack 6 idle at reduced rate
    pulse_in_test_mode(6);
    wait_fabric(20);
    if (stk_rate_pins[6] !== 1'b1) begin
      report_error($sformatf("stk6_rate is %b after a reset pulse in test mode, expected 1, the rate when test_mode rose", stk_rate_pins[6]));
    end
    expect_reg(REG_RATE_STATUS, 32'hFFFF, 32'h0040, "rate status after reset pulses in test mode");
    watch_test_rates = 1'b0;
    resets_keep_state = 1'b0;

    // Traffic in capture, then leave test mode with requests in flight
    pool_random(256);
    traffic_on = 1'b1;
    wait_fabric(300);
    leave_test_mode();
    wait_core(300);
  endtask

  // Set or clear rst_core_n with rst_reg_n, or rst_stk_n_N for a port
  function automatic void set_pulse_pin(input int port, input logic value);
    if (port < 0) begin
      rst_core_n = value;
      rst_reg_n = value;
    end else begin
      rst_stk_n[port] = value;
    end
  endfunction

  // Drop a reset pin at a phase of the current clk_scan cycle and raise it
  // at the same phase five cycles later
  task automatic capture_pulse(input int port, input real phase_ns);
    string name;
    name = port < 0 ? "rst_core_n and rst_reg_n" : $sformatf("rst_stk_n_%0d", port);
    #(phase_ns * core_period);
    set_pulse_pin(port, 1'b0);
    $display("%t: %s low in capture, %0.1f ns into the clk_scan cycle, %0d requests outstanding",
             $realtime, name, phase_ns, reference.outstanding_count());
    repeat (5) @(posedge clk_scan);
    #(phase_ns * core_period);
    set_pulse_pin(port, 1'b1);
  endtask

  // Wait for the clk_scan edge that takes beat 0, 1 or 2 of a write on a
  // port, so that the write's next beat is on the pins in the cycle after
  task automatic wait_write_beat(input int port, input int beat, input int limit_cycles, output bit found);
    bit aligned;
    int next_beat;
    aligned = 1'b0;
    next_beat = 0;
    found = 1'b0;
    for (int cycles = 0; cycles < limit_cycles && !found; cycles++) begin
      @(posedge clk_scan);
      if (stk_wr_valid_pins[port] === 1'b1 && stk_wr_ready_pins[port] === 1'b1) begin
        found = aligned && next_beat == beat;
        next_beat = stk_wr_last_pins[port] === 1'b1 ? 0 : next_beat + 1;
        aligned = aligned || stk_wr_last_pins[port] === 1'b1;
      end
    end
  endtask

  // Count the reads to one port that the fabric takes while its controller
  // takes no command, up to the point where the fabric stops
  task automatic fill_port(input int port, output int taken);
    int base;
    int last;
    int quiet;
    cmd_stall[port] = 1'b1;
    base = u_fabric.accepted;
    for (int i = 0; i < 24; i++) begin
      script_full(1'b0, line_in_group(nth_group_of_stack(port, 40 + i)));
    end
    last = base;
    quiet = 0;
    while (quiet < 30) begin
      @(posedge clk_fabric);
      quiet = u_fabric.accepted == last ? quiet + 1 : 0;
      last = u_fabric.accepted;
    end
    taken = u_fabric.accepted - base;
    if (taken >= 24) begin
      report_error($sformatf("fabric took all 24 reads to port %0d with its controller stalled", port));
    end
    cmd_stall[port] = 1'b0;
    drain(1000);
  endtask

  // Fill every port in turn, so that a credit lost for good shows
  task automatic fill_ports(output int taken[STACKS]);
    for (int port = 0; port < STACKS; port++) begin
      taken[port] = -1;
    end
    for (int port = 0; port < STACKS; port++) begin
      fill_port(port, taken[port]);
      if (reference.outstanding_count() > 0) begin
        report_error($sformatf("ports after port %0d not filled, because requests to it stay open", port));
        break;
      end
    end
    $display("%t: reads taken with each controller stalled in turn: %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]);
  endtask

  // Reset pins pulsed in capture under traffic to every port, with the
  // fabric and every controller ready. The pins must gate what the domain
  // takes and sends, not only what it shows, so every request in flight
  // completes once with its data.
  task automatic test_capture_pulses();
    real core_phases[4] = '{2.5, 4.0, 6.5, 8.0};
    line_addr_t line;
    bit found;
    int taken_before[STACKS];
    int taken_after[STACKS];
    pool_random(1024);

    // Leave two idle cycles on average after each request of two beats
    gap_percent = 67;
    beat_gap_percent = 0;
    fabric_ready_percent = 100;
    for (int s = 0; s < STACKS; s++) begin
      cmd_ready_percent[s] = 100;
      wr_ready_percent[s] = 100;
      drive_in_reset[s] = 1'b1;
    end
    traffic_on = 1'b1;
    wait_core(300);
    enter_test_mode();
    resets_keep_state = 1'b1;
    wait_fabric(100);

    // Fill each port against its stalled controller, to count its credits
    drain(1000);
    fill_ports(taken_before);
    traffic_on = 1'b1;
    wait_fabric(40);

    // Pulse the core and register resets at four phases of the clk_scan cycle
    foreach (core_phases[i]) begin
      @(posedge clk_scan);
      capture_pulse(-1, core_phases[i]);
      wait_fabric(17 + 6 * i);
    end

    // Pulse the reset of stack 1 after each of the first three beats of a write
    for (int beat = 0; beat < 3; beat++) begin
      for (int i = 0; i < 3; i++) begin
        script_full(1'b1, line_in_group(nth_group_of_stack(1, 4 * beat + i)));
      end
      wait_write_beat(1, beat, 400, found);
      if (!found) begin
        report_error($sformatf("no write beat %0d on stack 1 to pulse its reset after", beat));
        continue;
      end
      capture_pulse(1, 2.5);
      wait_fabric(20);
    end

    // Pulse the resets of stacks 0 and 2 with requests aimed at them
    for (int port = 0; port <= 2; port += 2) begin
      for (int i = 0; i < 4; i++) begin
        line = line_in_group(nth_group_of_stack(port, 20 + i));
        script_full(i % 2 == 0, line);
      end
      wait_fabric(6);
      @(posedge clk_scan);
      capture_pulse(port, 4.0 + port);
      wait_fabric(20);
    end

    // Wait for every request that was in flight at a pulse
    drain(3000);
    $display("%t: %0d requests answered and %0d reads checked after the pulses",
             $realtime, reference.completed_ok, reference.reads_checked);

    // Check that every port still holds as many requests as before the pulses
    fill_ports(taken_after);
    for (int port = 0; port < STACKS; port++) begin
      if (taken_after[port] != taken_before[port]) begin
        report_error($sformatf("fabric took %0d reads to port %0d with its controller stalled after the pulses, %0d before",
                               taken_after[port], port, taken_before[port]));
      end
    end

    // Read a register, then let pulses act as resets again
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset pulses in capture");
    resets_keep_state = 1'b0;
    for (int s = 0; s < STACKS; s++) begin
      drive_in_reset[s] = 1'b0;
    end

    // Run traffic in capture again, then go back to functional use
    traffic_on = 1'b1;
    wait_fabric(200);
    leave_test_mode();
    wait_core(300);
  endtask

  // Lone requests into empty command FIFOs, with the command fields checked
  // at every stack edge
  task automatic test_command_hold();
    set_rates(8'hAA);
    command_hold_check = 1'b1;
    $display("%t: command fields checked at every stack edge while cmd_valid is low", $realtime);
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < STACKS; s++) begin
        script(round % 2 == 1, line_in_group(nth_group_of_stack(s, round)));
        wait_script_sent();
        wait_core(60);
      end
    end
    $display("%t: %0d lone requests sent", $realtime, 4 * STACKS);

    // Traffic on every port
    pool_random(512);
    traffic_on = 1'b1;
    wait_core(2000);
  endtask

endmodule
