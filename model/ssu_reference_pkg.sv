// Reference model of the slice's transactions

`timescale 1ns/1ps

package ssu_reference_pkg;

  localparam int STACKS = 8;
  localparam int GROUPS = 4096;
  localparam int TAGS = 32;

  typedef logic [41:0] line_addr_t;
  typedef logic [11:0] group_t;
  typedef logic [511:0] line_data_t;
  typedef logic [63:0] line_mask_t;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  int unsigned error_count;
  int unsigned error_print_limit = 40;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR at %t: %s", $realtime, text);
    end
    if (error_count == error_print_limit + 1) begin
      $display("ERROR at %t: further errors are counted but not printed", $realtime);
    end
  endfunction

  function automatic string op_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Text when a condition holds, else nothing
  function automatic string when(bit condition, string text);
    if (condition) begin
      return text;
    end
    return "";
  endfunction

  // Set group of a line address
  function automatic group_t set_group(line_addr_t addr);
    return addr[11:0] ^ addr[23:12] ^ addr[35:24] ^ {6'b0, addr[41:36]};
  endfunction

  // Stack at position k of a group's fixed order
  function automatic logic [2:0] stack_in_order(group_t group, int k);
    logic [2:0] step;
    step = {group[4:3], 1'b1};
    return group[2:0] + 3'(k) * step;
  endfunction

  // Stack that a group maps to under a retired mask
  function automatic logic [2:0] stack_of(group_t group, logic [7:0] retired);
    for (int k = 0; k < STACKS; k++) begin
      if (!retired[stack_in_order(group, k)]) begin
        return stack_in_order(group, k);
      end
    end
    return group[2:0];
  endfunction

  // Line address in a given group, from free upper bits
  function automatic line_addr_t address_in_group(group_t group, logic [29:0] upper);
    line_addr_t addr;
    addr[41:12] = upper;
    addr[11:0] = group ^ addr[23:12] ^ addr[35:24] ^ {6'b0, addr[41:36]};
    return addr;
  endfunction

  // Number of groups that a retirement of one stack moves
  function automatic int groups_on_stack(logic [2:0] stack, logic [7:0] retired);
    int count;
    count = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (stack_of(group_t'(g), retired) == stack) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [63:0] scramble(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // Far memory content of a line that was never written back
  function automatic line_data_t initial_line(line_addr_t addr);
    line_data_t data;
    for (int word = 0; word < 8; word++) begin
      data[64 * word +: 64] = scramble({19'(word), 3'b101, addr});
    end
    return data;
  endfunction

  function automatic line_data_t byte_merge(line_data_t old_data, line_data_t new_data, line_mask_t enables);
    line_data_t merged;
    merged = old_data;
    for (int b = 0; b < 64; b++) begin
      if (enables[b]) begin
        merged[8 * b +: 8] = new_data[8 * b +: 8];
      end
    end
    return merged;
  endfunction

  // Line store of a stack controller or of far memory
  class ssu_line_store;
    line_data_t lines[line_addr_t];
    bit modified[line_addr_t];

    function line_data_t read(line_addr_t addr, ssu_line_store backing);
      if (lines.exists(addr)) begin
        return lines[addr];
      end
      if (backing != null) begin
        return backing.read(addr, null);
      end
      return initial_line(addr);
    endfunction

    function void write(line_addr_t addr, line_data_t data, line_mask_t enables, ssu_line_store backing);
      lines[addr] = byte_merge(read(addr, backing), data, enables);
      modified[addr] = 1'b1;
    endfunction

    // Write back every modified line of a group
    function int write_back(group_t group, ssu_line_store far);
      int count;
      count = 0;
      foreach (lines[addr]) begin
        if (set_group(addr) == group && modified[addr]) begin
          far.lines[addr] = lines[addr];
          modified[addr] = 1'b0;
          count++;
        end
      end
      return count;
    endfunction

    function void clear();
      lines.delete();
      modified.delete();
    endfunction
  endclass

  // One fabric request and what became of it
  class ssu_request;
    int serial = 0;
    logic [11:0] id = '0;
    bit write = 1'b0;
    line_addr_t addr = '0;
    group_t group = '0;
    line_data_t data = '0;
    line_mask_t enables = '0;
    realtime accepted_at = 0.0;
    int stack_resets_at_accept = 0;
    bit complete = 1'b0;
    bit accepted_in_reset = 1'b0;
    bit got_err = 1'b0;
    bit dropped = 1'b0;
    bit must_fail = 1'b0;
    bit matched = 1'b0;
    int port = 0;
    int tag = 0;
    bit executed = 1'b0;
    int port_resets_at_execute = 0;
    line_data_t expected = '0;
    bit order_valid = 1'b0;
    line_data_t order_expected = '0;
    line_mask_t applied = '0;
    bit finished = 1'b0;
  endclass

  class ssu_reference;
    ssu_line_store far;
    ssu_line_store store[STACKS];

    ssu_request requests[int];
    int outstanding[logic [11:0]];
    int dropped_ids[logic [11:0]];
    int line_queue[line_addr_t][$];
    int port_order[STACKS][$];
    int tag_owner[STACKS][TAGS];
    line_data_t order_view[line_addr_t];
    bit order_view_valid = 1'b0;
    int next_serial = 0;

    // Reset history
    int core_resets = 0;
    realtime last_core_reset = -1.0e9;
    int stack_resets = 0;
    int port_resets[STACKS] = '{default: 0};
    bit stack_in_reset[STACKS] = '{default: 0};
    realtime last_stack_reset_end = -1.0e9;
    realtime reset_margin = 20.0;

    // Retirement state
    logic [7:0] retired = '0;
    bit walking = 1'b0;
    logic [2:0] walk_stack = '0;
    bit walk_member[GROUPS] = '{default: 0};
    bit flush_seen[GROUPS] = '{default: 0};
    int flush_core_epoch[GROUPS] = '{default: 0};
    int flush_stack_epoch[GROUPS] = '{default: 0};
    bit flush_completed[GROUPS] = '{default: 0};
    bit landed[GROUPS] = '{default: 0};
    int last_flush_group = 0;
    int walk_moved = 0;
    int flushes_done = 0;
    int flushes_sent = 0;

    bit trace = 1'b0;

    // Counts
    int accepted = 0;
    int completed_ok = 0;
    int completed_err = 0;
    int dropped_count = 0;
    int reads_checked = 0;

    function new();
      far = new();
      for (int s = 0; s < STACKS; s++) begin
        store[s] = new();
        for (int t = 0; t < TAGS; t++) begin
          tag_owner[s][t] = -1;
        end
      end
      order_view_valid = 1'b1;
      retired = '0;
      last_flush_group = -1;
    endfunction

    function bit id_in_use(logic [11:0] id);
      return outstanding.exists(id) || dropped_ids.exists(id);
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    // First beat taken at the fabric
    function int accept_request(logic [11:0] id, bit write, line_addr_t addr, line_data_t data, line_mask_t enables);
      ssu_request request;
      if (outstanding.exists(id)) begin
        report_error($sformatf("bench reused ID %03h while it is outstanding", id));
      end
      request = new();
      request.serial = next_serial++;
      request.id = id;
      request.write = write;
      request.addr = addr;
      request.group = set_group(addr);
      request.data = data;
      request.enables = write ? enables : '0;
      request.accepted_at = $realtime;
      request.stack_resets_at_accept = stack_resets;
      request.accepted_in_reset = any_stack_in_reset();
      request.port = -1;
      requests[request.serial] = request;
      if (trace) begin
        $display("%t: accept ID %03h %s line %011h group %03h", $realtime, id, op_name(write), addr, request.group);
      end
      outstanding[id] = request.serial;
      line_queue[addr].push_back(request.serial);
      if (!order_view.exists(addr)) begin
        order_view[addr] = initial_line(addr);
      end
      if (write) begin
        order_view[addr] = byte_merge(order_view[addr], data, enables);
      end else begin
        request.order_valid = order_view_valid;
        request.order_expected = order_view[addr];
      end
      return request.serial;
    endfunction

    // Second beat taken at the fabric
    function void complete_request(int serial);
      requests[serial].complete = 1'b1;
      accepted++;
    endfunction

    // Drop every request not yet answered at a core reset
    function void core_reset();
      core_resets++;
      last_core_reset = $realtime;
      order_view_valid = 1'b0;
      foreach (outstanding[id]) begin
        requests[outstanding[id]].dropped = 1'b1;
        requests[outstanding[id]].order_valid = 1'b0;
        dropped_ids[id] = outstanding[id];
        dropped_count++;
      end
      outstanding.delete();
    endfunction

    function void stack_reset_begin(int port);
      stack_in_reset[port] = 1'b1;
      stack_resets++;
      port_resets[port]++;
      order_view_valid = 1'b0;
      store[port].clear();
      foreach (outstanding[id]) begin
        requests[outstanding[id]].order_valid = 1'b0;
      end
    endfunction

    function void stack_reset_end(int port);
      stack_in_reset[port] = 1'b0;
      last_stack_reset_end = $realtime;
    endfunction

    function bit any_stack_in_reset();
      foreach (stack_in_reset[s]) begin
        if (stack_in_reset[s]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Retirement bookkeeping
    function void start_retire(logic [2:0] stack);
      walking = 1'b1;
      walk_stack = stack;
      walk_moved = 0;
      last_flush_group = -1;
      for (int g = 0; g < GROUPS; g++) begin
        walk_member[g] = stack_of(group_t'(g), retired) == stack;
        flush_seen[g] = 1'b0;
        flush_completed[g] = 1'b0;
        landed[g] = 1'b0;
        if (walk_member[g]) begin
          walk_moved++;
        end
      end
    endfunction

    // End of a walk, after a real flush response for every group
    function int finish_retire();
      int unflushed;
      unflushed = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (walk_member[g] && !flush_completed[g]) begin
          if (unflushed < 4) begin
            report_error($sformatf("walk of stack %0d ended but group %03h never had a flush response", walk_stack, g));
          end
          unflushed++;
        end
      end
      retired[walk_stack] = 1'b1;
      walking = 1'b0;
      return walk_moved;
    endfunction

    // Routing rules for a read or write command at a stack
    function void check_route(int port, group_t group);
      logic [2:0] home;
      logic [2:0] target;
      if (retired[port]) begin
        report_error($sformatf("request for group %03h reached retired stack %0d", group, port));
        return;
      end
      home = stack_of(group, retired);
      if (walking && home == walk_stack) begin
        target = stack_of(group, retired | (8'b1 << walk_stack));
        if (port == walk_stack) begin
          if (landed[group]) begin
            report_error($sformatf("request for group %03h reached stack %0d after the group landed on stack %0d", group, port, target));
          end else if (flush_seen[group] && flush_core_epoch[group] == core_resets) begin
            report_error($sformatf("request for group %03h reached stack %0d after the group's flush", group, port));
          end
        end else if (port == target) begin
          if (!flush_completed[group]) begin
            report_error($sformatf("request for group %03h reached new stack %0d before stack %0d answered its flush", group, port, walk_stack));
          end
          landed[group] = 1'b1;
        end else begin
          report_error($sformatf("request for moving group %03h reached stack %0d, expected %0d or %0d", group, port, walk_stack, target));
        end
      end else if (port != home) begin
        report_error($sformatf("request for group %03h reached stack %0d, expected %0d (retired %02h)", group, port, home, retired));
      end
    endfunction

    // A request that a stack reset may have completed with an error
    function bit may_fail(ssu_request request);
      return request.stack_resets_at_accept != stack_resets || request.accepted_in_reset
             || request.accepted_at <= last_stack_reset_end + reset_margin || any_stack_in_reset();
    endfunction

    // A request lost to a stack reset answers with an error that can still be on its
    // way when a later request to the same line reaches the stack, so a command can
    // first be given to the earlier request. When the later one shows that it was
    // its own (by its write data or its response), it takes the command over.
    function bit take_over(ssu_request later, ssu_request source, bit by_data, line_data_t data);
      ssu_request earlier;
      earlier = source;
      if (earlier == null) begin
        foreach (requests[serial]) begin
          if (serial < later.serial && requests[serial].matched && requests[serial].addr == later.addr && requests[serial].write == later.write
              && (!requests[serial].finished || requests[serial].got_err) && may_fail(requests[serial])
              && (!by_data || (requests[serial].executed && (requests[serial].write || requests[serial].expected === data)))) begin
            earlier = requests[serial];
            break;
          end
        end
      end
      if (earlier == null) begin
        return 1'b0;
      end

      // A later request that holds a command of its own hands it to the earlier
      // one, which passes it on down the line in the same way
      if (later.matched) begin
        swap_commands(earlier, later);
        earlier.must_fail = 1'b1;
        later.must_fail = 1'b0;
        return 1'b1;
      end

      // Requests in between shift down by one command each
      foreach (requests[serial]) begin
        if (serial > earlier.serial && serial < later.serial && requests[serial].matched && !requests[serial].finished
            && requests[serial].addr == later.addr && requests[serial].write == later.write) begin
          swap_commands(earlier, requests[serial]);
        end
      end
      later.matched = 1'b1;
      later.port = earlier.port;
      later.tag = earlier.tag;
      later.executed = earlier.executed;
      later.expected = earlier.expected;
      later.applied = earlier.applied;
      later.port_resets_at_execute = earlier.port_resets_at_execute;
      later.must_fail = 1'b0;
      if (tag_owner[later.port][later.tag] == earlier.serial) begin
        tag_owner[later.port][later.tag] = later.serial;
      end
      for (int i = 0; i < port_order[later.port].size(); i++) begin
        if (port_order[later.port][i] == earlier.serial) begin
          port_order[later.port][i] = later.serial;
        end
      end
      earlier.matched = 1'b0;
      earlier.executed = 1'b0;
      earlier.must_fail = 1'b1;
      remove_from_line(later.addr, later.serial);
      if (trace) begin
        $display("%t: ID %03h takes over stack %0d tag %0d from ID %03h", $realtime, later.id, later.port, later.tag, earlier.id);
      end
      return 1'b1;
    endfunction

    // Exchange the commands that two requests are taken to carry
    function void swap_commands(ssu_request first, ssu_request second);
      int port;
      int tag;
      bit executed;
      line_data_t expected;
      line_mask_t applied;
      int resets;
      port = first.port;
      tag = first.tag;
      executed = first.executed;
      expected = first.expected;
      applied = first.applied;
      resets = first.port_resets_at_execute;
      first.port = second.port;
      first.tag = second.tag;
      first.executed = second.executed;
      first.expected = second.expected;
      first.applied = second.applied;
      first.port_resets_at_execute = second.port_resets_at_execute;
      second.port = port;
      second.tag = tag;
      second.executed = executed;
      second.expected = expected;
      second.applied = applied;
      second.port_resets_at_execute = resets;
      if (tag_owner[first.port][first.tag] == second.serial) begin
        tag_owner[first.port][first.tag] = first.serial;
      end
      if (tag_owner[second.port][second.tag] == first.serial) begin
        tag_owner[second.port][second.tag] = second.serial;
      end
      for (int p = 0; p < STACKS; p++) begin
        for (int i = 0; i < port_order[p].size(); i++) begin
          if (port_order[p][i] == first.serial) begin
            port_order[p][i] = second.serial;
          end else if (port_order[p][i] == second.serial) begin
            port_order[p][i] = first.serial;
          end
        end
      end
      if (trace) begin
        $display("%t: ID %03h and ID %03h exchange their commands", $realtime, first.id, second.id);
      end
    endfunction

    // Read or write command taken at a stack
    function void match_command(int port, bit write, line_addr_t addr, int tag, bit presented_at_core_reset);
      int position;
      int serial;
      int overtaken[$];
      ssu_request candidate;
      tag_owner[port][tag] = -1;
      check_route(port, set_group(addr));
      if (!line_queue.exists(addr)) begin
        report_error($sformatf("stack %0d got a %s of line %011h that no request asked for", port, op_name(write), addr));
        return;
      end

      // A request dropped by a core reset can reach a stack only in the first
      // cycles of the reset, before its port empties the FIFOs, or as the command
      // that the port was presenting when the reset came.
      position = -1;
      for (int i = 0; i < line_queue[addr].size(); i++) begin
        if (requests[line_queue[addr][i]].write == write) begin
          if (!requests[line_queue[addr][i]].dropped || presented_at_core_reset || $realtime < last_core_reset + reset_margin) begin
            position = i;
            break;
          end
        end
      end
      if (position < 0) begin
        report_error($sformatf("stack %0d got a %s of line %011h that no request asked for", port, op_name(write), addr));
        return;
      end

      // Requests overtaken on this line must all end without effect
      serial = line_queue[addr][position];
      overtaken.delete();
      for (int i = 0; i < position; i++) begin
        overtaken.push_back(line_queue[addr][i]);
      end
      foreach (overtaken[i]) begin
        candidate = requests[overtaken[i]];
        if (!candidate.dropped && !may_fail(candidate) && !take_over(candidate, null, 1'b0, '0)) begin
          report_error($sformatf("stack %0d got ID %03h to line %011h ahead of earlier ID %03h to the same line", port, requests[serial].id, addr, candidate.id));
        end
        if (!candidate.matched) begin
          candidate.must_fail = 1'b1;
        end
      end
      while (line_queue.exists(addr) && line_queue[addr].size() > 0 && line_queue[addr][0] != serial) begin
        void'(line_queue[addr].pop_front());
      end
      remove_from_line(addr, serial);

      candidate = requests[serial];
      if (trace) begin
        $display("%t: stack %0d tag %0d takes ID %03h %s line %011h", $realtime, port, tag, candidate.id, op_name(write), addr);
      end
      candidate.matched = 1'b1;
      candidate.port = port;
      candidate.tag = tag;
      tag_owner[port][tag] = serial;
    endfunction

    // A write beat that carries the data of a later write to the same line
    function void claim_by_data(int port, int tag, logic [127:0] data, logic [15:0] strobes);
      ssu_request owner;
      ssu_request later;
      owner = requests[tag_owner[port][tag]];
      if (owner.executed || !may_fail(owner) || !line_queue.exists(owner.addr)) begin
        return;
      end
      for (int i = 0; i < line_queue[owner.addr].size(); i++) begin
        later = requests[line_queue[owner.addr][i]];
        if (later.write && later.enables[15:0] == strobes && (data & byte_mask(strobes)) === (later.data[127:0] & byte_mask(strobes))) begin
          void'(take_over(later, owner, 1'b0, '0));
          return;
        end
      end
    endfunction

    function logic [127:0] byte_mask(logic [15:0] strobes);
      logic [127:0] mask;
      for (int b = 0; b < 16; b++) begin
        mask[8 * b +: 8] = {8{strobes[b]}};
      end
      return mask;
    endfunction

    // Write beat taken at a stack
    function void check_write_beat(int port, int tag, int beat, logic [127:0] data, logic [15:0] strobes, bit owed_after_reset);
      ssu_request request;
      logic [15:0] expected_strobes;
      if (!requests.exists(tag_owner[port][tag])) begin
        return;
      end
      request = requests[tag_owner[port][tag]];
      if (beat == 0 && strobes !== '0 && (strobes !== request.enables[15:0] || (data & byte_mask(strobes)) !== (request.data[127:0] & byte_mask(strobes)))) begin
        claim_by_data(port, tag, data, strobes);
        request = requests[tag_owner[port][tag]];
      end
      expected_strobes = request.enables[16 * beat +: 16];

      // A beat owed at a core reset that still carries data is reported, and the
      // model follows what was written so that later reads are judged on their own.
      if (owed_after_reset && strobes !== '0) begin
        report_error($sformatf("beat %0d of ID %03h owed at a core reset carries strobes %04h on stack %0d", beat, request.id, strobes, request.port));
      end
      if (strobes === '0 && request.dropped) begin
        return;
      end
      if (strobes !== expected_strobes) begin
        report_error($sformatf("beat %0d of ID %03h on stack %0d has strobes %04h, expected %04h", beat, request.id, request.port, strobes, expected_strobes));
        return;
      end
      for (int b = 0; b < 16; b++) begin
        if (strobes[b] && data[8 * b +: 8] !== request.data[8 * (16 * beat + b) +: 8]) begin
          report_error($sformatf("beat %0d of ID %03h on stack %0d has wrong data in byte %0d%s", beat, request.id, request.port, b, data_owner(data, beat)));
          break;
        end
      end
      request.applied[16 * beat +: 16] = strobes;
    endfunction

    // Name the request whose write data a wrong beat carries
    function string data_owner(logic [127:0] data, int beat);
      foreach (requests[serial]) begin
        for (int k = 0; k < 4; k++) begin
          if (requests[serial].write && requests[serial].data[128 * k +: 128] === data) begin
            return $sformatf(" (the data of beat %0d of ID %03h%s)", k, requests[serial].id, when(requests[serial].dropped, ", dropped by a core reset"));
          end
        end
      end
      return "";
    endfunction

    // Read or write executed by a stack controller
    function void execute(int port, int tag);
      ssu_request request;
      if (!requests.exists(tag_owner[port][tag])) begin
        return;
      end
      request = requests[tag_owner[port][tag]];
      if (trace) begin
        $display("%t: stack %0d executes tag %0d for ID %03h", $realtime, port, tag, request.id);
      end
      request.executed = 1'b1;
      request.port_resets_at_execute = port_resets[port];
      if (request.write) begin
        store[port].write(request.addr, request.data, request.applied, far);
      end else begin
        request.expected = store[port].read(request.addr, far);
      end
      if (!request.dropped) begin
        port_order[port].push_back(request.serial);
      end
    endfunction

    // Flush command taken at a stack
    function void flush_command(int port, line_addr_t addr);
      group_t group;
      group = addr[11:0];
      flushes_sent++;
      if (addr[41:12] !== '0) begin
        report_error($sformatf("flush on stack %0d has address %011h with upper bits set", port, addr));
      end
      if (!walking || port != walk_stack || !walk_member[group]) begin
        report_error($sformatf("flush of group %03h on stack %0d outside a walk of that stack", group, port));
        return;
      end
      if (int'(group) < last_flush_group) begin
        report_error($sformatf("flush of group %03h after group %03h: walk not in ascending order", group, last_flush_group));
      end
      for (int g = 0; g < int'(group); g++) begin
        if (walk_member[g] && !flush_completed[g]) begin
          report_error($sformatf("flush of group %03h while earlier group %03h has not been flushed", group, g));
          break;
        end
      end

      // A flush is sent again only after a reset lost the one before
      if (flush_seen[group] && flush_core_epoch[group] == core_resets && flush_stack_epoch[group] == port_resets[port]) begin
        report_error($sformatf("flush of group %03h sent again to stack %0d with no reset since the last one", group, port));
      end
      last_flush_group = group;
      flush_seen[group] = 1'b1;
      flush_core_epoch[group] = core_resets;
      flush_stack_epoch[group] = port_resets[port];
    endfunction

    // Flush answered by a stack controller
    function void execute_flush(int port, group_t group);
      void'(store[port].write_back(group, far));
      flushes_done++;
      if (walking && port == walk_stack) begin
        flush_completed[group] = 1'b1;
      end
    endfunction

    // Whole response at the fabric
    function void fabric_response(logic [11:0] id, bit err, bit write_form, line_data_t data);
      ssu_request request;
      int serial;
      int port;
      ssu_request earlier;
      if (dropped_ids.exists(id)) begin
        report_error($sformatf("response for ID %03h, which a core reset dropped", id));
        return;
      end
      if (!outstanding.exists(id)) begin
        report_error($sformatf("response for ID %03h, which is not outstanding", id));
        return;
      end
      serial = outstanding[id];
      request = requests[serial];
      outstanding.delete(id);
      if (trace) begin
        $display("%t: response ID %03h%s", $realtime, id, when(err, " error"));
      end
      request.finished = 1'b1;

      remove_from_line(request.addr, serial);
      if (err) begin
        completed_err++;
        if (!may_fail(request)) begin
          report_error($sformatf("error response for ID %03h with no stack reset since it was accepted", id));
        end
        request.got_err = 1'b1;
        if (!request.matched) begin
          requests.delete(serial);
        end
        return;
      end

      completed_ok++;
      if ((!request.executed || request.must_fail) && !take_over(request, null, 1'b1, data)) begin
        report_error($sformatf("response for ID %03h, which no stack executed in its turn", id));
      end
      if (!request.complete) begin
        report_error($sformatf("response for ID %03h whose second beat was never accepted", id));
      end
      if (write_form != request.write) begin
        report_error($sformatf("ID %03h got a %s response to a %s", id, op_name(write_form), op_name(request.write)));
      end else if (!request.write && request.executed) begin
        reads_checked++;
        if (data !== request.expected) begin
          report_error($sformatf("read ID %03h of line %011h returned %s", id, request.addr, difference(data, request.expected)));
        end else if (request.order_valid && data !== request.order_expected) begin
          report_error($sformatf("read ID %03h of line %011h differs from the latest write in fabric order", id, request.addr));
        end
      end

      // Among reads of one line that a stack reset may have cut, the stack's first
      // answer belongs to the first of them that reached it
      port = request.port;
      if (!request.write && request.executed && port >= 0) begin
        foreach (port_order[port][i]) begin
          if (port_order[port][i] == serial) begin
            break;
          end
          if (requests.exists(port_order[port][i])) begin
            earlier = requests[port_order[port][i]];
            if (!earlier.write && earlier.addr == request.addr && earlier.executed && !earlier.finished && may_fail(earlier) && earlier.expected === data
                && earlier.port_resets_at_execute == request.port_resets_at_execute) begin
              swap_commands(earlier, request);
              break;
            end
          end
        end
      end

      // Responses of one port keep the stack's order
      if (request.executed && port >= 0) begin
        while (port_order[port].size() > 0 && port_order[port][0] != serial) begin
          if (requests.exists(port_order[port][0])) begin
            earlier = requests[port_order[port][0]];
            if (!earlier.dropped && !earlier.finished && earlier.port_resets_at_execute == port_resets[port]) begin
              report_error($sformatf("ID %03h overtook ID %03h, which stack %0d answered first", id, earlier.id, port));
            end
          end
          void'(port_order[port].pop_front());
        end
        if (port_order[port].size() > 0) begin
          void'(port_order[port].pop_front());
        end
      end
      requests.delete(serial);
    endfunction

    function void remove_from_line(line_addr_t addr, int serial);
      if (!line_queue.exists(addr)) begin
        return;
      end
      for (int i = 0; i < line_queue[addr].size(); i++) begin
        if (line_queue[addr][i] == serial) begin
          line_queue[addr].delete(i);
          break;
        end
      end
      if (line_queue[addr].size() == 0) begin
        line_queue.delete(addr);
      end
    endfunction

    function string difference(line_data_t data, line_data_t expected);
      for (int word = 0; word < 8; word++) begin
        if (data[64 * word +: 64] !== expected[64 * word +: 64]) begin
          return $sformatf("%h in bytes %0d to %0d, expected %h", data[64 * word +: 64], 8 * word, 8 * word + 7, expected[64 * word +: 64]);
        end
      end
      return "the expected data";
    endfunction

    function string outstanding_summary();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (outstanding[id]) begin
        if (shown < 6) begin
          text = {text, $sformatf(" %03h(%s %011h%s%s)", id, op_name(requests[outstanding[id]].write), requests[outstanding[id]].addr,
                  when(requests[outstanding[id]].matched, $sformatf(" at stack %0d tag %0d", requests[outstanding[id]].port, requests[outstanding[id]].tag)),
                  when(requests[outstanding[id]].executed, " executed"))};
        end
        shown++;
      end
      return text;
    endfunction
  endclass

endpackage
