// Stack controller model

`timescale 1ns/1ps

module ssu_stack_controller
  import ssu_reference_pkg::*;
  import ssu_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_full,
  input  logic         clk_red,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [41:0]  cmd_addr,
  input  logic [4:0]   cmd_tag,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_strb,
  input  logic         wr_last,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [4:0]   rsp_tag,
  output logic [127:0] rsp_data,
  output logic         rsp_last,
  input  logic         rate,
  output logic         rate_ack
);

  ssu_random random;
  ssu_line_store lines;

  // Outstanding commands by tag
  bit busy[TAGS] = '{default: 0};
  logic [1:0] op[TAGS] = '{default: 0};
  line_addr_t addr[TAGS] = '{default: '0};
  longint order[TAGS] = '{default: 0};
  longint due[TAGS] = '{default: 0};
  int beats[TAGS] = '{default: 0};
  line_data_t data[TAGS] = '{default: '0};
  line_mask_t strobes[TAGS] = '{default: '0};
  bit before_core_reset[TAGS] = '{default: 0};
  int owed[$];

  // Response in progress
  bit responding = 1'b0;
  int response_tag = 0;
  int response_beat = 0;
  int response_length = 0;
  line_data_t response_data = '0;

  bit rate_now = 1'b0;
  bit sampled_on_reduced = 1'b0;
  int busy_count = 0;
  bit ack_next = 1'b0;
  int ack_countdown = 0;
  longint cycle = 0;
  longint command_count = 0;
  int since_release = 0;
  bit released = 1'b0;
  bit core_released = 1'b0;
  bit first_command_pending = 1'b0;
  realtime core_reset_at = 0.0;
  bit presented_at_core_reset = 1'b0;
  bit beat_presented_at_core_reset = 1'b0;

  // Command fields at the edge before, for the hold check
  bit fields_seen = 1'b0;
  logic valid_before = 1'b0;
  logic [48:0] fields_before = '0;

  // Beats presented but not yet taken
  bit cmd_waiting = 1'b0;
  logic [1:0] waiting_op = '0;
  logic [41:0] waiting_addr = '0;
  logic [4:0] waiting_tag = '0;
  bit wr_waiting = 1'b0;
  logic [127:0] waiting_data = '0;
  logic [15:0] waiting_strb = '0;
  logic waiting_last = 1'b0;
  int candidates[$];

  function automatic real period();
    return core_period * (rate_now ? 1.6667 : 1.25);
  endfunction

  function automatic group_t group_of(int tag);
    return op[tag] == OP_FLUSH ? addr[tag][11:0] : set_group(addr[tag]);
  endfunction

  function automatic void drive_idle();
    cmd_ready = 1'b0;
    wr_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_last = 1'b0;
  endfunction

  function automatic void clear_state();
    for (int t = 0; t < TAGS; t++) begin
      busy[t] = 1'b0;
    end
    busy_count = 0;
    owed.delete();
    responding = 1'b0;
    lines.clear();
    rate_now = 1'b0;
    rate_ack = 1'b0;
    ack_next = 1'b0;
    ack_countdown = 0;
  endfunction

  // Start afresh for the next case of a run. Pins that are high count as
  // released, as their rise at time zero makes them in a run of their own.
  always @(bench_restart) begin
    for (int t = 0; t < TAGS; t++) begin
      busy[t] = 1'b0;
      op[t] = '0;
      addr[t] = '0;
      order[t] = 0;
      due[t] = 0;
      beats[t] = 0;
      data[t] = '0;
      strobes[t] = '0;
      before_core_reset[t] = 1'b0;
    end
    owed.delete();
    busy_count = 0;
    responding = 1'b0;
    response_tag = 0;
    response_beat = 0;
    response_length = 0;
    rate_now = 1'b0;
    rate_ack = 1'b0;
    ack_next = 1'b0;
    ack_countdown = 0;
    cycle = 0;
    command_count = 0;
    since_release = 0;
    released = rst_n === 1'b1;
    core_released = rst_core_n === 1'b1;
    first_command_pending = 1'b0;
    core_reset_at = 0.0;
    presented_at_core_reset = 1'b0;
    beat_presented_at_core_reset = 1'b0;
    fields_seen = 1'b0;
    valid_before = 1'b0;
    fields_before = '0;
    cmd_waiting = 1'b0;
    wr_waiting = 1'b0;
    drive_idle();
    random = new(seed, 10 + PORT);
    lines = new();
  end

  initial begin
    drive_idle();
    rsp_tag = '0;
    rsp_data = '0;
    rate_ack = 1'b0;
    rate_now = 1'b0;
    while (reference == null) begin
      #(0.01);
    end
    random = new(seed, 10 + PORT);
    lines = new();
    forever begin
      sampled_on_reduced = rate_now;
      if (sampled_on_reduced) begin
        @(posedge clk_red);
      end else begin
        @(posedge clk_full);
      end
      step();
    end
  end

  // Forget commands and unflushed lines at a stack reset. A pulse in test
  // mode only withdraws what is on the pins.
  always @(negedge rst_n) begin
    if (released) begin
      if (!resets_keep_state) begin
        reference.stack_reset_begin(PORT);
        clear_state();
        requested_rate[PORT] = 1'b0;
      end
      cmd_waiting = 1'b0;
      wr_waiting = 1'b0;
      if (!keeps_driving()) begin
        drive_idle();
      end
      #(core_period * 0.01);
      assert (cmd_valid === 1'b0 && wr_valid === 1'b0 && rsp_ready === 1'b0)
        else report_error($sformatf("stack %0d valid or ready not low at once when its reset was asserted", PORT));
    end
  end

  always @(posedge rst_n) begin
    if (released && !resets_keep_state) begin
      reference.stack_reset_end(PORT);
      first_command_pending = 1'b1;
    end
    released = 1'b1;
    since_release = 0;
  end

  // Mark the commands whose beats are owed at a core reset
  always @(negedge rst_core_n) begin
    if (core_released && !resets_keep_state) begin
      core_reset_at = $realtime;
      presented_at_core_reset = cmd_valid === 1'b1;
      beat_presented_at_core_reset = wr_valid === 1'b1;
      for (int t = 0; t < TAGS; t++) begin
        if (busy[t]) begin
          before_core_reset[t] = 1'b1;
        end
      end
      if (owed.size() > 0) begin
        $display("stack %0d: %0d write commands owe data at the core reset", PORT, owed.size());
      end
    end
  end

  always @(posedge rst_core_n) begin
    core_released = 1'b1;
  end

  function automatic bit keeps_driving();
    return resets_keep_state && drive_in_reset[PORT];
  endfunction

  task automatic step();
    cycle++;
    if (rst_n !== 1'b1) begin
      assert (cmd_valid === 1'b0 && wr_valid === 1'b0 && rsp_ready === 1'b0)
        else report_error($sformatf("stack %0d valid or ready high while its reset is asserted", PORT));
      fields_seen = 1'b0;
      if (keeps_driving()) begin
        drive_next();
      end else begin
        drive_idle();
      end
      return;
    end
    if (!released) begin
      return;
    end
    since_release++;
    check_known();
    if (command_hold_check) begin
      check_command_hold();
    end

    // Interface held while the controller has not caught up with the rate
    if (rate !== rate_ack && (cmd_valid === 1'b1 || wr_valid === 1'b1 || rsp_ready === 1'b1)) begin
      report_error($sformatf("stack %0d drives valid or ready while stk_rate %b differs from rate_ack %b", PORT, rate, rate_ack));
    end
    if (wr_valid === 1'b1 && owed.size() == 0) begin
      report_error($sformatf("stack %0d presents a write beat with no accepted write command owing data", PORT));
    end

    // A presented command or beat stays until it is taken
    if (cmd_waiting && (cmd_valid !== 1'b1 || cmd_op !== waiting_op || cmd_addr !== waiting_addr || cmd_tag !== waiting_tag)) begin
      report_error($sformatf("stack %0d command of tag %0d withdrawn or changed before it was taken", PORT, waiting_tag));
    end
    if (wr_waiting && (wr_valid !== 1'b1 || wr_data !== waiting_data || wr_strb !== waiting_strb || wr_last !== waiting_last)) begin
      report_error($sformatf("stack %0d write beat withdrawn or changed before it was taken", PORT));
    end
    cmd_waiting = cmd_valid === 1'b1 && !cmd_ready;
    waiting_op = cmd_op;
    waiting_addr = cmd_addr;
    waiting_tag = cmd_tag;
    wr_waiting = wr_valid === 1'b1 && !wr_ready;
    waiting_data = wr_data;
    waiting_strb = wr_strb;
    waiting_last = wr_last;

    // Handshakes of this edge
    if (wr_valid === 1'b1 && wr_ready) begin
      take_beat();
    end
    if (cmd_valid === 1'b1 && cmd_ready) begin
      take_command();
    end
    if (rsp_valid && rsp_ready === 1'b1) begin
      response_beat++;
      if (response_beat == response_length) begin
        busy[response_tag] = 1'b0;
        busy_count--;
        responding = 1'b0;
      end
    end
    follow_rate();
    drive_next();
  endtask

  // Drive on the falling edge of the clock just sampled
  task automatic drive_next();
    if (sampled_on_reduced) begin
      @(negedge clk_red);
    end else begin
      @(negedge clk_full);
    end
    if (rst_n !== 1'b1 && !keeps_driving()) begin
      drive_idle();
      return;
    end
    rate_ack = ack_next;
    cmd_ready = cmd_stall[PORT] ? 1'b0 : (since_release <= 4 || random.chance(cmd_ready_percent[PORT]));
    wr_ready = wr_stall[PORT] ? 1'b0 : random.chance(wr_ready_percent[PORT]);
    if (!responding && ack_next == rate_now && !random.chance(rsp_gap_percent[PORT])) begin
      start_response();
    end
    if (responding) begin
      rsp_valid = 1'b1;
      rsp_tag = 5'(response_tag);
      rsp_data = response_data[128 * response_beat +: 128];
      rsp_last = response_beat == response_length - 1;
    end else begin
      rsp_valid = 1'b0;
      rsp_last = random.chance(50);
      rsp_tag = 5'(random.below(TAGS));
    end
  endtask

  function automatic void check_known();
    if (since_release < 8) begin
      return;
    end
    if ($isunknown({cmd_valid, wr_valid, rsp_ready, rate})) begin
      report_error($sformatf("stack %0d control output unknown after reset", PORT));
    end
    if (cmd_valid === 1'b1 && $isunknown({cmd_op, cmd_tag, cmd_addr})) begin
      report_error($sformatf("stack %0d command fields unknown while valid", PORT));
    end
    if (wr_valid === 1'b1 && $isunknown({wr_strb, wr_last})) begin
      report_error($sformatf("stack %0d write strobes or last unknown while valid", PORT));
    end
  endfunction

  // Command fields change only with a new command on the pins
  function automatic void check_command_hold();
    logic [48:0] fields;
    fields = {cmd_op, cmd_addr, cmd_tag};
    if (fields_seen && valid_before !== 1'b1 && cmd_valid !== 1'b1 && fields !== fields_before) begin
      report_error($sformatf("stack %0d command fields changed from op %0d addr %011h tag %0d to op %0d addr %011h tag %0d while stk%0d_cmd_valid stayed low",
                             PORT, fields_before[48:47], fields_before[46:5], fields_before[4:0], cmd_op, cmd_addr, cmd_tag, PORT));
    end
    fields_seen = 1'b1;
    valid_before = cmd_valid;
    fields_before = fields;
  endfunction

  function automatic void take_command();
    int tag;
    bit presented;
    tag = cmd_tag;
    if (busy[tag]) begin
      report_error($sformatf("stack %0d got tag %0d while it is outstanding", PORT, tag));
    end
    if (first_command_pending) begin
      $display("stack %0d: first command %0d cycles after its reset ended", PORT, since_release);
      first_command_pending = 1'b0;
    end
    if (!busy[tag]) begin
      busy_count++;
    end
    busy[tag] = 1'b1;
    op[tag] = cmd_op;
    addr[tag] = cmd_addr;
    order[tag] = command_count++;
    due[tag] = cycle + random.range(latency_min[PORT], latency_max[PORT]);
    beats[tag] = 0;
    strobes[tag] = '0;
    data[tag] = '0;
    before_core_reset[tag] = 1'b0;
    commands_accepted[PORT]++;
    presented = presented_at_core_reset;
    presented_at_core_reset = 1'b0;
    case (cmd_op)
      OP_READ: reference.match_command(PORT, 1'b0, cmd_addr, tag, presented);
      OP_WRITE: begin
        reference.match_command(PORT, 1'b1, cmd_addr, tag, presented);
        owed.push_back(tag);
      end
      OP_FLUSH: begin
        check_flush_drained(tag);
        reference.flush_command(PORT, cmd_addr);
        flushes_accepted[PORT]++;
      end
      default: begin
        report_error($sformatf("stack %0d got command op %0d", PORT, cmd_op));
        busy[tag] = 1'b0;
        busy_count--;
      end
    endcase
  endfunction

  // A flush comes only after every earlier request to its group has been answered
  function automatic void check_flush_drained(int tag);
    for (int t = 0; t < TAGS; t++) begin
      if (t != tag && busy[t] && op[t] != OP_FLUSH && group_of(t) == group_of(tag)) begin
        report_error($sformatf("stack %0d got the flush of group %03h while tag %0d, a %s of line %011h in that group, is outstanding",
                               PORT, group_of(tag), t, op_name(op[t] == OP_WRITE), addr[t]));
        return;
      end
    end
  endfunction

  function automatic void take_beat();
    int tag;
    int beat;
    bit owed_after_reset;
    if (owed.size() == 0) begin
      return;
    end
    tag = owed[0];
    beat = beats[tag];
    if (wr_last !== (beat == 3)) begin
      report_error($sformatf("stack %0d write beat %0d of tag %0d has wr_last %b", PORT, beat, tag, wr_last));
    end
    // The beat on the pins when the core reset came is sent as it was
    owed_after_reset = before_core_reset[tag] && ($realtime - core_reset_at > 4 * period()) && !beat_presented_at_core_reset;
    beat_presented_at_core_reset = 1'b0;
    reference.check_write_beat(PORT, tag, beat, wr_data, wr_strb, owed_after_reset);
    data[tag][128 * beat +: 128] = wr_data;
    strobes[tag][16 * beat +: 16] = wr_strb;
    beats[tag]++;
    if (beats[tag] == 4) begin
      void'(owed.pop_front());
    end
  endfunction

  // Commands to one line, and a flush against its group, keep their order
  function automatic bit blocked(int tag);
    for (int t = 0; t < TAGS; t++) begin
      if (busy[t] && order[t] < order[tag]) begin
        if (op[t] != OP_FLUSH && op[tag] != OP_FLUSH && addr[t] == addr[tag]) begin
          return 1'b1;
        end
        if ((op[t] == OP_FLUSH || op[tag] == OP_FLUSH) && group_of(t) == group_of(tag)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Pick a ready command at random and execute it
  function automatic void start_response();
    int tag;
    if (busy_count == 0 || response_hold[PORT]) begin
      return;
    end
    candidates.delete();
    for (int t = 0; t < TAGS; t++) begin
      if (busy[t] && cycle >= due[t] && !(op[t] == OP_WRITE && beats[t] < 4) && !(op[t] == OP_FLUSH && (flush_hold[PORT] || int'(group_of(t)) == held_flush_group)) && !blocked(t)) begin
        candidates.push_back(t);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    tag = candidates[random.below(candidates.size())];
    case (op[tag])
      OP_READ: begin
        response_data = lines.read(addr[tag], far_memory);
        reference.execute(PORT, tag);
        response_length = 4;
      end
      OP_WRITE: begin
        lines.write(addr[tag], data[tag], strobes[tag], far_memory);
        reference.execute(PORT, tag);
        response_data = random.line();
        response_length = 1;
      end
      default: begin
        void'(lines.write_back(group_of(tag), far_memory));
        reference.execute_flush(PORT, group_of(tag));
        flushes_answered[PORT]++;
        response_data = random.line();
        response_length = 1;
      end
    endcase
    responding = 1'b1;
    response_tag = tag;
    response_beat = 0;
  endfunction

  // Follow stk_rate and acknowledge after a delay
  function automatic void follow_rate();
    int outstanding;
    if ((rate === 1'b0 || rate === 1'b1) && rate != rate_now) begin
      if (rate != requested_rate[PORT] && !rate_free[PORT]) begin
        report_error($sformatf("stack %0d changed rate to %b with no request", PORT, rate));
      end
      outstanding = busy_count;
      if (outstanding > 0) begin
        report_error($sformatf("stack %0d switched rate with %0d commands outstanding", PORT, outstanding));
      end
      rate_now = rate;
      ack_countdown = random.range(1, ack_delay_max[PORT]);
    end
    if (ack_countdown > 0) begin
      ack_countdown--;
      if (ack_countdown == 0) begin
        ack_next = rate_now;
      end
    end
  endfunction

endmodule
