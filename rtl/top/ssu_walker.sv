// Retirement walker

module ssu_walker (
  input  logic        clk,
  input  logic        rst_n,

  output logic        reload_request,
  input  logic        reload_done,
  input  logic [37:0] reload_state,
  output logic        walk_loaded,
  output logic [37:0] walk_state,
  input  logic        mirror_synced,
  input  logic        mirror_busy_delivered,
  input  logic        retire_valid,
  input  logic [2:0]  retire_stack,
  output logic        retire_ack,
  output logic        fabric_open,

  output logic        write_request,
  output logic [7:0]  write_word,
  output logic        write_moving,
  input  logic        write_accept,
  input  logic        write_pending,
  output logic [7:0]  retired,
  output logic [2:0]  retiring_stack,
  output logic        walk_active,
  output logic [12:0] progress,
  output logic [11:0] walk_group,

  input  logic        drain_pending,
  input  logic [7:0]  drain_busy,
  output logic [11:0] drain_group,
  output logic        flush_want,
  output logic [2:0]  flush_port,
  input  logic        flush_start,
  input  logic [7:0]  flush_done,
  input  logic [7:0]  flush_abort,

  output logic        replay_begin,
  output logic        landing,
  output logic [2:0]  replay_port,
  input  logic        hold_empty
);

  typedef enum logic [4:0] {
    WAIT_START,
    RELOAD,
    FILL,
    FILL_WAIT,
    IDLE,
    SCAN,
    MARK,
    MARK_WAIT,
    DRAIN,
    FLUSH,
    FLUSH_WAIT,
    RECORD_START,
    RECORD,
    LAND,
    LAND_WAIT,
    REPLAY_BEGIN,
    REPLAY_WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  start_count;
  logic [7:0]  fill_word;
  logic [1:0]  drain_count;
  logic        busy;
  logic [12:0] moved;
  logic [2:0]  scan_stack;
  logic [2:0]  new_stack;
  logic [7:0]  retired_after;
  logic        command_invalid;
  logic        start_walk;
  logic        drain_clear;

  assign retired_after = retired | (8'd1 << retiring_stack);

  // Find the groups of the retiring stack from the map itself
  ssu_stack_map u_scan_map (
    .group(progress[4:0]),
    .retired(retired),
    .stack(scan_stack)
  );

  ssu_stack_map u_new_map (
    .group(walk_group[4:0]),
    .retired(retired_after),
    .stack(new_stack)
  );

  // Accept a retire command, or acknowledge one seen before a core reset
  assign command_invalid = retired[retire_stack]
                        || ((retired | (8'd1 << retire_stack)) == 8'hFF);
  assign start_walk = (state == IDLE) && retire_valid && !command_invalid;
  assign retire_ack = retire_valid && fabric_open
                   && (busy ? mirror_busy_delivered : ((state == IDLE) && command_invalid));

  assign drain_clear = !drain_pending && !drain_busy[retiring_stack];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_START;
      start_count <= '0;
      fill_word <= '0;
      drain_count <= '0;
      walk_loaded <= 1'b0;
      fabric_open <= 1'b0;
      busy <= 1'b0;
      retired <= '0;
      retiring_stack <= '0;
      progress <= '0;
      moved <= '0;
      walk_group <= '0;
      replay_port <= '0;
    end else begin
      case (state)
        // Let the crossings settle before asking for the register copy
        WAIT_START: begin
          start_count <= start_count + 3'd1;
          if (start_count == 3'd7) begin
            state <= RELOAD;
          end
        end
        RELOAD: begin
          if (reload_done) begin
            busy <= reload_state[37];
            retiring_stack <= reload_state[36:34];
            retired <= reload_state[33:26];
            progress <= reload_state[25:13];
            moved <= reload_state[12:0];
            walk_loaded <= 1'b1;
            state <= FILL;
          end
        end
        FILL: begin
          if (write_accept) begin
            fill_word <= fill_word + 8'd1;
            if (fill_word == 8'hFF) begin
              state <= FILL_WAIT;
            end
          end
        end
        FILL_WAIT: begin
          if (!write_pending) begin
            fabric_open <= 1'b1;
            state <= busy ? SCAN : IDLE;
          end
        end
        IDLE: begin
          if (start_walk) begin
            busy <= 1'b1;
            retiring_stack <= retire_stack;
            progress <= '0;
            moved <= '0;
            state <= SCAN;
          end
        end
        SCAN: begin
          if (progress[12]) begin
            state <= FINISH;
          end else if (scan_stack == retiring_stack) begin
            walk_group <= progress[11:0];
            state <= MARK;
          end else begin
            progress <= progress + 13'd1;
          end
        end
        MARK: begin
          if (write_accept) begin
            state <= MARK_WAIT;
          end
        end
        MARK_WAIT: begin
          drain_count <= '0;
          if (!write_pending) begin
            state <= DRAIN;
          end
        end
        // Wait for four clear answers in a row. The state is entered at least
        // three cycles after walk_group is set, which covers the query's round
        // trip through the partition and the top's drain_busy register.
        DRAIN: begin
          if (!drain_clear) begin
            drain_count <= '0;
          end else if (drain_count == 2'd3) begin
            state <= FLUSH;
          end else begin
            drain_count <= drain_count + 2'd1;
          end
        end
        FLUSH: begin
          if (flush_start) begin
            state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (flush_done[retiring_stack]) begin
            progress <= {1'b0, walk_group} + 13'd1;
            moved <= moved + 13'd1;
            state <= RECORD_START;
          end else if (flush_abort[retiring_stack]) begin
            state <= FLUSH;
          end
        end
        // Skip the first cycle, because mirror_synced is registered and
        // still compares the state from before the count
        RECORD_START: begin
          state <= RECORD;
        end
        RECORD: begin
          if (mirror_synced) begin
            replay_port <= new_stack;
            state <= LAND;
          end
        end
        LAND: begin
          if (write_accept) begin
            state <= LAND_WAIT;
          end
        end
        LAND_WAIT: begin
          if (!write_pending) begin
            state <= REPLAY_BEGIN;
          end
        end
        REPLAY_BEGIN: begin
          state <= REPLAY_WAIT;
        end
        REPLAY_WAIT: begin
          if (hold_empty) begin
            state <= SCAN;
          end
        end
        FINISH: begin
          retired <= retired_after;
          busy <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= WAIT_START;
        end
      endcase
    end
  end

  assign reload_request = (state == RELOAD);
  assign walk_active = busy;
  assign walk_state = {busy, retiring_stack, retired, progress, moved};

  // Write the table during the fill, at the mark and at the landing
  assign write_request = (state == FILL) || (state == MARK) || (state == LAND);
  assign write_word = (state == FILL) ? fill_word : walk_group[11:4];
  assign write_moving = (state == MARK);

  assign drain_group = walk_group;
  assign flush_want = (state == FLUSH);
  assign flush_port = retiring_stack;

  // Keep new requests to the group waiting from before its entry is written
  assign landing = (state == LAND) || (state == LAND_WAIT) || (state == REPLAY_BEGIN);
  assign replay_begin = (state == REPLAY_BEGIN);

  // Never move a group while the hold buffer holds another
  assert property (@(posedge clk) disable iff (!rst_n) (state == MARK) |-> hold_empty);

endmodule
