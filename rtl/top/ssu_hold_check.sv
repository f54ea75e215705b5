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

  logic       has_first;
  logic       has_second;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_first <= 1'b0;
      has_second <= 1'b0;
      fresh <= 1'b0;
      go_q <= 1'b0;
      park_q <= 1'b0;
    end else begin
      fresh <= load_first;
      go_q <= go;
      park_q <= park;
      if (load_first) begin
        has_first <= 1'b1;
      end else if (go || park) begin
        has_first <= 1'b0;
      end
      if (load_first) begin
        has_second <= 1'b0;
      end else if (load_second) begin
        has_second <= 1'b1;
      end
    end
  end

  // Hold the entry while the request waits, because the table output moves on
  always_ff @(posedge clk) begin
    held_entry <= entry;
    port_q <= entry[2:0];
  end

  // Capture the request beats
  always_ff @(posedge clk) begin
    if (load_first) begin
      slot_write <= head_write;
      slot_addr <= head_addr;
      slot_id <= head_id;
      slot_group <= head_group;
      slot_data0 <= head_data;
      slot_be0 <= head_be;
    end
    if (load_second) begin
      slot_data1 <= head_data;
      slot_be1 <= head_be;
    end
  end

  // Park only the moving group, and never dispatch and park at once
  assert property (@(posedge clk) disable iff (!rst_n) park |-> (slot_group == walk_group));
  assert property (@(posedge clk) disable iff (!rst_n) !(go && park));

endmodule
