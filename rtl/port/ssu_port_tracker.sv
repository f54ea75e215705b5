// Port tag tracker

module ssu_port_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stack_alive,

  input  logic        allocate,
  input  logic [11:0] allocate_id,
  input  logic [11:0] allocate_group,
  input  logic [1:0]  allocate_op,
  output logic        tag_available,
  output logic [4:0]  tag,

  input  logic [31:0] lookup_select,
  output logic        lookup_valid,
  output logic [1:0]  lookup_op,
  output logic [11:0] lookup_id,

  input  logic        response_free,
  input  logic [4:0]  response_free_tag,

  output logic        error_valid,
  output logic [11:0] error_id,
  input  logic        error_take,
  output logic        abort_valid,
  input  logic        abort_take,

  input  logic [11:0] drain_group,
  output logic [11:0] query_group,
  input  logic [4:0]  buffer_match,
  output logic        drain_busy
);

  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0] busy_q;
  logic [ENTRIES-1:0] doomed_q;
  logic [1:0]         op_q    [ENTRIES];
  logic [11:0]        id_q    [ENTRIES];
  logic [11:0]        group_q [ENTRIES];

  logic [4:0]         candidate_q;
  logic               candidate_valid_q;
  logic [4:0]         error_pick_q;
  logic               error_pick_valid_q;
  logic [4:0]         abort_pick_q;
  logic               abort_pick_valid_q;

  logic [ENTRIES-1:0] free_mask;
  logic [ENTRIES-1:0] candidate_onehot;
  logic [ENTRIES-1:0] error_onehot;
  logic [ENTRIES-1:0] abort_onehot;
  logic [ENTRIES-1:0] allocate_onehot;
  logic [ENTRIES-1:0] release_onehot;
  logic [ENTRIES-1:0] flush_mask;
  logic [ENTRIES-1:0] error_mask;
  logic [ENTRIES-1:0] abort_mask;
  logic [5:0]         lowest_free;
  logic [5:0]         next_free;
  logic [5:0]         next_error;
  logic [5:0]         next_abort;

  logic [11:0]        query_group_q;
  logic [ENTRIES-1:0] tracker_match;

  // Lowest set bit, with a found flag in the top bit
  function automatic logic [5:0] lowest_set(input logic [ENTRIES-1:0] mask);
    logic [5:0] result;
    result = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        result = {1'b1, 5'(i)};
      end
    end
    return result;
  endfunction

  assign free_mask = ~busy_q;
  assign candidate_onehot = candidate_valid_q ? (ENTRIES'(1) << candidate_q) : '0;
  assign error_onehot = error_pick_valid_q ? (ENTRIES'(1) << error_pick_q) : '0;
  assign abort_onehot = abort_pick_valid_q ? (ENTRIES'(1) << abort_pick_q) : '0;
  assign allocate_onehot = allocate ? (ENTRIES'(1) << candidate_q) : '0;
  assign release_onehot = (response_free ? (ENTRIES'(1) << response_free_tag) : '0) |
                          (error_take ? error_onehot : '0) |
                          (abort_take ? abort_onehot : '0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      flush_mask[i] = (op_q[i] == OP_FLUSH);
    end
  end

  // Keep the next tag ready. Both the lowest and the next free tag are
  // searched in parallel, so an allocation only selects between them.
  assign lowest_free = lowest_set(free_mask);
  assign next_free = lowest_set(free_mask & ~candidate_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
      candidate_valid_q <= 1'b0;
    end else if (allocate) begin
      candidate_q <= next_free[4:0];
      candidate_valid_q <= next_free[5];
    end else begin
      candidate_q <= lowest_free[4:0];
      candidate_valid_q <= lowest_free[5];
    end
  end

  assign tag_available = candidate_valid_q;
  assign tag = candidate_q;

  // Allocate and release tags. Every entry held while the stack side is in
  // reset is marked for an error response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      doomed_q <= '0;
    end else begin
      busy_q <= (busy_q | allocate_onehot) & ~release_onehot;
      doomed_q <= ((doomed_q | (stack_alive ? '0 : busy_q)) & ~release_onehot) |
                  (stack_alive ? '0 : allocate_onehot);
    end
  end

  // Write the candidate entry on every cycle. It is free, so only an
  // allocation makes the write count, and the wide enable does not wait
  // for the issue decision.
  always_ff @(posedge clk) begin
    if (candidate_valid_q) begin
      op_q[candidate_q] <= allocate_op;
      id_q[candidate_q] <= allocate_id;
      group_q[candidate_q] <= allocate_group;
    end
  end

  // Look up a response's tag, given as one bit an entry
  always_comb begin
    lookup_valid = 1'b0;
    lookup_op = '0;
    lookup_id = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_valid = lookup_valid | (lookup_select[i] & busy_q[i] & !doomed_q[i]);
      lookup_op = lookup_op | ({2{lookup_select[i]}} & op_q[i]);
      lookup_id = lookup_id | ({12{lookup_select[i]}} & id_q[i]);
    end
  end

  // Pick the next entries to complete with an error response and with a
  // flush abort. An abort waits until the stack side has left reset. A pick
  // that is not taken gives way to the next one, so that none is stuck.
  assign error_mask = doomed_q & busy_q & ~flush_mask;
  assign abort_mask = (stack_alive ? doomed_q : '0) & busy_q & flush_mask;
  assign next_error = lowest_set(error_mask & ~error_onehot);
  assign next_abort = lowest_set(abort_mask & ~abort_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pick_q <= '0;
      error_pick_valid_q <= 1'b0;
      abort_pick_q <= '0;
      abort_pick_valid_q <= 1'b0;
    end else begin
      error_pick_q <= next_error[4:0];
      error_pick_valid_q <= next_error[5];
      abort_pick_q <= next_abort[4:0];
      abort_pick_valid_q <= next_abort[5];
    end
  end

  assign error_valid = error_pick_valid_q;
  assign error_id = id_q[error_pick_q];
  assign abort_valid = abort_pick_valid_q & stack_alive;

  // Register the drain query at the pins, then match it against every
  // entry and the request buffer in one cycle
  always_ff @(posedge clk) begin
    query_group_q <= drain_group;
  end

  assign query_group = query_group_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      tracker_match[i] = busy_q[i] & (group_q[i] == query_group_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
    end else begin
      drain_busy <= (tracker_match != '0) | (buffer_match != '0);
    end
  end

endmodule
