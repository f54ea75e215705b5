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

  // Reset domains besides the stacks, and the reset windows. A reset has
  // acted once it has been low for the shortest reset of the interface.
  localparam int CORE = -2;
  localparam int REGISTER = -1;
  localparam realtime ACTED = 16.0;
  localparam realtime HOLD = 40.0;
  localparam realtime RELEASED = 30.0;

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

  // Reset under examination
  int         reset_domain = CORE;
  string      reset_start = "";
  bit         in_reset = 1'b0;
  bit         reset_acted = 1'b0;
  bit         released = 1'b0;
  bit         opening = 1'b0;
  bit         rates_held = 1'b0;
  logic [7:0] held_rates = '0;

  // Results of the reset checks, one row for each reset, start, window,
  // output and expected value. Stack rows gather all eight ports.
  string      rows [$];
  int         row_samples [string];
  int         row_wrong [string];
  realtime    row_first [string];
  bit         row_stack [string];
  logic [7:0] row_ports [string];
  logic [7:0] row_wrong_ports [string];

  function automatic string domain_name(input int domain, input bit generic);
    if (domain == CORE) begin
      return "rst_core_n";
    end else if (domain == REGISTER) begin
      return "rst_reg_n";
    end
    return generic ? "rst_stk_n_N" : $sformatf("rst_stk_n_%0d", domain);
  endfunction

  function automatic string row_name(input string output_name, input string expected);
    return {pad(domain_name(reset_domain, 1'b1), 13), pad(reset_start, 9),
            pad(released ? "released" : "asserted", 10), pad(output_name, 26), pad(expected, 10)};
  endfunction

  function automatic void sample(input string output_name, input int port, input string expected,
                                 input logic [31:0] value, input bit wrong);
    string row;
    row = row_name(output_name, expected);
    if (!row_samples.exists(row)) begin
      rows.push_back(row);
      row_samples[row] = 0;
      row_wrong[row] = 0;
      row_stack[row] = (port >= 0);
      row_ports[row] = '0;
      row_wrong_ports[row] = '0;
    end
    if (opening) begin
      return;
    end
    row_samples[row]++;
    if (port >= 0) begin
      row_ports[row][port] = 1'b1;
    end
    if (wrong) begin
      if (row_wrong[row] == 0) begin
        row_first[row] = $realtime;
      end
      if (port < 0 ? row_wrong[row] == 0 : !row_wrong_ports[row][port]) begin
        $display("ERROR %t: %s %s from %s start: %s%s is %h, expected %s", $realtime,
                 domain_name(reset_domain, 1'b0), released ? "released" : "asserted", reset_start,
                 output_name, port < 0 ? "" : $sformatf(" of port %0d", port), value, expected);
      end
      row_wrong[row]++;
      if (port >= 0) begin
        row_wrong_ports[row][port] = 1'b1;
      end
    end
  endfunction

  function automatic void expect_low(input string output_name, input int port, input logic value);
    sample(output_name, port, "0", 32'(value), value !== 1'b0);
  endfunction

  function automatic void expect_known(input string output_name, input int port, input logic value);
    sample(output_name, port, "known", 32'(value), $isunknown(value));
  endfunction

  // Fabric outputs in a core reset
  function automatic void examine_fabric();
    if (reset_domain == CORE && in_reset) begin
      expect_low("fab_req_ready", -1, env.fab_req_ready);
      expect_low("fab_rsp_valid", -1, env.fab_rsp_valid);
      if (reset_acted || opening) begin
        expect_known("fab_rsp_last", -1, env.fab_rsp_last);
        expect_known("fab_rsp_err", -1, env.fab_rsp_err);
      end
    end
  endfunction

  // Register port in a register reset
  function automatic void examine_register_port();
    if (reset_domain == REGISTER && in_reset && (reset_acted || opening)) begin
      expect_low("reg_ack", -1, env.reg_ack);
    end
  endfunction

  // Stack outputs in their own reset and after it, and the rate of every
  // port whose stack is not reset
  function automatic void examine_stack(input int n);
    if (reset_domain == n && in_reset) begin
      expect_low("stkN_cmd_valid", n, env.stk_cmd_valid[n]);
      expect_low("stkN_wr_valid", n, env.stk_wr_valid[n]);
      expect_low("stkN_rsp_ready", n, env.stk_rsp_ready[n]);
      if (reset_acted || opening) begin
        expect_low("stkN_wr_last", n, env.stk_wr_last[n]);
        expect_low("stkN_rate", n, env.stk_rate[n]);
      end
    end
    if (reset_domain == n && released) begin
      expect_low("stkN_cmd_valid", n, env.stk_cmd_valid[n]);
      expect_low("stkN_wr_valid", n, env.stk_wr_valid[n]);
      expect_low("stkN_wr_last", n, env.stk_wr_last[n]);
      expect_low("stkN_rate", n, env.stk_rate[n]);
      expect_known("stkN_rsp_ready", n, env.stk_rsp_ready[n]);
    end
    if (rates_held && reset_domain != n && (in_reset || released)) begin
      sample("stkN_rate, other ports", n, "held", 32'(env.stk_rate[n]), env.stk_rate[n] !== held_rates[n]);
    end
  endfunction

  always @(posedge env.clk_core) begin
    examine_fabric();
  end

  always @(posedge env.clk_reg) begin
    examine_register_port();
  end

  for (genvar n = 0; n < STACKS; n++) begin : g_examine
    always @(posedge env.clk_stk_full[n] or posedge env.clk_stk_red[n]) begin
      examine_stack(n);
    end
  end

  // Create the rows of a window, so that a row with no sample fails
  function automatic void open_window();
    opening = 1'b1;
    examine_fabric();
    examine_register_port();
    for (int n = 0; n < STACKS; n++) begin
      examine_stack(n);
    end
    opening = 1'b0;
  endfunction

  task automatic drive_reset(input int domain, input logic level);
    if (domain == CORE) begin
      env.rst_core_n = level;
    end else if (domain == REGISTER) begin
      env.rst_reg_n = level;
    end else begin
      env.rst_stk_n[domain] = level;
    end
  endtask

  // Whether any output of a domain is unknown. A netlist can settle some
  // of them before the reset (reg_ack with reg_req low), so all are taken.
  function automatic bit domain_unknown(input int domain);
    if (domain == CORE) begin
      return $isunknown({env.fab_req_ready, env.fab_rsp_valid, env.fab_rsp_id, env.fab_rsp_data,
                         env.fab_rsp_last, env.fab_rsp_err});
    end else if (domain == REGISTER) begin
      return $isunknown({env.reg_ack, env.reg_rdata});
    end
    return $isunknown({env.stk_cmd_valid[domain], env.stk_cmd_op[domain], env.stk_cmd_addr[domain],
                       env.stk_cmd_tag[domain], env.stk_wr_valid[domain], env.stk_wr_data[domain],
                       env.stk_wr_strb[domain], env.stk_wr_last[domain], env.stk_rsp_ready[domain],
                       env.stk_rate[domain]});
  endfunction

  int known_starts = 0;

  // Assert one reset alone and wait until it has acted
  task automatic assert_reset(input int domain);
    if (reset_start == "unknown" && !domain_unknown(domain)) begin
      known_starts++;
      $display("ERROR %t: every output of %s's domain is known before it, so it does not start from X",
               $realtime, domain_name(domain, 1'b0));
    end
    reset_domain = domain;
    released = 1'b0;
    in_reset = 1'b1;
    open_window();
    drive_reset(domain, 1'b0);
    $display("%t: %s asserted alone, %s start", $realtime, domain_name(domain, 1'b0), reset_start);
    #(ACTED);
    reset_acted = 1'b1;
  endtask

  task automatic release_reset(input bit watch);
    drive_reset(reset_domain, 1'b1);
    in_reset = 1'b0;
    reset_acted = 1'b0;
    $display("%t: %s released", $realtime, domain_name(reset_domain, 1'b0));
    if (watch) begin
      released = 1'b1;
      open_window();
    end
  endtask

  // Cycles from a register request to its acknowledge
  int ack_wait = 0;
  int ack_cycles = 0;

  always @(posedge env.clk_reg) begin
    if (env.reg_req !== 1'b1) begin
      ack_wait = 0;
    end else if (ack_wait >= 0) begin
      ack_wait++;
      if (env.reg_ack === 1'b1) begin
        ack_cycles = ack_wait;
        ack_wait = -1;
      end
    end
  end

  // Read a register and compare the fields under the mask
  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected);
    logic [31:0] data;
    env.read_register(address, data);
    sample("reg_ack cycles", -1, "< 16", 32'(ack_cycles), ack_cycles >= 16);
    sample($sformatf("%s & %h", name, mask), -1, $sformatf("%h", expected & mask), data,
           $isunknown(data) || (data & mask) !== (expected & mask));
  endtask

  // Read one port's bits of a rate register
  task automatic expect_rate_bits(input string name, input int port, input logic [15:0] address,
                                  input logic [31:0] mask, input logic [31:0] expected, input string text);
    logic [31:0] data;
    env.read_register(address, data);
    sample("reg_ack cycles", -1, "< 16", 32'(ack_cycles), ack_cycles >= 16);
    sample(name, port, text, data, $isunknown(data) || (data & mask) !== (expected & mask));
  endtask

  // Take either revision's ID, because older tops run the same bench
  task automatic expect_id();
    logic [31:0] data;
    env.read_register(16'h0000, data);
    sample("reg_ack cycles", -1, "< 16", 32'(ack_cycles), ack_cycles >= 16);
    sample("ID", -1, "4d53000x", data, data !== 32'h4D53_0002 && data !== 32'h4D53_0001);
  endtask

  // Send reads and writes to one port, ending with a write, and take every
  // response
  task automatic stack_traffic(input int n);
    logic [11:0] id;
    for (int k = 0; k < 4; k++) begin
      env.queue_request(k != 1, 42'(64 + 8 * k + n), id);
    end
    env.drain(2000);
  endtask

  // Each domain's reset alone from the unknown start. Only the window while
  // the reset is held is sampled, because once released a domain takes
  // inputs from domains that are still unknown. A clock gate whose enable
  // is unknown gives its flops a rise from 0 to X, which the simulator takes
  // as an edge and which resets them, so a gate that stays shut in reset is
  // seen here on some ports only. The resets after traffic see it on all.
  task automatic resets_from_unknown(input logic [7:0] skip_stacks);
    reset_start = "unknown";
    env.rst_core_n = 1'b1;
    env.rst_reg_n = 1'b1;
    env.rst_stk_n = '1;
    $display("%t: every reset pin high, design state unknown", $realtime);
    #10.0;
    for (int n = 0; n < STACKS; n++) begin
      if (!skip_stacks[n]) begin
        assert_reset(n);
        #(HOLD - ACTED);
        release_reset(1'b0);
        #20.3;
      end
    end
    assert_reset(REGISTER);
    #(HOLD - ACTED);
    release_reset(1'b0);
    #20.3;
    assert_reset(CORE);
    #(HOLD - ACTED);
    release_reset(1'b0);
    #20.3;
  endtask

  // Each domain's reset alone after traffic, with ports at both rates
  task automatic resets_after_traffic(input logic [7:0] skip_stacks);
    logic [7:0] rates;
    reset_start = "running";
    rates = 8'h5A;
    env.set_rates(rates);
    held_rates = rates;
    rates_held = 1'b1;

    // Register domain
    assert_reset(REGISTER);
    #(HOLD - ACTED);
    release_reset(1'b1);
    expect_id();
    expect_register("RATE_SEL", 16'h0004, 32'h0000_00FF, 32'(rates));
    expect_register("RATE_STATUS", 16'h0008, 32'h0000_FFFF, 32'(rates));
    expect_register("RETIRE", 16'h0010, 32'h0000_0007, 32'h0);
    expect_register("RETIRED", 16'h0014, 32'h0000_00FF, 32'h0);
    expect_register("WALK_STATUS", 16'h0018, 32'h0FFF_001F, 32'h0000_0004);
    expect_register("WALK_MOVED", 16'h001C, 32'h0000_1FFF, 32'h0);
    released = 1'b0;

    // Each stack after its own traffic. A port returns to full rate and
    // RATE_SEL keeps its bit.
    for (int n = 0; n < STACKS; n++) begin
      if (!skip_stacks[n]) begin
        stack_traffic(n);
        $display("%t: stk%0d_wr_last is %b before its reset", $realtime, n, env.stk_wr_last[n]);
        if (env.stk_wr_last[n] !== 1'b1) begin
          $display("NOTE: stk%0d_wr_last is not 1, so its reset is not seen to clear it", n);
        end
        assert_reset(n);
        #(HOLD - ACTED);
        release_reset(1'b1);
        #(RELEASED);
        held_rates[n] = 1'b0;

        // Wait for RATE_STATUS, which follows within 20 register cycles
        #120.0;
        expect_rate_bits("RATE_STATUS[N, N+8]", n, 16'h0008, 32'h0000_0101 << n, 32'h0, "0");
        expect_rate_bits("RATE_SEL[N]", n, 16'h0004, 32'h0000_0001 << n, 32'(rates), "kept");
        released = 1'b0;
      end
    end

    // Core domain, with register reads while it is held
    env.set_rates(rates);
    held_rates = rates;
    assert_reset(CORE);
    expect_id();
    expect_register("RATE_SEL", 16'h0004, 32'h0000_00FF, 32'(rates));
    expect_register("RATE_STATUS", 16'h0008, 32'h0000_00FF, 32'(rates));
    expect_register("RETIRE", 16'h0010, 32'h0000_0007, 32'h0);
    expect_register("RETIRED", 16'h0014, 32'h0000_00FF, 32'h0);
    expect_register("WALK_STATUS", 16'h0018, 32'h0FFF_001F, 32'h0);
    expect_register("WALK_MOVED", 16'h001C, 32'h0000_1FFF, 32'h0);
    release_reset(1'b1);
    wait_open();

    // Give the open fabric 20 register cycles to reach WALK_STATUS[2],
    // which reaches the register domain through a synchronizer
    #100.0;
    expect_register("WALK_STATUS", 16'h0018, 32'h0FFF_001F, 32'h0000_0004);
    released = 1'b0;
    rates_held = 1'b0;
  endtask

  task automatic wait_open();
    int cycles;
    cycles = 0;
    while (env.fab_req_ready !== 1'b1 && cycles < 2000) begin
      @(posedge env.clk_core);
      cycles++;
    end
    if (env.fab_req_ready !== 1'b1) begin
      env.fail("fab_req_ready never rose after the core reset");
    end else begin
      $display("%t: fabric open %0d cycles after the core reset", $realtime, cycles);
    end
  endtask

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

  function automatic string ports_of(input logic [7:0] ports);
    string text;
    text = "";
    for (int n = 0; n < STACKS; n++) begin
      if (ports[n]) begin
        text = {text, $sformatf("%0d ", n)};
      end
    end
    return text;
  endfunction

  // Print the reset rows and count their misses
  function automatic int reset_summary();
    int total;
    total = 0;
    $display("");
    $display("Reset        Start    Window    Output                    Expected  Samples  Wrong  First wrong  Ports wrong");
    foreach (rows[i]) begin
      $display("%s%7d  %5d  %11s  %s", rows[i], row_samples[rows[i]], row_wrong[rows[i]],
               row_wrong[rows[i]] == 0 ? "-" : $sformatf("%t", row_first[rows[i]]),
               ports_of(row_wrong_ports[rows[i]]));
      total += row_wrong[rows[i]];
    end
    foreach (rows[i]) begin
      if (row_samples[rows[i]] == 0) begin
        total++;
        $display("ERROR: never sampled: %s", rows[i]);
      end else if (row_stack[rows[i]] && row_ports[rows[i]] != 8'hFF) begin
        total++;
        $display("ERROR: ports %0snever sampled: %s", ports_of(~row_ports[rows[i]]), rows[i]);
      end
    end
    return total;
  endfunction

  initial begin
    int skip;
    logic [7:0] skip_stacks;
    logic [31:0] data;
    int total;
    bit start_known;
    bit from_unknown;
    $timeformat(-9, 3, " ns", 0);
    skip_stacks = '0;
    if ($value$plusargs("skip_stack_reset=%d", skip)) begin
      skip_stacks[skip] = 1'b1;
      $display("stack reset %0d is never asserted", skip);
    end
    from_unknown = $test$plusargs("resets_alone");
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

    if (from_unknown) begin
      // The assertions stay off, because the other domains stay unknown
      resets_from_unknown(skip_stacks);
    end else begin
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

      // Every reset alone, then traffic again to show that the block works
      resets_after_traffic(skip_stacks);
      env.traffic_on = 1'b1;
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
    end
    total = reset_summary();

    $display("");
    total += env.summary() + int'(start_known) + known_starts;
    if (!from_unknown) begin
      for (int i = 0; i < SIGNALS; i++) begin
        total += unknown[i];
        if (samples[i] == 0) begin
          total++;
          $display("ERROR: %s was never sampled", NAMES[i]);
        end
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
