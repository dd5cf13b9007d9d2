`timescale 1ns/1ps
// Memory client model

module gctx_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         mem_wr_valid,
  output logic         mem_wr_ready,
  input  logic [39:0]  mem_wr_addr,
  input  logic [255:0] mem_wr_data,
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [39:0]  mem_rd_addr,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [255:0] mem_rsp_data
);
  import gctx_tb_pkg::*;

  // backpressure and latency settings
  int write_percent = 100;
  bit write_hold = 0;
  bit return_hold = 0;
  int read_percent = 100;
  int return_percent = 100;
  int latency_min = 4;
  int latency_max = 4;

  random_source random = new(2);

  beat_t image [bit [39:0]];
  bit [39:0] request_address [$];
  longint request_due [$];
  int stale = 0;
  bit return_taken = 0;
  int requests_taken = 0;

  initial begin
    mem_wr_ready = 0;
    mem_rd_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_data = '0;
  end

  function void reseed(longint seed);
    random = new(seed);
  endfunction

  // Memory that no save wrote returns a pattern of nonzero words.
  function beat_t beat(bit [39:0] address);
    beat_t value;
    bit [31:0] word;
    if (image.exists(address))
      return image[address];
    for (int j = 0; j < WORDS_PER_BEAT; j++) begin
      word = address[31:0] * 32'h9E3779B1 + 32'(j) * 32'h85EBCA6B;
      value[32*j +: 32] = word | 32'h1;
    end
    return value;
  endfunction

  function int owed();
    return request_address.size();
  endfunction

  always @(negedge clk) begin
    // forget the requests when the whole chip is reset
    if (!rst_n && !ctl_rst_n) begin
      request_address.delete();
      request_due.delete();
      mem_rsp_valid = 0;
      return_taken = 0;
      stale = 0;
    end

    // Requests still outstanding while rst_n is low are owed from before the reset.
    if (!rst_n)
      stale = request_address.size();

    // write channel
    mem_wr_ready = !write_hold && random.chance(write_percent);
    if (mem_wr_valid && mem_wr_ready) begin
      image[mem_wr_addr] = mem_wr_data;
    end

    // read request channel
    mem_rd_ready = random.chance(read_percent);
    if (mem_rd_valid && mem_rd_ready) begin
      request_address.push_back(mem_rd_addr);
      request_due.push_back(cycle + longint'(random.range(latency_min, latency_max)));
      requests_taken++;
    end

    // return channel, in request order
    if (return_taken) begin
      mem_rsp_valid = 0;
      void'(request_address.pop_front());
      void'(request_due.pop_front());
      if (stale > 0 && rst_n)
        stale--;
      return_taken = 0;
    end
    if (!mem_rsp_valid && !return_hold && request_address.size() > 0 && request_due[0] <= cycle
        && random.chance(return_percent)) begin
      mem_rsp_valid = 1;
      mem_rsp_data = beat(request_address[0]);
    end
    return_taken = mem_rsp_valid && mem_rsp_ready;
  end

endmodule
