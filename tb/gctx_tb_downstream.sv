`timescale 1ns/1ps
// Downstream stages and replay sink

module gctx_tb_downstream (
  input  logic        clk,
  input  logic [11:0] drain_req,
  output logic [11:0] drain_ack,
  input  logic        replay_valid,
  output logic        replay_ready,
  input  logic [15:0] replay_addr,
  input  logic [31:0] replay_data
);
  import gctx_tb_pkg::*;

  // stage timing settings
  int rise_min = 0;
  int rise_max = 3;
  int fall_min = 0;
  int fall_max = 3;
  int replay_percent = 100;

  // A set override bit drives its acknowledge to the override value.
  bit [11:0] override_enable = '0;
  bit [11:0] override_value = '0;

  random_source random = new(3);

  int countdown [STAGES] = '{default: -1};

  initial begin
    drain_ack = '0;
    replay_ready = 0;
  end

  function void reseed(longint seed);
    random = new(seed);
  endfunction

  always @(negedge clk) begin
    // follow each request with the acknowledge after a delay
    for (int i = 0; i < STAGES; i++) begin
      if (override_enable[i]) begin
        drain_ack[i] = override_value[i];
        countdown[i] = -1;
      end else if (drain_ack[i] == drain_req[i]) begin
        countdown[i] = -1;
      end else if (countdown[i] < 0) begin
        countdown[i] = drain_req[i] ? random.range(rise_min, rise_max) : random.range(fall_min, fall_max);
      end else if (countdown[i] == 0) begin
        drain_ack[i] = drain_req[i];
        countdown[i] = -1;
      end else begin
        countdown[i]--;
      end
    end

    // replay sink
    replay_ready = random.chance(replay_percent);
  end

endmodule
