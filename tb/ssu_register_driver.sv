// Register port driver

`timescale 1ns/1ps

module ssu_register_driver
  import ssu_reference_pkg::*;
  import ssu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int ACCESS_LIMIT = 16;

  bit released = 1'b0;
  logic ack_before = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge rst_n) begin
    released = 1'b1;
  end

  // Start afresh for the next case of a run, with a high reset pin counted
  // as released
  always @(bench_restart) begin
    released = rst_n === 1'b1;
    ack_before = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Acknowledge is low in reset and rises only on a request
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      assert (reg_ack === 1'b0)
        else report_error("reg_ack high while rst_reg_n is asserted");
    end else if (released) begin
      if ($isunknown(reg_ack)) begin
        report_error("reg_ack unknown after reset");
      end else if (reg_ack && !ack_before && !reg_req) begin
        report_error("reg_ack rose with no request");
      end
    end
    ack_before = reg_ack;
  end

  always @(negedge rst_n) begin
    if (released) begin
      #(core_period * 5.0 * 0.01);
      assert (reg_ack === 1'b0)
        else report_error("reg_ack not low at once when rst_reg_n was asserted");
    end
  end

  // Raise the request at once, after the caller has aligned to the clock
  task automatic access_now(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    access_within(write, addr, wdata, ACCESS_LIMIT, rdata, cycles);
  endtask

  // Hold the request up to a limit of cycles and return the cycles to the
  // acknowledge
  task automatic access_within(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int limit,
                               output logic [31:0] rdata, output int cycles);
    int falling;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    rdata = '0;

    // Wait for the acknowledge
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      if (cycles >= limit) begin
        report_error($sformatf("register %s of %04h not acknowledged within %0d clk_reg cycles", op_name(write), addr, limit));
        break;
      end
    end
    if (!write && $isunknown(rdata)) begin
      report_error($sformatf("register read of %04h returned unknown bits %h", addr, rdata));
    end

    // Release and wait for the acknowledge to fall
    @(negedge clk);
    reg_req = 1'b0;
    falling = 0;
    forever begin
      @(posedge clk);
      falling++;
      if (reg_ack === 1'b0) begin
        break;
      end
      if (falling >= ACCESS_LIMIT) begin
        report_error($sformatf("reg_ack of %04h stayed high after the request fell", addr));
        break;
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk);
    access_now(write, addr, wdata, rdata);
  endtask

  task automatic access_counted(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int limit,
                                output logic [31:0] rdata, output int cycles);
    @(negedge clk);
    access_within(write, addr, wdata, limit, rdata, cycles);
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

endmodule
