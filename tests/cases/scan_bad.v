// Scan netlist with faults
// Chain 3 holds 6 flops against 4 elsewhere, the third flop of chain 7 has its scan enable
// tied low, and one scan flop is on no chain. The chain report gives 4 flops for chain 3.
module gctx (clk,
    rst_n,
    ctl_rst_n,
    reg_in_valid,
    reg_in_addr,
    reg_in_data,
    replay_ready,
    mem_wr_ready,
    mem_rd_ready,
    mem_rsp_valid,
    mem_rsp_data,
    drain_ack,
    axi_awvalid,
    axi_awaddr,
    axi_wvalid,
    axi_wdata,
    axi_wstrb,
    axi_bready,
    axi_arvalid,
    axi_araddr,
    axi_rready,
    scan_en,
    scan_in,
    ctl_phase,
    reg_in_ready,
    replay_valid,
    replay_addr,
    replay_data,
    mem_wr_valid,
    mem_wr_addr,
    mem_wr_data,
    mem_rd_valid,
    mem_rd_addr,
    mem_rsp_ready,
    drain_req,
    axi_awready,
    axi_wready,
    axi_bvalid,
    axi_bresp,
    axi_arready,
    axi_rvalid,
    axi_rdata,
    axi_rresp,
    scan_out);
 input clk;
 input rst_n;
 input ctl_rst_n;
 input reg_in_valid;
 input [15:0] reg_in_addr;
 input [31:0] reg_in_data;
 input replay_ready;
 input mem_wr_ready;
 input mem_rd_ready;
 input mem_rsp_valid;
 input [255:0] mem_rsp_data;
 input [11:0] drain_ack;
 input axi_awvalid;
 input [11:0] axi_awaddr;
 input axi_wvalid;
 input [31:0] axi_wdata;
 input [3:0] axi_wstrb;
 input axi_bready;
 input axi_arvalid;
 input [11:0] axi_araddr;
 input axi_rready;
 input scan_en;
 input [15:0] scan_in;
 output ctl_phase;
 output reg_in_ready;
 output replay_valid;
 output [15:0] replay_addr;
 output [31:0] replay_data;
 output mem_wr_valid;
 output [39:0] mem_wr_addr;
 output [255:0] mem_wr_data;
 output mem_rd_valid;
 output [39:0] mem_rd_addr;
 output mem_rsp_ready;
 output [11:0] drain_req;
 output axi_awready;
 output axi_wready;
 output axi_bvalid;
 output [1:0] axi_bresp;
 output axi_arready;
 output axi_rvalid;
 output [31:0] axi_rdata;
 output [1:0] axi_rresp;
 output [15:0] scan_out;
 SDFHx1_ASAP7_75t_R \chain0_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain0_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain0_q1_scan ),
    .SE(scan_en),
    .SI(\chain0_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain0_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain0_q2_scan ),
    .SE(scan_en),
    .SI(\chain0_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain0_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(\chain0_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain1_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain1_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain1_q1_scan ),
    .SE(scan_en),
    .SI(\chain1_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain1_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain1_q2_scan ),
    .SE(scan_en),
    .SI(\chain1_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain1_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(\chain1_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain2_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain2_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain2_q1_scan ),
    .SE(scan_en),
    .SI(\chain2_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain2_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain2_q2_scan ),
    .SE(scan_en),
    .SI(\chain2_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain2_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(\chain2_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain3_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain3_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain3_q1_scan ),
    .SE(scan_en),
    .SI(\chain3_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain3_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain3_q2_scan ),
    .SE(scan_en),
    .SI(\chain3_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain3_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain3_q3_scan ),
    .SE(scan_en),
    .SI(\chain3_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain3_q[4]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain3_q4_scan ),
    .SE(scan_en),
    .SI(\chain3_q3_scan ));
 SDFHx1_ASAP7_75t_R \chain3_q[5]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(\chain3_q4_scan ));
 SDFHx1_ASAP7_75t_R \chain4_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain4_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \chain4_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain4_q1_scan ),
    .SE(scan_en),
    .SI(\chain4_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain4_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain4_q2_scan ),
    .SE(scan_en),
    .SI(\chain4_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain4_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(\chain4_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain5_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain5_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \chain5_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain5_q1_scan ),
    .SE(scan_en),
    .SI(\chain5_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain5_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain5_q2_scan ),
    .SE(scan_en),
    .SI(\chain5_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain5_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(\chain5_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain6_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain6_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \chain6_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain6_q1_scan ),
    .SE(scan_en),
    .SI(\chain6_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain6_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain6_q2_scan ),
    .SE(scan_en),
    .SI(\chain6_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain6_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(\chain6_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain7_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain7_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \chain7_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain7_q1_scan ),
    .SE(scan_en),
    .SI(\chain7_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain7_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain7_q2_scan ),
    .SE(1'b0),
    .SI(\chain7_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain7_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(\chain7_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain8_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain8_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \chain8_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain8_q1_scan ),
    .SE(scan_en),
    .SI(\chain8_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain8_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain8_q2_scan ),
    .SE(scan_en),
    .SI(\chain8_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain8_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(\chain8_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain9_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain9_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \chain9_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain9_q1_scan ),
    .SE(scan_en),
    .SI(\chain9_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain9_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain9_q2_scan ),
    .SE(scan_en),
    .SI(\chain9_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain9_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[9]),
    .SE(scan_en),
    .SI(\chain9_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain10_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain10_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \chain10_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain10_q1_scan ),
    .SE(scan_en),
    .SI(\chain10_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain10_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain10_q2_scan ),
    .SE(scan_en),
    .SI(\chain10_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain10_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[10]),
    .SE(scan_en),
    .SI(\chain10_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain11_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain11_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \chain11_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain11_q1_scan ),
    .SE(scan_en),
    .SI(\chain11_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain11_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain11_q2_scan ),
    .SE(scan_en),
    .SI(\chain11_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain11_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[11]),
    .SE(scan_en),
    .SI(\chain11_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain12_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain12_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R \chain12_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain12_q1_scan ),
    .SE(scan_en),
    .SI(\chain12_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain12_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain12_q2_scan ),
    .SE(scan_en),
    .SI(\chain12_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain12_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[12]),
    .SE(scan_en),
    .SI(\chain12_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain13_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain13_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \chain13_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain13_q1_scan ),
    .SE(scan_en),
    .SI(\chain13_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain13_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain13_q2_scan ),
    .SE(scan_en),
    .SI(\chain13_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain13_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[13]),
    .SE(scan_en),
    .SI(\chain13_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain14_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain14_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \chain14_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain14_q1_scan ),
    .SE(scan_en),
    .SI(\chain14_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain14_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain14_q2_scan ),
    .SE(scan_en),
    .SI(\chain14_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain14_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[14]),
    .SE(scan_en),
    .SI(\chain14_q2_scan ));
 SDFHx1_ASAP7_75t_R \chain15_q[0]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain15_q0_scan ),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \chain15_q[1]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain15_q1_scan ),
    .SE(scan_en),
    .SI(\chain15_q0_scan ));
 SDFHx1_ASAP7_75t_R \chain15_q[2]  (.CLK(clk),
    .D(1'b0),
    .QN(\chain15_q2_scan ),
    .SE(scan_en),
    .SI(\chain15_q1_scan ));
 SDFHx1_ASAP7_75t_R \chain15_q[3]  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[15]),
    .SE(scan_en),
    .SI(\chain15_q2_scan ));
 SDFHx1_ASAP7_75t_R \orphan_q  (.CLK(clk),
    .D(1'b0),
    .QN(\orphan_q_out ),
    .SE(scan_en),
    .SI(1'b0));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
