// Request dispatch

module ssu_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         test_mode,

  input  logic         go_q,
  input  logic [8:0]   go_copy,
  input  logic [2:0]   port_q,
  input  logic         slot_write,
  input  logic [41:0]  slot_addr,
  input  logic [11:0]  slot_id,
  input  logic [11:0]  slot_group,
  input  logic [255:0] slot_data0,
  input  logic [31:0]  slot_be0,
  input  logic [255:0] slot_data1,
  input  logic [31:0]  slot_be1,
  output logic [7:0]   credit_ok,
  output logic         start_allowed,

  input  logic         replay_want,
  input  logic [2:0]   replay_port,
  output logic         replay_start,
  input  logic         replay_write,
  input  logic [41:0]  replay_addr,
  input  logic [11:0]  replay_id,
  input  logic [11:0]  replay_group,
  input  logic [255:0] replay_data0,
  input  logic [31:0]  replay_be0,
  input  logic [255:0] replay_data1,
  input  logic [31:0]  replay_be1,

  input  logic         flush_want,
  input  logic [2:0]   flush_port,
  input  logic [11:0]  flush_group,
  output logic         flush_start,

  input  logic [11:0]  drain_group,
  output logic         drain_pending,

  output logic [7:0]   core_req_valid,
  output logic [1:0]   core_req_op,
  output logic [41:0]  core_req_addr,
  output logic [11:0]  core_req_id,
  output logic [11:0]  core_req_group,
  output logic [255:0] core_req_data,
  output logic [31:0]  core_req_be,
  output logic         core_req_last,
  input  logic [7:0]   core_req_credit
);

  // Beat data {be, data} in slices, each with its own select copies
  localparam int DATA_WIDTH = 288;
  localparam int SLICE = 32;
  localparam int SLICES = DATA_WIDTH / SLICE;

  logic [2:0]   credit [8];
  logic [SLICES-1:0] replay_copy;
  logic [SLICES-1:0] slot_second_copy;
  logic [SLICES-1:0] replay_second_copy;
  logic [DATA_WIDTH-1:0] slot_beat0;
  logic [DATA_WIDTH-1:0] slot_beat1;
  logic [DATA_WIDTH-1:0] replay_beat0;
  logic [DATA_WIDTH-1:0] replay_beat1;
  logic [DATA_WIDTH-1:0] next_beat;
  logic         start_previous;
  logic         replay_start_q;
  logic         flush_start_q;
  logic [2:0]   replay_port_q;
  logic [2:0]   flush_port_q;
  logic [11:0]  flush_group_q;
  logic [2:0]   start_port;
  logic         second_q;

  logic         next_valid;
  logic [2:0]   next_port;
  logic [1:0]   next_op;
  logic [41:0]  next_addr;
  logic [11:0]  next_id;
  logic [11:0]  next_group;
  logic [255:0] next_data;
  logic [31:0]  next_be;
  logic         next_last;

  logic         first_valid;
  logic [2:0]   first_port;
  logic [1:0]   first_op;
  logic [41:0]  first_addr;
  logic [11:0]  first_id;
  logic [11:0]  first_group;
  logic [255:0] first_data;
  logic [31:0]  first_be;
  logic         first_last;

  logic [7:0]   second_port_valid;
  logic         second_valid;
  logic [11:0]  second_group;

  // Start one request at most every other cycle, replay and flush first
  assign start_previous = go_q || replay_start_q || flush_start_q;
  assign replay_start = replay_want && credit_ok[replay_port] && !start_previous;
  assign flush_start = flush_want && credit_ok[flush_port] && !start_previous && !replay_want;
  assign start_allowed = !start_previous && !replay_start && !flush_start;

  always_comb begin
    if (go_q) begin
      start_port = port_q;
    end else if (replay_start_q) begin
      start_port = replay_port_q;
    end else begin
      start_port = flush_port_q;
    end
  end

  // Count credits per port, taking one at each start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        credit[p] <= 3'd0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        credit[p] <= credit[p] + {2'b0, core_req_credit[p]}
                   - {2'b0, start_previous && (start_port == 3'(p))};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      credit_ok[p] = (credit[p] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_start_q <= 1'b0;
      flush_start_q <= 1'b0;
      second_q <= 1'b0;
      replay_copy <= '0;
      slot_second_copy <= '0;
      replay_second_copy <= '0;
    end else begin
      replay_start_q <= replay_start;
      flush_start_q <= flush_start;
      second_q <= start_previous;
      replay_copy <= {SLICES{replay_start}};
      slot_second_copy <= go_copy;
      replay_second_copy <= replay_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      replay_port_q <= replay_port;
    end
    if (flush_start) begin
      flush_port_q <= flush_port;
      flush_group_q <= flush_group;
    end
  end

  // Select the beat for the first stage
  always_comb begin
    next_valid = 1'b1;
    next_port = first_port;
    next_op = first_op;
    next_addr = first_addr;
    next_id = first_id;
    next_group = first_group;
    next_last = 1'b0;
    if (go_q) begin
      next_port = port_q;
      next_op = {1'b0, slot_write};
      next_addr = slot_addr;
      next_id = slot_id;
      next_group = slot_group;
    end else if (replay_start_q) begin
      next_port = replay_port_q;
      next_op = {1'b0, replay_write};
      next_addr = replay_addr;
      next_id = replay_id;
      next_group = replay_group;
    end else if (flush_start_q) begin
      next_port = flush_port_q;
      next_op = 2'd2;
      next_addr = {30'b0, flush_group_q};
      next_id = '0;
      next_group = flush_group_q;
    end else if (second_q) begin
      next_last = 1'b1;
    end else begin
      next_valid = 1'b0;
    end
  end

  // Select the beat data slice by slice. A flush and an idle cycle carry zero.
  assign slot_beat0 = {slot_be0, slot_data0};
  assign slot_beat1 = {slot_be1, slot_data1};
  assign replay_beat0 = {replay_be0, replay_data0};
  assign replay_beat1 = {replay_be1, replay_data1};

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW = s * SLICE;

    always_comb begin
      if (go_copy[s]) begin
        next_beat[LOW +: SLICE] = slot_beat0[LOW +: SLICE];
      end else if (replay_copy[s]) begin
        next_beat[LOW +: SLICE] = replay_beat0[LOW +: SLICE];
      end else if (slot_second_copy[s]) begin
        next_beat[LOW +: SLICE] = slot_beat1[LOW +: SLICE];
      end else if (replay_second_copy[s]) begin
        next_beat[LOW +: SLICE] = replay_beat1[LOW +: SLICE];
      end else begin
        next_beat[LOW +: SLICE] = '0;
      end
    end
  end

  assign next_be = next_beat[287:256];
  assign next_data = next_beat[255:0];

  // Run the two stages along the partition row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      second_port_valid <= '0;
    end else begin
      first_valid <= next_valid;
      second_valid <= first_valid;
      for (int p = 0; p < 8; p++) begin
        second_port_valid[p] <= first_valid && (first_port == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    first_port <= next_port;
    first_op <= next_op;
    first_addr <= next_addr;
    first_id <= next_id;
    first_group <= next_group;
    first_data <= next_data;
    first_be <= next_be;
    first_last <= next_last;
    second_group <= first_group;
    core_req_op <= first_op;
    core_req_addr <= first_addr;
    core_req_id <= first_id;
    core_req_data <= first_data;
    core_req_be <= first_be;
    core_req_last <= first_last;
  end

  assign core_req_group = second_group;
  // Leave the valid open in test mode. The ports' core registers then stay
  // out of reset and take every beat that dispatch counts as sent.
  assign core_req_valid = second_port_valid & {8{rst_async_n | test_mode}};

  // Report a request of the drained group still in the top
  assign drain_pending = (go_q && (slot_group == drain_group))
                      || (first_valid && (first_group == drain_group))
                      || (second_valid && (second_group == drain_group));

  // Never start twice in a row, never exceed the input buffer
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({go_q, replay_start_q, flush_start_q}));
  assert property (@(posedge clk) disable iff (!rst_n)
    go_q |-> !($past(go_q) || $past(replay_start_q) || $past(flush_start_q)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(start_previous && (credit[start_port] == 3'd0)));
  assert property (@(posedge clk) disable iff (!rst_n)
    (credit[0] <= 3'd4) && (credit[1] <= 3'd4) && (credit[2] <= 3'd4) && (credit[3] <= 3'd4)
    && (credit[4] <= 3'd4) && (credit[5] <= 3'd4) && (credit[6] <= 3'd4) && (credit[7] <= 3'd4));

endmodule
