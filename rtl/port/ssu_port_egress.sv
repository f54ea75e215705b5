// Port response assembly

module ssu_port_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stack_alive,

  input  logic         response_read_valid,
  input  logic [133:0] response_read_data,
  output logic         response_read_enable,

  output logic [31:0]  lookup_select,
  input  logic         lookup_valid,
  input  logic [1:0]   lookup_op,
  input  logic [11:0]  lookup_id,
  output logic         response_free,
  output logic [4:0]   response_free_tag,

  input  logic         error_valid,
  input  logic [11:0]  error_id,
  output logic         error_take,
  input  logic         abort_valid,
  output logic         abort_take,

  output logic         core_rsp_valid,
  input  logic         core_rsp_ready,
  output logic [11:0]  core_rsp_id,
  output logic [255:0] core_rsp_data,
  output logic         core_rsp_last,
  output logic         core_rsp_err,

  output logic         flush_done,
  output logic         flush_abort
);

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  // Stack beat taken from the FIFO
  logic         fetch_valid_q;
  logic [4:0]   fetch_tag_q;
  logic [31:0]  fetch_select_q;
  logic         fetch_last_q;
  logic [127:0] fetch_data_q;

  // The same beat with its tracker entry
  logic         beat_valid_q;
  logic [4:0]   beat_tag_q;
  logic         beat_last_q;
  logic [127:0] beat_data_q;
  logic         beat_known_q;
  logic [1:0]   beat_op_q;
  logic [11:0]  beat_id_q;

  // Output beat and the second half of a read
  logic         out_valid_q;
  logic         out_last_q;
  logic         out_err_q;
  logic [11:0]  out_id_q;
  logic [255:0] out_data_q;
  logic         second_valid_q;
  logic [255:0] second_data_q;
  logic         assembling_q;
  logic [1:0]   beat_index_q;

  logic out_idle;
  logic beat_active;
  logic beat_read;
  logic beat_write_done;
  logic beat_flush_done;
  logic beat_needs_out;
  logic beat_advance;
  logic fetch_advance;
  logic read_start;
  logic read_done;

  assign lookup_select = fetch_select_q;

  // Start a new response only into an empty output. This costs a cycle
  // between responses but keeps core_rsp_ready off the paths into the
  // tracker and the FIFO, because the partition pins leave little time.
  assign out_idle = !assembling_q & !out_valid_q;

  // Decode the held beat
  assign beat_active = beat_valid_q & stack_alive & beat_known_q;
  assign beat_read = beat_active & (beat_op_q == OP_READ);
  assign read_start = beat_read & (beat_index_q == 2'd0);
  assign read_done = beat_read & beat_last_q;
  assign beat_write_done = beat_active & (beat_op_q == OP_WRITE) & beat_last_q;
  assign beat_flush_done = beat_active & (beat_op_q == OP_FLUSH) & beat_last_q;
  assign beat_needs_out = read_start | beat_write_done;
  assign beat_advance = !beat_needs_out | out_idle;

  // Errors take the output only when the held beat does not need it
  assign error_take = error_valid & out_idle & !(beat_valid_q & stack_alive & beat_needs_out);
  assign abort_take = abort_valid;

  // Take the next beat from the FIFO, then look its tag up
  assign fetch_advance = !beat_valid_q | beat_advance;
  assign response_read_enable = response_read_valid & stack_alive &
                                (!fetch_valid_q | fetch_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else if (!stack_alive) begin
      fetch_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      if (response_read_enable) begin
        fetch_valid_q <= 1'b1;
      end else if (fetch_advance) begin
        fetch_valid_q <= 1'b0;
      end
      if (fetch_advance) begin
        beat_valid_q <= fetch_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_read_enable) begin
      {fetch_tag_q, fetch_last_q, fetch_data_q} <= response_read_data;
      fetch_select_q <= 32'd1 << response_read_data[133:129];
    end
    if (fetch_valid_q & fetch_advance) begin
      beat_tag_q <= fetch_tag_q;
      beat_last_q <= fetch_last_q;
      beat_data_q <= fetch_data_q;
      beat_known_q <= lookup_valid;
      beat_op_q <= lookup_op;
      beat_id_q <= lookup_id;
    end
  end

  // Release the tag at the last beat
  assign response_free = beat_active & beat_advance & beat_last_q;
  assign response_free_tag = beat_tag_q;

  // Pack four stack beats of a read into two core beats, and present the
  // first only when the whole line is here. A stack-side reset then can
  // never split a read's response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index_q <= '0;
      assembling_q <= 1'b0;
    end else if (!stack_alive) begin
      beat_index_q <= '0;
      assembling_q <= 1'b0;
    end else if (beat_read & beat_advance) begin
      beat_index_q <= beat_last_q ? 2'd0 : beat_index_q + 1'b1;
      assembling_q <= !beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_read & beat_advance) begin
      case (beat_index_q)
        2'd0: out_data_q[127:0] <= beat_data_q;
        2'd1: out_data_q[255:128] <= beat_data_q;
        2'd2: second_data_q[127:0] <= beat_data_q;
        default: second_data_q[255:128] <= beat_data_q;
      endcase
      if (read_start) begin
        out_id_q <= beat_id_q;
      end
    end else if (beat_write_done & out_idle) begin
      out_id_q <= beat_id_q;
      out_data_q <= '0;
    end else if (error_take) begin
      out_id_q <= error_id;
      out_data_q <= '0;
    end else if (out_valid_q & second_valid_q & core_rsp_ready) begin
      out_data_q <= second_data_q;
    end
  end

  // Present and retire output beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_err_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      if (out_valid_q & core_rsp_ready) begin
        if (second_valid_q) begin
          out_last_q <= 1'b1;
          second_valid_q <= 1'b0;
        end else begin
          out_valid_q <= 1'b0;
        end
      end
      if (read_done & beat_advance) begin
        out_valid_q <= 1'b1;
        out_last_q <= 1'b0;
        out_err_q <= 1'b0;
        second_valid_q <= 1'b1;
      end else if (beat_write_done & out_idle) begin
        out_valid_q <= 1'b1;
        out_last_q <= 1'b1;
        out_err_q <= 1'b0;
      end else if (error_take) begin
        out_valid_q <= 1'b1;
        out_last_q <= 1'b1;
        out_err_q <= 1'b1;
      end
    end
  end

  assign core_rsp_valid = out_valid_q;
  assign core_rsp_id = out_id_q;
  assign core_rsp_data = out_data_q;
  assign core_rsp_last = out_last_q;
  assign core_rsp_err = out_err_q;

  // Pulse the flush results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
      flush_abort <= 1'b0;
    end else begin
      flush_done <= beat_flush_done;
      flush_abort <= abort_take;
    end
  end

endmodule
