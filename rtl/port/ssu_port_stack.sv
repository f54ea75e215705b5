// Port stack-side interface

module ssu_port_stack #(
  parameter int FREE_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_up,

  input  logic                  command_read_valid,
  input  logic [48:0]           command_read_data,
  output logic                  command_read_enable,
  input  logic                  data_read_valid,
  input  logic [287:0]          data_read_data,
  output logic                  data_read_enable,
  output logic                  response_write_enable,
  output logic [133:0]          response_write_data,
  input  logic [FREE_WIDTH-1:0] response_free,

  input  logic                  rate_toggle,
  input  logic                  rate_target,
  input  logic                  rate_ack,
  input  logic                  reduced_active,
  output logic                  reduced_select,
  output logic                  rate_taken,
  output logic                  rate_busy,
  output logic                  clean,

  output logic                  stk_cmd_valid,
  input  logic                  stk_cmd_ready,
  output logic [1:0]            stk_cmd_op,
  output logic [41:0]           stk_cmd_addr,
  output logic [4:0]            stk_cmd_tag,
  output logic                  stk_wr_valid,
  input  logic                  stk_wr_ready,
  output logic [127:0]          stk_wr_data,
  output logic [15:0]           stk_wr_strb,
  output logic                  stk_wr_last,
  input  logic                  stk_rsp_valid,
  output logic                  stk_rsp_ready,
  input  logic [4:0]            stk_rsp_tag,
  input  logic [127:0]          stk_rsp_data,
  input  logic                  stk_rsp_last,
  output logic                  stk_rate
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam int TAGS = 32;

  typedef enum logic [1:0] {
    RATE_RUN,
    RATE_TAKE,
    RATE_QUIESCE,
    RATE_SWITCH
  } rate_state_t;

  rate_state_t rate_state_q;
  logic        select_q;
  logic        armed_q;
  logic        taken_q;
  logic        busy_q;
  logic        rate_q;
  logic        clean_q;

  logic        command_valid_q;
  logic        command_stale_q;
  logic [1:0]  command_op_q;
  logic [41:0] command_addr_q;
  logic [4:0]  command_tag_q;

  logic         data_valid_q;
  logic [127:0] data_q;
  logic [15:0]  strobe_q;
  logic         data_last_q;
  logic         half_q;
  logic [1:0]   beat_q;
  logic         data_stale_q;
  logic [7:0]   owed_q;
  logic [7:0]   real_q;

  logic         response_valid_q;
  logic [4:0]   response_tag_q;
  logic [127:0] response_data_q;
  logic         response_last_q;
  logic         ready_q;

  logic [TAGS-1:0] outstanding_q;
  logic [TAGS-1:0] stale_q;

  logic            matched;
  logic            issue_allowed;
  logic            flow_allowed;
  logic            quiet;
  logic            command_accept;
  logic            command_take;
  logic            data_accept;
  logic [7:0]      unloaded;
  logic            stale_waiting;
  logic            data_take;
  logic            real_ready;
  logic            load_ready;
  logic            real_load;
  logic [127:0]    next_data;
  logic [15:0]     next_strobe;
  logic            listen;
  logic            command_ready;
  logic            data_ready;
  logic            data_load;
  logic [7:0]      owed_added;
  logic [7:0]      real_added;
  logic [7:0]      owed_next;
  logic [7:0]      real_next;
  logic            response_known;
  logic            response_retire;
  logic [TAGS-1:0] accept_onehot;
  logic [TAGS-1:0] retire_onehot;

  // Take the ready inputs only outside a rate switch. Once the port's clock
  // has moved to the new source, the controller may still drive them on the
  // old one until it sees stk_rate change, so they can change at any time
  // against this clock. Kit gates with the other input held low keep those
  // changes from every register, which plain logic could not promise after
  // synthesis. Nothing is valid during the switch, so no handshake is lost.
  assign listen = (rate_state_q != RATE_SWITCH);

  AND2x2_ASAP7_75t_L u_command_ready_gate (
    .A(stk_cmd_ready),
    .B(listen),
    .Y(command_ready)
  );

  AND2x2_ASAP7_75t_L u_data_ready_gate (
    .A(stk_wr_ready),
    .B(listen),
    .Y(data_ready)
  );

  // Hold traffic until the controller runs at the rate that the port shows
  assign matched = (rate_ack == rate_q);
  assign issue_allowed = (rate_state_q == RATE_RUN) & matched & core_up;
  assign flow_allowed = (rate_state_q != RATE_SWITCH) & matched;

  // Command output. The register takes a word only as it pops it, since the
  // FIFO writes its next free entry on every core edge with space.
  assign command_accept = command_valid_q & command_ready;
  assign command_take = !command_valid_q | command_ready;
  assign command_read_enable = command_take & command_read_valid & issue_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      command_stale_q <= 1'b0;
    end else begin
      if (command_take) begin
        command_valid_q <= command_read_valid & issue_allowed;
      end
      command_stale_q <= command_read_enable ? 1'b0 : (command_stale_q | !core_up);
    end
  end

  always_ff @(posedge clk) begin
    if (command_read_enable) begin
      {command_op_q, command_addr_q, command_tag_q} <= command_read_data;
    end
  end

  // Check that the command pins change only with a popped word
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed({command_op_q, command_addr_q, command_tag_q}) |-> $past(command_read_enable));

  assign stk_cmd_valid = command_valid_q;
  assign stk_cmd_op = command_op_q;
  assign stk_cmd_addr = command_addr_q;
  assign stk_cmd_tag = command_tag_q;

  // Write beats owed to the controller, four for each accepted write
  // command. Real beats still have their data to come through the FIFO. The
  // others were owed before a core reset and go out first, with zero strobes.
  assign data_accept = data_valid_q & data_ready;
  assign data_take = !data_valid_q | data_ready;
  assign unloaded = owed_q - 8'(data_valid_q);
  assign stale_waiting = (unloaded != real_q);
  assign real_ready = flow_allowed & !stale_waiting & (real_q != '0) & core_up & data_read_valid;
  assign load_ready = (flow_allowed & stale_waiting) | real_ready;
  assign real_load = data_take & real_ready;
  assign data_load = data_take & load_ready;
  assign data_read_enable = real_load & half_q;

  // Add the accepted command first, so that the ready inputs only select
  assign owed_added = owed_q + ((command_valid_q & (command_op_q == OP_WRITE)) ? 8'd4 : 8'd0);
  assign real_added = real_q + ((command_valid_q & (command_op_q == OP_WRITE) & !command_stale_q) ?
                                8'd4 : 8'd0);

  always_comb begin
    case ({command_ready, data_accept})
      2'b00: owed_next = owed_q;
      2'b01: owed_next = owed_q - 1'b1;
      2'b10: owed_next = owed_added;
      default: owed_next = owed_added - 1'b1;
    endcase
    case ({command_ready, real_load})
      2'b00: real_next = real_q;
      2'b01: real_next = real_q - 1'b1;
      2'b10: real_next = real_added;
      default: real_next = real_added - 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_stale_q <= 1'b0;
      half_q <= 1'b0;
      beat_q <= '0;
      owed_q <= '0;
      real_q <= '0;
    end else begin
      if (data_load) begin
        data_valid_q <= 1'b1;
        data_stale_q <= stale_waiting;
        beat_q <= beat_q + 1'b1;
      end else if (data_accept) begin
        data_valid_q <= 1'b0;
      end
      owed_q <= owed_next;
      if (!core_up) begin
        half_q <= 1'b0;
        real_q <= '0;
      end else begin
        if (real_load) begin
          half_q <= !half_q;
        end
        real_q <= real_next;
      end
    end
  end

  // Choose the next beat from registers alone, so that data_ready only
  // enables the output register
  always_comb begin
    if (stale_waiting) begin
      next_data = '0;
      next_strobe = '0;
    end else if (half_q) begin
      next_data = data_read_data[255:128];
      next_strobe = data_read_data[287:272];
    end else begin
      next_data = data_read_data[127:0];
      next_strobe = data_read_data[271:256];
    end
  end

  // Reset the last flag, which the pin shows even while wr_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_last_q <= 1'b0;
    end else if (data_load) begin
      data_last_q <= (beat_q == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      data_q <= next_data;
      strobe_q <= next_strobe;
    end
  end

  assign stk_wr_valid = data_valid_q;
  assign stk_wr_data = data_q;
  assign stk_wr_strb = strobe_q;
  assign stk_wr_last = data_last_q;

  // Response input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= stk_rsp_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    response_tag_q <= stk_rsp_tag;
    response_data_q <= stk_rsp_data;
    response_last_q <= stk_rsp_last;
  end

  // Pass responses to live tags and drop the others
  assign response_known = outstanding_q[response_tag_q] & !stale_q[response_tag_q] & core_up;
  assign response_write_enable = response_valid_q & response_known;
  assign response_write_data = {response_tag_q, response_last_q, response_data_q};
  assign response_retire = response_valid_q & response_last_q & outstanding_q[response_tag_q];

  // Keep room for the beat in the input register and the next one, because
  // ready is a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= flow_allowed & (response_free > FREE_WIDTH'(2));
    end
  end

  assign stk_rsp_ready = ready_q;

  // Outstanding and stale tags
  assign accept_onehot = command_accept ? (TAGS'(1) << command_tag_q) : '0;
  assign retire_onehot = response_retire ? (TAGS'(1) << response_tag_q) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      stale_q <= '0;
    end else begin
      outstanding_q <= (outstanding_q | accept_onehot) & ~retire_onehot;
      stale_q <= (stale_q | (core_up ? '0 : outstanding_q) |
                  ((command_stale_q | !core_up) ? accept_onehot : '0)) & ~retire_onehot;
    end
  end

  // Report clean once nothing from before a core reset is left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_q <= 1'b1;
    end else begin
      clean_q <= core_up & (stale_q == '0) & !stale_waiting &
                 !(data_valid_q & data_stale_q) & !(command_valid_q & command_stale_q);
    end
  end

  assign clean = clean_q;

  // Rate change: stop issuing, finish the owed beats and outstanding
  // commands, then move the select and wait for the controller. The first
  // request after a stack reset arms the port, which from then on follows
  // the wanted rate, so that the last request wins however many reach it
  // during one change.
  assign quiet = !command_valid_q & !data_valid_q & (owed_q == '0) &
                 (outstanding_q == '0) & !response_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_state_q <= RATE_RUN;
      select_q <= 1'b0;
      armed_q <= 1'b0;
      taken_q <= core_up & rate_toggle;
      busy_q <= 1'b0;
      rate_q <= 1'b0;
    end else begin
      rate_q <= reduced_active;
      case (rate_state_q)
        RATE_RUN: begin
          if ((rate_toggle != taken_q) | (armed_q & (rate_target != select_q))) begin
            busy_q <= 1'b1;
            rate_state_q <= RATE_TAKE;
          end
        end
        RATE_TAKE: begin
          armed_q <= 1'b1;
          taken_q <= rate_toggle;
          if (rate_target == select_q) begin
            busy_q <= 1'b0;
            rate_state_q <= RATE_RUN;
          end else begin
            rate_state_q <= RATE_QUIESCE;
          end
        end
        RATE_QUIESCE: begin
          if (rate_target == select_q) begin
            busy_q <= 1'b0;
            rate_state_q <= RATE_RUN;
          end else if (quiet) begin
            select_q <= rate_target;
            rate_state_q <= RATE_SWITCH;
          end
        end
        default: begin
          if ((rate_q == select_q) & matched) begin
            busy_q <= 1'b0;
            rate_state_q <= RATE_RUN;
          end
        end
      endcase
    end
  end

  assign reduced_select = select_q;
  assign rate_taken = taken_q;
  assign rate_busy = busy_q;
  assign stk_rate = rate_q;

endmodule
