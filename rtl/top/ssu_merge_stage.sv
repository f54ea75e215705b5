// Response merge stage

module ssu_merge_stage #(
  parameter int WIDTH = 270
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in0_valid,
  output logic             in0_ready,
  input  logic [WIDTH-1:0] in0_beat,
  input  logic             in1_valid,
  output logic             in1_ready,
  input  logic [WIDTH-1:0] in1_beat,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_beat
);

  // Bit 0 of a beat is its last flag
  logic [1:0]       ready_q;
  logic             grant;
  logic             lock;
  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_beat;
  logic [WIDTH-1:0] skid_beat;
  logic             in_transfer;
  logic [WIDTH-1:0] in_beat;
  logic             out_transfer;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             lock_next;
  logic             grant_next;
  logic             other_waiting;

  assign in_transfer = (in0_valid && ready_q[0]) || (in1_valid && ready_q[1]);
  assign in_beat = ready_q[1] ? in1_beat : in0_beat;
  assign out_transfer = main_valid && out_ready;

  // Two entries behind a registered ready
  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (!main_valid || out_transfer) begin
      main_valid_next = skid_valid || in_transfer;
      skid_valid_next = skid_valid && in_transfer;
    end else if (in_transfer) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || out_transfer) begin
      main_beat <= skid_valid ? skid_beat : in_beat;
      if (in_transfer) begin
        skid_beat <= in_beat;
      end
    end else if (in_transfer) begin
      skid_beat <= in_beat;
    end
  end

  // Keep a read's beats together, then turn to a waiting input
  assign lock_next = in_transfer ? !in_beat[0] : lock;
  assign other_waiting = grant ? in0_valid : in1_valid;
  assign grant_next = (!lock_next && other_waiting) ? !grant : grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      lock <= 1'b0;
      grant <= 1'b0;
      ready_q <= 2'b00;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      lock <= lock_next;
      grant <= grant_next;
      if (!(main_valid_next && skid_valid_next)) begin
        ready_q <= grant_next ? 2'b10 : 2'b01;
      end else begin
        ready_q <= 2'b00;
      end
    end
  end

  assign in0_ready = ready_q[0];
  assign in1_ready = ready_q[1];
  assign out_valid = main_valid;
  assign out_beat = main_beat;

  // Grant one input at a time and never overfill
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(ready_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(in_transfer && main_valid && skid_valid));

endmodule
