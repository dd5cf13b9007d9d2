// Record expander

module gctx_expander (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         main_reset,

  input  logic         restore_start,
  input  logic         restore_mode,
  input  logic [9:0]   run_length,

  input  logic [7:0]   stored,
  output logic         stage_read_request,
  input  logic         stage_read_granted,
  input  logic         stage_read_valid,
  input  logic [255:0] stage_read_data,

  input  logic         map_turn,
  input  logic         replay_pop,

  output logic         register_valid,
  output logic [15:0]  register_addr,
  output logic [31:0]  register_data,
  output logic         record_ended,
  output logic         finished,
  output logic         record_event
);

  // keep two beats in view, so a header and its first word go out together
  logic [7:0][31:0] current_q;
  logic [7:0][31:0] following_q;
  logic             current_valid_q;
  logic             following_valid_q;
  logic [2:0]       pointer_q;
  logic             inflight_q;
  logic [9:0]       fetched_q;
  logic [9:0]       consumed_q;
  logic             expect_header_q;
  logic [15:0]      remaining_q;
  logic [11:0]      group_q;
  logic             ended_q;
  logic [1:0]       credits_q;
  logic             register_valid_q;
  logic [15:0]      register_addr_q;
  logic [31:0]      register_data_q;
  logic             record_event_q;
  logic             register_clk;

  // fetch beats from the staging buffer
  logic [1:0] window;
  logic       fetch;

  assign window = 2'(current_valid_q) + 2'(following_valid_q) + 2'(inflight_q);
  assign stage_read_request = restore_mode && stored != 8'd0 && fetched_q != run_length && (window < 2'd2 || ended_q);
  assign fetch = stage_read_request && stage_read_granted;

  // parse the words in view
  logic [31:0] word0;
  logic [31:0] word1;
  logic        have0;
  logic        have1;
  logic        beats_left;
  logic [15:0] parse_mask;
  logic [3:0]  bank;
  logic        found;

  assign word0 = current_q[pointer_q];
  assign word1 = pointer_q == 3'd7 ? following_q[0] : current_q[pointer_q + 3'd1];
  assign have0 = current_valid_q;
  assign have1 = pointer_q == 3'd7 ? following_valid_q : current_valid_q;
  assign beats_left = consumed_q + 10'(current_valid_q) + 10'(following_valid_q) != run_length;
  assign parse_mask = expect_header_q ? word0[15:0] : remaining_q;

  always_comb begin
    bank = 4'd0;
    found = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (parse_mask[i]) begin
        bank = 4'(i);
        found = 1'b1;
      end
    end
  end

  logic emit_room;
  logic parsing;
  logic header_end;
  logic header_only;
  logic header_emit;
  logic data_emit;
  logic truncated;
  logic emit;
  logic [1:0] advance;

  assign emit_room = (!register_valid_q || !map_turn) && (credits_q != 2'd0 || replay_pop);
  assign parsing = restore_mode && !ended_q && have0;
  assign header_end = parsing && expect_header_q && word0 == 32'd0;
  assign header_only = parsing && expect_header_q && word0 != 32'd0 && !found;
  assign header_emit = parsing && expect_header_q && found && have1 && emit_room;
  assign data_emit = parsing && !expect_header_q && emit_room;
  assign emit = header_emit || data_emit;

  // end the record at a group cut off by the last beat
  assign truncated = restore_mode && !ended_q && !beats_left
                     && ((expect_header_q && have0 && found && !have1) || (!expect_header_q && !have0));

  always_comb begin
    advance = 2'd0;
    if (header_emit)
      advance = 2'd2;
    else if (data_emit || header_only)
      advance = 2'd1;
  end

  // step through the window
  logic [3:0] pointer_sum;
  logic       step_over;
  logic       beat_in;

  assign pointer_sum = {1'b0, pointer_q} + {2'd0, advance};
  assign step_over = pointer_sum[3];
  assign beat_in = stage_read_valid && restore_mode;

  logic       current_valid_next;
  logic       following_valid_next;
  logic       current_load;
  logic       following_load;
  logic       current_from_following;

  always_comb begin
    current_valid_next = current_valid_q;
    following_valid_next = following_valid_q;
    current_from_following = 1'b0;
    if (ended_q) begin
      current_valid_next = 1'b0;
      following_valid_next = 1'b0;
    end else if (step_over) begin
      current_valid_next = following_valid_q;
      following_valid_next = 1'b0;
      current_from_following = following_valid_q;
    end
    current_load = 1'b0;
    following_load = 1'b0;
    if (beat_in && !ended_q) begin
      if (!current_valid_next) begin
        current_load = 1'b1;
        current_valid_next = 1'b1;
      end else begin
        following_load = 1'b1;
        following_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_reset || restore_start) begin
      current_valid_q <= 1'b0;
      following_valid_q <= 1'b0;
      pointer_q <= 3'd0;
      inflight_q <= 1'b0;
      fetched_q <= 10'd0;
      consumed_q <= 10'd0;
      expect_header_q <= 1'b1;
      ended_q <= 1'b0;
    end else begin
      current_valid_q <= current_valid_next;
      following_valid_q <= following_valid_next;
      pointer_q <= pointer_sum[2:0];
      inflight_q <= fetch;
      if (fetch)
        fetched_q <= fetched_q + 10'd1;
      if (step_over)
        consumed_q <= consumed_q + 10'd1;
      if (header_emit)
        expect_header_q <= (word0[15:0] & ~(16'd1 << bank)) == 16'd0;
      else if (data_emit)
        expect_header_q <= (remaining_q & ~(16'd1 << bank)) == 16'd0;
      if (header_end || truncated || (restore_mode && !beats_left && !have0 && expect_header_q))
        ended_q <= 1'b1;
    end
  end

  logic group_clk;

  gctx_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    remaining_q <= parse_mask & ~(16'd1 << bank);
    if (header_emit)
      group_q <= word0[31:20];
  end

  logic current_clk;
  logic following_clk;

  // Open both beat gates during reset as well, so the beats in view clear.
  gctx_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load || current_from_following || main_reset),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  gctx_clock_gate u_following_gate (
    .clk       (clk),
    .enable    (following_load || main_reset),
    .scan_en   (scan_en),
    .gated_clk (following_clk)
  );

  // choose the source by following_valid_q alone, since a beat in view always moves up before a
  // new one, and the choice then stays clear of the parse
  always_ff @(posedge current_clk) begin
    if (main_reset)
      current_q <= '0;
    else
      current_q <= following_valid_q ? following_q : stage_read_data;
  end

  always_ff @(posedge following_clk) begin
    if (main_reset)
      following_q <= '0;
    else
      following_q <= stage_read_data;
  end

  // hold each register for the shadow write path and the replay port

  always_ff @(posedge clk) begin
    if (main_reset || restore_start) begin
      register_valid_q <= 1'b0;
      credits_q <= 2'd3;
      record_event_q <= 1'b0;
    end else begin
      if (emit)
        register_valid_q <= 1'b1;
      else if (!map_turn)
        register_valid_q <= 1'b0;
      credits_q <= credits_q - 2'(emit) + 2'(replay_pop);
      record_event_q <= truncated;
    end
  end

  gctx_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    register_addr_q <= {expect_header_q ? word0[31:20] : group_q, bank};
    register_data_q <= expect_header_q ? word1 : word0;
  end

  assign register_valid = register_valid_q;
  assign register_addr = register_addr_q;
  assign register_data = register_data_q;
  assign record_ended = ended_q && !register_valid_q;
  assign finished = ended_q && fetched_q == run_length && !inflight_q;
  assign record_event = record_event_q;

endmodule
