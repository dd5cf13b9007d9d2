`timescale 1ns/1ps
// Drain turn-around assertion

module gctx_tb_turnaround (
  input logic        clk,
  input logic        rst_n,
  input logic [11:0] drain_req,
  input logic [11:0] drain_ack
);

  // acknowledges that rose while their request was high
  logic [11:0] acknowledge_last = '0;
  logic [10:0] counted;
  logic [10:0] next_raised;

  always @(posedge clk) begin
    acknowledge_last <= drain_ack;
  end

  assign counted = drain_ack[10:0] & ~acknowledge_last[10:0] & drain_req[10:0];
  assign next_raised = drain_req[11:1] | ~drain_req[10:0];

  // An acknowledge first sampled high at edge n, with its request high, raises the
  // next request at edge n+2, so that request is sampled high from edge n+3 on.
  for (genvar i = 0; i < 11; i++) begin : stage
    assert property (@(posedge clk) disable iff (!rst_n) $past(counted[i], 3) |-> next_raised[i])
      else $error("drain_req[%0d] not raised within 2 cycles of drain_ack[%0d]", i + 1, i);
  end

endmodule
