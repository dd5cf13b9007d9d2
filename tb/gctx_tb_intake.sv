`timescale 1ns/1ps
// Command processor driver

module gctx_tb_intake (
  input  logic        clk,
  output logic        reg_in_valid,
  input  logic        reg_in_ready,
  output logic [15:0] reg_in_addr,
  output logic [31:0] reg_in_data
);
  import gctx_tb_pkg::*;

  int gap_percent = 0;

  random_source random = new(4);

  register_write_t pending [$];
  bit taken = 0;

  initial begin
    reg_in_valid = 0;
    reg_in_addr = '0;
    reg_in_data = '0;
  end

  function void reseed(longint seed);
    random = new(seed);
  endfunction

  function void push(bit [15:0] address, bit [31:0] data);
    pending.push_back({address, data});
  endfunction

  function bit idle();
    return pending.size() == 0 && !reg_in_valid;
  endfunction

  // A write stays offered, unchanged, until it is taken.
  always @(negedge clk) begin
    if (taken) begin
      reg_in_valid = 0;
      void'(pending.pop_front());
      taken = 0;
    end
    if (!reg_in_valid && pending.size() > 0 && !random.chance(gap_percent)) begin
      reg_in_valid = 1;
      reg_in_addr = pending[0].address;
      reg_in_data = pending[0].data;
    end
    taken = reg_in_valid && reg_in_ready;
  end

endmodule
