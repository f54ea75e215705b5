// Port partition testbench

`timescale 1ns/1ps

module ssu_port_tb;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam int IDS = 4096;
  localparam int TAGS = 32;
  localparam int NEVER = 32'h7fff_ffff;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_stk_full = 1'b0;
  logic clk_stk_red = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_stk_n = 1'b0;
  logic test_mode = 1'b0;

  // Functional clocks stop low when this falls
  bit functional_clocks_on = 1'b1;

  // Core side
  logic         core_req_valid = 1'b0;
  logic [1:0]   core_req_op = '0;
  logic [41:0]  core_req_addr = '0;
  logic [11:0]  core_req_id = '0;
  logic [11:0]  core_req_group = '0;
  logic [255:0] core_req_data = '0;
  logic [31:0]  core_req_be = '0;
  logic         core_req_last = 1'b0;
  logic         core_req_credit;
  logic         core_rsp_valid;
  logic         core_rsp_ready = 1'b0;
  logic [11:0]  core_rsp_id;
  logic [255:0] core_rsp_data;
  logic         core_rsp_last;
  logic         core_rsp_err;
  logic [11:0]  drain_group = '0;
  logic         drain_busy;
  logic         flush_done;
  logic         flush_abort;
  logic         rate_set = 1'b0;
  logic         rate_target = 1'b0;
  logic         rate_current;
  logic         rate_busy;

  // Stack side
  logic         stk_cmd_valid;
  logic         stk_cmd_ready = 1'b0;
  logic [1:0]   stk_cmd_op;
  logic [41:0]  stk_cmd_addr;
  logic [4:0]   stk_cmd_tag;
  logic         stk_wr_valid;
  logic         stk_wr_ready = 1'b0;
  logic [127:0] stk_wr_data;
  logic [15:0]  stk_wr_strb;
  logic         stk_wr_last;
  logic         stk_rsp_valid = 1'b0;
  logic         stk_rsp_ready;
  logic [4:0]   stk_rsp_tag = '0;
  logic [127:0] stk_rsp_data = '0;
  logic         stk_rsp_last = 1'b0;
  logic         stk_rate;
  logic         stk_rate_ack = 1'b0;

  logic [1:0] scan_out;

  function automatic real clock_scale();
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction

  initial forever #(0.5 * clock_scale()) if (functional_clocks_on || clk_core) clk_core = ~clk_core;
  initial forever #(0.625 * clock_scale()) if (functional_clocks_on || clk_stk_full) clk_stk_full = ~clk_stk_full;
  initial forever #(0.83335 * clock_scale()) if (functional_clocks_on || clk_stk_red) clk_stk_red = ~clk_stk_red;
  initial forever #(5.0 * clock_scale()) clk_scan = ~clk_scan;

  // In test mode the top feeds clk_scan to the core tree, and the bench's
  // core side and controller run on it too
  wire core_clock = test_mode ? clk_scan : clk_core;
  wire stack_clock = test_mode ? clk_scan : clk_stk_full;

  ssu_port dut (
    .clk_core        (core_clock),
    .clk_stk_full    (clk_stk_full),
    .clk_stk_red     (clk_stk_red),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_core_n),
    .rst_stk_n       (rst_stk_n),
    .core_req_valid  (core_req_valid),
    .core_req_op     (core_req_op),
    .core_req_addr   (core_req_addr),
    .core_req_id     (core_req_id),
    .core_req_group  (core_req_group),
    .core_req_data   (core_req_data),
    .core_req_be     (core_req_be),
    .core_req_last   (core_req_last),
    .core_req_credit (core_req_credit),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_ready  (core_rsp_ready),
    .core_rsp_id     (core_rsp_id),
    .core_rsp_data   (core_rsp_data),
    .core_rsp_last   (core_rsp_last),
    .core_rsp_err    (core_rsp_err),
    .drain_group     (drain_group),
    .drain_busy      (drain_busy),
    .flush_done      (flush_done),
    .flush_abort     (flush_abort),
    .rate_set        (rate_set),
    .rate_target     (rate_target),
    .rate_current    (rate_current),
    .rate_busy       (rate_busy),
    .stk_cmd_valid   (stk_cmd_valid),
    .stk_cmd_ready   (stk_cmd_ready),
    .stk_cmd_op      (stk_cmd_op),
    .stk_cmd_addr    (stk_cmd_addr),
    .stk_cmd_tag     (stk_cmd_tag),
    .stk_wr_valid    (stk_wr_valid),
    .stk_wr_ready    (stk_wr_ready),
    .stk_wr_data     (stk_wr_data),
    .stk_wr_strb     (stk_wr_strb),
    .stk_wr_last     (stk_wr_last),
    .stk_rsp_valid   (stk_rsp_valid),
    .stk_rsp_ready   (stk_rsp_ready),
    .stk_rsp_tag     (stk_rsp_tag),
    .stk_rsp_data    (stk_rsp_data),
    .stk_rsp_last    (stk_rsp_last),
    .stk_rate        (stk_rate),
    .stk_rate_ack    (stk_rate_ack),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  string test_name;
  int unsigned error_count = 0;
  int unsigned seed = 1;
  real period = 1.0;

  function automatic void miss(string text);
    error_count++;
    $error("%t: %s", $realtime, text);
  endfunction

  function automatic logic [11:0] group_of(logic [41:0] addr);
    return addr[11:0] ^ addr[23:12] ^ addr[35:24] ^ {6'b0, addr[41:36]};
  endfunction

  function automatic logic [41:0] line_in_group(logic [11:0] group, logic [29:0] upper);
    logic [41:0] addr;
    addr = {upper, 12'h000};
    addr[11:0] = group ^ group_of(addr);
    return addr;
  endfunction

  // Data that the controller returns for a line
  function automatic logic [127:0] stack_beat(logic [41:0] addr, int beat);
    logic [31:0] word;
    word = addr[31:0] ^ (32'(beat + 1) * 32'h9e37_79b9);
    return {word, ~word, word ^ 32'h5a5a_5a5a, addr[41:10]};
  endfunction

  // Requests by ID. A first beat sent in cycle first_cycle is in the input
  // register one cycle later. end_cycle is the first cycle in which the
  // response or flush result is visible.
  logic [1:0]  req_op    [IDS];
  logic [41:0] req_addr  [IDS];
  logic [11:0] req_group [IDS];
  int          first_cycle [IDS];
  int          end_cycle [IDS];
  bit          sent      [IDS];
  bit          answered  [IDS];
  bit          dropped   [IDS];
  int          next_id = 0;
  int          flush_queue[$];

  int cycle = 0;
  int credits = 0;
  int high_checks = 0;
  int low_checks = 0;
  int errors_seen = 0;
  int aborts_seen = 0;
  int dones_seen = 0;
  int reads_checked = 0;
  logic [11:0] query_of [int];
  bit stack_reset_at [int];

  // Response beats in progress
  bit          read_second = 1'b0;
  int          read_id = 0;
  bit          rsp_ready_hold = 1'b0;
  bit          rsp_ready_always = 1'b0;

  // Sample what the bench drove at each core edge
  always @(posedge core_clock) begin
    query_of[cycle] = drain_group;
    if (core_req_valid && !core_req_last) begin
      first_cycle[core_req_id] = cycle;
      if (!rst_stk_n) begin
        dropped[core_req_id] = 1'b1;
      end
    end
    cycle++;
    stack_reset_at[cycle] = !rst_stk_n;
  end

  // Every request outstanding when the stack side is reset ends in an error
  // response or a flush abort
  always @(negedge rst_stk_n) begin
    if (cycle > 0 && !test_mode) begin
      for (int id = 0; id < next_id; id++) begin
        if (sent[id] && end_cycle[id] == NEVER) begin
          dropped[id] = 1'b1;
        end
      end
    end
  end

  // Check drain_busy against every request in the port. The answer seen in
  // cycle now is to the query driven in cycle now - 2, which meets the port's
  // state of cycle now - 1. High is required for a request whose first beat
  // came with the query or before and whose result had not shown by then.
  // Low is required only one cycle clear of either end.
  function automatic void check_drain(int now);
    logic [11:0] group;
    bit present;
    bit possible;
    if (now < 2 || !query_of.exists(now - 2)) begin
      return;
    end
    group = query_of[now - 2];
    present = 1'b0;
    possible = 1'b0;
    for (int id = 0; id < next_id; id++) begin
      if (sent[id] && req_group[id] == group) begin
        if (first_cycle[id] <= now - 2 && end_cycle[id] >= now) begin
          present = 1'b1;
        end
        if (first_cycle[id] <= now - 1 && end_cycle[id] >= now - 1) begin
          possible = 1'b1;
        end
      end
    end
    if ($isunknown(drain_busy)) begin
      miss("drain_busy unknown");
    end else if (present) begin
      high_checks++;
      if (!drain_busy) begin
        miss($sformatf("drain_busy low for group %03h queried in cycle %0d with a request to it in the port", group, now - 2));
      end
    end else if (!possible) begin
      low_checks++;
      if (drain_busy) begin
        miss($sformatf("drain_busy high for group %03h queried in cycle %0d with no request to it in the port", group, now - 2));
      end
    end
  endfunction

  function automatic void take_response_beat();
    int id;
    id = core_rsp_id;
    if (read_second) begin
      if (id != read_id || !core_rsp_last || core_rsp_err) begin
        miss($sformatf("second beat of the read of ID %03h came as ID %03h, last %b, err %b", read_id, id, core_rsp_last, core_rsp_err));
      end else if (core_rsp_data !== {stack_beat(req_addr[id], 3), stack_beat(req_addr[id], 2)}) begin
        miss($sformatf("read of ID %03h returned wrong data in its second beat", id));
      end else begin
        reads_checked++;
      end
      read_second = 1'b0;
      return;
    end
    if (!sent[id] || answered[id] || req_op[id] == OP_FLUSH) begin
      miss($sformatf("response for ID %03h, which is not outstanding", id));
      return;
    end
    answered[id] = 1'b1;
    if (dropped[id]) begin
      if (!core_rsp_err || !core_rsp_last || core_rsp_data !== '0) begin
        miss($sformatf("request ID %03h dropped by the stack reset got err %b, last %b", id, core_rsp_err, core_rsp_last));
      end
      errors_seen++;
    end else if (core_rsp_err) begin
      miss($sformatf("request ID %03h got an error response with no stack reset", id));
    end else if (req_op[id] == OP_WRITE) begin
      if (!core_rsp_last || core_rsp_data !== '0) begin
        miss($sformatf("write response of ID %03h has last %b or nonzero data", id, core_rsp_last));
      end
    end else if (core_rsp_last) begin
      miss($sformatf("read response of ID %03h is one beat", id));
    end else begin
      if (core_rsp_data !== {stack_beat(req_addr[id], 1), stack_beat(req_addr[id], 0)}) begin
        miss($sformatf("read of ID %03h returned wrong data in its first beat", id));
      end
      read_second = 1'b1;
      read_id = id;
    end
  endfunction

  function automatic void take_flush_result(bit aborted, int now);
    int id;
    if (flush_queue.size() == 0) begin
      miss($sformatf("flush_%s with no flush outstanding", aborted ? "abort" : "done"));
      return;
    end
    id = flush_queue.pop_front();
    answered[id] = 1'b1;
    end_cycle[id] = now;
    if (aborted) begin
      aborts_seen++;
      if (!dropped[id]) begin
        miss($sformatf("flush ID %03h of group %03h aborted with no stack reset", id, req_group[id]));
      end

      // The core side sees a stack reset through a two-flop synchronizer
      // and the pulse is registered, so an abort can leave up to four core
      // edges after the reset falls. Flag a pulse only with the reset low
      // at all five edges.
      if (stack_reset_at[now] && stack_reset_at[now - 1] && stack_reset_at[now - 2]
          && stack_reset_at[now - 3] && stack_reset_at[now - 4]) begin
        miss($sformatf("flush_abort for group %03h while the stack side is in reset", req_group[id]));
      end
    end else begin
      dones_seen++;
      if (dropped[id]) begin
        miss($sformatf("flush_done for group %03h, which was lost to a stack reset", req_group[id]));
      end
    end
  endfunction

  // Watch the core side on the falling edge, after the rising edge's updates
  always @(negedge core_clock) begin
    if (rst_core_n && cycle > 4) begin
      check_drain(cycle);

      if (core_req_credit) begin
        credits++;
      end
      if ($isunknown({core_rsp_valid, flush_done, flush_abort, core_req_credit})) begin
        miss("core-side valid, credit or flush result unknown");
      end

      // Mark each response when it first shows
      if (core_rsp_valid && !read_second && core_rsp_id < next_id && end_cycle[core_rsp_id] == NEVER) begin
        end_cycle[core_rsp_id] = cycle;
      end
      if (flush_done) begin
        take_flush_result(1'b0, cycle);
      end
      if (flush_abort) begin
        take_flush_result(1'b1, cycle);
      end

      // Take response beats
      core_rsp_ready = !rsp_ready_hold && (rsp_ready_always || $urandom_range(99) < 70);
      if (core_rsp_valid && core_rsp_ready) begin
        take_response_beat();
      end
    end else if (test_mode) begin
      // Count what the pins show behind a low rst_core_n in test mode, where
      // the top's credit counters and walker keep running
      if (core_rsp_valid !== 1'b0) begin
        miss("core_rsp_valid high during rst_core_n");
      end
      if (core_req_credit) begin
        credits++;
      end
      if (flush_done) begin
        take_flush_result(1'b0, cycle);
      end
      if (flush_abort) begin
        take_flush_result(1'b1, cycle);
      end
    end
  end

  // Stack controller. It executes commands in order, answers after a few
  // cycles and drops everything at a stack reset.
  typedef struct {
    logic [1:0]  op;
    logic [41:0] addr;
    logic [4:0]  tag;
    int          beats;
    int          due;
  } command_t;

  command_t commands[$];
  bit tag_busy [TAGS];
  bit cmd_hold = 1'b0;
  bit rsp_hold = 1'b0;
  bit flush_hold = 1'b0;
  bit responding = 1'b0;
  bit response_taken = 1'b0;
  int response_index = 0;
  int response_beat = 0;
  int response_length = 0;
  int stack_cycle = 0;
  int commands_taken = 0;
  int writes_owing = 0;
  int beats_taken = 0;
  int beat_number = 0;

  function automatic void controller_clear();
    commands.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
    end
    responding = 1'b0;
    response_taken = 1'b0;
    stk_cmd_ready = 1'b0;
    stk_wr_ready = 1'b0;
    stk_rsp_valid = 1'b0;
    stk_rsp_last = 1'b0;
  endfunction

  always @(negedge rst_stk_n) begin
    if (!test_mode) begin
      controller_clear();
    end
  end

  function automatic int owing_write();
    for (int i = 0; i < commands.size(); i++) begin
      if (commands[i].op == OP_WRITE && commands[i].beats < 4) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int next_response();
    for (int i = 0; i < commands.size(); i++) begin
      if (stack_cycle >= commands[i].due && !(commands[i].op == OP_WRITE && commands[i].beats < 4) &&
          !(commands[i].op == OP_FLUSH && flush_hold)) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(negedge stack_clock) begin
    stack_cycle++;
    stk_rate_ack = stk_rate;
    if (!rst_stk_n && (stk_cmd_valid !== 1'b0 || stk_wr_valid !== 1'b0 || stk_rsp_ready !== 1'b0)) begin
      miss("stack-side valid or ready high during rst_stk_n");
    end

    // A pulse in test mode leaves the controller as it was, with its ready
    // high and its response on the pins
    if (!rst_stk_n && !test_mode) begin
      controller_clear();
    end else begin
      command_t command;
      int index;

      // Finish the response beat taken at the last edge
      if (responding && response_taken) begin
        response_beat++;
        if (response_beat == response_length) begin
          tag_busy[commands[response_index].tag] = 1'b0;
          commands.delete(response_index);
          responding = 1'b0;
        end
      end

      // Take a command
      stk_cmd_ready = !cmd_hold;
      if (stk_cmd_valid === 1'b1 && stk_cmd_ready) begin
        if (tag_busy[stk_cmd_tag]) begin
          miss($sformatf("stack got tag %0d while it is outstanding", stk_cmd_tag));
        end
        tag_busy[stk_cmd_tag] = 1'b1;
        command.op = stk_cmd_op;
        command.addr = stk_cmd_addr;
        command.tag = stk_cmd_tag;
        command.beats = 0;
        command.due = stack_cycle + 3;
        commands.push_back(command);
        commands_taken++;
      end

      // Take a write beat
      stk_wr_ready = 1'b1;
      if (stk_wr_valid === 1'b1) begin
        index = owing_write();
        if (index < 0) begin
          miss("write beat with no write command owing data");
        end else begin
          if (stk_wr_last !== (commands[index].beats == 3)) begin
            miss($sformatf("write beat %0d of tag %0d has wr_last %b", commands[index].beats, commands[index].tag, stk_wr_last));
          end
          beat_number = commands[index].beats;
          beats_taken++;
          commands[index].beats++;
        end
      end

      // Present the next response beat
      if (!responding && !rsp_hold) begin
        index = next_response();
        if (index >= 0) begin
          responding = 1'b1;
          response_index = index;
          response_beat = 0;
          response_length = commands[index].op == OP_READ ? 4 : 1;
        end
      end
      if (responding) begin
        stk_rsp_valid = 1'b1;
        stk_rsp_tag = commands[response_index].tag;
        stk_rsp_data = stack_beat(commands[response_index].addr, response_beat);
        stk_rsp_last = response_beat == response_length - 1;
      end else begin
        stk_rsp_valid = 1'b0;
        stk_rsp_last = 1'b0;
      end
      response_taken = stk_rsp_valid && stk_rsp_ready === 1'b1;
    end
  end

  // Core-side driver, as dispatch would send
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clock);
  endtask

  task automatic send(logic [1:0] op, logic [11:0] group, output int id);
    int waited;
    waited = 0;
    while (credits == 0) begin
      @(negedge core_clock);
      waited++;
      if (waited > 2000) begin
        miss("no credit for 2000 cycles");
        id = -1;
        return;
      end
    end
    credits--;
    id = next_id++;
    req_op[id] = op;
    req_group[id] = group;
    req_addr[id] = op == OP_FLUSH ? 42'(group) : line_in_group(group, 30'($urandom));
    first_cycle[id] = NEVER;
    end_cycle[id] = NEVER;
    answered[id] = 1'b0;
    dropped[id] = 1'b0;
    sent[id] = 1'b1;
    if (op == OP_FLUSH) begin
      flush_queue.push_back(id);
    end
    core_req_valid = 1'b1;
    core_req_op = op;
    core_req_addr = req_addr[id];
    core_req_id = 12'(id);
    core_req_group = group;
    core_req_data = {8{$urandom}};
    core_req_be = '1;
    core_req_last = 1'b0;
    @(negedge core_clock);
    core_req_data = {8{$urandom}};
    core_req_last = 1'b1;
    @(negedge core_clock);
    core_req_valid = 1'b0;
    core_req_last = 1'b0;
  endtask

  task automatic send_many(int count, logic [11:0] group, int write_percent);
    int id;
    repeat (count) begin
      send($urandom_range(99) < write_percent ? OP_WRITE : OP_READ, group, id);
    end
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < next_id; id++) begin
      if (sent[id] && !answered[id]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string outstanding_list();
    string text;
    text = "";
    for (int id = 0; id < next_id; id++) begin
      if (sent[id] && !answered[id]) begin
        text = {text, $sformatf(" %03h (op %0d, group %03h, first beat in cycle %0d)", id, req_op[id], req_group[id], first_cycle[id])};
      end
    end
    return text;
  endfunction

  task automatic wait_all(int limit, string what);
    int waited;
    waited = 0;
    while ((outstanding() > 0 || read_second) && waited < limit) begin
      @(negedge core_clock);
      waited++;
    end
    if (outstanding() > 0) begin
      miss($sformatf("%0d requests still outstanding %0d cycles after %s:%s", outstanding(), limit, what, outstanding_list()));
    end
    if (read_second) begin
      miss($sformatf("second beat of the read of ID %03h still missing %0d cycles after %s", read_id, limit, what));
    end
  endtask

  // Change a reset between edges, away from both clocks' edges
  task automatic set_stack_reset(logic value);
    @(negedge core_clock);
    #(0.1 * period);
    rst_stk_n = value;
    $display("%t: rst_stk_n %s", $realtime, value ? "released" : "asserted");
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_stk_n = 1'b0;
    wait_cycles(24);
    #(0.1 * period);
    rst_stk_n = 1'b1;
    rst_core_n = 1'b1;
    wait_cycles(100);
    if (credits != 4) begin
      miss($sformatf("%0d credits after reset, expected 4", credits));
    end
    $display("%t: out of reset with %0d credits", $realtime, credits);
  endtask

  // Drain queries while requests sit in each stage of the port
  task automatic test_drain();
    int id;
    logic [11:0] group;
    logic [11:0] other;
    group = 12'h2a5;
    other = 12'h13c;

    // Hold the query on the group through single requests
    drain_group = group;
    for (int i = 0; i < 8; i++) begin
      send(i % 2 ? OP_WRITE : OP_READ, group, id);
      wait_cycles(20 + i);
    end
    wait_all(400, "single requests");
    $display("%t: single requests done, %0d high and %0d low checks", $realtime, high_checks, low_checks);

    // Switch the query every cycle between two groups and an idle one
    fork
      begin
        repeat (600) begin
          @(negedge core_clock);
          case ($urandom_range(2))
            0: drain_group = group;
            1: drain_group = other;
            default: drain_group = 12'h7ff;
          endcase
        end
      end
      begin
        for (int i = 0; i < 24; i++) begin
          send($urandom_range(1) ? OP_WRITE : OP_READ, i % 3 ? group : other, id);
          wait_cycles($urandom_range(6));
        end
      end
    join
    wait_all(400, "mixed requests");
    $display("%t: mixed requests done, %0d high and %0d low checks", $realtime, high_checks, low_checks);

    // Fill the FIFOs and the input buffer while the controller refuses commands
    cmd_hold = 1'b1;
    fork
      begin
        repeat (500) begin
          @(negedge core_clock);
          drain_group = $urandom_range(1) ? group : other;
        end
      end
      begin
        for (int i = 0; i < 11; i++) begin
          send(i % 2 ? OP_WRITE : OP_READ, i < 4 ? other : group, id);
        end
        $display("%t: 11 requests sent against a stalled controller, %0d credits left", $realtime, credits);
        wait_cycles(100);
        cmd_hold = 1'b0;
      end
    join
    wait_all(400, "the stall");
    $display("%t: stalled requests done, %0d high and %0d low checks", $realtime, high_checks, low_checks);

    // Keep requests at the controller and a flush behind them
    rsp_hold = 1'b1;
    drain_group = group;
    send_many(3, group, 50);
    wait_cycles(40);
    rsp_hold = 1'b0;
    wait_all(200, "held responses");
    send(OP_FLUSH, group, id);
    wait_all(200, "the flush");
    if (dones_seen != 1) begin
      miss($sformatf("%0d flush_done pulses for one flush", dones_seen));
    end
  endtask

  // Requests lost to a stack reset complete with error responses
  task automatic test_stack_reset();
    int id;
    logic [11:0] group;
    group = 12'h4c3;
    drain_group = group;

    // Normal traffic first
    send_many(6, group, 50);
    wait_all(300, "traffic before the reset");

    // Hold the controller's responses and fill every stage
    rsp_hold = 1'b1;
    send_many(10, group, 50);
    wait_cycles(20);
    cmd_hold = 1'b1;
    send_many(4, group, 50);
    send_many(2, 12'h0f0, 50);
    wait_cycles(30);
    rsp_ready_hold = 1'b1;
    $display("%t: %0d requests outstanding, resetting the stack side", $realtime, outstanding());
    set_stack_reset(1'b0);
    cmd_hold = 1'b0;
    rsp_hold = 1'b0;

    // Send more while the stack side is in reset
    wait_cycles(6);
    send_many(2, group, 50);
    wait_cycles(20);
    set_stack_reset(1'b1);

    // Serve new requests while the error responses still wait
    wait_cycles(20);
    send_many(4, 12'h0f0, 50);
    wait_cycles(30);
    rsp_ready_hold = 1'b0;
    wait_all(400, "the stack reset");
    $display("%t: %0d error responses", $realtime, errors_seen);
    if (errors_seen != 18) begin
      miss($sformatf("%0d error responses, expected 18", errors_seen));
    end

    // A second reset with the responses taken at once
    rsp_hold = 1'b1;
    send_many(6, group, 50);
    wait_cycles(40);
    set_stack_reset(1'b0);
    rsp_hold = 1'b0;
    wait_cycles(24);
    set_stack_reset(1'b1);
    wait_all(300, "the second stack reset");

    // Traffic after the resets
    wait_cycles(20);
    send_many(8, group, 50);
    wait_all(300, "traffic after the resets");
    $display("%t: %0d error responses in all", $realtime, errors_seen);
  endtask

  // Release at the same phase of both clocks, so that each step of the
  // sweep moves the second reset by a quarter of a core cycle
  task automatic align_clocks();
    real step;
    step = 5.0 * period;
    #(step * $ceil(($realtime + 0.01) / step) - $realtime + 0.1 * period);
  endtask

  // Flushes outstanding at a stack reset end with flush_abort after it
  task automatic test_flush_abort();
    int id;
    logic [11:0] group;
    group = 12'h351;
    drain_group = group;

    // Flush held at the controller when the stack side is reset
    flush_hold = 1'b1;
    send(OP_FLUSH, group, id);
    wait_cycles(30);
    set_stack_reset(1'b0);
    flush_hold = 1'b0;
    wait_cycles(24);
    set_stack_reset(1'b1);
    wait_all(100, "a flush outstanding at the reset");

    // Flush sent while the stack side is in reset
    set_stack_reset(1'b0);
    wait_cycles(6);
    send(OP_FLUSH, group, id);
    wait_cycles(24);
    set_stack_reset(1'b1);
    wait_all(100, "a flush sent during the reset");
    $display("%t: %0d aborts, %0d done", $realtime, aborts_seen, dones_seen);

    // Reset again at a range of times just after the release
    for (int step = 0; step < 40; step++) begin
      set_stack_reset(1'b0);
      wait_cycles(6);
      send(OP_FLUSH, group, id);
      wait_cycles(24);
      align_clocks();
      rst_stk_n = 1'b1;
      #((2.0 + 0.25 * step) * period);
      rst_stk_n = 1'b0;
      $display("%t: rst_stk_n released for %0.2f ns", $realtime, 2.0 + 0.25 * step);
      wait_cycles(24);
      set_stack_reset(1'b1);
      wait_all(100, $sformatf("a second reset %0.2f ns after the release", 2.0 + 0.25 * step));
    end
    $display("%t: %0d aborts, %0d done", $realtime, aborts_seen, dones_seen);
    if (aborts_seen != 42) begin
      miss($sformatf("%0d flush_abort pulses, expected 42", aborts_seen));
    end

    // A flush after the resets is answered
    wait_cycles(20);
    send(OP_FLUSH, group, id);
    wait_all(200, "a flush after the resets");
    if (dones_seen != 1) begin
      miss($sformatf("%0d flush_done pulses, expected 1", dones_seen));
    end
  endtask

  // No handshake output of the core side may be high at the first or second
  // core edge after rst_core_n rises
  function automatic void check_core_quiet(int edge_number);
    if (core_req_credit !== 1'b0 || core_rsp_valid !== 1'b0 || flush_done !== 1'b0 || flush_abort !== 1'b0 || rate_busy !== 1'b0) begin
      miss($sformatf("core side acts at core edge %0d after rst_core_n rose: credit %b, rsp_valid %b, flush_done %b, flush_abort %b, rate_busy %b",
                     edge_number, core_req_credit, core_rsp_valid, flush_done, flush_abort, rate_busy));
    end
  endfunction

  // Reset the core side and release it 0.3 cycles after a core edge, with a
  // rate_set pulse seen at core edge rate_edge after the release
  task automatic release_core_reset(int rate_edge);
    @(negedge core_clock);
    rst_core_n = 1'b0;
    credits = 0;
    wait_cycles(24);
    @(posedge core_clock);
    #(0.3 * period);
    rst_core_n = 1'b1;
    $display("%t: rst_core_n released, rate_set at core edge %0d after it", $realtime, rate_edge);

    // Drive the pulse from the falling edge before its rising edge
    rate_target = 1'b1;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(negedge core_clock);
      rate_set = edge_number == rate_edge;
      if (edge_number <= 2) begin
        check_core_quiet(edge_number);
      end
    end
    @(negedge core_clock);
    rate_set = 1'b0;
  endtask

  // Wait for the port to reach a rate with no change in progress
  task automatic wait_rate(logic rate, string what);
    int waited;
    waited = 0;
    while ((rate_current !== rate || rate_busy !== 1'b0 || stk_rate !== rate) && waited < 400) begin
      @(negedge core_clock);
      waited++;
    end
    if (waited == 400) begin
      miss($sformatf("rate_current %b, rate_busy %b, stk_rate %b 400 cycles after %s", rate_current, rate_busy, stk_rate, what));
    end
  endtask

  // Each domain's synchronizer releases on the second edge after its pin
  // rises, and every other flop resets synchronously behind it. A domain
  // therefore shows no handshake before its second edge, ignores its inputs
  // at its first two edges and takes them from the third.
  task automatic test_reset_release();
    int id;
    logic [11:0] group;
    group = 12'h0b7;
    drain_group = group;

    // Rate requests at the first two edges are lost with the reset
    for (int rate_edge = 1; rate_edge <= 2; rate_edge++) begin
      release_core_reset(rate_edge);
      for (int cycles = 0; cycles < 150; cycles++) begin
        @(negedge core_clock);
        if (rate_busy !== 1'b0 || rate_current !== 1'b0 || stk_rate !== 1'b0) begin
          miss($sformatf("rate_set at core edge %0d after rst_core_n rose was taken: rate_busy %b, rate_current %b, stk_rate %b",
                         rate_edge, rate_busy, rate_current, stk_rate));
          wait_rate(1'b1, "a rate_set taken early");
          rate_target = 1'b0;
          rate_set = 1'b1;
          @(negedge core_clock);
          rate_set = 1'b0;
          wait_rate(1'b0, "the return to full rate");
          break;
        end
      end
      if (credits != 4) begin
        miss($sformatf("%0d credits after the core reset, expected 4", credits));
      end
    end

    // One at the third edge is taken
    release_core_reset(3);
    wait_rate(1'b1, "a rate_set at core edge 3 after rst_core_n rose");
    $display("%t: reduced rate from a rate_set at core edge 3", $realtime);
    rate_target = 1'b0;
    rate_set = 1'b1;
    @(negedge core_clock);
    rate_set = 1'b0;
    wait_rate(1'b0, "the return to full rate");
    if (credits != 4) begin
      miss($sformatf("%0d credits after the core reset, expected 4", credits));
    end

    // Release the stack side 0.3 cycles after an edge of its clock and watch
    // its outputs before its first and second edges
    set_stack_reset(1'b0);
    wait_cycles(24);
    @(posedge clk_stk_full);
    #(0.3 * 1.25 * period);
    rst_stk_n = 1'b1;
    $display("%t: rst_stk_n released", $realtime);
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      @(negedge clk_stk_full);
      if (stk_cmd_valid !== 1'b0 || stk_wr_valid !== 1'b0 || stk_rsp_ready !== 1'b0) begin
        miss($sformatf("stack side acts at stack edge %0d after rst_stk_n rose: cmd_valid %b, wr_valid %b, rsp_ready %b",
                       edge_number, stk_cmd_valid, stk_wr_valid, stk_rsp_ready));
      end
    end

    // Requests are served once the core side has seen the release, which
    // takes about three core cycles
    wait_cycles(10);
    send(OP_READ, group, id);
    send(OP_WRITE, group, id);
    wait_all(200, "requests just after the stack reset");
    $display("%t: %0d reads checked", $realtime, reads_checked);
  endtask

  // Stop the functional clocks low, then raise test_mode while clk_scan is low
  task automatic enter_test_mode();
    functional_clocks_on = 1'b0;
    #(6.0 * period);
    @(negedge clk_scan);
    #(1.0 * period);
    test_mode = 1'b1;
    $display("%t: functional clocks stopped, test_mode high", $realtime);
  endtask

  // Hold a reset pin low for five clk_scan cycles. It falls and rises in the
  // high half of the cycle, because the bench decides each handshake at the
  // falling edge before the rising edge that makes it.
  task automatic capture_pulse(bit core);
    #(2.5 * period);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_stk_n = 1'b0;
    end
    $display("%t: %s low in capture, %0d requests outstanding", $realtime, core ? "rst_core_n" : "rst_stk_n", outstanding());
    repeat (5) @(posedge clk_scan);
    #(2.5 * period);
    rst_core_n = 1'b1;
    rst_stk_n = 1'b1;

    // Return on a falling edge, where send expects to start a request
    @(negedge core_clock);
  endtask

  // Reset pins pulsed in capture. The partition keeps its state, so every
  // request completes once, and a pin held low hides no handshake, credit
  // or flush result.
  task automatic test_capture_pulses();
    int id;
    int seen;
    bit found;
    logic [11:0] group;
    group = 12'h1d6;
    drain_group = group;
    enter_test_mode();
    rsp_ready_always = 1'b1;
    send_many(4, group, 50);
    wait_all(300, "requests before the pulses");

    // Pulse the stack reset after each of the first three beats of a write
    for (int beat = 0; beat < 3; beat++) begin
      found = 1'b0;
      fork
        send_many(3, group, 100);
        begin
          seen = beats_taken;
          for (int cycles = 0; cycles < 200 && !found; cycles++) begin
            @(posedge clk_scan);
            found = beats_taken != seen && beat_number == beat;
            seen = beats_taken;
          end
          if (found) begin
            capture_pulse(1'b0);
          end else begin
            miss($sformatf("no write beat %0d to pulse rst_stk_n after", beat));
          end
        end
      join
      wait_all(300, $sformatf("a stack reset pulse after write beat %0d", beat));
    end

    // Pulse the core reset while the answer to a flush comes back
    for (int delay = 0; delay < 6; delay += 2) begin
      flush_hold = 1'b1;
      send(OP_FLUSH, group, id);
      wait_cycles(20);
      flush_hold = 1'b0;
      wait_cycles(delay);
      @(posedge clk_scan);
      capture_pulse(1'b1);
      wait_all(300, $sformatf("a core reset pulse %0d cycles after the controller released a flush", delay));
    end
    if (dones_seen != 3) begin
      miss($sformatf("%0d flush_done pulses for three flushes", dones_seen));
    end

    // Pulse the core reset between the two beats of a read response
    send_many(4, group, 0);
    found = 1'b0;
    for (int cycles = 0; cycles < 200 && !found; cycles++) begin
      @(negedge core_clock);
      found = core_rsp_valid === 1'b1 && core_rsp_last === 1'b0;
    end
    if (found) begin
      @(posedge clk_scan);
      capture_pulse(1'b1);
    end else begin
      miss("no read response to pulse rst_core_n in");
    end
    wait_all(300, "a core reset pulse between the beats of a read response");

    // Pulse the core reset while credits return after a controller stall
    cmd_hold = 1'b1;
    send_many(10, group, 0);
    wait_cycles(10);
    cmd_hold = 1'b0;
    @(posedge clk_scan);
    capture_pulse(1'b1);
    wait_all(300, "a core reset pulse as the controller took commands again");

    // Check that every credit is back once the port is idle
    wait_cycles(20);
    if (credits != 4) begin
      miss($sformatf("%0d credits with the port idle after the pulses, expected 4", credits));
    end
    $display("%t: %0d credits with the port idle after the pulses", $realtime, credits);
  endtask

  // Watchdog
  initial begin
    #(200000.0 * clock_scale());
    $display("ERROR at %t: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int start;
    $timeformat(-9, 3, " ns", 0);
    period = clock_scale();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "drain";
    end
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period);
    power_on();

    // Run the cases of a comma-separated list one after the other, each
    // from the idle port that the one before left
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        string name;
        int errors_before;
        name = test_name.substr(start, i - 1);
        start = i + 1;
        errors_before = error_count;
        $display("%t: test %s started", $realtime, name);
        case (name)
          "drain": test_drain();
          "stack_reset": test_stack_reset();
          "flush_abort": test_flush_abort();
          "capture_pulses": test_capture_pulses();
          "reset_release": test_reset_release();
          default: miss($sformatf("unknown test %s", name));
        endcase
        wait_all(400, $sformatf("test %s", name));
        if (error_count == errors_before) begin
          $display("%t: test %s passed", $realtime, name);
        end else begin
          $display("%t: test %s failed with %0d errors", $realtime, name, error_count - errors_before);
        end
      end
    end
    $display("drain checks %0d high and %0d low, requests %0d, reads checked %0d, error responses %0d, flush aborts %0d, flush done %0d, stack commands %0d",
             high_checks, low_checks, next_id, reads_checked, errors_seen, aborts_seen, dones_seen, commands_taken);
    $display("simulated %0.2f us", $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
