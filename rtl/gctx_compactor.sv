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

  localparam int PARTS = LANES < 16 ? 2 : 1;
  localparam int ITEMS = LANES + 1;
  localparam int STAGES = PARTS == 1 ? $clog2(LANES) : $clog2(ITEMS);

  typedef struct packed {
    logic                         last;
    logic                         part;
    logic                         header;
    logic [11:0]                  owner;
    logic [15:0]                  mask;
    logic [4:0]                   count;
    logic [ITEMS-1:0]             live;
    logic [ITEMS-1:0][STAGES-1:0] gaps;
  } placing_t;

  typedef struct packed {
    logic                         last;
    logic                         part;
    logic                         header;
    logic [11:0]                  owner;
    logic [15:0]                  mask;
    logic [4:0]                   count;
    logic [STAGES-1:0][ITEMS-1:0] shift;
  } control_t;

  // count the dead items below each item in stage 2
  // Item 0 is the header and items 1 to LANES are the lanes. Each live item moves down by the
  // number of dead items below it, one bit of that distance in each stage of the network.
  logic [LANES-1:0] lane_mask;
  placing_t         stage2;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (PARTS == 2 && issue_part)
        lane_mask[j] = (LANES + j < 16) ? issue_mask[(LANES + j) % 16] : 1'b0;
      else
        lane_mask[j] = issue_mask[j];
    end
  end

  function automatic logic [4:0] count_ones(input logic [ITEMS-1:0] bits);
    logic [4:0] sum;
    sum = 5'd0;
    for (int i = 0; i < ITEMS; i++)
      sum = sum + {4'd0, bits[i]};
    return sum;
  endfunction

  // count each item's dead items on its own, so that no count waits for the one below
  always_comb begin
    stage2.live = {lane_mask, issue_header};
    for (int i = 0; i < ITEMS; i++)
      stage2.gaps[i] = STAGES'(count_ones(~stage2.live & ((ITEMS'(1) << i) - ITEMS'(1))));
    stage2.last = issue_last;
    stage2.part = issue_part;
    stage2.header = issue_header;
    stage2.owner = issue_owner;
    stage2.mask = issue_mask;
    stage2.count = count_ones(stage2.live);
  end

  // turn the distances into the selects of each stage of the network in stage 3
  placing_t control_2_q;
  control_t stage3;

  always_comb begin
    int position [ITEMS];
    stage3.last = control_2_q.last;
    stage3.part = control_2_q.part;
    stage3.header = control_2_q.header;
    stage3.owner = control_2_q.owner;
    stage3.mask = control_2_q.mask;
    stage3.count = control_2_q.count;
    stage3.shift = '0;
    for (int i = 0; i < ITEMS; i++)
      position[i] = i;
    for (int b = 0; b < STAGES; b++) begin
      for (int i = 0; i < ITEMS; i++) begin
        if (control_2_q.live[i] && control_2_q.gaps[i][b]) begin
          position[i] = position[i] - (1 << b);
          stage3.shift[b][position[i] % ITEMS] = 1'b1;
        end
      end
    end
  end

  // carry the controls to stage 5 beside the bank reads
  control_t   control_3_q;
  control_t   control_4_q;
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
    control_3_q <= stage3;
  end

  always_ff @(posedge control_clk[2]) begin
    control_4_q <= control_3_q;
  end

  // choose the half, compact and put the header in front, in stage 5
  // Every stage clears the place that an item leaves, so places past the count come out zero and
  // the words pass one gate a stage after the wire from the slices. The header enters at the
  // end, where nothing else can land on place 0 while it is live.
  control_t                  active;
  logic                      active_valid;
  logic [LANES-1:0]          active_lanes;
  logic [LANES-1:0][31:0]    lane_words;
  logic [ITEMS-1:0][31:0]    network [STAGES + 1];
  logic [ITEMS-1:0]          live [STAGES + 1];
  logic [LANES:0][31:0]      merged;
  logic [31:0]               header_word;
  logic                      parity_bad;

  assign active = control_4_q;
  assign active_valid = control_valid_q[2];
  assign parity_bad = (bank_parity_errors & active.mask) != 16'd0;
  assign header_word = {active.owner, 3'd0, parity_bad, active.mask};

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (PARTS == 2 && active.part) begin
        lane_words[j] = (LANES + j < 16) ? bank_words[(LANES + j) % 16] : 32'd0;
        active_lanes[j] = (LANES + j < 16) ? active.mask[(LANES + j) % 16] : 1'b0;
      end else begin
        lane_words[j] = bank_words[j];
        active_lanes[j] = active.mask[j];
      end
    end
  end

  always_comb begin
    network[0] = {lane_words, 32'd0};
    live[0] = {active_lanes, active.header};
    for (int b = 0; b < STAGES; b++) begin
      for (int p = 0; p < ITEMS; p++) begin
        logic arrive;
        logic leave;
        logic keep;
        arrive = active.shift[b][p] && p + (1 << b) < ITEMS;
        leave = p >= (1 << b) && active.shift[b][(p + ITEMS - (1 << b)) % ITEMS];
        keep = live[b][p] && !leave;
        network[b + 1][p] = ({32{arrive}} & network[b][(p + (1 << b)) % ITEMS]) | ({32{keep}} & network[b][p]);
        live[b + 1][p] = arrive || keep;
      end
    end
  end

  always_comb begin
    merged = network[STAGES];
    if (active.header)
      merged[0] = header_word;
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
