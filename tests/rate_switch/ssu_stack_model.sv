// Stack controller model

`timescale 1ns/1ps

module ssu_stack_model #(
  parameter int PORT           = 0,
  parameter int ACK_DELAY      = 12,
  parameter int RESPONSE_DELAY = 6,
  parameter int READY_PERCENT  = 100,
  parameter bit UNKNOWN_IDLE   = 1'b0
) (
  input  logic         clk_full,
  input  logic         clk_red,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [41:0]  cmd_addr,
  input  logic [4:0]   cmd_tag,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_strb,
  input  logic         wr_last,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [4:0]   rsp_tag,
  output logic [127:0] rsp_data,
  output logic         rsp_last,
  input  logic         rate,
  output logic         rate_ack,
  output int           commands,
  output int           write_beats,
  output int           responses,
  output int           switches,
  output int           errors
);

  localparam int TAGS = 32;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  // Outstanding commands by tag
  bit          busy [TAGS];
  logic [1:0]  operation [TAGS];
  logic [41:0] address [TAGS];
  longint      due [TAGS];
  bit          data_complete [TAGS];
  int          owed_tags [$];
  int          owed_beat = 0;

  // Response on the pins
  bit responding = 1'b0;
  int response_tag = 0;
  int response_beat = 0;
  int response_length = 0;

  bit          reduced = 1'b0;
  int          ack_countdown = 0;
  longint      cycle = 0;
  logic [31:0] random_state = 32'h1234_5678 ^ (32'(PORT) << 20);

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t stack %0d: %s", $realtime, PORT, text);
  endfunction

  function automatic bit chance(input int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 100) < percent;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      count += int'(busy[t]);
    end
    return count;
  endfunction

  task automatic drive_idle_response();
    rsp_valid <= 1'b0;
    rsp_tag <= UNKNOWN_IDLE ? 'x : '0;
    rsp_data <= UNKNOWN_IDLE ? 'x : '0;
    rsp_last <= UNKNOWN_IDLE ? 1'bx : 1'b0;
  endtask

  // Forget every command in a stack reset and return to full rate
  task automatic clear();
    for (int t = 0; t < TAGS; t++) begin
      busy[t] = 1'b0;
    end
    owed_tags.delete();
    owed_beat = 0;
    responding = 1'b0;
    reduced = 1'b0;
    ack_countdown = 0;
    rate_ack <= 1'b0;
    cmd_ready <= 1'b0;
    wr_ready <= 1'b0;
    drive_idle_response();
  endtask

  initial begin
    commands = 0;
    write_beats = 0;
    responses = 0;
    switches = 0;
    errors = 0;
    rate_ack = 1'b0;
    clear();
    forever begin
      if (reduced) begin
        @(posedge clk_red);
      end else begin
        @(posedge clk_full);
      end
      step();
    end
  end

  task automatic take_command();
    int tag;
    tag = cmd_tag;
    if ($isunknown(cmd_tag) || $isunknown(cmd_op)) begin
      fail("command accepted with unknown tag or op");
      return;
    end
    if (busy[tag]) begin
      fail($sformatf("tag %0d issued again while outstanding", tag));
    end
    if (cmd_op != OP_READ && cmd_op != OP_WRITE && cmd_op != OP_FLUSH) begin
      fail($sformatf("command op %0d", cmd_op));
      return;
    end
    busy[tag] = 1'b1;
    operation[tag] = cmd_op;
    address[tag] = cmd_addr;
    due[tag] = cycle + RESPONSE_DELAY;
    data_complete[tag] = (cmd_op != OP_WRITE);
    if (cmd_op == OP_WRITE) begin
      owed_tags.push_back(tag);
    end
    commands++;
  endtask

  task automatic take_beat();
    int tag;
    if (owed_tags.size() == 0) begin
      fail("write beat with no write command owing data");
      return;
    end
    tag = owed_tags[0];
    if (wr_last !== (owed_beat == 3)) begin
      fail($sformatf("write beat %0d of tag %0d has wr_last %b", owed_beat, tag, wr_last));
    end
    write_beats++;
    owed_beat++;
    if (owed_beat == 4) begin
      data_complete[tag] = 1'b1;
      owed_beat = 0;
      void'(owed_tags.pop_front());
    end
  endtask

  // Follow stk_rate and acknowledge after a delay on the new clock
  task automatic follow_rate();
    if ((rate === 1'b0 || rate === 1'b1) && rate != reduced) begin
      if (outstanding() != 0) begin
        fail($sformatf("rate changed to %b with %0d commands outstanding", rate, outstanding()));
      end
      reduced = rate;
      switches++;
      ack_countdown = ACK_DELAY;
    end
    if (ack_countdown > 0) begin
      ack_countdown--;
      if (ack_countdown == 0) begin
        rate_ack <= reduced;
      end
    end
  endtask

  // Start the oldest response whose command is due
  task automatic pick_response();
    longint oldest;
    oldest = -1;
    for (int t = 0; t < TAGS; t++) begin
      if (busy[t] && data_complete[t] && cycle >= due[t] && (oldest < 0 || due[t] < oldest)) begin
        oldest = due[t];
        response_tag = t;
      end
    end
    if (oldest >= 0) begin
      responding = 1'b1;
      response_beat = 0;
      response_length = (operation[response_tag] == OP_READ) ? 4 : 1;
    end
  endtask

  task automatic step();
    cycle++;
    if (rst_n !== 1'b1) begin
      clear();
      return;
    end

    // Handshakes at this edge
    if (rate !== rate_ack && (cmd_valid === 1'b1 || wr_valid === 1'b1 || rsp_ready === 1'b1)) begin
      fail($sformatf("valid or ready high while stk_rate %b differs from rate_ack %b", rate, rate_ack));
    end
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      take_command();
    end
    if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
      take_beat();
    end
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      response_beat++;
      if (response_beat == response_length) begin
        busy[response_tag] = 1'b0;
        responding = 1'b0;
        responses++;
      end
    end
    follow_rate();

    // Drive the next cycle
    cmd_ready <= chance(READY_PERCENT);
    wr_ready <= chance(READY_PERCENT);
    if (!responding) begin
      pick_response();
    end
    if (responding) begin
      rsp_valid <= 1'b1;
      rsp_tag <= 5'(response_tag);
      rsp_data <= {address[response_tag], 62'(response_beat), 24'(cycle)};
      rsp_last <= (response_beat == response_length - 1);
    end else begin
      drive_idle_response();
    end
  endtask

endmodule
