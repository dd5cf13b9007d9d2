// Main sequencer

module gctx_ctrl (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        main_reset,
  input  logic        full_reset,

  input  logic        request_valid,
  input  logic [1:0]  request_kind,
  input  logic [3:0]  request_command,
  output logic        request_done,
  output logic        request_error,
  output logic [19:0] request_read_word,
  input  logic [39:5] record_base,
  input  logic [9:0]  restore_length,

  output logic        map_request,
  output logic        map_write,
  output logic        map_write_allowed,
  input  logic        map_done,
  input  logic        map_refused,
  input  logic [19:0] map_read_word,
  output logic        unshadowed_clear,

  input  logic        map_wiping,
  output logic        intake_stall,
  output logic        restore_mode,
  input  logic        intake_idle,

  output logic        drain_start,
  output logic        drain_release,
  input  logic        drain_waiting,
  input  logic        drain_held,
  input  logic        drain_timeout,
  input  logic        drain_protocol,

  output logic        clear_start,
  input  logic        clear_busy,
  input  logic        dirty,

  output logic        save_start,
  input  logic        save_finished,
  input  logic [9:0]  save_beats,
  input  logic        parity_event,

  output logic        restore_start,
  input  logic        restore_finished,
  input  logic        record_ended,
  input  logic        replay_empty,
  input  logic        record_event,

  output logic [39:5] run_base,
  output logic [9:0]  run_length,

  output logic [2:0]  main_state,
  output logic        main_held,
  output logic        main_running,
  output logic [9:0]  save_length,
  output logic [3:0]  main_errors
);

  localparam logic [1:0] KIND_COMMAND = 2'd0;
  localparam logic [1:0] KIND_MAP_READ = 2'd1;
  localparam logic [1:0] KIND_MAP_WRITE = 2'd2;
  localparam logic [1:0] KIND_CLEAR_COUNT = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE = 3'd0,
    STATE_INIT = 3'd1,
    STATE_DRAIN = 3'd2,
    STATE_SAVE = 3'd3,
    STATE_RESTORE = 3'd4,
    STATE_CLEAR = 3'd5
  } state_t;

  typedef enum logic [1:0] {
    STEP_SETTLE,
    STEP_CLEAR,
    STEP_RUN,
    STEP_FINISH
  } step_t;

  state_t      state_q;
  step_t       step_q;
  logic        restore_next_q;
  logic [39:5] base_q;
  logic [9:0]  length_q;
  logic [9:0]  save_length_q;
  logic        clear_start_q;
  logic        save_start_q;
  logic        restore_start_q;
  logic        release_q;
  logic        drain_start_q;

  // serve requests from the control domain
  logic request_done_q;
  logic request_error_q;
  logic command_now;
  logic command_ok;
  logic map_now;

  assign command_now = request_valid && !request_done_q && request_kind == KIND_COMMAND;
  assign map_now = request_valid && !request_done_q && (request_kind == KIND_MAP_READ || request_kind == KIND_MAP_WRITE);

  always_comb begin
    command_ok = 1'b0;
    case (request_command)
      4'b0001, 4'b0010, 4'b0100: command_ok = state_q == STATE_IDLE;
      4'b1000: command_ok = state_q == STATE_IDLE || state_q == STATE_DRAIN;
      default: command_ok = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      request_done_q <= 1'b0;
      request_error_q <= 1'b0;
    end else if (!request_valid) begin
      request_done_q <= 1'b0;
    end else if (command_now) begin
      request_done_q <= 1'b1;
      request_error_q <= !command_ok;
    end else if (map_now && map_done) begin
      request_done_q <= 1'b1;
      request_error_q <= map_refused;
    end else if (unshadowed_clear) begin
      request_done_q <= 1'b1;
      request_error_q <= 1'b0;
    end
  end

  assign map_request = map_now;
  assign map_write = request_kind == KIND_MAP_WRITE;
  assign map_write_allowed = state_q == STATE_IDLE && !dirty;
  assign unshadowed_clear = request_valid && !request_done_q && request_kind == KIND_CLEAR_COUNT;

  // run commands
  logic take_save;
  logic take_restore;
  logic take_clear;
  logic take_release;

  assign take_save = command_now && command_ok && request_command[0];
  assign take_restore = command_now && command_ok && request_command[1];
  assign take_clear = command_now && command_ok && request_command[2];
  assign take_release = command_now && command_ok && request_command[3];

  logic latch_clk;

  gctx_clock_gate u_latch_gate (
    .clk       (clk),
    .enable    (take_save || take_restore),
    .scan_en   (scan_en),
    .gated_clk (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    base_q <= record_base;
    length_q <= restore_length;
  end

  always_ff @(posedge clk) begin
    clear_start_q <= 1'b0;
    save_start_q <= 1'b0;
    restore_start_q <= 1'b0;
    release_q <= 1'b0;
    drain_start_q <= 1'b0;
    if (main_reset) begin
      state_q <= STATE_INIT;
      step_q <= STEP_SETTLE;
      restore_next_q <= 1'b0;
      save_length_q <= 10'd0;
    end else begin
      case (state_q)
        STATE_INIT: begin
          if (step_q == STEP_SETTLE) begin
            clear_start_q <= 1'b1;
            step_q <= STEP_CLEAR;
          end else if (!clear_busy && !clear_start_q && !map_wiping) begin
            state_q <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          step_q <= STEP_SETTLE;
          restore_next_q <= take_restore;
          if (take_release) begin
            release_q <= 1'b1;
          end else if (take_clear) begin
            state_q <= STATE_CLEAR;
          end else if (take_save || take_restore) begin
            if (drain_held) begin
              state_q <= take_save ? STATE_SAVE : STATE_RESTORE;
            end else begin
              state_q <= STATE_DRAIN;
              drain_start_q <= 1'b1;
            end
          end
        end

        STATE_DRAIN: begin
          if (take_release) begin
            release_q <= 1'b1;
            state_q <= STATE_IDLE;
          end else if (drain_held) begin
            state_q <= restore_next_q ? STATE_RESTORE : STATE_SAVE;
          end else if (!drain_waiting && !drain_start_q) begin
            state_q <= STATE_IDLE;
          end
        end

        STATE_SAVE: begin
          case (step_q)
            STEP_SETTLE: begin
              if (intake_idle) begin
                save_start_q <= 1'b1;
                step_q <= STEP_RUN;
              end
            end
            default: begin
              if (save_finished && !save_start_q) begin
                save_length_q <= save_beats;
                state_q <= STATE_IDLE;
              end
            end
          endcase
        end

        STATE_RESTORE: begin
          case (step_q)
            STEP_SETTLE: begin
              if (intake_idle) begin
                if (length_q == 10'd0) begin
                  release_q <= 1'b1;
                  state_q <= STATE_IDLE;
                end else begin
                  clear_start_q <= 1'b1;
                  step_q <= STEP_CLEAR;
                end
              end
            end
            STEP_CLEAR: begin
              if (!clear_busy && !clear_start_q) begin
                restore_start_q <= 1'b1;
                step_q <= STEP_RUN;
              end
            end
            default: begin
              if (record_ended && replay_empty && !restore_start_q)
                release_q <= 1'b1;
              if (restore_finished && replay_empty && intake_idle && !restore_start_q) begin
                release_q <= 1'b1;
                state_q <= STATE_IDLE;
              end
            end
          endcase
        end

        STATE_CLEAR: begin
          case (step_q)
            STEP_SETTLE: begin
              if (intake_idle) begin
                clear_start_q <= 1'b1;
                step_q <= STEP_CLEAR;
              end
            end
            default: begin
              if (!clear_busy && !clear_start_q)
                state_q <= STATE_IDLE;
            end
          endcase
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // keep the state seen before a main reset until that reset has acted on it
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= main_reset;
  end

  // stretch main events to two cycles so the control domain sees each one
  // Only a reset of both domains clears the stretch, because an event raised during or just before
  // rst_n alone must still reach ERROR.
  logic [3:0] event_now;
  logic [3:0] event_q;
  logic [3:0] event_hold_q;

  assign event_now = {record_event, parity_event, drain_timeout, drain_protocol};

  always_ff @(posedge clk) begin
    if (full_reset) begin
      event_q <= 4'd0;
      event_hold_q <= 4'd0;
    end else begin
      event_q <= event_now;
      event_hold_q <= event_q;
    end
  end

  // drive the outputs
  assign request_done = request_done_q;
  assign request_error = request_error_q;
  assign request_read_word = map_read_word;
  assign intake_stall = state_q != STATE_IDLE && state_q != STATE_DRAIN;
  // Leave the intake path to the intake until the writes taken during the drain have left it.
  assign restore_mode = state_q == STATE_RESTORE && step_q != STEP_SETTLE;
  assign drain_start = drain_start_q;
  assign drain_release = release_q;
  assign clear_start = clear_start_q;
  assign save_start = save_start_q;
  assign restore_start = restore_start_q;
  assign run_base = base_q;
  assign run_length = length_q;
  assign main_state = state_q;
  assign main_held = drain_held;
  assign main_running = state_q != STATE_IDLE && !reset_seen_q;
  assign save_length = save_length_q;
  assign main_errors = event_q | event_hold_q;

endmodule
