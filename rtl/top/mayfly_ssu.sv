// Mayfly-SSU top level

module mayfly_ssu (
  input  logic         clk_core,
  input  logic         clk_stk_full_0,
  input  logic         clk_stk_full_1,
  input  logic         clk_stk_full_2,
  input  logic         clk_stk_full_3,
  input  logic         clk_stk_full_4,
  input  logic         clk_stk_full_5,
  input  logic         clk_stk_full_6,
  input  logic         clk_stk_full_7,
  input  logic         clk_stk_red_0,
  input  logic         clk_stk_red_1,
  input  logic         clk_stk_red_2,
  input  logic         clk_stk_red_3,
  input  logic         clk_stk_red_4,
  input  logic         clk_stk_red_5,
  input  logic         clk_stk_red_6,
  input  logic         clk_stk_red_7,
  input  logic         clk_reg,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         rst_stk_n_0,
  input  logic         rst_stk_n_1,
  input  logic         rst_stk_n_2,
  input  logic         rst_stk_n_3,
  input  logic         rst_stk_n_4,
  input  logic         rst_stk_n_5,
  input  logic         rst_stk_n_6,
  input  logic         rst_stk_n_7,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_write,
  input  logic [41:0]  fab_req_addr,
  input  logic [11:0]  fab_req_id,
  input  logic [255:0] fab_req_data,
  input  logic [31:0]  fab_req_be,
  input  logic         fab_req_last,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [11:0]  fab_rsp_id,
  output logic [255:0] fab_rsp_data,
  output logic         fab_rsp_last,
  output logic         fab_rsp_err,

  output logic         stk0_cmd_valid,
  input  logic         stk0_cmd_ready,
  output logic [1:0]   stk0_cmd_op,
  output logic [41:0]  stk0_cmd_addr,
  output logic [4:0]   stk0_cmd_tag,
  output logic         stk0_wr_valid,
  input  logic         stk0_wr_ready,
  output logic [127:0] stk0_wr_data,
  output logic [15:0]  stk0_wr_strb,
  output logic         stk0_wr_last,
  input  logic         stk0_rsp_valid,
  output logic         stk0_rsp_ready,
  input  logic [4:0]   stk0_rsp_tag,
  input  logic [127:0] stk0_rsp_data,
  input  logic         stk0_rsp_last,
  output logic         stk0_rate,
  input  logic         stk0_rate_ack,

  output logic         stk1_cmd_valid,
  input  logic         stk1_cmd_ready,
  output logic [1:0]   stk1_cmd_op,
  output logic [41:0]  stk1_cmd_addr,
  output logic [4:0]   stk1_cmd_tag,
  output logic         stk1_wr_valid,
  input  logic         stk1_wr_ready,
  output logic [127:0] stk1_wr_data,
  output logic [15:0]  stk1_wr_strb,
  output logic         stk1_wr_last,
  input  logic         stk1_rsp_valid,
  output logic         stk1_rsp_ready,
  input  logic [4:0]   stk1_rsp_tag,
  input  logic [127:0] stk1_rsp_data,
  input  logic         stk1_rsp_last,
  output logic         stk1_rate,
  input  logic         stk1_rate_ack,

  output logic         stk2_cmd_valid,
  input  logic         stk2_cmd_ready,
  output logic [1:0]   stk2_cmd_op,
  output logic [41:0]  stk2_cmd_addr,
  output logic [4:0]   stk2_cmd_tag,
  output logic         stk2_wr_valid,
  input  logic         stk2_wr_ready,
  output logic [127:0] stk2_wr_data,
  output logic [15:0]  stk2_wr_strb,
  output logic         stk2_wr_last,
  input  logic         stk2_rsp_valid,
  output logic         stk2_rsp_ready,
  input  logic [4:0]   stk2_rsp_tag,
  input  logic [127:0] stk2_rsp_data,
  input  logic         stk2_rsp_last,
  output logic         stk2_rate,
  input  logic         stk2_rate_ack,

  output logic         stk3_cmd_valid,
  input  logic         stk3_cmd_ready,
  output logic [1:0]   stk3_cmd_op,
  output logic [41:0]  stk3_cmd_addr,
  output logic [4:0]   stk3_cmd_tag,
  output logic         stk3_wr_valid,
  input  logic         stk3_wr_ready,
  output logic [127:0] stk3_wr_data,
  output logic [15:0]  stk3_wr_strb,
  output logic         stk3_wr_last,
  input  logic         stk3_rsp_valid,
  output logic         stk3_rsp_ready,
  input  logic [4:0]   stk3_rsp_tag,
  input  logic [127:0] stk3_rsp_data,
  input  logic         stk3_rsp_last,
  output logic         stk3_rate,
  input  logic         stk3_rate_ack,

  output logic         stk4_cmd_valid,
  input  logic         stk4_cmd_ready,
  output logic [1:0]   stk4_cmd_op,
  output logic [41:0]  stk4_cmd_addr,
  output logic [4:0]   stk4_cmd_tag,
  output logic         stk4_wr_valid,
  input  logic         stk4_wr_ready,
  output logic [127:0] stk4_wr_data,
  output logic [15:0]  stk4_wr_strb,
  output logic         stk4_wr_last,
  input  logic         stk4_rsp_valid,
  output logic         stk4_rsp_ready,
  input  logic [4:0]   stk4_rsp_tag,
  input  logic [127:0] stk4_rsp_data,
  input  logic         stk4_rsp_last,
  output logic         stk4_rate,
  input  logic         stk4_rate_ack,

  output logic         stk5_cmd_valid,
  input  logic         stk5_cmd_ready,
  output logic [1:0]   stk5_cmd_op,
  output logic [41:0]  stk5_cmd_addr,
  output logic [4:0]   stk5_cmd_tag,
  output logic         stk5_wr_valid,
  input  logic         stk5_wr_ready,
  output logic [127:0] stk5_wr_data,
  output logic [15:0]  stk5_wr_strb,
  output logic         stk5_wr_last,
  input  logic         stk5_rsp_valid,
  output logic         stk5_rsp_ready,
  input  logic [4:0]   stk5_rsp_tag,
  input  logic [127:0] stk5_rsp_data,
  input  logic         stk5_rsp_last,
  output logic         stk5_rate,
  input  logic         stk5_rate_ack,

  output logic         stk6_cmd_valid,
  input  logic         stk6_cmd_ready,
  output logic [1:0]   stk6_cmd_op,
  output logic [41:0]  stk6_cmd_addr,
  output logic [4:0]   stk6_cmd_tag,
  output logic         stk6_wr_valid,
  input  logic         stk6_wr_ready,
  output logic [127:0] stk6_wr_data,
  output logic [15:0]  stk6_wr_strb,
  output logic         stk6_wr_last,
  input  logic         stk6_rsp_valid,
  output logic         stk6_rsp_ready,
  input  logic [4:0]   stk6_rsp_tag,
  input  logic [127:0] stk6_rsp_data,
  input  logic         stk6_rsp_last,
  output logic         stk6_rate,
  input  logic         stk6_rate_ack,

  output logic         stk7_cmd_valid,
  input  logic         stk7_cmd_ready,
  output logic [1:0]   stk7_cmd_op,
  output logic [41:0]  stk7_cmd_addr,
  output logic [4:0]   stk7_cmd_tag,
  output logic         stk7_wr_valid,
  input  logic         stk7_wr_ready,
  output logic [127:0] stk7_wr_data,
  output logic [15:0]  stk7_wr_strb,
  output logic         stk7_wr_last,
  input  logic         stk7_rsp_valid,
  output logic         stk7_rsp_ready,
  input  logic [4:0]   stk7_rsp_tag,
  input  logic [127:0] stk7_rsp_data,
  input  logic         stk7_rsp_last,
  output logic         stk7_rate,
  input  logic         stk7_rate_ack,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic         core_clock;
  logic         reg_clock;
  logic         core_reset_n;
  logic         reg_reset_n;

  logic         head_valid;
  logic         head_first;
  logic         head_write;
  logic [41:0]  head_addr;
  logic [11:0]  head_id;
  logic [11:0]  head_group;
  logic [255:0] head_data;
  logic [31:0]  head_be;
  logic         head_take;

  logic         lookup_enable;
  logic [7:0]   lookup_word;
  logic [63:0]  table_data;
  logic         table_write_fire;
  logic [7:0]   table_write_word;
  logic [63:0]  table_write_data;
  logic         write_request;
  logic [7:0]   write_word;
  logic         write_moving;
  logic         write_accept;
  logic         write_pending;

  logic         go_q;
  logic [8:0]   go_copy;
  logic         park_q;
  logic [2:0]   port_q;
  logic         slot_write;
  logic [41:0]  slot_addr;
  logic [11:0]  slot_id;
  logic [11:0]  slot_group;
  logic [255:0] slot_data0;
  logic [31:0]  slot_be0;
  logic [255:0] slot_data1;
  logic [31:0]  slot_be1;

  logic         hold_space;
  logic         hold_empty;
  logic         replay_begin;
  logic         replay_active;
  logic         replay_want;
  logic         replay_start;
  logic         replay_hold;
  logic         replay_write;
  logic [41:0]  replay_addr;
  logic [11:0]  replay_id;
  logic [255:0] replay_data0;
  logic [31:0]  replay_be0;
  logic [255:0] replay_data1;
  logic [31:0]  replay_be1;
  logic [2:0]   replay_port;
  logic         landing;

  logic [7:0]   credit_ok;
  logic         start_allowed;
  logic         flush_want;
  logic [2:0]   flush_port;
  logic         flush_start;
  logic         drain_pending;
  logic [11:0]  drain_group;

  logic [7:0]   retired;
  logic [2:0]   retiring_stack;
  logic         walk_active;
  logic [12:0]  progress;
  logic [11:0]  walk_group;
  logic         fabric_open;
  logic         reload_request;
  logic         reload_done;
  logic [37:0]  reload_state;
  logic         walk_loaded;
  logic [37:0]  walk_state;
  logic         mirror_synced;
  logic         mirror_busy_delivered;
  logic         retire_valid;
  logic [2:0]   retire_stack;
  logic         retire_ack;

  logic [7:0]   core_req_valid;
  logic [1:0]   core_req_op;
  logic [41:0]  core_req_addr;
  logic [11:0]  core_req_id;
  logic [11:0]  core_req_group;
  logic [255:0] core_req_data;
  logic [31:0]  core_req_be;
  logic         core_req_last;
  logic [7:0]   core_req_credit;
  logic [7:0]   core_rsp_valid;
  logic [7:0]   core_rsp_ready;
  logic [11:0]  core_rsp_id [8];
  logic [255:0] core_rsp_data [8];
  logic [7:0]   core_rsp_last;
  logic [7:0]   core_rsp_err;
  logic [7:0]   drain_busy;
  logic [7:0]   flush_done;
  logic [7:0]   flush_abort;
  logic [7:0]   rate_set;
  logic [7:0]   rate_target;
  logic [7:0]   rate_current;
  logic [7:0]   rate_busy;
  logic [7:0]   port_req_credit;
  logic [7:0]   port_drain_busy;
  logic [7:0]   port_flush_done;
  logic [7:0]   port_flush_abort;
  logic [7:0]   port_rate_current;
  logic [7:0]   port_rate_busy;

  // Take the scan clock at the root of each tree in test mode
  ssu_clock_mux u_core_clock_mux (
    .clk_func(clk_core),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  ssu_clock_mux u_reg_clock_mux (
    .clk_func(clk_reg),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_out(reg_clock)
  );

  // Synchronize the resets of the top's own domains
  ssu_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  ssu_reset_sync u_reg_reset_sync (
    .clk(reg_clock),
    .rst_in_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_out_n(reg_reset_n)
  );

  // Request path
  ssu_ingress u_ingress (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .rst_async_n(rst_core_n),
    .open(fabric_open),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_write(fab_req_write),
    .fab_req_addr(fab_req_addr),
    .fab_req_id(fab_req_id),
    .fab_req_data(fab_req_data),
    .fab_req_be(fab_req_be),
    .fab_req_last(fab_req_last),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_write(head_write),
    .head_addr(head_addr),
    .head_id(head_id),
    .head_group(head_group),
    .head_data(head_data),
    .head_be(head_be),
    .head_take(head_take)
  );

  ssu_remap u_remap (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .lookup_enable(lookup_enable),
    .lookup_word(lookup_word),
    .table_data(table_data),
    .write_request(write_request),
    .write_word(write_word),
    .write_moving(write_moving),
    .retired(retired),
    .retiring_stack(retiring_stack),
    .walk_active(walk_active),
    .progress(progress),
    .walk_group(walk_group),
    .write_accept(write_accept),
    .write_pending(write_pending),
    .write_fire(table_write_fire),
    .write_fire_word(table_write_word),
    .write_fire_data(table_write_data)
  );

  assign replay_hold = landing || replay_active;

  ssu_hold_check u_hold_check (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_write(head_write),
    .head_addr(head_addr),
    .head_id(head_id),
    .head_group(head_group),
    .head_data(head_data),
    .head_be(head_be),
    .head_take(head_take),
    .lookup_enable(lookup_enable),
    .lookup_word(lookup_word),
    .table_data(table_data),
    .table_write_fire(table_write_fire),
    .table_write_word(table_write_word),
    .table_write_data(table_write_data),
    .replay_hold(replay_hold),
    .walk_group(walk_group),
    .hold_space(hold_space),
    .credit_ok(credit_ok),
    .start_allowed(start_allowed),
    .go_q(go_q),
    .go_copy(go_copy),
    .park_q(park_q),
    .port_q(port_q),
    .slot_write(slot_write),
    .slot_addr(slot_addr),
    .slot_id(slot_id),
    .slot_group(slot_group),
    .slot_data0(slot_data0),
    .slot_be0(slot_be0),
    .slot_data1(slot_data1),
    .slot_be1(slot_be1)
  );

  ssu_hold_buffer u_hold_buffer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .park_q(park_q),
    .slot_write(slot_write),
    .slot_addr(slot_addr),
    .slot_id(slot_id),
    .slot_data0(slot_data0),
    .slot_be0(slot_be0),
    .slot_data1(slot_data1),
    .slot_be1(slot_be1),
    .hold_space(hold_space),
    .replay_begin(replay_begin),
    .replay_active(replay_active),
    .replay_want(replay_want),
    .replay_start(replay_start),
    .replay_write(replay_write),
    .replay_addr(replay_addr),
    .replay_id(replay_id),
    .replay_data0(replay_data0),
    .replay_be0(replay_be0),
    .replay_data1(replay_data1),
    .replay_be1(replay_be1),
    .hold_empty(hold_empty)
  );

  // Retirement walk
  ssu_walker u_walker (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .reload_request(reload_request),
    .reload_done(reload_done),
    .reload_state(reload_state),
    .walk_loaded(walk_loaded),
    .walk_state(walk_state),
    .mirror_synced(mirror_synced),
    .mirror_busy_delivered(mirror_busy_delivered),
    .retire_valid(retire_valid),
    .retire_stack(retire_stack),
    .retire_ack(retire_ack),
    .fabric_open(fabric_open),
    .write_request(write_request),
    .write_word(write_word),
    .write_moving(write_moving),
    .write_accept(write_accept),
    .write_pending(write_pending),
    .retired(retired),
    .retiring_stack(retiring_stack),
    .walk_active(walk_active),
    .progress(progress),
    .walk_group(walk_group),
    .drain_pending(drain_pending),
    .drain_busy(drain_busy),
    .drain_group(drain_group),
    .flush_want(flush_want),
    .flush_port(flush_port),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .flush_abort(flush_abort),
    .replay_begin(replay_begin),
    .landing(landing),
    .replay_port(replay_port),
    .hold_empty(hold_empty)
  );

  // Dispatch to the partitions and merge their responses
  ssu_dispatch u_dispatch (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .go_q(go_q),
    .go_copy(go_copy),
    .port_q(port_q),
    .slot_write(slot_write),
    .slot_addr(slot_addr),
    .slot_id(slot_id),
    .slot_group(slot_group),
    .slot_data0(slot_data0),
    .slot_be0(slot_be0),
    .slot_data1(slot_data1),
    .slot_be1(slot_be1),
    .credit_ok(credit_ok),
    .start_allowed(start_allowed),
    .replay_want(replay_want),
    .replay_port(replay_port),
    .replay_start(replay_start),
    .replay_write(replay_write),
    .replay_addr(replay_addr),
    .replay_id(replay_id),
    .replay_group(walk_group),
    .replay_data0(replay_data0),
    .replay_be0(replay_be0),
    .replay_data1(replay_data1),
    .replay_be1(replay_be1),
    .flush_want(flush_want),
    .flush_port(flush_port),
    .flush_group(walk_group),
    .flush_start(flush_start),
    .drain_group(drain_group),
    .drain_pending(drain_pending),
    .core_req_valid(core_req_valid),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(core_req_credit)
  );

  ssu_response_merge u_response_merge (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .rst_async_n(rst_core_n),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(core_rsp_ready),
    .core_rsp_id(core_rsp_id),
    .core_rsp_data(core_rsp_data),
    .core_rsp_last(core_rsp_last),
    .core_rsp_err(core_rsp_err),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_id(fab_rsp_id),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_err(fab_rsp_err)
  );

  // Registers and their crossings
  ssu_register_block u_register_block (
    .clk_reg(reg_clock),
    .rst_reg_n(reg_reset_n),
    .rst_reg_async_n(rst_reg_n),
    .clk_core(core_clock),
    .rst_core_n(core_reset_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reload_request(reload_request),
    .reload_done(reload_done),
    .reload_state(reload_state),
    .walk_loaded(walk_loaded),
    .walk_state(walk_state),
    .mirror_synced(mirror_synced),
    .mirror_busy_delivered(mirror_busy_delivered),
    .retire_valid(retire_valid),
    .retire_stack(retire_stack),
    .retire_ack(retire_ack),
    .fabric_open(fabric_open),
    .rate_set(rate_set),
    .rate_target(rate_target),
    .rate_current(rate_current),
    .rate_busy(rate_busy)
  );

  // Register the partition outputs used in logic
  // These flops belong beside the partitions, so the raw reset that gates the
  // outputs inside ssu_port stops there. They have no reset of their own,
  // because that gate holds every output low while rst_core_n is low.
  // Credits and drain answers arrive one cycle later for them.
  always_ff @(posedge core_clock) begin
    core_req_credit <= port_req_credit;
    drain_busy <= port_drain_busy;
    flush_done <= port_flush_done;
    flush_abort <= port_flush_abort;
    rate_current <= port_rate_current;
    rate_busy <= port_rate_busy;
  end

  // Port partitions, on the raw resets, which they synchronize themselves
  ssu_port u_port0 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_0),
    .clk_stk_red(clk_stk_red_0),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_0),
    .core_req_valid(core_req_valid[0]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[0]),
    .core_rsp_valid(core_rsp_valid[0]),
    .core_rsp_ready(core_rsp_ready[0]),
    .core_rsp_id(core_rsp_id[0]),
    .core_rsp_data(core_rsp_data[0]),
    .core_rsp_last(core_rsp_last[0]),
    .core_rsp_err(core_rsp_err[0]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[0]),
    .flush_done(port_flush_done[0]),
    .flush_abort(port_flush_abort[0]),
    .rate_set(rate_set[0]),
    .rate_target(rate_target[0]),
    .rate_current(port_rate_current[0]),
    .rate_busy(port_rate_busy[0]),
    .stk_cmd_valid(stk0_cmd_valid),
    .stk_cmd_ready(stk0_cmd_ready),
    .stk_cmd_op(stk0_cmd_op),
    .stk_cmd_addr(stk0_cmd_addr),
    .stk_cmd_tag(stk0_cmd_tag),
    .stk_wr_valid(stk0_wr_valid),
    .stk_wr_ready(stk0_wr_ready),
    .stk_wr_data(stk0_wr_data),
    .stk_wr_strb(stk0_wr_strb),
    .stk_wr_last(stk0_wr_last),
    .stk_rsp_valid(stk0_rsp_valid),
    .stk_rsp_ready(stk0_rsp_ready),
    .stk_rsp_tag(stk0_rsp_tag),
    .stk_rsp_data(stk0_rsp_data),
    .stk_rsp_last(stk0_rsp_last),
    .stk_rate(stk0_rate),
    .stk_rate_ack(stk0_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  ssu_port u_port1 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_1),
    .clk_stk_red(clk_stk_red_1),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_1),
    .core_req_valid(core_req_valid[1]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[1]),
    .core_rsp_valid(core_rsp_valid[1]),
    .core_rsp_ready(core_rsp_ready[1]),
    .core_rsp_id(core_rsp_id[1]),
    .core_rsp_data(core_rsp_data[1]),
    .core_rsp_last(core_rsp_last[1]),
    .core_rsp_err(core_rsp_err[1]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[1]),
    .flush_done(port_flush_done[1]),
    .flush_abort(port_flush_abort[1]),
    .rate_set(rate_set[1]),
    .rate_target(rate_target[1]),
    .rate_current(port_rate_current[1]),
    .rate_busy(port_rate_busy[1]),
    .stk_cmd_valid(stk1_cmd_valid),
    .stk_cmd_ready(stk1_cmd_ready),
    .stk_cmd_op(stk1_cmd_op),
    .stk_cmd_addr(stk1_cmd_addr),
    .stk_cmd_tag(stk1_cmd_tag),
    .stk_wr_valid(stk1_wr_valid),
    .stk_wr_ready(stk1_wr_ready),
    .stk_wr_data(stk1_wr_data),
    .stk_wr_strb(stk1_wr_strb),
    .stk_wr_last(stk1_wr_last),
    .stk_rsp_valid(stk1_rsp_valid),
    .stk_rsp_ready(stk1_rsp_ready),
    .stk_rsp_tag(stk1_rsp_tag),
    .stk_rsp_data(stk1_rsp_data),
    .stk_rsp_last(stk1_rsp_last),
    .stk_rate(stk1_rate),
    .stk_rate_ack(stk1_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  ssu_port u_port2 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_2),
    .clk_stk_red(clk_stk_red_2),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_2),
    .core_req_valid(core_req_valid[2]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[2]),
    .core_rsp_valid(core_rsp_valid[2]),
    .core_rsp_ready(core_rsp_ready[2]),
    .core_rsp_id(core_rsp_id[2]),
    .core_rsp_data(core_rsp_data[2]),
    .core_rsp_last(core_rsp_last[2]),
    .core_rsp_err(core_rsp_err[2]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[2]),
    .flush_done(port_flush_done[2]),
    .flush_abort(port_flush_abort[2]),
    .rate_set(rate_set[2]),
    .rate_target(rate_target[2]),
    .rate_current(port_rate_current[2]),
    .rate_busy(port_rate_busy[2]),
    .stk_cmd_valid(stk2_cmd_valid),
    .stk_cmd_ready(stk2_cmd_ready),
    .stk_cmd_op(stk2_cmd_op),
    .stk_cmd_addr(stk2_cmd_addr),
    .stk_cmd_tag(stk2_cmd_tag),
    .stk_wr_valid(stk2_wr_valid),
    .stk_wr_ready(stk2_wr_ready),
    .stk_wr_data(stk2_wr_data),
    .stk_wr_strb(stk2_wr_strb),
    .stk_wr_last(stk2_wr_last),
    .stk_rsp_valid(stk2_rsp_valid),
    .stk_rsp_ready(stk2_rsp_ready),
    .stk_rsp_tag(stk2_rsp_tag),
    .stk_rsp_data(stk2_rsp_data),
    .stk_rsp_last(stk2_rsp_last),
    .stk_rate(stk2_rate),
    .stk_rate_ack(stk2_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  ssu_port u_port3 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_3),
    .clk_stk_red(clk_stk_red_3),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_3),
    .core_req_valid(core_req_valid[3]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[3]),
    .core_rsp_valid(core_rsp_valid[3]),
    .core_rsp_ready(core_rsp_ready[3]),
    .core_rsp_id(core_rsp_id[3]),
    .core_rsp_data(core_rsp_data[3]),
    .core_rsp_last(core_rsp_last[3]),
    .core_rsp_err(core_rsp_err[3]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[3]),
    .flush_done(port_flush_done[3]),
    .flush_abort(port_flush_abort[3]),
    .rate_set(rate_set[3]),
    .rate_target(rate_target[3]),
    .rate_current(port_rate_current[3]),
    .rate_busy(port_rate_busy[3]),
    .stk_cmd_valid(stk3_cmd_valid),
    .stk_cmd_ready(stk3_cmd_ready),
    .stk_cmd_op(stk3_cmd_op),
    .stk_cmd_addr(stk3_cmd_addr),
    .stk_cmd_tag(stk3_cmd_tag),
    .stk_wr_valid(stk3_wr_valid),
    .stk_wr_ready(stk3_wr_ready),
    .stk_wr_data(stk3_wr_data),
    .stk_wr_strb(stk3_wr_strb),
    .stk_wr_last(stk3_wr_last),
    .stk_rsp_valid(stk3_rsp_valid),
    .stk_rsp_ready(stk3_rsp_ready),
    .stk_rsp_tag(stk3_rsp_tag),
    .stk_rsp_data(stk3_rsp_data),
    .stk_rsp_last(stk3_rsp_last),
    .stk_rate(stk3_rate),
    .stk_rate_ack(stk3_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  ssu_port u_port4 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_4),
    .clk_stk_red(clk_stk_red_4),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_4),
    .core_req_valid(core_req_valid[4]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[4]),
    .core_rsp_valid(core_rsp_valid[4]),
    .core_rsp_ready(core_rsp_ready[4]),
    .core_rsp_id(core_rsp_id[4]),
    .core_rsp_data(core_rsp_data[4]),
    .core_rsp_last(core_rsp_last[4]),
    .core_rsp_err(core_rsp_err[4]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[4]),
    .flush_done(port_flush_done[4]),
    .flush_abort(port_flush_abort[4]),
    .rate_set(rate_set[4]),
    .rate_target(rate_target[4]),
    .rate_current(port_rate_current[4]),
    .rate_busy(port_rate_busy[4]),
    .stk_cmd_valid(stk4_cmd_valid),
    .stk_cmd_ready(stk4_cmd_ready),
    .stk_cmd_op(stk4_cmd_op),
    .stk_cmd_addr(stk4_cmd_addr),
    .stk_cmd_tag(stk4_cmd_tag),
    .stk_wr_valid(stk4_wr_valid),
    .stk_wr_ready(stk4_wr_ready),
    .stk_wr_data(stk4_wr_data),
    .stk_wr_strb(stk4_wr_strb),
    .stk_wr_last(stk4_wr_last),
    .stk_rsp_valid(stk4_rsp_valid),
    .stk_rsp_ready(stk4_rsp_ready),
    .stk_rsp_tag(stk4_rsp_tag),
    .stk_rsp_data(stk4_rsp_data),
    .stk_rsp_last(stk4_rsp_last),
    .stk_rate(stk4_rate),
    .stk_rate_ack(stk4_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  ssu_port u_port5 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_5),
    .clk_stk_red(clk_stk_red_5),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_5),
    .core_req_valid(core_req_valid[5]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[5]),
    .core_rsp_valid(core_rsp_valid[5]),
    .core_rsp_ready(core_rsp_ready[5]),
    .core_rsp_id(core_rsp_id[5]),
    .core_rsp_data(core_rsp_data[5]),
    .core_rsp_last(core_rsp_last[5]),
    .core_rsp_err(core_rsp_err[5]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[5]),
    .flush_done(port_flush_done[5]),
    .flush_abort(port_flush_abort[5]),
    .rate_set(rate_set[5]),
    .rate_target(rate_target[5]),
    .rate_current(port_rate_current[5]),
    .rate_busy(port_rate_busy[5]),
    .stk_cmd_valid(stk5_cmd_valid),
    .stk_cmd_ready(stk5_cmd_ready),
    .stk_cmd_op(stk5_cmd_op),
    .stk_cmd_addr(stk5_cmd_addr),
    .stk_cmd_tag(stk5_cmd_tag),
    .stk_wr_valid(stk5_wr_valid),
    .stk_wr_ready(stk5_wr_ready),
    .stk_wr_data(stk5_wr_data),
    .stk_wr_strb(stk5_wr_strb),
    .stk_wr_last(stk5_wr_last),
    .stk_rsp_valid(stk5_rsp_valid),
    .stk_rsp_ready(stk5_rsp_ready),
    .stk_rsp_tag(stk5_rsp_tag),
    .stk_rsp_data(stk5_rsp_data),
    .stk_rsp_last(stk5_rsp_last),
    .stk_rate(stk5_rate),
    .stk_rate_ack(stk5_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  ssu_port u_port6 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_6),
    .clk_stk_red(clk_stk_red_6),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_6),
    .core_req_valid(core_req_valid[6]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[6]),
    .core_rsp_valid(core_rsp_valid[6]),
    .core_rsp_ready(core_rsp_ready[6]),
    .core_rsp_id(core_rsp_id[6]),
    .core_rsp_data(core_rsp_data[6]),
    .core_rsp_last(core_rsp_last[6]),
    .core_rsp_err(core_rsp_err[6]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[6]),
    .flush_done(port_flush_done[6]),
    .flush_abort(port_flush_abort[6]),
    .rate_set(rate_set[6]),
    .rate_target(rate_target[6]),
    .rate_current(port_rate_current[6]),
    .rate_busy(port_rate_busy[6]),
    .stk_cmd_valid(stk6_cmd_valid),
    .stk_cmd_ready(stk6_cmd_ready),
    .stk_cmd_op(stk6_cmd_op),
    .stk_cmd_addr(stk6_cmd_addr),
    .stk_cmd_tag(stk6_cmd_tag),
    .stk_wr_valid(stk6_wr_valid),
    .stk_wr_ready(stk6_wr_ready),
    .stk_wr_data(stk6_wr_data),
    .stk_wr_strb(stk6_wr_strb),
    .stk_wr_last(stk6_wr_last),
    .stk_rsp_valid(stk6_rsp_valid),
    .stk_rsp_ready(stk6_rsp_ready),
    .stk_rsp_tag(stk6_rsp_tag),
    .stk_rsp_data(stk6_rsp_data),
    .stk_rsp_last(stk6_rsp_last),
    .stk_rate(stk6_rate),
    .stk_rate_ack(stk6_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  ssu_port u_port7 (
    .clk_core(core_clock),
    .clk_stk_full(clk_stk_full_7),
    .clk_stk_red(clk_stk_red_7),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_stk_n(rst_stk_n_7),
    .core_req_valid(core_req_valid[7]),
    .core_req_op(core_req_op),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_req_group(core_req_group),
    .core_req_data(core_req_data),
    .core_req_be(core_req_be),
    .core_req_last(core_req_last),
    .core_req_credit(port_req_credit[7]),
    .core_rsp_valid(core_rsp_valid[7]),
    .core_rsp_ready(core_rsp_ready[7]),
    .core_rsp_id(core_rsp_id[7]),
    .core_rsp_data(core_rsp_data[7]),
    .core_rsp_last(core_rsp_last[7]),
    .core_rsp_err(core_rsp_err[7]),
    .drain_group(drain_group),
    .drain_busy(port_drain_busy[7]),
    .flush_done(port_flush_done[7]),
    .flush_abort(port_flush_abort[7]),
    .rate_set(rate_set[7]),
    .rate_target(rate_target[7]),
    .rate_current(port_rate_current[7]),
    .rate_busy(port_rate_busy[7]),
    .stk_cmd_valid(stk7_cmd_valid),
    .stk_cmd_ready(stk7_cmd_ready),
    .stk_cmd_op(stk7_cmd_op),
    .stk_cmd_addr(stk7_cmd_addr),
    .stk_cmd_tag(stk7_cmd_tag),
    .stk_wr_valid(stk7_wr_valid),
    .stk_wr_ready(stk7_wr_ready),
    .stk_wr_data(stk7_wr_data),
    .stk_wr_strb(stk7_wr_strb),
    .stk_wr_last(stk7_wr_last),
    .stk_rsp_valid(stk7_rsp_valid),
    .stk_rsp_ready(stk7_rsp_ready),
    .stk_rsp_tag(stk7_rsp_tag),
    .stk_rsp_data(stk7_rsp_data),
    .stk_rsp_last(stk7_rsp_last),
    .stk_rate(stk7_rate),
    .stk_rate_ack(stk7_rate_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // Leave the top's own chains open until they are stitched
  assign scan_out[20:16] = '0;

endmodule
