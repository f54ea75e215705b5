// Remap table

module ssu_remap (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_enable,
  input  logic [7:0]  lookup_word,
  output logic [63:0] table_data,

  input  logic        write_request,
  input  logic [7:0]  write_word,
  input  logic        write_moving,
  input  logic [7:0]  retired,
  input  logic [2:0]  retiring_stack,
  input  logic        walk_active,
  input  logic [12:0] progress,
  input  logic [11:0] walk_group,
  output logic        write_accept,
  output logic        write_pending,

  output logic        write_fire,
  output logic [7:0]  write_fire_word,
  output logic [63:0] write_fire_data
);

  logic [7:0]  retired_after;
  logic [63:0] built_word;
  logic [63:0] write_data_q;
  logic [7:0]  write_word_q;
  logic        ram_enable;
  logic [7:0]  ram_address;

  assign retired_after = retired | (8'd1 << retiring_stack);

  // Build a whole word from the map, so no table read is needed
  for (genvar e = 0; e < 16; e++) begin : gen_entry
    logic [11:0] group;
    logic [2:0]  old_stack;
    logic [2:0]  new_stack;
    logic        moved;
    logic        moving;

    assign group = {write_word, 4'(e)};

    ssu_stack_map u_old_map (
      .group(group[4:0]),
      .retired(retired),
      .stack(old_stack)
    );

    ssu_stack_map u_new_map (
      .group(group[4:0]),
      .retired(retired_after),
      .stack(new_stack)
    );

    assign moved = walk_active && ({1'b0, group} < progress);
    assign moving = write_moving && (group == walk_group);
    assign built_word[4*e +: 4] = {moving, moved ? new_stack : old_stack};
  end

  // Write in a cycle that no request reads
  assign write_fire = write_pending && !lookup_enable;
  assign write_accept = write_request && (!write_pending || write_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (write_accept) begin
      write_pending <= 1'b1;
    end else if (write_fire) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_word_q <= write_word;
      write_data_q <= built_word;
    end
  end

  assign write_fire_word = write_word_q;
  assign write_fire_data = write_data_q;

  assign ram_enable = lookup_enable || write_fire;
  assign ram_address = lookup_enable ? lookup_word : write_word_q;

  ssu_remap_ram u_remap_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(write_fire),
    .address(ram_address),
    .write_data(write_data_q),
    .read_data(table_data)
  );

endmodule
