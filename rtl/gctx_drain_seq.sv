// Drain sequencer

module gctx_drain_seq (
  input  logic        clk,
  input  logic        main_reset,
  input  logic        full_reset,
  input  logic        start,
  input  logic        release_all,
  input  logic [11:0] drain_ack,
  output logic [11:0] drain_req,
  output logic        waiting,
  output logic        held,
  output logic        timeout_event,
  output logic        protocol_event
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT_LOW,
    DRAIN_RUN,
    DRAIN_HELD
  } drain_t;

  drain_t      state_q;
  logic [3:0]  stage_q;
  logic [9:0]  wait_count_q;
  logic [11:0] ack_q;
  logic [11:0] ack_prev_q;
  logic [11:0] req_delay_q;
  logic [11:0] req_seen_q;
  logic [11:0] req_q;
  logic        timeout_q;
  logic        protocol_q;

  // capture acknowledges and the requests they answered
  // A stage's flop samples drain_req one edge after the request flop, and the capture flop takes
  // its acknowledge one edge later. Each edge is therefore judged against the request two cycles
  // back. These flops have no reset because the judge must keep working while rst_n is asserted.
  always_ff @(posedge clk) begin
    ack_q <= drain_ack;
    ack_prev_q <= ack_q;
    req_delay_q <= req_q;
    req_seen_q <= req_delay_q;
  end

  logic [11:0] ack_rise;
  logic [11:0] ack_fall;
  logic [11:0] current;
  logic        stage_done;
  logic        all_low;

  assign ack_rise = ack_q & ~ack_prev_q;
  assign ack_fall = ~ack_q & ack_prev_q;
  assign current = 12'd1 << stage_q;
  assign stage_done = (ack_rise & req_seen_q & current) != 12'd0;
  assign all_low = ack_q == 12'd0;

  // decide one cycle after the capture
  always_ff @(posedge clk) begin
    if (main_reset) begin
      state_q <= DRAIN_IDLE;
      stage_q <= 4'd0;
      wait_count_q <= 10'd0;
      timeout_q <= 1'b0;
    end else begin
      timeout_q <= 1'b0;
      if (release_all) begin
        state_q <= DRAIN_IDLE;
        stage_q <= 4'd0;
      end else begin
        case (state_q)
          DRAIN_IDLE: begin
            if (start) begin
              state_q <= DRAIN_WAIT_LOW;
              wait_count_q <= 10'd0;
            end
          end
          DRAIN_WAIT_LOW: begin
            wait_count_q <= wait_count_q + 10'd1;
            if (all_low) begin
              state_q <= DRAIN_RUN;
              stage_q <= 4'd0;
            end else if (wait_count_q == 10'd1023) begin
              state_q <= DRAIN_IDLE;
              timeout_q <= 1'b1;
            end
          end
          DRAIN_RUN: begin
            if (stage_done) begin
              if (stage_q == 4'd11)
                state_q <= DRAIN_HELD;
              else
                stage_q <= stage_q + 4'd1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // raise requests from flops beside the pins
  logic [11:0] req_next;

  always_comb begin
    req_next = 12'd0;
    for (int i = 0; i < 12; i++) begin
      req_next[i] = state_q == DRAIN_HELD || (state_q == DRAIN_RUN && 4'(i) <= stage_q);
    end
  end

  always_ff @(posedge clk) begin
    if (main_reset)
      req_q <= 12'd0;
    else
      req_q <= req_next;
  end

  // flag acknowledges that rise early or fall while requested
  // Only a reset of both domains clears the flag, because an early rise during rst_n alone must
  // still reach ERROR.
  always_ff @(posedge clk) begin
    if (full_reset)
      protocol_q <= 1'b0;
    else
      protocol_q <= ((ack_rise & ~req_seen_q) | (ack_fall & req_seen_q)) != 12'd0;
  end

  assign drain_req = req_q;
  assign waiting = state_q == DRAIN_WAIT_LOW || state_q == DRAIN_RUN;
  assign held = state_q == DRAIN_HELD;
  assign timeout_event = timeout_q;
  assign protocol_event = protocol_q;

endmodule
