// Request latency bench

`timescale 1ns/1ps

module latency_tb;

  localparam int LIMIT = 8;
  localparam int REQUESTS = 4;
  localparam int PORTS [2] = '{0, 7};

  ssu_check_env env ();

  // FIFO writes of the nearest and the farthest port
  logic [1:0] command_push;
  logic [1:0] data_push;

  assign command_push[0] = env.dut.u_port0.u_cmd_fifo.write_push;
  assign command_push[1] = env.dut.u_port7.u_cmd_fifo.write_push;
  assign data_push[0] = env.dut.u_port0.u_wr_fifo.write_push;
  assign data_push[1] = env.dut.u_port7.u_wr_fifo.write_push;

  realtime command_at [2][$];
  realtime data_at [2][$];

  always @(posedge env.clk_core) begin
    for (int p = 0; p < 2; p++) begin
      if (command_push[p] === 1'b1) begin
        command_at[p].push_back($realtime);
      end
      if (data_push[p] === 1'b1) begin
        data_at[p].push_back($realtime);
      end
    end
  end

  int shift = 0;
  int worst_command [2] = '{0, 0};
  int worst_data [2] = '{0, 0};
  int errors = 0;

  // Edges from the one that takes the first beat (edge 1) to the one that writes the entry
  function automatic int edge_number(input realtime first, input realtime write);
    return int'((write - first) / env.CORE_PERIOD) + 1 + shift;
  endfunction

  // Send one write to a port alone and time its FIFO writes
  task automatic measure(input int index, input int request);
    logic [41:0] addr;
    logic [11:0] id;
    realtime first;
    int command_cycles;
    int data_cycles;
    int waited;
    addr = 42'((request * 104 + 40) * 8 + PORTS[index]);
    if (env.port_of(addr) != PORTS[index]) begin
      errors++;
      $display("ERROR: address %011h does not map to port %0d", addr, PORTS[index]);
    end
    command_at[index].delete();
    data_at[index].delete();
    env.send_request(1'b1, addr, id);
    first = env.first_beat_at[id];
    waited = 0;
    while ((command_at[index].size() < 1 || data_at[index].size() < 2) && waited < 40) begin
      @(posedge env.clk_core);
      waited++;
    end
    if (command_at[index].size() != 1 || data_at[index].size() != 2) begin
      errors++;
      $display("ERROR: u_port%0d wrote its command FIFO %0d times and its write-data FIFO %0d times for one write",
               PORTS[index], command_at[index].size(), data_at[index].size());
      return;
    end
    command_cycles = edge_number(first, command_at[index][0]);
    data_cycles = edge_number(first, data_at[index][1]);
    $display("%0t: u_port%0d write %0d, ID %03h, command FIFO at edge %0d, last write-data entry at edge %0d",
             $realtime, PORTS[index], request, id, command_cycles, data_cycles);
    worst_command[index] = (command_cycles > worst_command[index]) ? command_cycles : worst_command[index];
    worst_data[index] = (data_cycles > worst_data[index]) ? data_cycles : worst_data[index];
    repeat (20) @(posedge env.clk_core);
  endtask

  initial begin
    int total;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("shift_cycles=%d", shift));
    if (shift != 0) begin
      $display("every measurement shifted by %0d cycles", shift);
    end
    env.power_on('0);

    // Let every port grant its credits
    repeat (50) @(posedge env.clk_core);
    for (int index = 0; index < 2; index++) begin
      for (int request = 0; request < REQUESTS; request++) begin
        measure(index, request);
      end
    end
    env.drain(2000);

    $display("");
    $display("Port     Writes  Command FIFO  Last write-data entry  Limit  Result");
    for (int index = 0; index < 2; index++) begin
      $display("u_port%0d  %6d  %12d  %21d  %5d  %6s", PORTS[index], REQUESTS, worst_command[index],
               worst_data[index], LIMIT, (worst_data[index] <= LIMIT && worst_command[index] <= LIMIT) ? "pass" : "FAIL");
      if (worst_data[index] > LIMIT || worst_command[index] > LIMIT) begin
        errors++;
      end
    end
    $display("");
    for (int index = 0; index < 2; index++) begin
      $display("FIGURE latency_cycles_port%0d %0d", PORTS[index], worst_data[index]);
    end
    total = errors + env.summary();
    if (total == 0) begin
      $display("LATENCY PASS");
    end else begin
      $error("LATENCY FAIL: %0d errors", total);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
