// Port request buffer and issue

module ssu_port_ingress #(
  parameter int FREE_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  core_req_valid,
  input  logic [1:0]            core_req_op,
  input  logic [41:0]           core_req_addr,
  input  logic [11:0]           core_req_id,
  input  logic [11:0]           core_req_group,
  input  logic [255:0]          core_req_data,
  input  logic [31:0]           core_req_be,
  input  logic                  core_req_last,
  output logic                  core_req_credit,

  input  logic                  stack_alive,
  input  logic                  stack_clean,

  output logic                  command_write_enable,
  output logic [48:0]           command_write_data,
  input  logic [FREE_WIDTH-1:0] command_free,
  output logic                  data_write_enable,
  output logic [287:0]          data_write_data,
  input  logic [FREE_WIDTH-1:0] data_free,

  input  logic                  tag_available,
  input  logic [4:0]            tag,
  output logic                  allocate,
  output logic [11:0]           allocate_id,
  output logic [11:0]           allocate_group,
  output logic [1:0]            allocate_op,

  input  logic [11:0]           query_group,
  output logic [4:0]            buffer_match
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam int SLOTS = 4;

  // Input register
  logic         input_valid_q;
  logic         input_first_q;
  logic [1:0]   input_op_q;
  logic [41:0]  input_addr_q;
  logic [11:0]  input_id_q;
  logic [11:0]  input_group_q;
  logic [287:0] input_beat_q;

  // Request buffer, one slot a request
  logic [SLOTS-1:0] slot_valid_q;
  logic [SLOTS-1:0] slot_second_q;
  logic [1:0]       slot_op_q     [SLOTS];
  logic [41:0]      slot_addr_q   [SLOTS];
  logic [11:0]      slot_id_q     [SLOTS];
  logic [11:0]      slot_group_q  [SLOTS];
  logic [287:0]     slot_beat0_q  [SLOTS];
  logic [287:0]     slot_beat1_q  [SLOTS];
  logic [1:0]       head_q;
  logic [1:0]       tail_q;
  logic [1:0]       fill_q;

  // Issue state
  logic second_pending_q;
  logic second_bypass_q;
  logic second_write_q;

  logic       queue_empty;
  logic       bypass;
  logic       first_valid;
  logic [1:0] first_op;
  logic [41:0] first_addr;
  logic [11:0] first_id;
  logic [11:0] first_group;
  logic [287:0] first_beat;
  logic       first_room;
  logic       issue_first;
  logic       issue_second;
  logic [287:0] second_beat;
  logic       store_first;
  logic       store_second;

  logic [2:0] grants_left_q;
  logic       grant;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= core_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_first_q <= !core_req_last;
    input_op_q <= core_req_op;
    input_addr_q <= core_req_addr;
    input_id_q <= core_req_id;
    input_group_q <= core_req_group;
    input_beat_q <= {core_req_be, core_req_data};
  end

  // Select the first beat to issue
  assign queue_empty = (slot_valid_q == '0);
  assign bypass = queue_empty & input_valid_q & input_first_q;
  assign first_valid = !second_pending_q & (bypass | slot_valid_q[head_q]);
  assign first_op = bypass ? input_op_q : slot_op_q[head_q];
  assign first_addr = bypass ? input_addr_q : slot_addr_q[head_q];
  assign first_id = bypass ? input_id_q : slot_id_q[head_q];
  assign first_group = bypass ? input_group_q : slot_group_q[head_q];
  assign first_beat = bypass ? input_beat_q : slot_beat0_q[head_q];

  // Check space for the command and both write-data entries. With the stack
  // side in reset the request only takes a tag and completes with an error.
  always_comb begin
    if (!stack_alive) begin
      first_room = 1'b1;
    end else if (first_op == OP_WRITE) begin
      first_room = (command_free != '0) & (data_free > FREE_WIDTH'(1));
    end else begin
      first_room = (command_free != '0);
    end
  end

  assign issue_first = first_valid & tag_available & first_room;

  // Second beat comes from the input register or the buffer head
  assign issue_second = second_pending_q &
                        (second_bypass_q ? input_valid_q : slot_second_q[head_q]);
  assign second_beat = second_bypass_q ? input_beat_q : slot_beat1_q[head_q];

  // Push into the FIFOs
  assign command_write_enable = issue_first & stack_alive;
  assign command_write_data = {first_op,
                               (first_op == OP_FLUSH) ? {30'b0, first_addr[11:0]} : first_addr,
                               tag};
  assign data_write_enable = (issue_first & stack_alive & (first_op == OP_WRITE)) |
                             (issue_second & second_write_q);
  assign data_write_data = second_pending_q ? second_beat : first_beat;

  assign allocate = issue_first;
  assign allocate_id = first_id;
  assign allocate_group = first_group;
  assign allocate_op = first_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending_q <= 1'b0;
      second_bypass_q <= 1'b0;
      second_write_q <= 1'b0;
    end else if (issue_first) begin
      second_pending_q <= 1'b1;
      second_bypass_q <= bypass;
      second_write_q <= stack_alive & (first_op == OP_WRITE);
    end else if (issue_second) begin
      second_pending_q <= 1'b0;
    end
  end

  // Store beats that were not issued straight from the input register
  assign store_first = input_valid_q & input_first_q & !(bypass & issue_first);
  assign store_second = input_valid_q & !input_first_q & !(second_pending_q & second_bypass_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_second_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      fill_q <= '0;
    end else begin
      if (issue_second & !second_bypass_q) begin
        slot_valid_q[head_q] <= 1'b0;
        slot_second_q[head_q] <= 1'b0;
        head_q <= head_q + 1'b1;
      end
      if (store_first) begin
        slot_valid_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 1'b1;
        fill_q <= tail_q;
      end
      if (store_second) begin
        slot_second_q[fill_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_first) begin
      slot_op_q[tail_q] <= input_op_q;
      slot_addr_q[tail_q] <= input_addr_q;
      slot_id_q[tail_q] <= input_id_q;
      slot_group_q[tail_q] <= input_group_q;
      slot_beat0_q[tail_q] <= input_beat_q;
    end
    if (store_second) begin
      slot_beat1_q[fill_q] <= input_beat_q;
    end
  end

  // Grant the four credits once the stack side is clean after a core reset
  assign grant = (grants_left_q != '0) & stack_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants_left_q <= 3'd4;
      credit_q <= 1'b0;
    end else begin
      if (grant) begin
        grants_left_q <= grants_left_q - 1'b1;
      end
      credit_q <= issue_first | grant;
    end
  end

  assign core_req_credit = credit_q;

  // Match the registered drain query against the input register and the buffer
  always_comb begin
    buffer_match[0] = input_valid_q & input_first_q & (input_group_q == query_group);
    for (int i = 0; i < SLOTS; i++) begin
      buffer_match[i+1] = slot_valid_q[i] & (slot_group_q[i] == query_group);
    end
  end

  // Check that dispatch never sends past its credits
  assert property (@(posedge clk) disable iff (!rst_n)
    !(store_first & slot_valid_q[tail_q]));

  // Check that the beat after a bypassed first beat is its second beat
  assert property (@(posedge clk) disable iff (!rst_n)
    !(second_pending_q & second_bypass_q & input_valid_q & input_first_q));

endmodule
