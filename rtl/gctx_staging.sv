// Staging buffer

module gctx_staging (
  input  logic         clk,
  input  logic         main_reset,

  input  logic         start,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         read_request,
  output logic         read_granted,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic [7:0]   stored
);

  // alternate entries between the macros
  logic [6:0] write_entry_q;
  logic [6:0] read_entry_q;
  logic [7:0] stored_q;
  logic       read_valid_q;
  logic       read_odd_q;

  // count both ways ahead of the grant, which comes late in the cycle
  logic [7:0] stored_up;
  logic [7:0] stored_down;

  assign stored_up = stored_q + 8'd1;
  assign stored_down = stored_q - 8'd1;

  // let a read yield to a write on its macro, which delays it one cycle at most
  // because the next write goes to the other macro
  assign read_granted = read_request && !(write_valid && write_entry_q[0] == read_entry_q[0]);

  always_ff @(posedge clk) begin
    if (main_reset || start) begin
      write_entry_q <= 7'd0;
      read_entry_q <= 7'd0;
      stored_q <= 8'd0;
      read_valid_q <= 1'b0;
    end else begin
      if (write_valid)
        write_entry_q <= write_entry_q + 7'd1;
      if (read_granted)
        read_entry_q <= read_entry_q + 7'd1;
      if (write_valid && !read_granted)
        stored_q <= stored_up;
      else if (read_granted && !write_valid)
        stored_q <= stored_down;
      read_valid_q <= read_granted;
    end
    if (main_reset)
      read_odd_q <= 1'b0;
    else if (read_granted)
      read_odd_q <= read_entry_q[0];
  end

  logic         even_write;
  logic         odd_write;
  logic         even_read;
  logic         odd_read;
  logic [255:0] even_data;
  logic [255:0] odd_data;

  assign even_write = write_valid && !write_entry_q[0];
  assign odd_write = write_valid && write_entry_q[0];
  assign even_read = read_granted && !read_entry_q[0];
  assign odd_read = read_granted && read_entry_q[0];

  gctx_sram_stage u_sram_even (
    .clk        (clk),
    .enable     (even_write || even_read),
    .write      (even_write),
    .address    (even_write ? write_entry_q[6:1] : read_entry_q[6:1]),
    .write_data (write_data),
    .read_data  (even_data)
  );

  gctx_sram_stage u_sram_odd (
    .clk        (clk),
    .enable     (odd_write || odd_read),
    .write      (odd_write),
    .address    (odd_write ? write_entry_q[6:1] : read_entry_q[6:1]),
    .write_data (write_data),
    .read_data  (odd_data)
  );

  assign read_valid = read_valid_q;
  assign read_data = read_odd_q ? odd_data : even_data;
  assign stored = stored_q;

endmodule
