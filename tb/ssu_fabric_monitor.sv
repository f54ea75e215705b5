// Fabric response monitor and core-domain checks

`timescale 1ns/1ps

module ssu_fabric_monitor
  import ssu_reference_pkg::*;
  import ssu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_ready,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [11:0]  rsp_id,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_err
);

  ssu_random random;
  bit released = 1'b0;
  bit in_read = 1'b0;
  logic [11:0] read_id = '0;
  logic [255:0] read_low = '0;
  bit waiting = 1'b0;
  logic [11:0] waiting_id = '0;
  logic [255:0] waiting_data = '0;
  logic waiting_last = 1'b0;
  logic waiting_err = 1'b0;
  int unsigned beats = 0;

  // Drop the requests inside the slice at a core reset, but not at a pulse
  // in test mode, which leaves them in place
  always @(negedge rst_n) begin
    if (released) begin
      if (!resets_keep_state) begin
        reference.core_reset();
        in_read = 1'b0;
      end
      waiting = 1'b0;
      #(core_period * 0.01);
      assert (req_ready === 1'b0 && rsp_valid === 1'b0)
        else report_error("fabric ready or response valid not low at once when rst_core_n was asserted");
    end
  end

  always @(posedge rst_n) begin
    released = 1'b1;
  end

  // Start afresh for the next case of a run, with a high reset pin counted
  // as released
  always @(bench_restart) begin
    released = rst_n === 1'b1;
    in_read = 1'b0;
    waiting = 1'b0;
    beats = 0;
    random = new(seed, 2);
  end

  initial begin
    rsp_ready = 1'b0;
    while (reference == null) begin
      #(0.01);
    end
    random = new(seed, 2);
    forever begin
      @(posedge clk);
      check_edge();
      @(negedge clk);
      rsp_ready = random.chance(fabric_ready_percent);
    end
  end

  task automatic check_edge();
    bit transfer;
    if (rst_n !== 1'b1) begin
      assert (req_ready === 1'b0 && rsp_valid === 1'b0)
        else report_error("fabric ready or response valid high while rst_core_n is asserted");
      waiting = 1'b0;
      return;
    end
    if (!released) begin
      return;
    end
    if ($isunknown(req_ready) || $isunknown(rsp_valid)) begin
      report_error("fabric ready or response valid unknown after reset");
      return;
    end
    if (rsp_valid && ($isunknown(rsp_id) || $isunknown(rsp_last) || $isunknown(rsp_err))) begin
      report_error("fabric response fields unknown while valid");
    end

    // A beat that was not taken stays as it was
    if (waiting && (rsp_valid !== 1'b1 || rsp_id !== waiting_id || rsp_data !== waiting_data || rsp_last !== waiting_last || rsp_err !== waiting_err)) begin
      report_error($sformatf("fabric response beat of ID %03h changed or dropped before it was taken", waiting_id));
    end
    transfer = rsp_valid && rsp_ready;
    waiting = rsp_valid && !rsp_ready;
    waiting_id = rsp_id;
    waiting_data = rsp_data;
    waiting_last = rsp_last;
    waiting_err = rsp_err;
    if (!transfer) begin
      return;
    end
    beats++;

    // Second beat of a read
    if (in_read) begin
      in_read = 1'b0;
      if (rsp_id !== read_id || rsp_last !== 1'b1 || rsp_err !== 1'b0) begin
        report_error($sformatf("read response of ID %03h split by a beat of ID %03h (last %b, err %b)", read_id, rsp_id, rsp_last, rsp_err));
        return;
      end
      reference.fabric_response(rsp_id, 1'b0, 1'b0, {rsp_data, read_low});
      return;
    end

    // First beat of a read
    if (!rsp_last) begin
      if (rsp_err) begin
        report_error($sformatf("error response of ID %03h without last", rsp_id));
      end
      in_read = 1'b1;
      read_id = rsp_id;
      read_low = rsp_data;
      return;
    end

    // Write or error response
    if (rsp_data !== '0) begin
      report_error($sformatf("%s%s response of ID %03h carries nonzero data", when(rsp_err, "error"), when(!rsp_err, "write"), rsp_id));
    end
    reference.fabric_response(rsp_id, rsp_err, 1'b1, '0);
  endtask

endmodule
