// Fabric request driver

`timescale 1ns/1ps

module ssu_fabric_driver
  import ssu_reference_pkg::*;
  import ssu_tb_pkg::*;
(
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [41:0]  req_addr,
  output logic [11:0]  req_id,
  output logic [255:0] req_data,
  output logic [31:0]  req_be,
  output logic         req_last
);

  typedef enum int {IDLE, FIRST, SECOND} beat_state_t;

  ssu_random random;
  beat_state_t state;
  scripted_request_t current;
  logic [11:0] current_id = '0;
  logic [11:0] next_id = '0;
  int serial = 0;
  bit transferred = 1'b0;

  // Count of completed requests, for throughput windows
  int unsigned accepted = 0;
  int unsigned first_beats = 0;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_id = '0;
    req_data = '0;
    req_be = '0;
    req_last = 1'b0;
    state = IDLE;
    next_id = '0;
    while (reference == null) begin
      #(0.01);
    end
    random = new(seed, 1);
    forever begin
      @(posedge clk);

      // Take the handshake of the beat presented before this edge
      transferred = req_valid && req_ready === 1'b1;
      if (transferred) begin
        if (state == FIRST) begin
          serial = reference.accept_request(current_id, current.write, current.addr, current.data, current.enables);
          first_beats++;
          state = SECOND;
        end else begin
          reference.complete_request(serial);
          accepted++;
          requests_sent++;
          state = IDLE;
        end
      end

      @(negedge clk);
      if (req_valid && !transferred) begin
        continue;
      end
      req_valid = 1'b0;

      // Pick the next request
      if (state == IDLE) begin
        if (scripted.size() > 0) begin
          current = scripted.pop_front();
          load_request();
        end else if (traffic_on && !random.chance(gap_percent)) begin
          random_request();
          load_request();
        end
      end

      // Present a beat
      if (state == FIRST) begin
        req_valid = 1'b1;
        req_last = 1'b0;
        req_write = current.write;
        req_addr = current.addr;
        req_id = current_id;
        req_data = current.data[255:0];
        req_be = current.enables[31:0];
      end else if (state == SECOND && !random.chance(beat_gap_percent)) begin
        req_valid = 1'b1;
        req_last = 1'b1;
        req_write = random.chance(50);
        req_addr = random.next64();
        req_id = random.next64();
        req_data = current.data[511:256];
        req_be = current.enables[63:32];
      end else begin
        req_last = random.chance(50);
        req_addr = random.next64();
      end
    end
  end

  // Start afresh for the next case of a run
  always @(bench_restart) begin
    req_valid = 1'b0;
    req_last = 1'b0;
    state = IDLE;
    current_id = '0;
    next_id = '0;
    serial = 0;
    transferred = 1'b0;
    accepted = 0;
    first_beats = 0;
    random = new(seed, 1);
  end

  function automatic bit idle();
    return state == IDLE && !req_valid;
  endfunction

  function automatic void random_request();
    line_addr_t addr;
    if (focus_pool.size() > 0 && random.chance(focus_percent)) begin
      addr = focus_pool[random.below(focus_pool.size())];
    end else if (address_pool.size() > 0) begin
      addr = address_pool[random.below(address_pool.size())];
    end else begin
      addr = random.next64();
    end
    current.write = random.chance(write_percent);
    current.addr = addr;
    current.data = random.line();
    current.enables = random.chance(partial_percent) ? random.next64() : '1;
  endfunction

  // Give the request a free ID, and noise as a read's data and enables
  function automatic void load_request();
    for (int tries = 0; tries < 4096; tries++) begin
      next_id = next_id + 12'd1;
      if (!reference.id_in_use(next_id)) begin
        break;
      end
    end
    current_id = next_id;
    if (!current.write) begin
      current.data = random.line();
      current.enables = random.next64();
    end
    state = FIRST;
  endfunction

endmodule
