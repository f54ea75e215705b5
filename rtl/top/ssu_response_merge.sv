// Response merge tree

module ssu_response_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  input  logic [7:0]   core_rsp_valid,
  output logic [7:0]   core_rsp_ready,
  input  logic [11:0]  core_rsp_id [8],
  input  logic [255:0] core_rsp_data [8],
  input  logic [7:0]   core_rsp_last,
  input  logic [7:0]   core_rsp_err,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [11:0]  fab_rsp_id,
  output logic [255:0] fab_rsp_data,
  output logic         fab_rsp_last,
  output logic         fab_rsp_err
);

  // A beat is {err, id, data, last}
  localparam int WIDTH = 270;
  localparam int SLICE = 32;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0] port_beat [8];
  logic [3:0]       first_valid;
  logic [3:0]       first_ready;
  logic [WIDTH-1:0] first_beat [4];
  logic [1:0]       second_valid;
  logic [1:0]       second_ready;
  logic [WIDTH-1:0] second_beat [2];
  logic             final_valid;
  logic [WIDTH-1:0] final_beat;
  logic [7:0]       port_ready;
  logic [SLICES-1:0] first_ready_copy [4];
  logic [SLICES-1:0] second_ready_copy [2];
  logic [SLICES-1:0] unused_copy [8];
  logic [SLICES-1:0] space_copy;
  logic             space_q;
  logic             space_next;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             write_pointer;
  logic             write_pointer_next;
  logic             read_pointer;
  logic             read_pointer_next;
  logic [SLICES-1:0] load0_copy;
  logic [SLICES-1:0] load1_copy;
  logic [SLICES-1:0] read_copy;
  logic [WIDTH-1:0] output_entry [2];
  logic [WIDTH-1:0] output_beat;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_beat[p] = {core_rsp_err[p], core_rsp_id[p], core_rsp_data[p], core_rsp_last[p]};
    end
  end

  // Merge neighbouring ports
  ssu_merge_stage #(.WIDTH(WIDTH), .SLICE(SLICE), .READY_COPIES(1'b0)) u_first_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[0]),
    .in0_ready(port_ready[0]),
    .in0_ready_copy(unused_copy[0]),
    .in0_beat(port_beat[0]),
    .in1_valid(core_rsp_valid[1]),
    .in1_ready(port_ready[1]),
    .in1_ready_copy(unused_copy[1]),
    .in1_beat(port_beat[1]),
    .out_valid(first_valid[0]),
    .out_ready(first_ready[0]),
    .out_ready_copy(first_ready_copy[0]),
    .out_beat(first_beat[0])
  );

  ssu_merge_stage #(.WIDTH(WIDTH), .SLICE(SLICE), .READY_COPIES(1'b0)) u_first_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[2]),
    .in0_ready(port_ready[2]),
    .in0_ready_copy(unused_copy[2]),
    .in0_beat(port_beat[2]),
    .in1_valid(core_rsp_valid[3]),
    .in1_ready(port_ready[3]),
    .in1_ready_copy(unused_copy[3]),
    .in1_beat(port_beat[3]),
    .out_valid(first_valid[1]),
    .out_ready(first_ready[1]),
    .out_ready_copy(first_ready_copy[1]),
    .out_beat(first_beat[1])
  );

  ssu_merge_stage #(.WIDTH(WIDTH), .SLICE(SLICE), .READY_COPIES(1'b0)) u_first_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[4]),
    .in0_ready(port_ready[4]),
    .in0_ready_copy(unused_copy[4]),
    .in0_beat(port_beat[4]),
    .in1_valid(core_rsp_valid[5]),
    .in1_ready(port_ready[5]),
    .in1_ready_copy(unused_copy[5]),
    .in1_beat(port_beat[5]),
    .out_valid(first_valid[2]),
    .out_ready(first_ready[2]),
    .out_ready_copy(first_ready_copy[2]),
    .out_beat(first_beat[2])
  );

  ssu_merge_stage #(.WIDTH(WIDTH), .SLICE(SLICE), .READY_COPIES(1'b0)) u_first_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[6]),
    .in0_ready(port_ready[6]),
    .in0_ready_copy(unused_copy[6]),
    .in0_beat(port_beat[6]),
    .in1_valid(core_rsp_valid[7]),
    .in1_ready(port_ready[7]),
    .in1_ready_copy(unused_copy[7]),
    .in1_beat(port_beat[7]),
    .out_valid(first_valid[3]),
    .out_ready(first_ready[3]),
    .out_ready_copy(first_ready_copy[3]),
    .out_beat(first_beat[3])
  );

  // Merge the halves of the row
  ssu_merge_stage #(.WIDTH(WIDTH), .SLICE(SLICE)) u_second_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(first_valid[0]),
    .in0_ready(first_ready[0]),
    .in0_ready_copy(first_ready_copy[0]),
    .in0_beat(first_beat[0]),
    .in1_valid(first_valid[1]),
    .in1_ready(first_ready[1]),
    .in1_ready_copy(first_ready_copy[1]),
    .in1_beat(first_beat[1]),
    .out_valid(second_valid[0]),
    .out_ready(second_ready[0]),
    .out_ready_copy(second_ready_copy[0]),
    .out_beat(second_beat[0])
  );

  ssu_merge_stage #(.WIDTH(WIDTH), .SLICE(SLICE)) u_second_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(first_valid[2]),
    .in0_ready(first_ready[2]),
    .in0_ready_copy(first_ready_copy[2]),
    .in0_beat(first_beat[2]),
    .in1_valid(first_valid[3]),
    .in1_ready(first_ready[3]),
    .in1_ready_copy(first_ready_copy[3]),
    .in1_beat(first_beat[3]),
    .out_valid(second_valid[1]),
    .out_ready(second_ready[1]),
    .out_ready_copy(second_ready_copy[1]),
    .out_beat(second_beat[1])
  );

  // Merge into the fabric response
  ssu_merge_stage #(.WIDTH(WIDTH), .SLICE(SLICE)) u_final_stage (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(second_valid[0]),
    .in0_ready(second_ready[0]),
    .in0_ready_copy(second_ready_copy[0]),
    .in0_beat(second_beat[0]),
    .in1_valid(second_valid[1]),
    .in1_ready(second_ready[1]),
    .in1_ready_copy(second_ready_copy[1]),
    .in1_beat(second_beat[1]),
    .out_valid(final_valid),
    .out_ready(space_q),
    .out_ready_copy(space_copy),
    .out_beat(final_beat)
  );

  // Hold two beats at the fabric pins
  // The ready pin arrives late in the cycle, so it only moves the pointers
  // and the count. Every wide enable and select is a flop copy.
  assign push = final_valid && space_q;
  // Pop only on an edge at which the pin shows valid, since a reset pin that
  // falls in test mode hides the queue but leaves it counting
  assign pop = (count != 2'd0) && fab_rsp_ready && rst_async_n;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign space_next = (count_next != 2'd2);
  assign write_pointer_next = push ? !write_pointer : write_pointer;
  assign read_pointer_next = pop ? !read_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      space_q <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      space_copy <= '1;
      load0_copy <= '1;
      load1_copy <= '0;
      read_copy <= '0;
    end else begin
      count <= count_next;
      space_q <= space_next;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      space_copy <= {SLICES{space_next}};
      load0_copy <= {SLICES{space_next && !write_pointer_next}};
      load1_copy <= {SLICES{space_next && write_pointer_next}};
      read_copy <= {SLICES{read_pointer_next}};
    end
  end

  // Write the free entry whenever there is space, valid or not
  for (genvar s = 0; s < SLICES; s++) begin : gen_output_slice
    localparam int LOW = s * SLICE;
    localparam int SIZE = (WIDTH - LOW < SLICE) ? (WIDTH - LOW) : SLICE;

    always_ff @(posedge clk) begin
      if (load0_copy[s]) begin
        output_entry[0][LOW +: SIZE] <= final_beat[LOW +: SIZE];
      end
      if (load1_copy[s]) begin
        output_entry[1][LOW +: SIZE] <= final_beat[LOW +: SIZE];
      end
    end

    assign output_beat[LOW +: SIZE] = read_copy[s] ? output_entry[1][LOW +: SIZE] : output_entry[0][LOW +: SIZE];
  end

  assign core_rsp_ready = port_ready & {8{rst_async_n}};
  assign fab_rsp_valid = (count != 2'd0) && rst_async_n;
  assign fab_rsp_err = output_beat[269];
  assign fab_rsp_id = output_beat[268:257];
  assign fab_rsp_data = output_beat[256:1];
  assign fab_rsp_last = output_beat[0];

endmodule
