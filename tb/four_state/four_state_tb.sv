// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD = 0.943;
  localparam int RESET_EDGES = 4;
  localparam int RUN_EDGES = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;

  wire         ctl_phase;
  wire         reg_in_ready;
  wire         replay_valid;
  wire         mem_wr_valid;
  wire         mem_rd_valid;
  wire         mem_rsp_ready;
  wire  [11:0] drain_req;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire  [15:0] scan_out;

  string trace_file;
  int trace;
  int edges = 0;
  logic seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid;
  logic accesses_done = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // inputs idle and known from the start, every ready high
  gctx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .ctl_phase     (ctl_phase),
    .reg_in_valid  (1'b0),
    .reg_in_ready  (reg_in_ready),
    .reg_in_addr   (16'd0),
    .reg_in_data   (32'd0),
    .replay_valid  (replay_valid),
    .replay_ready  (1'b1),
    .replay_addr   (),
    .replay_data   (),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (1'b1),
    .mem_wr_addr   (),
    .mem_wr_data   (),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (1'b1),
    .mem_rd_addr   (),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (256'd0),
    .drain_req     (drain_req),
    .drain_ack     (12'd0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // count rising edges and trace the control outputs after each
  always @(posedge clk)
    edges <= edges + 1;

  always @(negedge clk) begin
    if (trace != 0)
      $fwrite(trace, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b\n", edges, ctl_phase, reg_in_ready,
              replay_valid, mem_wr_valid, mem_rd_valid, mem_rsp_ready, drain_req, axi_awready, axi_wready,
              axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, scan_out, rst_n);
  end

  // wait for a clk_ctl rising edge, noting the handshakes it takes
  task automatic ctl_edge();
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while (ctl_phase !== 1'b1 && guard < 8);
    if (ctl_phase !== 1'b1) begin
      $display("four-state tb: ctl_phase is %b, no clk_ctl edge found", ctl_phase);
      $fatal(1);
    end
    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_bvalid = axi_bvalid;
    seen_arready = axi_arready;
    seen_rvalid = axi_rvalid;
    @(posedge clk);
    #(PERIOD / 8);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int guard = 0;
    ctl_edge();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    while ((axi_awvalid || axi_wvalid || !seen_bvalid) && guard < 32) begin
      ctl_edge();
      if (seen_awready === 1'b1)
        axi_awvalid = 1'b0;
      if (seen_wready === 1'b1)
        axi_wvalid = 1'b0;
      guard++;
    end
    $display("four-state tb: write 0x%03h, response %b after %0d control cycles", address, axi_bresp, guard);
  endtask

  task automatic axi_read(input logic [11:0] address);
    int guard = 0;
    ctl_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    seen_rvalid = 1'b0;
    while ((axi_arvalid || seen_rvalid !== 1'b1) && guard < 32) begin
      ctl_edge();
      if (seen_arready === 1'b1)
        axi_arvalid = 1'b0;
      guard++;
    end
    $display("four-state tb: read 0x%03h, data %h, response %b", address, axi_rdata, axi_rresp);
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("four-state tb: +trace is required");
      $fatal(1);
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("four-state tb: cannot write %s", trace_file);
      $fatal(1);
    end
    $fwrite(trace, "%s %s\n",
            "edge ctl_phase reg_in_ready replay_valid mem_wr_valid mem_rd_valid mem_rsp_ready drain_req[11:0]",
            "axi_awready axi_wready axi_bvalid axi_bresp[1:0] axi_arready axi_rvalid axi_rresp[1:0] scan_out[15:0] rst_n");

    // hold both resets for the shortest time allowed, then release them together
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("four-state tb: resets released after edge %0d", edges);

    // access the control registers once the initialization is over
    repeat (100) @(posedge clk);
    axi_write(12'h00c, 32'h1234_5660);
    axi_read(12'h004);
    axi_read(12'h00c);
    accesses_done = 1'b1;
    $display("four-state tb: accesses done after edge %0d", edges);
  end

  // end the run at a fixed edge, whether or not the accesses finished
  initial begin
    wait (edges == RUN_EDGES);
    @(negedge clk);
    #(PERIOD / 4);
    $fclose(trace);
    trace = 0;
    if (!accesses_done)
      $display("four-state tb: accesses unfinished");
    $display("four-state tb: done after %0d edges", edges);
    $finish;
  end

endmodule
