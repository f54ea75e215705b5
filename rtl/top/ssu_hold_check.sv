// Hold check

module ssu_hold_check (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic         head_first,
  input  logic         head_write,
  input  logic [41:0]  head_addr,
  input  logic [11:0]  head_id,
  input  logic [11:0]  head_group,
  input  logic [255:0] head_data,
  input  logic [31:0]  head_be,
  output logic         head_take,

  output logic         lookup_enable,
  output logic [7:0]   lookup_word,
  input  logic [63:0]  table_data,
  input  logic         table_write_fire,
  input  logic [7:0]   table_write_word,
  input  logic [63:0]  table_write_data,

  input  logic         replay_hold,
  input  logic [11:0]  walk_group,
  input  logic         hold_space,
  input  logic [7:0]   credit_ok,
  input  logic         start_allowed,

  output logic         go_q,
  output logic [8:0]   go_copy,
  output logic         park_q,
  output logic [2:0]   port_q,

  output logic         slot_write,
  output logic [41:0]  slot_addr,
  output logic [11:0]  slot_id,
  output logic [11:0]  slot_group,
  output logic [255:0] slot_data0,
  output logic [31:0]  slot_be0,
  output logic [255:0] slot_data1,
  output logic [31:0]  slot_be1
);

  // Slices of the first beat {write, addr, id, group, be, data} and of
  // the second beat {be, data}
  localparam int FIRST_WIDTH = 355;
  localparam int SECOND_WIDTH = 288;
  localparam int SLICE = 32;
  localparam int FIRST_SLICES = (FIRST_WIDTH + SLICE - 1) / SLICE;
  localparam int SECOND_SLICES = (SECOND_WIDTH + SLICE - 1) / SLICE;

  logic       has_first;
  logic       has_second;
  logic       has_first_next;
  logic       has_second_next;
  logic       fresh;
  logic [3:0] held_entry;
  logic       load_first;
  logic       load_second;
  logic [3:0] table_entry;
  logic [3:0] bypass_entry;
  logic       bypass_hit;
  logic [3:0] entry;
  logic       pair_ready;
  logic       replay_block;
  logic       decide;
  logic       park;
  logic       go;

  logic [FIRST_WIDTH-1:0]   head_first_beat;
  logic [FIRST_WIDTH-1:0]   slot_first_beat;
  logic [SECOND_WIDTH-1:0]  head_second_beat;
  logic [SECOND_WIDTH-1:0]  slot_second_beat;

  // Copies of the empty flags, one for each slice of the slot
  logic [FIRST_SLICES-1:0]  first_open_copy;
  logic [SECOND_SLICES-1:0] second_open_copy;

  // Take a first beat into an empty slot and read its table word
  assign head_take = head_valid && (head_first ? !has_first : !has_second);
  assign load_first = head_take && head_first;
  assign load_second = head_take && !head_first;
  assign lookup_enable = load_first;
  assign lookup_word = head_group[11:4];

  // Select the entry, taking a table write of this cycle first
  assign table_entry = table_data[{slot_group[3:0], 2'b00} +: 4];
  assign bypass_entry = table_write_data[{slot_group[3:0], 2'b00} +: 4];
  assign bypass_hit = table_write_fire && (table_write_word == slot_group[11:4]);

  always_comb begin
    if (bypass_hit) begin
      entry = bypass_entry;
    end else if (fresh) begin
      entry = table_entry;
    end else begin
      entry = held_entry;
    end
  end

  // Decide between dispatch, park and wait
  assign pair_ready = has_second || (head_valid && !head_first);
  assign replay_block = replay_hold && (slot_group == walk_group);
  assign decide = has_first && pair_ready && !replay_block;
  assign park = decide && entry[3] && hold_space;
  assign go = decide && !entry[3] && credit_ok[entry[2:0]] && start_allowed;

  always_comb begin
    has_first_next = has_first;
    if (load_first) begin
      has_first_next = 1'b1;
    end else if (go || park) begin
      has_first_next = 1'b0;
    end
    has_second_next = has_second;
    if (load_first) begin
      has_second_next = 1'b0;
    end else if (load_second) begin
      has_second_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_first <= 1'b0;
      has_second <= 1'b0;
      fresh <= 1'b0;
      go_q <= 1'b0;
      go_copy <= '0;
      park_q <= 1'b0;
      first_open_copy <= '1;
      second_open_copy <= '1;
    end else begin
      fresh <= load_first;
      go_q <= go;
      go_copy <= {9{go}};
      park_q <= park;
      has_first <= has_first_next;
      has_second <= has_second_next;
      first_open_copy <= {FIRST_SLICES{!has_first_next}};
      second_open_copy <= {SECOND_SLICES{!has_second_next}};
    end
  end

  // Hold the entry while the request waits, because the table output moves on
  always_ff @(posedge clk) begin
    held_entry <= entry;
    port_q <= entry[2:0];
  end

  // Capture the beats slice by slice while their half of the slot is empty.
  // The last capture before the slot fills is the load itself, so the
  // enables need no head valid and come from flops.
  assign head_first_beat = {head_write, head_addr, head_id, head_group, head_be, head_data};
  assign head_second_beat = {head_be, head_data};

  for (genvar s = 0; s < FIRST_SLICES; s++) begin : gen_first_slice
    localparam int LOW = s * SLICE;
    localparam int SIZE = (FIRST_WIDTH - LOW < SLICE) ? (FIRST_WIDTH - LOW) : SLICE;

    always_ff @(posedge clk) begin
      if (first_open_copy[s]) begin
        slot_first_beat[LOW +: SIZE] <= head_first_beat[LOW +: SIZE];
      end
    end
  end

  for (genvar s = 0; s < SECOND_SLICES; s++) begin : gen_second_slice
    localparam int LOW = s * SLICE;
    localparam int SIZE = (SECOND_WIDTH - LOW < SLICE) ? (SECOND_WIDTH - LOW) : SLICE;

    always_ff @(posedge clk) begin
      if (second_open_copy[s]) begin
        slot_second_beat[LOW +: SIZE] <= head_second_beat[LOW +: SIZE];
      end
    end
  end

  assign slot_write = slot_first_beat[354];
  assign slot_addr = slot_first_beat[353:312];
  assign slot_id = slot_first_beat[311:300];
  assign slot_group = slot_first_beat[299:288];
  assign slot_be0 = slot_first_beat[287:256];
  assign slot_data0 = slot_first_beat[255:0];
  assign slot_be1 = slot_second_beat[287:256];
  assign slot_data1 = slot_second_beat[255:0];

  // Park only the moving group, and never dispatch and park at once
  assert property (@(posedge clk) disable iff (!rst_n) park |-> (slot_group == walk_group));
  assert property (@(posedge clk) disable iff (!rst_n) !(go && park));

endmodule
