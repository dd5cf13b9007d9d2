// Compaction network

module gctx_compactor #(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    main_reset,

  input  logic                    issue_valid,
  input  logic [15:0]             issue_mask,
  input  logic                    issue_part,
  input  logic                    issue_header,
  input  logic [11:0]             issue_owner,
  input  logic                    issue_last,

  input  logic [15:0][31:0]       bank_words,
  input  logic [15:0]             bank_parity_errors,

  output logic                    packed_valid,
  output logic [LANES:0][31:0]    packed_words,
  output logic [4:0]              packed_count,
  output logic                    packed_last,
  output logic                    parity_event
);

  localparam int STAGES = $clog2(LANES);
  localparam int PARTS = LANES < 16 ? 2 : 1;

  typedef struct packed {
    logic                    last;
    logic                    part;
    logic                    header;
    logic [11:0]             owner;
    logic [15:0]             mask;
    logic [4:0]              count;
    logic [STAGES-1:0][LANES-1:0] shift;
  } control_t;

  // precompute the selects from the mask in stage 2
  logic [LANES-1:0]        lane_mask;
  logic [4:0]              lane_count;
  logic [STAGES-1:0][LANES-1:0] shift_select;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (PARTS == 2 && issue_part)
        lane_mask[j] = (LANES + j < 16) ? issue_mask[(LANES + j) % 16] : 1'b0;
      else
        lane_mask[j] = issue_mask[j];
    end
  end

  always_comb begin
    logic [4:0] gaps [LANES];
    int         position [LANES];
    logic [4:0] zeros;
    zeros = 5'd0;
    lane_count = 5'd0;
    for (int j = 0; j < LANES; j++) begin
      gaps[j] = zeros;
      position[j] = j;
      if (lane_mask[j])
        lane_count = lane_count + 5'd1;
      else
        zeros = zeros + 5'd1;
    end
    shift_select = '0;
    for (int b = 0; b < STAGES; b++) begin
      for (int j = 0; j < LANES; j++) begin
        if (lane_mask[j] && gaps[j][b]) begin
          position[j] = position[j] - (1 << b);
          shift_select[b][position[j] % LANES] = 1'b1;
        end
      end
    end
  end

  control_t stage2;
  control_t control_2_q;
  control_t control_3_q;
  control_t control_4_q;

  always_comb begin
    stage2.last = issue_last;
    stage2.part = issue_part;
    stage2.header = issue_header;
    stage2.owner = issue_owner;
    stage2.mask = issue_mask;
    stage2.count = lane_count + {4'd0, issue_header};
    stage2.shift = shift_select;
  end

  // carry the controls to stage 5 beside the bank reads
  logic [2:0] control_valid_q;
  logic [2:0] control_load;
  logic [2:0] control_clk;

  always_ff @(posedge clk) begin
    if (main_reset)
      control_valid_q <= 3'd0;
    else
      control_valid_q <= {control_valid_q[1:0], issue_valid};
  end

  assign control_load = {control_valid_q[1:0], issue_valid};

  for (genvar s = 0; s < 3; s++) begin : gen_control
    gctx_clock_gate u_gate (
      .clk       (clk),
      .enable    (control_load[s]),
      .scan_en   (scan_en),
      .gated_clk (control_clk[s])
    );
  end

  always_ff @(posedge control_clk[0]) begin
    control_2_q <= stage2;
  end

  always_ff @(posedge control_clk[1]) begin
    control_3_q <= control_2_q;
  end

  always_ff @(posedge control_clk[2]) begin
    control_4_q <= control_3_q;
  end

  // choose the half, compact and put the header in front, in stage 5
  control_t                active;
  logic                    active_valid;
  logic [LANES-1:0][31:0]  lane_words;
  logic [LANES-1:0][31:0]  network [STAGES + 1];
  logic [LANES:0][31:0]    merged;
  logic [31:0]             header_word;
  logic                    parity_bad;

  assign active = control_4_q;
  assign active_valid = control_valid_q[2];
  assign parity_bad = (bank_parity_errors & active.mask) != 16'd0;
  assign header_word = {active.owner, 3'd0, parity_bad, active.mask};

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (PARTS == 2 && active.part && LANES + j < 16)
        lane_words[j] = bank_words[(LANES + j) % 16];
      else
        lane_words[j] = bank_words[j];
    end
  end

  always_comb begin
    network[0] = lane_words;
    for (int b = 0; b < STAGES; b++) begin
      for (int p = 0; p < LANES; p++) begin
        if (active.shift[b][p] && p + (1 << b) < LANES)
          network[b + 1][p] = network[b][(p + (1 << b)) % LANES];
        else
          network[b + 1][p] = network[b][p];
      end
    end
  end

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      if (active.header)
        merged[k] = (k == 0) ? header_word : network[STAGES][(k + LANES - 1) % LANES];
      else
        merged[k] = (k < LANES) ? network[STAGES][k % LANES] : 32'd0;
      if (5'(k) >= active.count)
        merged[k] = 32'd0;
    end
  end

  // register the packed words
  logic                 packed_valid_q;
  logic [LANES:0][31:0] packed_words_q;
  logic [4:0]           packed_count_q;
  logic                 packed_last_q;
  logic                 parity_event_q;
  logic                 packed_clk;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      packed_valid_q <= 1'b0;
      parity_event_q <= 1'b0;
    end else begin
      packed_valid_q <= active_valid;
      parity_event_q <= active_valid && active.header && parity_bad;
    end
  end

  gctx_clock_gate u_packed_gate (
    .clk       (clk),
    .enable    (active_valid),
    .scan_en   (scan_en),
    .gated_clk (packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    packed_words_q <= merged;
    packed_count_q <= active.count;
    packed_last_q <= active.last;
  end

  assign packed_valid = packed_valid_q;
  assign packed_words = packed_words_q;
  assign packed_count = packed_count_q;
  assign packed_last = packed_last_q;
  assign parity_event = parity_event_q;

endmodule
