// Register block

module ssu_register_block (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_reg_async_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        reload_request,
  output logic        reload_done,
  output logic [37:0] reload_state,
  input  logic        walk_loaded,
  input  logic [37:0] walk_state,
  output logic        mirror_synced,
  output logic        mirror_busy_delivered,
  output logic        retire_valid,
  output logic [2:0]  retire_stack,
  input  logic        retire_ack,
  input  logic        fabric_open,

  output logic [7:0]  rate_set,
  output logic [7:0]  rate_target,
  input  logic [7:0]  rate_current,
  input  logic [7:0]  rate_busy
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_RATE_SEL = 16'h0004;
  localparam logic [15:0] ADDRESS_RATE_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_RETIRE = 16'h0010;
  localparam logic [15:0] ADDRESS_RETIRED = 16'h0014;
  localparam logic [15:0] ADDRESS_WALK_STATUS = 16'h0018;
  localparam logic [15:0] ADDRESS_WALK_MOVED = 16'h001C;
  localparam logic [31:0] ID_VALUE = 32'h4D53_0002;

  // Register domain state
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [3:0]  settle_count;
  logic        settled;
  logic [7:0]  rate_select;
  logic        refused;
  logic [1:0]  refuse_reason;
  logic        retire_request;
  logic [2:0]  retire_request_stack;
  logic        retire_ack_reg;
  logic        rate_request;
  logic        rate_pending;
  logic        rate_ack_reg;
  logic        mirror_request_reg;
  logic        mirror_ack;
  logic        mirror_loaded;
  logic        mirror_busy;
  logic [2:0]  mirror_stack;
  logic [7:0]  mirror_retired;
  logic [12:0] mirror_progress;
  logic [12:0] mirror_moved;
  logic        reload_request_reg;
  logic        reload_ack;
  logic [37:0] reload_data;
  logic [15:0] status_reg;
  logic        fabric_open_reg;

  // Core domain state
  logic        retire_request_core;
  logic        retire_ack_q;
  logic        rate_request_core;
  logic [7:0]  rate_select_core;
  logic        rate_ack;
  logic        mirror_request;
  logic        mirror_ack_core;
  logic [37:0] mirror_snapshot;
  logic        mirror_delivered;
  logic        reload_request_q;
  logic        reload_ack_core;

  logic        access;
  logic        retire_pending;
  logic        walk_busy;
  logic [2:0]  request_stack;
  logic [7:0]  request_mask;
  logic        retire_refuse;
  logic [1:0]  retire_reason;
  logic        rate_write;
  logic        rate_launch;
  logic [11:0] current_group;
  logic [31:0] read_value;

  // Synchronizers into the register domain
  ssu_sync_reset u_retire_ack_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(retire_ack_q),
    .q(retire_ack_reg)
  );

  ssu_sync_reset u_rate_ack_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(rate_ack),
    .q(rate_ack_reg)
  );

  ssu_sync_reset u_mirror_request_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(mirror_request),
    .q(mirror_request_reg)
  );

  ssu_sync_reset u_reload_request_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(reload_request_q),
    .q(reload_request_reg)
  );

  ssu_sync_reset #(.WIDTH(16)) u_rate_status_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d({rate_busy, rate_current}),
    .q(status_reg)
  );

  ssu_sync_reset u_fabric_open_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .d(fabric_open),
    .q(fabric_open_reg)
  );

  // Synchronizers into the core domain
  ssu_sync_reset u_retire_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(retire_request),
    .q(retire_request_core)
  );

  ssu_sync_reset u_rate_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(rate_request),
    .q(rate_request_core)
  );

  // Each port follows its own bit alone, so the bits cross one by one
  ssu_sync #(.WIDTH(8)) u_rate_select_sync (
    .clk(clk_core),
    .d(rate_select),
    .q(rate_select_core)
  );

  ssu_sync_reset u_mirror_ack_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(mirror_ack),
    .q(mirror_ack_core)
  );

  ssu_sync_reset u_reload_ack_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(reload_ack),
    .q(reload_ack_core)
  );

  // Decode the register access
  assign retire_pending = retire_request || retire_ack_reg;
  assign walk_busy = retire_pending || mirror_busy;
  assign request_stack = reg_wdata[2:0];
  assign request_mask = 8'd1 << request_stack;
  assign retire_refuse = walk_busy || ((mirror_retired & request_mask) != 8'd0)
                      || ((mirror_retired | request_mask) == 8'hFF);

  // Lowest code of the reasons that hold
  always_comb begin
    if (walk_busy) begin
      retire_reason = 2'd1;
    end else if ((mirror_retired & request_mask) != 8'd0) begin
      retire_reason = 2'd2;
    end else if ((mirror_retired | request_mask) == 8'hFF) begin
      retire_reason = 2'd3;
    end else begin
      retire_reason = 2'd0;
    end
  end

  assign current_group = mirror_progress[12] ? 12'hFFF : mirror_progress[11:0];
  assign access = reg_req && !ack_q && settled;

  // Hand each rate write to the ports once the channel is free. A write
  // during a hand-over is acknowledged at once and waits as pending.
  assign rate_write = access && reg_write && (reg_addr == ADDRESS_RATE_SEL);
  assign rate_launch = rate_pending && !rate_request && !rate_ack_reg;

  always_comb begin
    case (reg_addr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_RATE_SEL: read_value = {24'b0, rate_select};
      ADDRESS_RATE_STATUS: read_value = {16'b0, status_reg};
      ADDRESS_RETIRE: read_value = {29'b0, retire_pending ? retire_request_stack : mirror_stack};
      ADDRESS_RETIRED: read_value = {24'b0, mirror_retired};
      ADDRESS_WALK_STATUS: read_value = {4'b0, current_group, 11'b0, refuse_reason, fabric_open_reg, refused, walk_busy};
      ADDRESS_WALK_MOVED: read_value = {19'b0, mirror_moved};
      default: read_value = '0;
    endcase
  end

  // Settle after a register reset, then load the rates the ports run at
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      settle_count <= '0;
      settled <= 1'b0;
      rate_select <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
      if (((settle_count >= 4'd3) && mirror_loaded) || (settle_count == 4'd11)) begin
        settled <= 1'b1;
        rate_select <= status_reg[7:0];
      end
    end else if (rate_write) begin
      rate_select <= reg_wdata[7:0];
    end
  end

  // Serve the four-phase register handshake
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      ack_q <= 1'b0;
      refused <= 1'b0;
      refuse_reason <= 2'd0;
      retire_request <= 1'b0;
      rate_request <= 1'b0;
      rate_pending <= 1'b0;
    end else begin
      if (access) begin
        ack_q <= 1'b1;
      end else if (ack_q && !reg_req) begin
        ack_q <= 1'b0;
      end
      if (access && reg_write && (reg_addr == ADDRESS_RETIRE) && reg_wdata[31]) begin
        refused <= retire_refuse;
        refuse_reason <= retire_reason;
        if (!retire_refuse) begin
          retire_request <= 1'b1;
        end
      end else if (retire_request && retire_ack_reg) begin
        retire_request <= 1'b0;
      end
      if (rate_launch) begin
        rate_request <= 1'b1;
      end else if (rate_request && rate_ack_reg) begin
        rate_request <= 1'b0;
      end
      rate_pending <= rate_write || (rate_pending && !rate_launch);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (access && !reg_write) begin
      rdata_q <= read_value;
    end
    if (access && reg_write && (reg_addr == ADDRESS_RETIRE) && reg_wdata[31] && !retire_refuse) begin
      retire_request_stack <= request_stack;
    end
  end

  assign reg_ack = ack_q && rst_reg_async_n;
  assign reg_rdata = rdata_q;

  // Take the walker's state, which it sends again after every transfer
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      mirror_ack <= 1'b0;
      mirror_loaded <= 1'b0;
      mirror_busy <= 1'b0;
      mirror_stack <= '0;
      mirror_retired <= '0;
      mirror_progress <= '0;
      mirror_moved <= '0;
    end else if (mirror_request_reg && !mirror_ack) begin
      mirror_ack <= 1'b1;
      mirror_loaded <= 1'b1;
      mirror_busy <= mirror_snapshot[37];
      mirror_stack <= mirror_snapshot[36:34];
      mirror_retired <= mirror_snapshot[33:26];
      mirror_progress <= mirror_snapshot[25:13];
      mirror_moved <= mirror_snapshot[12:0];
    end else if (!mirror_request_reg && mirror_ack) begin
      mirror_ack <= 1'b0;
    end
  end

  // Answer the walker's reload request with the register copy
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reload_ack <= 1'b0;
    end else if (reload_request_reg && !reload_ack) begin
      reload_ack <= 1'b1;
    end else if (!reload_request_reg && reload_ack) begin
      reload_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reload_request_reg && !reload_ack) begin
      reload_data <= {mirror_busy, mirror_stack, mirror_retired, mirror_progress, mirror_moved};
    end
  end

  // Hand the retire command to the walker
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      retire_ack_q <= 1'b0;
    end else if (retire_ack) begin
      retire_ack_q <= 1'b1;
    end else if (!retire_request_core) begin
      retire_ack_q <= 1'b0;
    end
  end

  assign retire_valid = retire_request_core && !retire_ack_q;
  assign retire_stack = retire_request_stack;

  // Pulse each write to every port with the rates written
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rate_ack <= 1'b0;
      rate_set <= '0;
      rate_target <= '0;
    end else begin
      rate_set <= '0;
      if (rate_request_core && !rate_ack) begin
        rate_ack <= 1'b1;
        rate_set <= '1;
        rate_target <= rate_select_core;
      end else if (!rate_request_core && rate_ack) begin
        rate_ack <= 1'b0;
      end
    end
  end

  // Send the walk state without end, so a register reset reloads it
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mirror_request <= 1'b0;
      mirror_delivered <= 1'b0;
      mirror_busy_delivered <= 1'b0;
    end else if (!walk_loaded) begin
      mirror_request <= 1'b0;
      mirror_delivered <= 1'b0;
    end else if (!mirror_request && !mirror_ack_core) begin
      mirror_request <= 1'b1;
      mirror_delivered <= mirror_delivered && (mirror_snapshot == walk_state);
    end else if (mirror_request && mirror_ack_core) begin
      mirror_request <= 1'b0;
      mirror_delivered <= 1'b1;
      mirror_busy_delivered <= mirror_snapshot[37];
    end
  end

  always_ff @(posedge clk_core) begin
    if (walk_loaded && !mirror_request && !mirror_ack_core) begin
      mirror_snapshot <= walk_state;
    end
  end

  // Register the comparison away from the walker's next state
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mirror_synced <= 1'b0;
    end else begin
      mirror_synced <= mirror_delivered && (mirror_snapshot == walk_state);
    end
  end

  // Fetch the register copy after a core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reload_request_q <= 1'b0;
      reload_done <= 1'b0;
    end else begin
      reload_done <= 1'b0;
      if (reload_request && !reload_request_q && !reload_ack_core && !reload_done) begin
        reload_request_q <= 1'b1;
      end else if (reload_request_q && reload_ack_core) begin
        reload_request_q <= 1'b0;
        reload_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reload_request_q && reload_ack_core) begin
      reload_state <= reload_data;
    end
  end

endmodule
