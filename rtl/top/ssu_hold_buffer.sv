// Hold buffer

module ssu_hold_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         park_q,
  input  logic         slot_write,
  input  logic [41:0]  slot_addr,
  input  logic [11:0]  slot_id,
  input  logic [255:0] slot_data0,
  input  logic [31:0]  slot_be0,
  input  logic [255:0] slot_data1,
  input  logic [31:0]  slot_be1,
  output logic         hold_space,

  input  logic         replay_begin,
  output logic         replay_active,
  output logic         replay_want,
  input  logic         replay_start,
  output logic         replay_write,
  output logic [41:0]  replay_addr,
  output logic [11:0]  replay_id,
  output logic [255:0] replay_data0,
  output logic [31:0]  replay_be0,
  output logic [255:0] replay_data1,
  output logic [31:0]  replay_be1,
  output logic         hold_empty
);

  logic [5:0]   head;
  logic [5:0]   tail;
  logic [6:0]   count;
  logic         park_second;
  logic [5:0]   park_line;
  logic [31:0]  park_be0;
  logic         header_pending;
  logic         header_valid;
  logic         replay_second;
  logic [5:0]   replay_line;
  logic [54:0]  replay_header;
  logic         header_read;

  logic         beat0_enable;
  logic         beat0_write;
  logic [5:0]   beat0_address;
  logic         beat1_enable;
  logic         beat1_write;
  logic [5:0]   beat1_address;
  logic         header_write_enable;
  logic [6:0]   header_write_address;
  logic [63:0]  header_write_data;
  logic         header_read_enable;
  logic [6:0]   header_read_address;
  logic [63:0]  header_read_data;

  assign hold_space = ({1'b0, count} + {7'b0, park_q}) < 8'd64;
  assign hold_empty = (count == 7'd0) && !replay_active && !park_q && !park_second;

  // Fetch the oldest header ahead of its start
  assign header_read = replay_active && (count != 7'd0) && !header_valid && !header_pending;
  assign replay_want = replay_active && (header_valid || header_pending);

  // Park beat 0 and the header, then beat 1 and both enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      park_second <= 1'b0;
      header_pending <= 1'b0;
      header_valid <= 1'b0;
      replay_second <= 1'b0;
      replay_active <= 1'b0;
    end else begin
      park_second <= park_q;
      replay_second <= replay_start;
      header_pending <= header_read;
      if (park_q) begin
        tail <= tail + 6'd1;
      end
      if (replay_start) begin
        head <= head + 6'd1;
      end
      count <= count + {6'b0, park_q} - {6'b0, replay_start};
      if (replay_start) begin
        header_valid <= 1'b0;
      end else if (header_pending) begin
        header_valid <= 1'b1;
      end
      // Leave replay once the last held request has started
      if (replay_begin) begin
        replay_active <= 1'b1;
      end else if (count == 7'd0) begin
        replay_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (park_q) begin
      park_line <= tail;
      park_be0 <= slot_be0;
    end
    if (replay_start) begin
      replay_line <= head;
    end
    if (header_pending) begin
      replay_header <= header_read_data[54:0];
    end
    if (replay_second) begin
      replay_be1 <= header_read_data[63:32];
    end
  end

  // Share each single-port macro between parking and replay
  assign beat0_enable = park_q || replay_start;
  assign beat0_write = park_q;
  assign beat0_address = park_q ? tail : head;
  assign beat1_enable = park_second || replay_second;
  assign beat1_write = park_second;
  assign beat1_address = park_second ? park_line : replay_line;

  assign header_write_enable = park_q || park_second;
  assign header_write_address = park_q ? {tail, 1'b0} : {park_line, 1'b1};
  assign header_write_data = park_q ? {9'b0, slot_write, slot_id, slot_addr} : {slot_be1, park_be0};
  assign header_read_enable = header_read || replay_start;
  assign header_read_address = replay_start ? {head, 1'b1} : {head, 1'b0};

  ssu_hold_data_ram u_beat0_ram (
    .clk(clk),
    .enable(beat0_enable),
    .write(beat0_write),
    .address(beat0_address),
    .write_data(slot_data0),
    .read_data(replay_data0)
  );

  ssu_hold_data_ram u_beat1_ram (
    .clk(clk),
    .enable(beat1_enable),
    .write(beat1_write),
    .address(beat1_address),
    .write_data(slot_data1),
    .read_data(replay_data1)
  );

  ssu_hold_header_ram u_header_ram (
    .clk(clk),
    .write_enable(header_write_enable),
    .write_address(header_write_address),
    .write_data(header_write_data),
    .read_enable(header_read_enable),
    .read_address(header_read_address),
    .read_data(header_read_data)
  );

  assign replay_addr = replay_header[41:0];
  assign replay_id = replay_header[53:42];
  assign replay_write = replay_header[54];
  assign replay_be0 = header_read_data[31:0];

  // Never overflow, and never park while replaying
  assert property (@(posedge clk) disable iff (!rst_n) count <= 7'd64);
  assert property (@(posedge clk) disable iff (!rst_n) !(park_q && (count == 7'd64)));
  assert property (@(posedge clk) disable iff (!rst_n) !(park_q && (replay_start || replay_active)));
  assert property (@(posedge clk) disable iff (!rst_n) !(park_second && replay_second));
  assert property (@(posedge clk) disable iff (!rst_n) !(replay_start && (count == 7'd0)));

endmodule
