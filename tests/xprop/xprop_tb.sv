// Four-state reset check

`timescale 1ns/1ps

module xprop_tb;

  localparam int STACKS = 8;
  localparam int STACK_SIGNALS = 7;
  localparam int SIGNALS = 7 + STACK_SIGNALS;
  localparam string NAMES [SIGNALS] = '{
    "fab_req_ready", "fab_rsp_valid", "fab_rsp_last", "fab_rsp_err", "fab_rsp_id, data while valid",
    "reg_ack", "reg_rdata while reg_ack",
    "stkN_cmd_valid", "stkN_wr_valid", "stkN_wr_last", "stkN_rsp_ready", "stkN_rate",
    "stkN_cmd_op, addr, tag while valid", "stkN_wr_data, strb while valid"
  };
  localparam logic [15:0] REGISTERS [7] = '{16'h0000, 16'h0004, 16'h0008, 16'h0010, 16'h0014, 16'h0018, 16'h001C};

  // Outputs that may stay unknown, with the reason
  localparam string UNCHECKED [5] = '{
    "fab_rsp_id, fab_rsp_data while fab_rsp_valid is low: not reset, taken only with a beat",
    "stkN_cmd_op, stkN_cmd_addr, stkN_cmd_tag while stkN_cmd_valid is low: not reset, taken only with a command",
    "stkN_wr_data, stkN_wr_strb while stkN_wr_valid is low: not reset, taken only with a beat",
    "reg_rdata while reg_ack is low: valid only while reg_ack is high",
    "scan_out: chain outputs, which carry meaning only while shifting in test mode"
  };

  ssu_check_env #(
    .READY_PERCENT (85),
    .UNKNOWN_IDLE  (1'b1)
  ) env ();

  bit      checking = 1'b0;
  int      samples [SIGNALS];
  int      unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  realtime last_unknown [SIGNALS];
  bit      unknown_port [SIGNALS][STACKS];

  function automatic void check(input int index, input int port, input logic [287:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("ERROR %t: %s%s unknown (%0h)", $realtime, NAMES[index],
                 port < 0 ? "" : $sformatf(" of port %0d", port), value);
      end
      unknown[index]++;
      last_unknown[index] = $realtime;
      if (port >= 0) begin
        unknown_port[index][port] = 1'b1;
      end
    end
  endfunction

  // Sample every control output on the clock that receives it, and each
  // data bus while its valid is high
  always @(posedge env.clk_core) begin
    if (checking) begin
      check(0, -1, 288'(env.fab_req_ready));
      check(1, -1, 288'(env.fab_rsp_valid));
      check(2, -1, 288'(env.fab_rsp_last));
      check(3, -1, 288'(env.fab_rsp_err));
      if (env.fab_rsp_valid === 1'b1) begin
        check(4, -1, 288'({env.fab_rsp_id, env.fab_rsp_data}));
      end
    end
  end

  always @(posedge env.clk_reg) begin
    if (checking) begin
      check(5, -1, 288'(env.reg_ack));
      if (env.reg_ack === 1'b1) begin
        check(6, -1, 288'(env.reg_rdata));
      end
    end
  end

  for (genvar n = 0; n < STACKS; n++) begin : g_port
    always @(posedge env.clk_stk_full[n] or posedge env.clk_stk_red[n]) begin
      if (checking) begin
        check(7, n, 288'(env.stk_cmd_valid[n]));
        check(8, n, 288'(env.stk_wr_valid[n]));
        check(9, n, 288'(env.stk_wr_last[n]));
        check(10, n, 288'(env.stk_rsp_ready[n]));
        check(11, n, 288'(env.stk_rate[n]));
        if (env.stk_cmd_valid[n] === 1'b1) begin
          check(12, n, 288'({env.stk_cmd_op[n], env.stk_cmd_addr[n], env.stk_cmd_tag[n]}));
        end
        if (env.stk_wr_valid[n] === 1'b1) begin
          check(13, n, 288'({env.stk_wr_data[n], env.stk_wr_strb[n]}));
        end
      end
    end
  end

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string port_list(input int index);
    string text;
    text = "";
    for (int n = 0; n < STACKS; n++) begin
      if (unknown_port[index][n]) begin
        text = {text, $sformatf("%0d ", n)};
      end
    end
    return text;
  endfunction

  initial begin
    int skip;
    logic [7:0] skip_stacks;
    logic [31:0] data;
    int total;
    bit start_known;
    $timeformat(-9, 3, " ns", 0);
    skip_stacks = '0;
    if ($value$plusargs("skip_stack_reset=%d", skip)) begin
      skip_stacks[skip] = 1'b1;
      $display("stack reset %0d is never asserted", skip);
    end
    $display("Outputs that may stay unknown:");
    foreach (UNCHECKED[i]) begin
      $display("  %s", UNCHECKED[i]);
    end

    // Hold off the design's own assertions until every reset has acted,
    // because they fire on the unknown state before the first reset
    $assertoff(0, env.dut);

    // Confirm that the state starts unknown
    #2.0;
`ifdef TOP_NETLIST
    if (!$isunknown(env.stk_rate[0])) begin
`elsif NETLIST
    if (!$isunknown(env.dut.u_ingress.ready_q) || !$isunknown(env.stk_rate[0])) begin
`else
    if (!$isunknown(env.dut.u_ingress.ready_q) || !$isunknown(env.dut.u_port0.u_stack.rate_q)) begin
`endif
      start_known = 1'b1;
      $display("ERROR: the design state is known before any reset, so the run does not start from X");
    end

    // Start checking once every reset has been low for 20 core cycles
    fork
      env.power_on(skip_stacks);
      begin
        #25.3;
        checking = 1'b1;
        $asserton(0, env.dut);
        $display("%t: checking control outputs", $realtime);
      end
    join

    // Registers, traffic and two rate changes
    env.gap_percent = 30;
    env.traffic_on = 1'b1;
    foreach (REGISTERS[i]) begin
      env.read_register(REGISTERS[i], data);
      $display("%t: register %04h reads %08h", $realtime, REGISTERS[i], data);
    end
    env.set_rates(8'h5A);
    repeat (300) @(posedge env.clk_core);
    env.set_rates(8'h00);
    repeat (300) @(posedge env.clk_core);
    env.drain(3000);
    checking = 1'b0;

    $display("");
    $display("Signal                              Samples  Unknown  First unknown  Last unknown  Ports");
    for (int i = 0; i < SIGNALS; i++) begin
      $display("%s  %7d  %7d  %13s  %12s  %s", pad(NAMES[i], 34), samples[i], unknown[i],
               unknown[i] == 0 ? "-" : $sformatf("%t", first_unknown[i]),
               unknown[i] == 0 ? "-" : $sformatf("%t", last_unknown[i]), port_list(i));
    end
    $display("");
    total = env.summary() + int'(start_known);
    for (int i = 0; i < SIGNALS; i++) begin
      total += unknown[i];
      if (samples[i] == 0) begin
        total++;
        $display("ERROR: %s was never sampled", NAMES[i]);
      end
    end
    if (total == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d errors or unknown samples", total);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
