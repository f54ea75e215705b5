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

  // An entry is {first, write, addr, id, group, be, data}
  localparam int WIDTH = 356;
  localparam int SLICE = 32;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic              ready_q;
  logic              ready_next;
  logic              expect_second;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic              write_pointer_next;
  logic              read_pointer;
  logic              read_pointer_next;
  logic              accept;
  logic              keep;
  logic [11:0]       pin_group;
  logic [WIDTH-1:0]  pin_entry;
  logic [WIDTH-1:0]  entry [2];
  logic [WIDTH-1:0]  head_entry;

  // Copies of the pointers and of ready, one for each slice of an entry
  logic [SLICES-1:0] load0_copy;
  logic [SLICES-1:0] load1_copy;
  logic [SLICES-1:0] read_copy;

  // Take a beat only on an edge at which the pin shows ready, since a reset
  // pin that falls in test mode hides ready_q but leaves it set
  assign accept = fab_req_valid && ready_q && rst_async_n;

  // Drop a beat marked last while a first beat is expected
  assign keep = accept && (expect_second || !fab_req_last);

  assign pin_group = fab_req_addr[11:0] ^ fab_req_addr[23:12] ^ fab_req_addr[35:24]
                   ^ {6'b0, fab_req_addr[41:36]};
  assign pin_entry = {!expect_second, fab_req_write, fab_req_addr, fab_req_id, pin_group,
                      fab_req_be, fab_req_data};

  assign count_next = count + {1'b0, keep} - {1'b0, head_take};
  assign ready_next = open && (count_next <= 2'd1);
  assign write_pointer_next = keep ? !write_pointer : write_pointer;
  assign read_pointer_next = head_take ? !read_pointer : read_pointer;

  // Keep one free beat behind a registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      expect_second <= 1'b0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      load0_copy <= '0;
      load1_copy <= '0;
      read_copy <= '0;
    end else begin
      ready_q <= ready_next;
      if (accept) begin
        expect_second <= !expect_second && !fab_req_last;
      end
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      count <= count_next;
      load0_copy <= {SLICES{ready_next && !write_pointer_next}};
      load1_copy <= {SLICES{ready_next && write_pointer_next}};
      read_copy <= {SLICES{read_pointer_next}};
    end
  end

  // Register the pins into the free entry whenever ready is high, so the
  // wide enables come from flops and not from the valid pin
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW = s * SLICE;
    localparam int SIZE = (WIDTH - LOW < SLICE) ? (WIDTH - LOW) : SLICE;

    always_ff @(posedge clk) begin
      if (load0_copy[s]) begin
        entry[0][LOW +: SIZE] <= pin_entry[LOW +: SIZE];
      end
      if (load1_copy[s]) begin
        entry[1][LOW +: SIZE] <= pin_entry[LOW +: SIZE];
      end
    end

    assign head_entry[LOW +: SIZE] = read_copy[s] ? entry[1][LOW +: SIZE] : entry[0][LOW +: SIZE];
  end

  assign head_valid = (count != 2'd0);
  assign head_first = head_entry[355];
  assign head_write = head_entry[354];
  assign head_addr = head_entry[353:312];
  assign head_id = head_entry[311:300];
  assign head_group = head_entry[299:288];
  assign head_be = head_entry[287:256];
  assign head_data = head_entry[255:0];

  assign fab_req_ready = ready_q && rst_async_n;

  // Check occupancy
  assert property (@(posedge clk) disable iff (!rst_n) !(keep && (count == 2'd2)));
  assert property (@(posedge clk) disable iff (!rst_n) !(head_take && (count == 2'd0)));

endmodule
