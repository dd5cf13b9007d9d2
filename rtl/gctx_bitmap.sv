// Dirty bitmap and row summary

module gctx_bitmap (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        main_reset,

  input  logic        mark_valid,
  input  logic [11:0] mark_index,
  input  logic        clear_start,
  output logic        clear_busy,

  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,

  output logic [63:0] summary,
  output logic [7:0]  summary_groups,
  output logic        dirty
);

  // register the set, written in the bank's cycle
  logic       set_valid_q;
  logic [5:0] set_row_q;
  logic [5:0] set_column_q;
  logic       set_clk;

  always_ff @(posedge clk) begin
    if (main_reset)
      set_valid_q <= 1'b0;
    else
      set_valid_q <= mark_valid;
  end

  gctx_clock_gate u_set_gate (
    .clk       (clk),
    .enable    (mark_valid),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_row_q <= mark_index[11:6];
    set_column_q <= mark_index[5:0];
  end

  // clear all rows, one a cycle
  logic       clear_busy_q;
  logic [5:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      clear_busy_q <= 1'b0;
      clear_row_q <= 6'd0;
    end else if (clear_start) begin
      clear_busy_q <= 1'b1;
      clear_row_q <= 6'd0;
    end else if (clear_busy_q) begin
      clear_row_q <= clear_row_q + 6'd1;
      if (clear_row_q == 6'd63)
        clear_busy_q <= 1'b0;
    end
  end

  // drive the write port
  logic [63:0] column_mask;
  logic        write_enable;
  logic [5:0]  write_row;
  logic [63:0] write_mask;
  logic [63:0] write_data;

  assign column_mask = 64'd1 << set_column_q;
  assign write_enable = set_valid_q || clear_busy_q;
  assign write_row = clear_busy_q ? clear_row_q : set_row_q;
  assign write_mask = clear_busy_q ? {64{1'b1}} : column_mask;
  assign write_data = clear_busy_q ? 64'd0 : {64{1'b1}};

  gctx_sram_bitmap u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // track dirty rows, and groups of eight rows, in flops
  logic [63:0] summary_q;
  logic [7:0]  summary_groups_q;

  always_ff @(posedge clk) begin
    if (main_reset || clear_start) begin
      summary_q <= 64'd0;
      summary_groups_q <= 8'd0;
    end else if (set_valid_q) begin
      summary_q[set_row_q] <= 1'b1;
      summary_groups_q[set_row_q[5:3]] <= 1'b1;
    end
  end

  assign clear_busy = clear_busy_q;
  assign summary = summary_q;
  assign summary_groups = summary_groups_q;
  assign dirty = summary_q != 64'd0;

endmodule
