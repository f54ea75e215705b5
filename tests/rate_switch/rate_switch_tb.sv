// Rate switch bench

`timescale 1ns/1ps

module rate_switch_tb;

  localparam int STACKS = 8;
  localparam realtime MIN_PHASE = 0.625;
  localparam int CHANGES = 4;
  localparam logic [7:0] RATES [CHANGES] = '{8'hFF, 8'h00, 8'hFF, 8'h00};

  ssu_check_env #(
    .ACK_DELAY     (20),
    .READY_PERCENT (80)
  ) env ();

  // Stack clock at the rate mux output of every port
  wire [STACKS-1:0] mux_clock;

`ifdef NETLIST
  assign mux_clock[0] = env.dut.u_port0.\u_rate_mux.u_stack_clock_mux.clk_out ;
  assign mux_clock[1] = env.dut.u_port1.\u_rate_mux.u_stack_clock_mux.clk_out ;
  assign mux_clock[2] = env.dut.u_port2.\u_rate_mux.u_stack_clock_mux.clk_out ;
  assign mux_clock[3] = env.dut.u_port3.\u_rate_mux.u_stack_clock_mux.clk_out ;
  assign mux_clock[4] = env.dut.u_port4.\u_rate_mux.u_stack_clock_mux.clk_out ;
  assign mux_clock[5] = env.dut.u_port5.\u_rate_mux.u_stack_clock_mux.clk_out ;
  assign mux_clock[6] = env.dut.u_port6.\u_rate_mux.u_stack_clock_mux.clk_out ;
  assign mux_clock[7] = env.dut.u_port7.\u_rate_mux.u_stack_clock_mux.clk_out ;
`else
  assign mux_clock[0] = env.dut.u_port0.u_rate_mux.clk_out;
  assign mux_clock[1] = env.dut.u_port1.u_rate_mux.clk_out;
  assign mux_clock[2] = env.dut.u_port2.u_rate_mux.clk_out;
  assign mux_clock[3] = env.dut.u_port3.u_rate_mux.clk_out;
  assign mux_clock[4] = env.dut.u_port4.u_rate_mux.clk_out;
  assign mux_clock[5] = env.dut.u_port5.u_rate_mux.clk_out;
  assign mux_clock[6] = env.dut.u_port6.u_rate_mux.clk_out;
  assign mux_clock[7] = env.dut.u_port7.u_rate_mux.clk_out;
`endif

  // Phase widths of every mux output
  bit      watching = 1'b0;
  bit      started [STACKS];
  realtime last_edge [STACKS];
  realtime shortest_high [STACKS];
  realtime shortest_low [STACKS];
  int      short_phases [STACKS];
  int      unknown_edges [STACKS];
  int      phases [STACKS];
  int      reduced_phases [STACKS];

  for (genvar n = 0; n < STACKS; n++) begin : g_watch
    always @(mux_clock[n]) begin
      if (watching) begin
        measure(n, mux_clock[n]);
      end
    end
  end

  // A rise ends a low phase and a fall ends a high phase. The phase in
  // progress when watching starts is not timed.
  function automatic void measure(input int port, input logic level);
    realtime width;
    width = $realtime - last_edge[port];
    last_edge[port] = $realtime;
    if (level !== 1'b0 && level !== 1'b1) begin
      unknown_edges[port]++;
      started[port] = 1'b0;
      $display("ERROR %0t: u_port%0d stack clock unknown", $realtime, port);
      return;
    end
    if (!started[port]) begin
      started[port] = 1'b1;
      return;
    end
    phases[port]++;
    if (width > 0.8 && width < 0.9) begin
      reduced_phases[port]++;
    end
    if (level) begin
      shortest_low[port] = (width < shortest_low[port]) ? width : shortest_low[port];
    end else begin
      shortest_high[port] = (width < shortest_high[port]) ? width : shortest_high[port];
    end
    if (width < MIN_PHASE - 0.0005) begin
      short_phases[port]++;
      $display("ERROR %0t: u_port%0d stack clock %s phase of %0.3f ns", $realtime, port,
               level ? "low" : "high", width);
    end
  endfunction

  initial begin
    int total;
    int sent_before;
    $timeformat(-9, 3, " ns", 0);
`ifdef NETLIST
    $display("partition netlist in the RTL top");
`else
    $display("partition RTL in the RTL top");
`endif
    env.power_on('0);

    // Watch from the first edge after reset
    for (int n = 0; n < STACKS; n++) begin
      shortest_high[n] = 1000.0;
      shortest_low[n] = 1000.0;
    end
    watching = 1'b1;

    // Switch every port twice in each direction under traffic
    env.gap_percent = 10;
    env.traffic_on = 1'b1;
    repeat (300) @(posedge env.clk_core);
    foreach (RATES[i]) begin
      sent_before = env.sent;
      env.set_rates(RATES[i]);
      $display("%0t: %0d requests taken at the fabric during the change", $realtime, env.sent - sent_before);
      repeat (300) @(posedge env.clk_core);
    end
    env.drain(5000);
    watching = 1'b0;

    $display("");
    $display("Port  Rate changes  Phases  Reduced phases  Shortest high  Shortest low  Short phases  Unknown edges");
    for (int n = 0; n < STACKS; n++) begin
      $display("%4d  %12d  %6d  %14d  %10.3f ns  %9.3f ns  %12d  %13d", n, env.model_switches[n], phases[n],
               reduced_phases[n], shortest_high[n], shortest_low[n], short_phases[n], unknown_edges[n]);
    end
    $display("");
    total = env.summary();
    for (int n = 0; n < STACKS; n++) begin
      total += short_phases[n] + unknown_edges[n];
      if (reduced_phases[n] == 0) begin
        total++;
        $display("ERROR: the stack clock of port %0d never ran at the reduced rate", n);
      end
      if (env.model_switches[n] != CHANGES) begin
        total++;
        $display("ERROR: port %0d changed rate %0d times, expected %0d", n, env.model_switches[n], CHANGES);
      end
    end
    if (total == 0) begin
      $display("RATE SWITCH PASS");
    end else begin
      $error("RATE SWITCH FAIL: %0d errors", total);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("RATE SWITCH FAIL: watchdog");
    $finish;
  end

endmodule
