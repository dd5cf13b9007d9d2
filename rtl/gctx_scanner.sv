// Bitmap scanner and issue pacing

module gctx_scanner #(
  parameter int LANES = 16,
  parameter int WINDOW = 14
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        main_reset,

  input  logic        start,
  input  logic [63:0] summary,
  input  logic [7:0]  summary_groups,

  output logic        read_enable,
  output logic [5:0]  read_row,
  input  logic [63:0] read_data,
  output logic [5:0]  owner_row,
  input  logic [47:0] owners,

  input  logic        credit_return,

  output logic        issue_valid,
  output logic [7:0]  issue_entry,
  output logic [15:0] issue_mask,
  output logic        issue_part,
  output logic        issue_header,
  output logic [11:0] issue_owner,
  output logic        issue_last,

  output logic        finished,
  output logic [9:0]  total_beats,

  input  logic [15:0] live_count,
  output logic        model_beat,
  output logic [15:0] model_beat_tag
);

  localparam int PARTS = LANES < 16 ? 2 : 1;
  localparam int SLOTS = 4 * PARTS;
  localparam int SLOT_BITS = PARTS == 2 ? 3 : 2;
  localparam logic [15:0] LOW_BANKS = 16'((32'd1 << LANES) - 1);

  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_START,
    SCAN_RUN,
    SCAN_DONE
  } phase_t;

  phase_t               phase_q;
  logic                 reading_q;
  logic [5:0]           row_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [5:0]           next_row_q;
  logic                 next_valid_q;
  logic [4:0]           occupancy_q;
  logic [4:0]           added_q;
  logic                 added_last_q;
  logic                 closing_q;
  logic [7:0]           credits_q;
  logic [9:0]           beats_q;
  logic [9:0]           beats_next_q;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] sum;
    sum = 5'd0;
    for (int i = 0; i < 16; i++)
      sum = sum + {4'd0, bits[i]};
    return sum;
  endfunction

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        position = 3'(i);
    end
    return position;
  endfunction

  // find the next dirty row after the one queued, first in its own group of eight rows, then in
  // the first later group that the group summary marks
  logic [7:0][2:0] group_first;
  logic [2:0]      queued_group;
  logic [7:0]      queued_bits;
  logic [7:0]      later_rows;
  logic [7:0]      later_groups;
  logic [2:0]      after_group;
  logic [2:0]      first_group;
  logic [5:0]      after_row;
  logic            after_valid;
  logic [5:0]      first_row;

  always_comb begin
    for (int g = 0; g < 8; g++)
      group_first[g] = lowest(summary[8 * g +: 8]);
  end

  assign queued_group = next_row_q[5:3];
  assign queued_bits = summary[8 * queued_group +: 8];
  assign later_rows = queued_bits & ~8'((9'd2 << next_row_q[2:0]) - 9'd1);
  assign later_groups = summary_groups & ~8'((9'd2 << queued_group) - 9'd1);
  assign after_group = lowest(later_groups);
  assign after_row = later_rows != 8'd0 ? {queued_group, lowest(later_rows)} : {after_group, group_first[after_group]};
  assign after_valid = later_rows != 8'd0 || later_groups != 8'd0;
  assign first_group = lowest(summary_groups);
  assign first_row = {first_group, group_first[first_group]};

  // split the row into slots, a slot being a group or one half of it
  logic [SLOTS-1:0]      slot_dirty;
  logic [SLOTS-1:0]      slot_header;
  logic [SLOTS-1:0][4:0] slot_words;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [15:0] group_bits;
      logic [15:0] part_bits;
      group_bits = read_data[16 * (k / PARTS) +: 16];
      if (PARTS == 1)
        part_bits = group_bits;
      else if (k % PARTS == 0)
        part_bits = group_bits & LOW_BANKS;
      else
        part_bits = group_bits & ~LOW_BANKS;
      slot_dirty[k] = part_bits != 16'd0;
      slot_header[k] = (k % PARTS == 0) || (group_bits & LOW_BANKS) == 16'd0;
      slot_words[k] = count_ones(part_bits) + {4'd0, slot_header[k]};
    end
  end

  // pick the first dirty slot at or after the cursor
  logic [SLOTS-1:0]     eligible;
  logic                 candidate_found;
  logic [SLOT_BITS-1:0] candidate;
  logic                 more;

  always_comb begin
    candidate_found = 1'b0;
    candidate = '0;
    more = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      eligible[k] = slot_dirty[k] && SLOT_BITS'(k) >= slot_q;
      if (eligible[k]) begin
        if (candidate_found) begin
          more = 1'b1;
        end else begin
          candidate_found = 1'b1;
          candidate = SLOT_BITS'(k);
        end
      end
    end
  end

  // bring the assembler model up to date with the words issued in the cycle before
  // The model adds the words of an issue one cycle after it, so the dirty count of a row never
  // meets the pacing decision or a counter in the cycle of its read. The beat that the model
  // emits here belongs to the cycle before, and the credit check takes it off credits_q first.
  logic [5:0] total;
  logic       flushing;
  logic       emit_full;
  logic       emit_pad;
  logic       emit;
  logic [4:0] occupancy_now;

  assign total = {1'b0, occupancy_q} + {1'b0, added_q};
  assign flushing = closing_q || added_last_q;
  assign emit_full = total >= 6'd8;
  assign emit_pad = !emit_full && flushing && total != 6'd0;
  assign emit = emit_full || emit_pad;

  always_comb begin
    occupancy_now = total[4:0];
    if (emit_full)
      occupancy_now = total[4:0] - 5'd8;
    else if (emit_pad)
      occupancy_now = 5'd0;
  end

  // pace issue by the assembler occupancy and the staging credits
  // A slot is issued only where the largest slot of its half would fit in the 24 words, so the
  // decision needs no count of the slot's registers. A full save issues exactly as with the count,
  // because its slots are all of the largest size.
  logic             running;
  logic [SLOTS-1:0] slot_room;
  logic             room_ok;
  logic             credit_ok;
  logic             issue;
  logic             hold;
  logic             stay;
  logic             is_last;
  logic             move;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (PARTS == 1)
        slot_room[k] = occupancy_now <= 5'd7;
      else if (k % PARTS == 0)
        slot_room[k] = occupancy_now <= 5'(23 - LANES);
      else
        slot_room[k] = occupancy_now <= 5'(LANES + 7);
    end
  end

  assign running = phase_q == SCAN_RUN;
  assign room_ok = slot_room[candidate];
  assign credit_ok = emit ? credits_q >= 8'd4 : credits_q >= 8'd3;
  assign issue = running && reading_q && candidate_found && room_ok && credit_ok;
  assign hold = running && reading_q && candidate_found && !issue;
  assign stay = hold || (issue && more);
  assign is_last = issue && !more && !next_valid_q;
  assign move = running && !stay && next_valid_q;

  // read the row again in the cycle before each issue
  logic [SLOT_BITS-1:0] slot_next;

  always_comb begin
    read_enable = stay || move;
    read_row = stay ? row_q : next_row_q;
    slot_next = '0;
    if (hold)
      slot_next = candidate;
    else if (stay)
      slot_next = candidate + SLOT_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      reading_q <= 1'b0;
    end else begin
      reading_q <= read_enable;
    end
    if (read_enable) begin
      row_q <= read_row;
      slot_q <= slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      next_valid_q <= 1'b0;
    end else if (phase_q == SCAN_START) begin
      next_row_q <= first_row;
      next_valid_q <= summary_groups != 8'd0;
    end else if (move) begin
      next_row_q <= after_row;
      next_valid_q <= after_valid;
    end
  end

  // step the scan and the assembler model, with the next beat count held ready
  logic done_now;

  assign done_now = running && !reading_q && !next_valid_q && (!flushing || occupancy_now == 5'd0);

  always_ff @(posedge clk) begin
    if (main_reset) begin
      phase_q <= SCAN_IDLE;
      occupancy_q <= 5'd0;
      added_q <= 5'd0;
      added_last_q <= 1'b0;
      closing_q <= 1'b0;
      credits_q <= 8'(WINDOW);
      beats_q <= 10'd0;
      beats_next_q <= 10'd1;
    end else begin
      case (phase_q)
        SCAN_IDLE, SCAN_DONE: begin
          if (start) begin
            phase_q <= SCAN_START;
            occupancy_q <= 5'd0;
            added_q <= 5'd0;
            added_last_q <= 1'b0;
            closing_q <= 1'b0;
            credits_q <= 8'(WINDOW);
            beats_q <= 10'd0;
            beats_next_q <= 10'd1;
          end
        end
        SCAN_START: begin
          phase_q <= SCAN_RUN;
        end
        default: begin
          occupancy_q <= occupancy_now;
          added_q <= issue ? slot_words[candidate] : 5'd0;
          added_last_q <= is_last;
          closing_q <= flushing;
          credits_q <= credits_q - {7'd0, emit} + {7'd0, credit_return};
          if (emit) begin
            beats_q <= beats_next_q;
            beats_next_q <= beats_next_q + 10'd1;
          end
          if (done_now)
            phase_q <= SCAN_DONE;
        end
      endcase
    end
  end

  // register the issue
  logic [1:0]  candidate_group;
  logic        candidate_part;
  logic        issue_valid_q;
  logic [7:0]  issue_entry_q;
  logic [15:0] issue_mask_q;
  logic        issue_part_q;
  logic        issue_header_q;
  logic [11:0] issue_owner_q;
  logic        issue_last_q;

  assign candidate_group = 2'(candidate / SLOT_BITS'(PARTS));
  assign candidate_part = PARTS == 2 ? candidate[0] : 1'b0;

  logic        issue_clk;

  always_ff @(posedge clk) begin
    if (main_reset)
      issue_valid_q <= 1'b0;
    else
      issue_valid_q <= issue;
  end

  gctx_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_entry_q <= {row_q, candidate_group};
    issue_mask_q <= read_data[16 * candidate_group +: 16];
    issue_part_q <= candidate_part;
    issue_header_q <= slot_header[candidate];
    issue_owner_q <= owners[12 * candidate_group +: 12];
    issue_last_q <= is_last;
  end

  assign owner_row = row_q;
  assign issue_valid = issue_valid_q;
  assign issue_entry = issue_entry_q;
  assign issue_mask = issue_mask_q;
  assign issue_part = issue_part_q;
  assign issue_header = issue_header_q;
  assign issue_owner = issue_owner_q;
  assign issue_last = issue_last_q;
  assign finished = phase_q == SCAN_DONE;
  assign total_beats = beats_q;

  // tag each modelled beat with the issue of the group that completes it, one cycle back
  logic [15:0] tag_queue_q [3];
  logic [1:0]  tag_count_q;
  logic [1:0]  completed;
  logic [15:0] issue_time;

  assign completed = 2'(total[5:3] - {1'b0, occupancy_q[4:3]}) + 2'(added_last_q && total[2:0] != 3'd0);
  assign issue_time = live_count - 16'd1;

  always_ff @(posedge clk) begin
    logic [15:0] queue [4];
    logic [2:0]  count;
    count = {1'b0, tag_count_q};
    for (int i = 0; i < 3; i++)
      queue[i] = tag_queue_q[i];
    queue[3] = issue_time;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < completed) begin
        queue[count[1:0]] = issue_time;
        count = count + 3'd1;
      end
    end
    if (emit) begin
      for (int i = 0; i < 3; i++)
        queue[i] = queue[i + 1];
      count = count - 3'd1;
    end
    for (int i = 0; i < 3; i++)
      tag_queue_q[i] <= queue[i];
    tag_count_q <= main_reset ? 2'd0 : count[1:0];
  end

  assign model_beat = running && emit;
  assign model_beat_tag = tag_count_q == 2'd0 ? issue_time : tag_queue_q[0];

endmodule
