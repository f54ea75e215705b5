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

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_beat[p] = {core_rsp_err[p], core_rsp_id[p], core_rsp_data[p], core_rsp_last[p]};
    end
  end

  // Merge neighbouring ports
  ssu_merge_stage #(.WIDTH(WIDTH)) u_first_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[0]),
    .in0_ready(port_ready[0]),
    .in0_beat(port_beat[0]),
    .in1_valid(core_rsp_valid[1]),
    .in1_ready(port_ready[1]),
    .in1_beat(port_beat[1]),
    .out_valid(first_valid[0]),
    .out_ready(first_ready[0]),
    .out_beat(first_beat[0])
  );

  ssu_merge_stage #(.WIDTH(WIDTH)) u_first_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[2]),
    .in0_ready(port_ready[2]),
    .in0_beat(port_beat[2]),
    .in1_valid(core_rsp_valid[3]),
    .in1_ready(port_ready[3]),
    .in1_beat(port_beat[3]),
    .out_valid(first_valid[1]),
    .out_ready(first_ready[1]),
    .out_beat(first_beat[1])
  );

  ssu_merge_stage #(.WIDTH(WIDTH)) u_first_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[4]),
    .in0_ready(port_ready[4]),
    .in0_beat(port_beat[4]),
    .in1_valid(core_rsp_valid[5]),
    .in1_ready(port_ready[5]),
    .in1_beat(port_beat[5]),
    .out_valid(first_valid[2]),
    .out_ready(first_ready[2]),
    .out_beat(first_beat[2])
  );

  ssu_merge_stage #(.WIDTH(WIDTH)) u_first_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(core_rsp_valid[6]),
    .in0_ready(port_ready[6]),
    .in0_beat(port_beat[6]),
    .in1_valid(core_rsp_valid[7]),
    .in1_ready(port_ready[7]),
    .in1_beat(port_beat[7]),
    .out_valid(first_valid[3]),
    .out_ready(first_ready[3]),
    .out_beat(first_beat[3])
  );

  // Merge the halves of the row
  ssu_merge_stage #(.WIDTH(WIDTH)) u_second_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(first_valid[0]),
    .in0_ready(first_ready[0]),
    .in0_beat(first_beat[0]),
    .in1_valid(first_valid[1]),
    .in1_ready(first_ready[1]),
    .in1_beat(first_beat[1]),
    .out_valid(second_valid[0]),
    .out_ready(second_ready[0]),
    .out_beat(second_beat[0])
  );

  ssu_merge_stage #(.WIDTH(WIDTH)) u_second_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(first_valid[2]),
    .in0_ready(first_ready[2]),
    .in0_beat(first_beat[2]),
    .in1_valid(first_valid[3]),
    .in1_ready(first_ready[3]),
    .in1_beat(first_beat[3]),
    .out_valid(second_valid[1]),
    .out_ready(second_ready[1]),
    .out_beat(second_beat[1])
  );

  // Merge into the fabric response
  ssu_merge_stage #(.WIDTH(WIDTH)) u_final_stage (
    .clk(clk),
    .rst_n(rst_n),
    .in0_valid(second_valid[0]),
    .in0_ready(second_ready[0]),
    .in0_beat(second_beat[0]),
    .in1_valid(second_valid[1]),
    .in1_ready(second_ready[1]),
    .in1_beat(second_beat[1]),
    .out_valid(final_valid),
    .out_ready(fab_rsp_ready),
    .out_beat(final_beat)
  );

  assign core_rsp_ready = port_ready & {8{rst_async_n}};
  assign fab_rsp_valid = final_valid && rst_async_n;
  assign fab_rsp_err = final_beat[269];
  assign fab_rsp_id = final_beat[268:257];
  assign fab_rsp_data = final_beat[256:1];
  assign fab_rsp_last = final_beat[0];

endmodule
