// Testbench settings and shared objects

`timescale 1ns/1ps

package ssu_tb_pkg;

  import ssu_reference_pkg::*;

  // Random numbers that repeat for a seed in every simulator
  class ssu_random;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = scramble({seed, stream}) | 64'h1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return scramble(state);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next64() % 64'(limit));
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function line_data_t line();
      line_data_t value;
      for (int word = 0; word < 8; word++) begin
        value[64 * word +: 64] = next64();
      end
      return value;
    endfunction
  endclass

  // Request that a test asks the fabric driver to send
  typedef struct {
    bit write;
    line_addr_t addr;
    line_data_t data;
    line_mask_t enables;
  } scripted_request_t;

  ssu_reference reference;
  ssu_line_store far_memory;
  int unsigned seed = 0;
  real core_period = 0.0;

  // Fabric request traffic
  bit traffic_on = 1'b0;
  int gap_percent = 0;
  int beat_gap_percent = 0;
  int write_percent = 0;
  int partial_percent = 0;
  line_addr_t address_pool[$];
  line_addr_t focus_pool[$];
  int focus_percent = 0;
  scripted_request_t scripted[$];
  int fabric_ready_percent = 0;

  // Stack controller behaviour, per port
  int cmd_ready_percent[STACKS] = '{default: 0};
  int wr_ready_percent[STACKS] = '{default: 0};
  int rsp_gap_percent[STACKS] = '{default: 0};
  int latency_min[STACKS] = '{default: 0};
  int latency_max[STACKS] = '{default: 0};
  int ack_delay_max[STACKS] = '{default: 0};
  bit cmd_stall[STACKS] = '{default: 0};
  bit wr_stall[STACKS] = '{default: 0};
  bit flush_hold[STACKS] = '{default: 0};
  bit response_hold[STACKS] = '{default: 0};
  int held_flush_group = -1;

  // Ports whose rate may pass through any value while writes to RATE_SEL
  // settle. The run checks the final rate itself.
  bit rate_free[STACKS] = '{default: 0};

  // Reset pins pulsed in test mode, which leave the block's state as it was
  bit resets_keep_state = 1'b0;

  // Controllers that keep their ready and response outputs through such a
  // pulse of their reset pin, as a controller on a reset of its own would
  bit drive_in_reset[STACKS] = '{default: 0};

  // Command fields must hold at every stack edge while cmd_valid stays low
  bit command_hold_check = 1'b0;

  // Observations that tests wait on
  int requests_sent = 0;
  int flushes_accepted[STACKS] = '{default: 0};
  int flushes_answered[STACKS] = '{default: 0};
  int commands_accepted[STACKS] = '{default: 0};
  bit requested_rate[STACKS] = '{default: 0};

  // Raised between the cases of one run, for every model to start afresh
  event bench_restart;

  function automatic void controller_defaults();
    for (int s = 0; s < STACKS; s++) begin
      cmd_ready_percent[s] = 85;
      wr_ready_percent[s] = 85;
      rsp_gap_percent[s] = 10;
      latency_min[s] = 2;
      latency_max[s] = 24;
      ack_delay_max[s] = 30;
      cmd_stall[s] = 1'b0;
      wr_stall[s] = 1'b0;
      flush_hold[s] = 1'b0;
      response_hold[s] = 1'b0;
      drive_in_reset[s] = 1'b0;
    end
  endfunction

  // Set every option and observation back to its value at time zero
  function automatic void bench_defaults();
    traffic_on = 1'b0;
    scripted.delete();
    held_flush_group = -1;
    resets_keep_state = 1'b0;
    command_hold_check = 1'b0;
    requests_sent = 0;
    for (int s = 0; s < STACKS; s++) begin
      rate_free[s] = 1'b0;
      flushes_accepted[s] = 0;
      flushes_answered[s] = 0;
      commands_accepted[s] = 0;
      requested_rate[s] = 1'b0;
    end
    controller_defaults();
  endfunction

endpackage
