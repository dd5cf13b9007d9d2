// State bank slice

module gctx_bank_slice #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        main_reset,

  input  logic        write_valid,
  input  logic [11:0] write_index,
  input  logic [33:0] write_word,

  input  logic        read_valid,
  input  logic [7:0]  read_entry,
  input  logic        read_enable,

  output logic [31:0] read_word,
  output logic        parity_error
);

  // register the access beside the macro
  logic       write_hit;
  logic       access_next;
  logic       access_q;
  logic       write_q;
  logic [7:0] entry_q;
  logic [33:0] word_q;
  logic       access_clk;

  assign write_hit = write_valid && write_index[3:0] == 4'(BANK);
  assign access_next = write_hit || (read_valid && read_enable);

  always_ff @(posedge clk) begin
    if (main_reset) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= access_next;
      write_q <= write_hit;
    end
  end

  gctx_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_next),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    entry_q <= write_hit ? write_index[11:4] : read_entry;
    word_q <= write_word;
  end

  logic [33:0] macro_read_data;

  gctx_sram_bank u_sram (
    .clk        (clk),
    .enable     (access_q),
    .write      (write_q),
    .address    (entry_q),
    .write_data (word_q),
    .read_data  (macro_read_data)
  );

  // capture the read and check its parity
  logic        read_pending_q;
  logic        read_clk;
  logic [31:0] read_word_q;
  logic        parity_error_q;

  always_ff @(posedge clk) begin
    if (main_reset)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= access_q && !write_q;
  end

  gctx_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= macro_read_data[31:0];
    parity_error_q <= (^macro_read_data[15:0] != macro_read_data[32]) || (^macro_read_data[31:16] != macro_read_data[33]);
  end

  assign read_word = read_word_q;
  assign parity_error = parity_error_q;

endmodule
