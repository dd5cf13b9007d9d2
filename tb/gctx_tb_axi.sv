`timescale 1ns/1ps
// AXI4-Lite master

module gctx_tb_axi (
  input  logic        clk,
  input  logic        ctl_phase,
  input  logic        ctl_rst_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);
  import gctx_tb_pkg::*;

  // backpressure and delay settings
  int ready_percent = 100;
  int delay_max = 0;
  int timeout_cycles = 4000;

  random_source random = new(1);

  // transfer counts, for the monitors
  int writes_outstanding = 0;
  int reads_outstanding = 0;
  longint write_address_cycle = 0;
  longint write_taken_cycle = 0;
  longint read_taken_cycle = 0;
  longint write_response_cycle = 0;
  longint read_response_cycle = 0;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  function void reseed(longint seed);
    random = new(seed);
  endfunction

  // drop every channel while the port is in reset
  always @(negedge clk)
    if (!ctl_rst_n) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_bready = 0;
      axi_arvalid = 0;
      axi_rready = 0;
      writes_outstanding = 0;
      reads_outstanding = 0;
    end

  // Inputs change only at a negedge in the first half of a clk_ctl period and are
  // judged at the negedge before the next clk_ctl edge, so they stay stable across it.
  task automatic drive_point();
    do @(negedge clk); while (ctl_phase !== 1'b0 && ctl_rst_n);
  endtask

  task automatic decision_point();
    do @(negedge clk); while (ctl_phase !== 1'b1 && ctl_rst_n);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output bit [1:0] response, output bit lost);
    bit address_done;
    bit data_done;
    bit response_done;
    bit response_seen;
    int address_delay;
    int data_delay;
    int waited;
    lost = 0;
    response = 2'b11;
    address_delay = random.below(delay_max + 1);
    data_delay = random.below(delay_max + 1);
    drive_point();
    write_address_cycle = cycle;
    writes_outstanding++;
    while (!response_done) begin
      if (!ctl_rst_n) begin
        lost = 1;
        break;
      end

      // drive the channels for this clk_ctl period
      axi_awvalid = !address_done && address_delay == 0;
      axi_awaddr = address;
      axi_wvalid = !data_done && data_delay == 0;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_bready = random.chance(ready_percent);

      // judge the transfers at the clk_ctl edge
      decision_point();
      if (!ctl_rst_n) begin
        lost = 1;
        break;
      end
      if (address_done && axi_awready)
        fail($sformatf("axi_awready high while the write to 0x%03h is served", address));
      if (data_done && axi_wready)
        fail($sformatf("axi_wready high while the write to 0x%03h is served", address));
      if (axi_bvalid && !response_seen) begin
        write_response_cycle = cycle;
        response_seen = 1;
      end
      if (axi_awvalid && axi_awready)
        address_done = 1;
      if (axi_wvalid && axi_wready)
        data_done = 1;
      if (address_done && data_done && (axi_awvalid || axi_wvalid))
        write_taken_cycle = cycle;
      if (axi_bvalid && axi_bready) begin
        if (!address_done || !data_done)
          fail($sformatf("AXI write response to 0x%03h before its address and data were taken", address));
        response_done = 1;
        response = axi_bresp;
      end
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("AXI write to 0x%03h not answered", address));
        lost = 1;
        break;
      end
      drive_point();
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    if (writes_outstanding > 0)
      writes_outstanding--;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                      output bit lost);
    bit address_done;
    bit data_done;
    bit response_seen;
    int address_delay;
    int waited;
    lost = 0;
    data = '0;
    response = 2'b11;
    address_delay = random.below(delay_max + 1);
    drive_point();
    reads_outstanding++;
    while (!data_done) begin
      if (!ctl_rst_n) begin
        lost = 1;
        break;
      end

      // drive the channels for this clk_ctl period
      axi_arvalid = !address_done && address_delay == 0;
      axi_araddr = address;
      axi_rready = random.chance(ready_percent);

      // judge the transfers at the clk_ctl edge
      decision_point();
      if (!ctl_rst_n) begin
        lost = 1;
        break;
      end
      if (address_done && axi_arready)
        fail($sformatf("axi_arready high while the read of 0x%03h is served", address));
      if (axi_rvalid && !response_seen) begin
        read_response_cycle = cycle;
        response_seen = 1;
      end
      if (axi_arvalid && axi_arready) begin
        address_done = 1;
        read_taken_cycle = cycle;
      end
      if (axi_rvalid && axi_rready) begin
        if (!address_done)
          fail($sformatf("AXI read data for 0x%03h before its address was taken", address));
        data_done = 1;
        data = axi_rdata;
        response = axi_rresp;
      end
      if (address_delay > 0)
        address_delay--;
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("AXI read of 0x%03h not answered", address));
        lost = 1;
        break;
      end
      drive_point();
    end
    axi_arvalid = 0;
    axi_rready = 0;
    if (reads_outstanding > 0)
      reads_outstanding--;
  endtask

endmodule
