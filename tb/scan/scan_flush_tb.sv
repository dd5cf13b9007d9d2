// Scan shift testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  always #(PERIOD / 2) clk = !clk;

  // functional inputs held quiet, scan enabled throughout
  gctx dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ctl_rst_n     (1'b1),
    .ctl_phase     (),
    .reg_in_valid  (1'b0),
    .reg_in_ready  (),
    .reg_in_addr   (16'd0),
    .reg_in_data   (32'd0),
    .replay_valid  (),
    .replay_ready  (1'b0),
    .replay_addr   (),
    .replay_data   (),
    .mem_wr_valid  (),
    .mem_wr_ready  (1'b0),
    .mem_wr_addr   (),
    .mem_wr_data   (),
    .mem_rd_valid  (),
    .mem_rd_ready  (1'b0),
    .mem_rd_addr   (),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (),
    .mem_rsp_data  (256'd0),
    .drain_req     (),
    .drain_ack     (12'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (12'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (12'd0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Sample scan_out at the falling edge, before the next bit is driven, so that
  // line k of the trace holds the chain outputs after k rising edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan flush tb: +pattern, +trace and +cycles are required");
      $fatal(1);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan flush tb: %0d cycles is out of range", cycles);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan flush tb: cannot write %s", trace_file);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 256 == 0)
        $display("scan flush tb: cycle %0d of %0d", cycle, cycles);
    end

    $fclose(trace);
    $display("scan flush tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
