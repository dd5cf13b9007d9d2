// Beat assembler

module gctx_assembler #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 main_reset,

  input  logic                 packed_valid,
  input  logic [LANES:0][31:0] packed_words,
  input  logic [4:0]           packed_count,
  input  logic                 packed_last,

  output logic                 beat_valid,
  output logic [255:0]         beat_data
);

  localparam int HELD = 24;

  logic [HELD-1:0][31:0] held_q;
  logic [4:0]            held_count_q;
  logic                  flushing_q;

  // join the incoming words behind the held ones
  logic [5:0]            total;
  logic [HELD-1:0][31:0] incoming;
  logic [HELD-1:0][31:0] shifted;
  logic [HELD-1:0][31:0] joined;
  logic                  flush;
  logic                  emit_full;
  logic                  emit_pad;
  logic                  emit;

  assign total = {1'b0, held_count_q} + (packed_valid ? {1'b0, packed_count} : 6'd0);

  always_comb begin
    incoming = '0;
    for (int k = 0; k <= LANES; k++)
      incoming[k] = packed_valid ? packed_words[k] : 32'd0;
  end

  assign shifted = incoming << (32 * held_count_q);

  always_comb begin
    for (int k = 0; k < HELD; k++)
      joined[k] = (5'(k) < held_count_q) ? held_q[k] : shifted[k];
  end

  // emit a full beat, or the padded last one
  assign flush = flushing_q || (packed_valid && packed_last);
  assign emit_full = total >= 6'd8;
  assign emit_pad = !emit_full && flush && total != 6'd0;
  assign emit = emit_full || emit_pad;

  logic [HELD-1:0][31:0] held_next;
  logic [5:0]            held_count_next;

  always_comb begin
    held_next = joined;
    held_count_next = total;
    if (emit_full) begin
      held_next = joined >> 256;
      held_count_next = total - 6'd8;
    end else if (emit_pad) begin
      held_count_next = 6'd0;
    end
  end

  logic change;
  logic held_clk;

  assign change = packed_valid || emit;

  gctx_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (change),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // leave the held words without reset, since no word past the count is read
  always_ff @(posedge held_clk) begin
    held_q <= held_next;
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      held_count_q <= 5'd0;
      flushing_q <= 1'b0;
    end else begin
      held_count_q <= held_count_next[4:0];
      flushing_q <= flush && held_count_next != 6'd0;
    end
  end

  // register the beat for the staging write
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_clk;

  always_ff @(posedge clk) begin
    if (main_reset)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= emit;
  end

  gctx_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= joined[7:0];
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = beat_data_q;

endmodule
