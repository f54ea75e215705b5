// Simulation environment of the project's own checks

`timescale 1ns/1ps

`define SSU_STACK_PINS(n) \
    .stk``n``_cmd_valid (stk_cmd_valid[n]), \
    .stk``n``_cmd_ready (stk_cmd_ready[n]), \
    .stk``n``_cmd_op    (stk_cmd_op[n]), \
    .stk``n``_cmd_addr  (stk_cmd_addr[n]), \
    .stk``n``_cmd_tag   (stk_cmd_tag[n]), \
    .stk``n``_wr_valid  (stk_wr_valid[n]), \
    .stk``n``_wr_ready  (stk_wr_ready[n]), \
    .stk``n``_wr_data   (stk_wr_data[n]), \
    .stk``n``_wr_strb   (stk_wr_strb[n]), \
    .stk``n``_wr_last   (stk_wr_last[n]), \
    .stk``n``_rsp_valid (stk_rsp_valid[n]), \
    .stk``n``_rsp_ready (stk_rsp_ready[n]), \
    .stk``n``_rsp_tag   (stk_rsp_tag[n]), \
    .stk``n``_rsp_data  (stk_rsp_data[n]), \
    .stk``n``_rsp_last  (stk_rsp_last[n]), \
    .stk``n``_rate      (stk_rate[n]), \
    .stk``n``_rate_ack  (stk_rate_ack[n])

module ssu_check_env #(
  parameter int ACK_DELAY      = 12,
  parameter int RESPONSE_DELAY = 6,
  parameter int READY_PERCENT  = 100,
  parameter bit UNKNOWN_IDLE   = 1'b0
) ();

  localparam int STACKS = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam logic [15:0] REG_RATE_SEL = 16'h0004;
  localparam logic [15:0] REG_RATE_STATUS = 16'h0008;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic [STACKS-1:0] clk_stk_full = '0;
  logic [STACKS-1:0] clk_stk_red = '0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.7;
    forever #2.5 clk_reg = ~clk_reg;
  end

  initial begin
    #3.1;
    forever #5.0 clk_scan = ~clk_scan;
  end

  // Give every stack clock its own phase
  for (genvar n = 0; n < STACKS; n++) begin : g_clock
    initial begin
      #(0.0625 + 0.125 * n);
      forever #0.625 clk_stk_full[n] = ~clk_stk_full[n];
    end

    initial begin
      #(0.29 + 0.173 * n);
      forever #0.8333 clk_stk_red[n] = ~clk_stk_red[n];
    end
  end

  // Resets start unknown in the four-state check
  logic              rst_core_n = UNKNOWN_IDLE ? 1'bx : 1'b0;
  logic              rst_reg_n = UNKNOWN_IDLE ? 1'bx : 1'b0;
  logic [STACKS-1:0] rst_stk_n = UNKNOWN_IDLE ? 'x : '0;

  // Fabric
  logic         fab_req_valid = 1'b0;
  logic         fab_req_ready;
  logic         fab_req_write;
  logic [41:0]  fab_req_addr;
  logic [11:0]  fab_req_id;
  logic [255:0] fab_req_data;
  logic [31:0]  fab_req_be;
  logic         fab_req_last;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready = 1'b0;
  logic [11:0]  fab_rsp_id;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_last;
  logic         fab_rsp_err;

  // Register port and scan
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  // Stack ports
  logic [STACKS-1:0] stk_cmd_valid;
  logic [STACKS-1:0] stk_cmd_ready;
  logic [1:0]        stk_cmd_op [STACKS];
  logic [41:0]       stk_cmd_addr [STACKS];
  logic [4:0]        stk_cmd_tag [STACKS];
  logic [STACKS-1:0] stk_wr_valid;
  logic [STACKS-1:0] stk_wr_ready;
  logic [127:0]      stk_wr_data [STACKS];
  logic [15:0]       stk_wr_strb [STACKS];
  logic [STACKS-1:0] stk_wr_last;
  logic [STACKS-1:0] stk_rsp_valid;
  logic [STACKS-1:0] stk_rsp_ready;
  logic [4:0]        stk_rsp_tag [STACKS];
  logic [127:0]      stk_rsp_data [STACKS];
  logic [STACKS-1:0] stk_rsp_last;
  logic [STACKS-1:0] stk_rate;
  logic [STACKS-1:0] stk_rate_ack;

  // Counts of the stack models
  int model_commands [STACKS];
  int model_write_beats [STACKS];
  int model_responses [STACKS];
  int model_switches [STACKS];
  int model_errors [STACKS];

  mayfly_ssu dut (
    .clk_core       (clk_core),
    .clk_stk_full_0 (clk_stk_full[0]),
    .clk_stk_full_1 (clk_stk_full[1]),
    .clk_stk_full_2 (clk_stk_full[2]),
    .clk_stk_full_3 (clk_stk_full[3]),
    .clk_stk_full_4 (clk_stk_full[4]),
    .clk_stk_full_5 (clk_stk_full[5]),
    .clk_stk_full_6 (clk_stk_full[6]),
    .clk_stk_full_7 (clk_stk_full[7]),
    .clk_stk_red_0  (clk_stk_red[0]),
    .clk_stk_red_1  (clk_stk_red[1]),
    .clk_stk_red_2  (clk_stk_red[2]),
    .clk_stk_red_3  (clk_stk_red[3]),
    .clk_stk_red_4  (clk_stk_red[4]),
    .clk_stk_red_5  (clk_stk_red[5]),
    .clk_stk_red_6  (clk_stk_red[6]),
    .clk_stk_red_7  (clk_stk_red[7]),
    .clk_reg        (clk_reg),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .rst_stk_n_0    (rst_stk_n[0]),
    .rst_stk_n_1    (rst_stk_n[1]),
    .rst_stk_n_2    (rst_stk_n[2]),
    .rst_stk_n_3    (rst_stk_n[3]),
    .rst_stk_n_4    (rst_stk_n[4]),
    .rst_stk_n_5    (rst_stk_n[5]),
    .rst_stk_n_6    (rst_stk_n[6]),
    .rst_stk_n_7    (rst_stk_n[7]),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_write  (fab_req_write),
    .fab_req_addr   (fab_req_addr),
    .fab_req_id     (fab_req_id),
    .fab_req_data   (fab_req_data),
    .fab_req_be     (fab_req_be),
    .fab_req_last   (fab_req_last),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_last   (fab_rsp_last),
    .fab_rsp_err    (fab_rsp_err),
    `SSU_STACK_PINS(0),
    `SSU_STACK_PINS(1),
    `SSU_STACK_PINS(2),
    `SSU_STACK_PINS(3),
    `SSU_STACK_PINS(4),
    `SSU_STACK_PINS(5),
    `SSU_STACK_PINS(6),
    `SSU_STACK_PINS(7),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar n = 0; n < STACKS; n++) begin : g_stack
    ssu_stack_model #(
      .PORT           (n),
      .ACK_DELAY      (ACK_DELAY),
      .RESPONSE_DELAY (RESPONSE_DELAY),
      .READY_PERCENT  (READY_PERCENT),
      .UNKNOWN_IDLE   (UNKNOWN_IDLE)
    ) u_model (
      .clk_full    (clk_stk_full[n]),
      .clk_red     (clk_stk_red[n]),
      .rst_n       (rst_stk_n[n]),
      .cmd_valid   (stk_cmd_valid[n]),
      .cmd_ready   (stk_cmd_ready[n]),
      .cmd_op      (stk_cmd_op[n]),
      .cmd_addr    (stk_cmd_addr[n]),
      .cmd_tag     (stk_cmd_tag[n]),
      .wr_valid    (stk_wr_valid[n]),
      .wr_ready    (stk_wr_ready[n]),
      .wr_data     (stk_wr_data[n]),
      .wr_strb     (stk_wr_strb[n]),
      .wr_last     (stk_wr_last[n]),
      .rsp_valid   (stk_rsp_valid[n]),
      .rsp_ready   (stk_rsp_ready[n]),
      .rsp_tag     (stk_rsp_tag[n]),
      .rsp_data    (stk_rsp_data[n]),
      .rsp_last    (stk_rsp_last[n]),
      .rate        (stk_rate[n]),
      .rate_ack    (stk_rate_ack[n]),
      .commands    (model_commands[n]),
      .write_beats (model_write_beats[n]),
      .responses   (model_responses[n]),
      .switches    (model_switches[n]),
      .errors      (model_errors[n])
    );
  end

  // Scoreboard
  int          errors = 0;
  int          sent = 0;
  int          answered = 0;
  int          sent_to_port [STACKS];
  int          beats_expected [4096];
  int          beats_seen [4096];
  realtime     first_beat_at [4096];
  logic [11:0] last_id = '0;
  logic [11:0] read_open_id = '0;
  bit          read_open = 1'b0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(random64() % 100) < percent;
  endfunction

  // Port of a line with no stack retired
  function automatic int port_of(input logic [41:0] addr);
    logic [11:0] group;
    group = addr[11:0] ^ addr[23:12] ^ addr[35:24] ^ {6'b0, addr[41:36]};
    return int'(group[2:0]);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 4096; id++) begin
      count += int'(beats_expected[id] != 0);
    end
    return count;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 64'(seed);
    end
  end

  // Fabric request driver
  typedef struct {
    bit          write;
    logic [41:0] addr;
    logic [11:0] id;
  } request_t;

  request_t queue [$];
  request_t current;
  bit       second_beat = 1'b0;
  bit       taken = 1'b0;
  bit       traffic_on = 1'b0;
  int       gap_percent = 20;
  int       write_percent = 50;

  task automatic drive_request_idle();
    fab_req_valid = 1'b0;
    fab_req_write = UNKNOWN_IDLE ? 1'bx : 1'b0;
    fab_req_addr = UNKNOWN_IDLE ? 'x : '0;
    fab_req_id = UNKNOWN_IDLE ? 'x : '0;
    fab_req_data = UNKNOWN_IDLE ? 'x : '0;
    fab_req_be = UNKNOWN_IDLE ? 'x : '0;
    fab_req_last = UNKNOWN_IDLE ? 1'bx : 1'b0;
  endtask

  initial begin
    drive_request_idle();
    forever begin
      @(posedge clk_core);
      taken = fab_req_valid === 1'b1 && fab_req_ready === 1'b1;
      if (taken && !second_beat) begin
        first_beat_at[current.id] = $realtime;
        second_beat = 1'b1;
      end else if (taken) begin
        second_beat = 1'b0;
        sent++;
        sent_to_port[port_of(current.addr)]++;
      end

      @(negedge clk_core);
      if (fab_req_valid && !taken) begin
        continue;
      end
      if (second_beat) begin
        fab_req_valid = 1'b1;
        fab_req_last = 1'b1;
        fab_req_write = UNKNOWN_IDLE ? 1'bx : 1'b0;
        fab_req_addr = UNKNOWN_IDLE ? 'x : '0;
        fab_req_id = UNKNOWN_IDLE ? 'x : '0;
        fab_req_data = {random64(), random64(), random64(), random64()};
        fab_req_be = '1;
      end else if (queue.size() > 0) begin
        current = queue.pop_front();
        fab_req_valid = 1'b1;
        fab_req_last = 1'b0;
        fab_req_write = current.write;
        fab_req_addr = current.addr;
        fab_req_id = current.id;
        fab_req_data = {random64(), random64(), random64(), random64()};
        fab_req_be = '1;
      end else begin
        drive_request_idle();
      end
    end
  end

  // Queue a request under a free ID
  task automatic queue_request(input bit write, input logic [41:0] addr, output logic [11:0] id);
    request_t request;
    while (outstanding() >= 2048) begin
      @(posedge clk_core);
    end
    do begin
      last_id = last_id + 1'b1;
    end while (beats_expected[last_id] != 0);
    id = last_id;
    beats_expected[id] = write ? 1 : 2;
    beats_seen[id] = 0;
    first_beat_at[id] = 0.0;
    request.write = write;
    request.addr = addr;
    request.id = id;
    queue.push_back(request);
  endtask

  // Send one request and wait until both beats are taken
  task automatic send_request(input bit write, input logic [41:0] addr, output logic [11:0] id);
    int sent_before;
    sent_before = sent;
    queue_request(write, addr, id);
    while (sent == sent_before || queue.size() > 0 || second_beat) begin
      @(posedge clk_core);
    end
  endtask

  // Random traffic while traffic_on is set
  initial begin
    logic [11:0] id;
    forever begin
      @(posedge clk_core);
      if (traffic_on && queue.size() < 2 && !chance(gap_percent)) begin
        queue_request(chance(write_percent), 42'(random64()), id);
      end
    end
  end

  // Fabric response monitor
  initial begin
    forever begin
      @(negedge clk_core);
      fab_rsp_ready = chance(READY_PERCENT);
    end
  end

  always @(posedge clk_core) begin
    if (fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1) begin
      take_response();
    end
  end

  task automatic take_response();
    int id;
    if ($isunknown({fab_rsp_id, fab_rsp_last, fab_rsp_err})) begin
      fail("response beat with unknown ID, last or err");
      return;
    end
    id = fab_rsp_id;
    if (fab_rsp_err) begin
      fail($sformatf("error response to ID %03h", id));
    end
    if (read_open && id != read_open_id) begin
      fail($sformatf("response to ID %03h splits the read of ID %03h", id, read_open_id));
    end
    if (beats_expected[id] == 0) begin
      fail($sformatf("response to ID %03h, which is not outstanding (duplicate or unknown)", id));
      return;
    end
    beats_seen[id]++;
    if (fab_rsp_last !== (beats_seen[id] == beats_expected[id])) begin
      fail($sformatf("response beat %0d of ID %03h has last %b", beats_seen[id], id, fab_rsp_last));
    end
    read_open = !fab_rsp_last;
    read_open_id = id;
    if (fab_rsp_last) begin
      beats_expected[id] = 0;
      answered++;
    end
  endtask

  // Register port
  task automatic drive_register_idle();
    reg_req = 1'b0;
    reg_write = UNKNOWN_IDLE ? 1'bx : 1'b0;
    reg_addr = UNKNOWN_IDLE ? 'x : '0;
    reg_wdata = UNKNOWN_IDLE ? 'x : '0;
  endtask

  initial begin
    drive_register_idle();
  end

  task automatic register_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int cycles;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : (UNKNOWN_IDLE ? 'x : '0);
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 32);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %04h not acknowledged", addr));
    end
    rdata = reg_rdata;
    @(negedge clk_reg);
    drive_register_idle();
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 32);
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, addr, data, unused);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    register_access(1'b0, addr, '0, data);
  endtask

  // Change port rates and wait until every port runs at its new rate
  task automatic set_rates(input logic [7:0] mask);
    logic [31:0] status;
    int polls;
    $display("%0t: RATE_SEL <= %02h", $realtime, mask);
    write_register(REG_RATE_SEL, {24'b0, mask});
    polls = 0;
    do begin
      repeat (4) @(posedge clk_reg);
      read_register(REG_RATE_STATUS, status);
      polls++;
    end while ((status[7:0] !== mask || status[15:8] !== 8'h00) && polls < 200);
    if (status[7:0] !== mask || status[15:8] !== 8'h00) begin
      fail($sformatf("RATE_STATUS reads %04h after a change to %02h", status[15:0], mask));
    end
    if (stk_rate !== mask) begin
      fail($sformatf("stk_rate pins are %02h after a change to %02h", stk_rate, mask));
    end
    $display("%0t: ports run at rates %02h after %0d polls", $realtime, stk_rate, polls);
  endtask

  // Assert every reset, release them and wait until the fabric opens. Stack
  // resets in skip_stacks are never asserted.
  task automatic power_on(input logic [STACKS-1:0] skip_stacks);
    int cycles;
    #5.3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_stk_n = skip_stacks;
    $display("%0t: every reset asserted", $realtime);
    #40.0;
    rst_reg_n = 1'b1;
    for (int n = 0; n < STACKS; n++) begin
      #0.37;
      rst_stk_n[n] = 1'b1;
    end
    #2.1;
    rst_core_n = 1'b1;
    $display("%0t: every reset released", $realtime);
    cycles = 0;
    while (fab_req_ready !== 1'b1 && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (fab_req_ready !== 1'b1) begin
      fail("fab_req_ready never rose after reset");
    end else begin
      $display("%0t: fabric open %0d cycles after reset", $realtime, cycles);
    end
  endtask

  // Stop traffic and wait for every response
  task automatic drain(input int limit_cycles);
    int cycles;
    traffic_on = 1'b0;
    cycles = 0;
    while ((queue.size() > 0 || fab_req_valid === 1'b1 || outstanding() > 0) && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (outstanding() > 0) begin
      fail($sformatf("%0d requests never got a response", outstanding()));
    end
  endtask

  // Requests at the fabric against commands at the stacks
  function automatic int summary();
    int total;
    total = errors;
    $display("requests sent %0d, answered %0d, outstanding %0d", sent, answered, outstanding());
    $display("Port  Requests  Commands  Write beats  Responses  Rate changes  Errors");
    for (int n = 0; n < STACKS; n++) begin
      $display("%4d  %8d  %8d  %11d  %9d  %12d  %6d", n, sent_to_port[n], model_commands[n],
               model_write_beats[n], model_responses[n], model_switches[n], model_errors[n]);
      total += model_errors[n];
      if (model_commands[n] != sent_to_port[n]) begin
        total++;
        $display("ERROR: port %0d got %0d commands for %0d requests", n, model_commands[n], sent_to_port[n]);
      end
    end
    return total;
  endfunction

endmodule

`undef SSU_STACK_PINS
