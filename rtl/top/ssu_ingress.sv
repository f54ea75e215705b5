// Fabric request ingress

module ssu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         open,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_write,
  input  logic [41:0]  fab_req_addr,
  input  logic [11:0]  fab_req_id,
  input  logic [255:0] fab_req_data,
  input  logic [31:0]  fab_req_be,
  input  logic         fab_req_last,

  output logic         head_valid,
  output logic         head_first,
  output logic         head_write,
  output logic [41:0]  head_addr,
  output logic [11:0]  head_id,
  output logic [11:0]  head_group,
  output logic [255:0] head_data,
  output logic [31:0]  head_be,
  input  logic         head_take
);

  logic         ready_q;
  logic         expect_second;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         accept;
  logic         keep;
  logic [11:0]  pin_group;

  logic         beat_first [2];
  logic         beat_write [2];
  logic [41:0]  beat_addr  [2];
  logic [11:0]  beat_id    [2];
  logic [11:0]  beat_group [2];
  logic [255:0] beat_data  [2];
  logic [31:0]  beat_be    [2];

  assign accept = fab_req_valid && ready_q;

  // Drop a beat marked last while a first beat is expected
  assign keep = accept && (expect_second || !fab_req_last);

  assign pin_group = fab_req_addr[11:0] ^ fab_req_addr[23:12] ^ fab_req_addr[35:24]
                   ^ {6'b0, fab_req_addr[41:36]};

  assign count_next = count + {1'b0, keep} - {1'b0, head_take};

  // Keep one free beat behind a registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      expect_second <= 1'b0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready_q <= open && (count_next <= 2'd1);
      if (accept) begin
        expect_second <= !expect_second && !fab_req_last;
      end
      if (keep) begin
        write_pointer <= !write_pointer;
      end
      if (head_take) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  // Register the pins into the free entry whenever ready is high, so the
  // wide enable comes from a flop and not from the valid pin
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && (write_pointer == 1'(i))) begin
        beat_first[i] <= !expect_second;
        beat_write[i] <= fab_req_write;
        beat_addr[i] <= fab_req_addr;
        beat_id[i] <= fab_req_id;
        beat_group[i] <= pin_group;
        beat_data[i] <= fab_req_data;
        beat_be[i] <= fab_req_be;
      end
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_first = beat_first[read_pointer];
  assign head_write = beat_write[read_pointer];
  assign head_addr = beat_addr[read_pointer];
  assign head_id = beat_id[read_pointer];
  assign head_group = beat_group[read_pointer];
  assign head_data = beat_data[read_pointer];
  assign head_be = beat_be[read_pointer];

  assign fab_req_ready = ready_q && rst_async_n;

  // Check occupancy
  assert property (@(posedge clk) disable iff (!rst_n) !(keep && (count == 2'd2)));
  assert property (@(posedge clk) disable iff (!rst_n) !(head_take && (count == 2'd0)));

endmodule
