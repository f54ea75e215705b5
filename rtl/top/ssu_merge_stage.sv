// Response merge stage

module ssu_merge_stage #(
  parameter int WIDTH = 270,
  parameter int SLICE = 32,
  parameter bit READY_COPIES = 1'b1,
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in0_valid,
  output logic              in0_ready,
  output logic [SLICES-1:0] in0_ready_copy,
  input  logic [WIDTH-1:0]  in0_beat,
  input  logic              in1_valid,
  output logic              in1_ready,
  output logic [SLICES-1:0] in1_ready_copy,
  input  logic [WIDTH-1:0]  in1_beat,

  output logic              out_valid,
  input  logic              out_ready,
  input  logic [SLICES-1:0] out_ready_copy,
  output logic [WIDTH-1:0]  out_beat
);

  // Bit 0 of a beat is its last flag
  logic [1:0]        ready_q;
  logic              grant;
  logic              lock;
  logic              main_valid;
  logic              skid_valid;
  logic [WIDTH-1:0]  main_beat;
  logic [WIDTH-1:0]  skid_beat;
  logic              in_transfer;
  logic              in_last;
  logic [WIDTH-1:0]  in_beat;
  logic              out_transfer;
  logic              main_valid_next;
  logic              skid_valid_next;
  logic              lock_next;
  logic              grant_next;
  logic              other_waiting;
  logic [1:0]        ready_next;

  // Copies of the controls, one for each slice of the beat
  logic [SLICES-1:0] main_valid_copy;
  logic [SLICES-1:0] skid_valid_copy;
  logic [SLICES-1:0] take0_copy;
  logic [SLICES-1:0] take1_copy;

  assign in_transfer = (in0_valid && ready_q[0]) || (in1_valid && ready_q[1]);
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

  // Move the beat slice by slice, each slice on its own control copies.
  // The skid entry is always empty while ready is high, so it takes the
  // selected input whether or not that input is valid.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW = s * SLICE;
    localparam int SIZE = (WIDTH - LOW < SLICE) ? (WIDTH - LOW) : SLICE;

    assign in_beat[LOW +: SIZE] = take1_copy[s] ? in1_beat[LOW +: SIZE] : in0_beat[LOW +: SIZE];

    always_ff @(posedge clk) begin
      if (take0_copy[s] || take1_copy[s]) begin
        skid_beat[LOW +: SIZE] <= in_beat[LOW +: SIZE];
      end
      if (!main_valid_copy[s] || out_ready_copy[s]) begin
        main_beat[LOW +: SIZE] <= skid_valid_copy[s] ? skid_beat[LOW +: SIZE] : in_beat[LOW +: SIZE];
      end
    end
  end

  // Keep a read's beats together, then turn to a waiting input
  assign in_last = ready_q[1] ? in1_beat[0] : in0_beat[0];
  assign lock_next = in_transfer ? !in_last : lock;
  assign other_waiting = grant ? in0_valid : in1_valid;
  assign grant_next = (!lock_next && other_waiting) ? !grant : grant;

  always_comb begin
    if (!(main_valid_next && skid_valid_next)) begin
      ready_next = grant_next ? 2'b10 : 2'b01;
    end else begin
      ready_next = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      lock <= 1'b0;
      grant <= 1'b0;
      ready_q <= 2'b00;
      main_valid_copy <= '0;
      skid_valid_copy <= '0;
      take0_copy <= '0;
      take1_copy <= '0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      lock <= lock_next;
      grant <= grant_next;
      ready_q <= ready_next;
      main_valid_copy <= {SLICES{main_valid_next}};
      skid_valid_copy <= {SLICES{skid_valid_next}};
      take0_copy <= {SLICES{ready_next[0]}};
      take1_copy <= {SLICES{ready_next[1]}};
    end
  end

  // Give the stage before its own copies of ready for its data enables
  if (READY_COPIES) begin : gen_ready_copies
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in0_ready_copy <= '0;
        in1_ready_copy <= '0;
      end else begin
        in0_ready_copy <= {SLICES{ready_next[0]}};
        in1_ready_copy <= {SLICES{ready_next[1]}};
      end
    end
  end else begin : gen_no_ready_copies
    assign in0_ready_copy = '0;
    assign in1_ready_copy = '0;
  end

  assign in0_ready = ready_q[0];
  assign in1_ready = ready_q[1];
  assign out_valid = main_valid;
  assign out_beat = main_beat;

  // Grant one input at a time and never overfill
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(ready_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(in_transfer && main_valid && skid_valid));

endmodule
