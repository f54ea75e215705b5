// Asynchronous FIFO

module ssu_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 8,
  parameter int FREE_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                  write_rst_n,
  input  logic                  read_rst_n,

  input  logic                  write_clk,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [FREE_WIDTH-1:0] write_free,

  input  logic                  read_clk,
  input  logic                  read_enable,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data
);

  // Pointers count through 2 * DEPTH codes taken symmetrically from the
  // middle of a reflected Gray code, so that the wrap also changes one bit.
  localparam int COUNT         = 2 * DEPTH;
  localparam int POINTER_WIDTH = $clog2(COUNT);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int OFFSET        = 2 ** (POINTER_WIDTH - 1) - DEPTH;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [ADDRESS_WIDTH-1:0] address_t;
  typedef logic [FREE_WIDTH-1:0]    level_t;

  function automatic pointer_t to_gray(input pointer_t index);
    pointer_t code;
    code = pointer_t'(index + pointer_t'(OFFSET));
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t code;
    code[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return pointer_t'(code - pointer_t'(OFFSET));
  endfunction

  function automatic pointer_t next_index(input pointer_t index);
    return (index == pointer_t'(COUNT - 1)) ? '0 : pointer_t'(index + 1'b1);
  endfunction

  function automatic address_t next_address(input address_t address);
    return (address == address_t'(DEPTH - 1)) ? '0 : address_t'(address + 1'b1);
  endfunction

  // Entries between a read index and a write index
  function automatic level_t distance(input pointer_t write_index, input pointer_t read_index);
    logic [POINTER_WIDTH:0] difference;
    difference = {1'b0, write_index} - {1'b0, read_index};
    if (write_index < read_index) begin
      difference = difference + (POINTER_WIDTH + 1)'(COUNT);
    end
    return (difference > (POINTER_WIDTH + 1)'(DEPTH)) ? level_t'(DEPTH) : level_t'(difference);
  endfunction

  function automatic logic valid_move(input pointer_t earlier, input pointer_t later);
    logic [POINTER_WIDTH:0] code;
    code = {1'b0, from_gray(later)};
    return (code < (POINTER_WIDTH + 1)'(COUNT)) &
           (distance(from_gray(later), from_gray(earlier)) < level_t'(DEPTH)) |
           (earlier == later);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  pointer_t write_index_q;
  pointer_t write_gray_q;
  address_t write_address_q;
  pointer_t read_gray_seen;
  level_t   free_q;
  logic     wrote_q;
  logic     write_push;

  pointer_t read_index_q;
  pointer_t read_gray_q;
  address_t read_address_q;
  pointer_t write_gray_seen;
  level_t   count_q;
  logic     popped_q;
  logic     read_pop;

  // Cross the pointers
  ssu_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_wr_gray_sync (
    .clk (read_clk),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  ssu_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_rd_gray_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  // Write side
  assign write_push = write_enable & write_rst_n;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_index_q <= '0;
      write_gray_q <= to_gray('0);
      write_address_q <= '0;
      free_q <= '0;
      wrote_q <= 1'b0;
    end else begin
      if (write_push) begin
        write_index_q <= next_index(write_index_q);
        write_gray_q <= to_gray(next_index(write_index_q));
        write_address_q <= next_address(write_address_q);
      end
      free_q <= level_t'(DEPTH) - distance(write_index_q, from_gray(read_gray_seen));
      wrote_q <= write_push;
    end
  end

  // The free count lags one write, so take that write off here
  assign write_free = (free_q > level_t'(wrote_q)) ? level_t'(free_q - level_t'(wrote_q)) : '0;

  // Write the next free entry on every cycle with space. The pointer moves only
  // on a push, so the enable of the wide storage does not wait for the push.
  always_ff @(posedge write_clk) begin
    if (write_free != '0) begin
      storage[write_address_q] <= write_data;
    end
  end

  // Read side
  assign read_valid = read_rst_n & (count_q > level_t'(popped_q));
  assign read_pop = read_enable & read_valid;
  assign read_data = storage[read_address_q];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_index_q <= '0;
      read_gray_q <= to_gray('0);
      read_address_q <= '0;
      count_q <= '0;
      popped_q <= 1'b0;
    end else begin
      if (read_pop) begin
        read_index_q <= next_index(read_index_q);
        read_gray_q <= to_gray(next_index(read_index_q));
        read_address_q <= next_address(read_address_q);
      end
      count_q <= distance(from_gray(write_gray_seen), read_index_q);
      popped_q <= read_pop;
    end
  end

  // Check that every pointer step changes one bit, wrap included
  assert property (@(posedge write_clk) disable iff (!write_rst_n)
    $countones(write_gray_q ^ $past(write_gray_q)) <= 1);

  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    $countones(read_gray_q ^ $past(read_gray_q)) <= 1);

  // Check that a synchronized pointer is always one of the used codes and
  // moves forward by fewer than DEPTH entries an edge. A write pointer from
  // the faster core clock can take two steps within one stack period, so its
  // synchronized copy may change two bits on one edge.
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    valid_move($past(write_gray_seen), write_gray_seen));

  assert property (@(posedge write_clk) disable iff (!write_rst_n)
    valid_move($past(read_gray_seen), read_gray_seen));

endmodule
