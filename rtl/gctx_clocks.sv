// Clocks and resets

module gctx_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic scan_en,
  output logic clk_ctl,
  output logic ctl_phase,
  output logic main_reset,
  output logic main_port_reset,
  output logic ctl_reset,
  output logic ctl_port_reset,
  output logic full_reset
);

  logic main_sync_n;
  logic ctl_sync_n;
  logic main_stage2_q;
  logic main_stage3_q;
  logic ctl_stage2_q;
  logic ctl_stage3_q;
  logic divide_q;

  // synchronize both resets on clk
  gctx_reset_sync u_main_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (main_sync_n)
  );

  gctx_reset_sync u_ctl_sync (
    .clk         (clk),
    .reset_n_in  (ctl_rst_n),
    .reset_n_out (ctl_sync_n)
  );

  assign full_reset = !main_sync_n && !ctl_sync_n;

  // divide by two, passing every pulse while both resets are asserted
  always_ff @(posedge clk) begin
    if (full_reset)
      divide_q <= 1'b1;
    else
      divide_q <= !divide_q;
  end

  gctx_clock_gate u_ctl_gate (
    .clk       (clk),
    .enable    (divide_q),
    .scan_en   (scan_en),
    .gated_clk (clk_ctl)
  );

  assign ctl_phase = divide_q;

  // stage the main reset, so the ports lead and trail the logic by one cycle
  always_ff @(posedge clk) begin
    main_stage2_q <= !main_sync_n;
    main_stage3_q <= main_stage2_q;
  end

  assign main_reset = main_stage2_q;
  assign main_port_reset = !main_sync_n || main_stage2_q || main_stage3_q;

  // stage the control reset on clk_ctl, so its ports lead by one control cycle
  always_ff @(posedge clk_ctl) begin
    ctl_stage2_q <= !ctl_sync_n;
    ctl_stage3_q <= ctl_stage2_q;
  end

  assign ctl_reset = ctl_stage2_q;
  assign ctl_port_reset = !ctl_sync_n || ctl_stage2_q || ctl_stage3_q;

endmodule
