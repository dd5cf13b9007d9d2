// Reset synchronizer

module gctx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= reset_n_in;
    second_q <= first_q;
  end

  assign reset_n_out = second_q;

endmodule
