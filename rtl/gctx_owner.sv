// Owner table

module gctx_owner (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        main_reset,

  input  logic        mark_valid,
  input  logic [7:0]  mark_entry,
  input  logic [11:0] mark_owner,

  input  logic [5:0]  read_row,
  output logic [47:0] read_owners
);

  // register the write, in step with the bitmap set
  logic        write_valid_q;
  logic [7:0]  write_entry_q;
  logic [11:0] write_owner_q;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (main_reset)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= mark_valid;
  end

  gctx_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (mark_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry_q <= mark_entry;
    write_owner_q <= mark_owner;
  end

  // gate each group's entry
  logic [255:0][11:0] table_value;

  for (genvar entry = 0; entry < 256; entry++) begin : gen_entry
    logic        entry_clk;
    logic [11:0] value_q;

    gctx_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid_q && write_entry_q == 8'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= write_owner_q;
    end

    assign table_value[entry] = value_q;
  end

  // read the four groups of one bitmap row
  assign read_owners = {table_value[{read_row, 2'd3}], table_value[{read_row, 2'd2}], table_value[{read_row, 2'd1}], table_value[{read_row, 2'd0}]};

endmodule
