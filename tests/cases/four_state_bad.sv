// Reset faults for the four-state check
//
// axi_bvalid comes from a flop without a reset, so it never becomes known. drain_req[3] is reset
// through five synchronizer stages, so it becomes known at edge 6, one edge too late.

module gctx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,
  input  logic         reg_in_valid,
  output logic         reg_in_ready,
  input  logic [15:0]  reg_in_addr,
  input  logic [31:0]  reg_in_data,
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [15:0]  replay_addr,
  output logic [31:0]  replay_data,
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [39:0]  mem_wr_addr,
  output logic [255:0] mem_wr_data,
  output logic         mem_rd_valid,
  input  logic         mem_rd_ready,
  output logic [39:0]  mem_rd_addr,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [255:0] mem_rsp_data,
  output logic [11:0]  drain_req,
  input  logic [11:0]  drain_ack,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [4:0] sync_q;
  logic       phase_q;
  logic       bvalid_q;
  logic       late_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[3:0], rst_n};
    phase_q <= !sync_q[1] ? 1'b1 : !phase_q;
    bvalid_q <= bvalid_q ^ axi_bready;
    late_q <= sync_q[4] ? !late_q : 1'b0;
  end

  assign ctl_phase = phase_q;
  assign reg_in_ready = sync_q[1];
  assign replay_valid = 1'b0;
  assign replay_addr = '0;
  assign replay_data = '0;
  assign mem_wr_valid = 1'b0;
  assign mem_wr_addr = '0;
  assign mem_wr_data = '0;
  assign mem_rd_valid = 1'b0;
  assign mem_rd_addr = '0;
  assign mem_rsp_ready = sync_q[1];
  assign drain_req = {8'd0, late_q, 3'd0};
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = 2'b00;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = '0;
  assign axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
