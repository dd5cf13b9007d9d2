// Replay port

module gctx_replay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        main_reset,

  input  logic        register_valid,
  input  logic        map_turn,
  input  logic [15:0] register_addr,
  input  logic [31:0] register_data,

  output logic        replay_valid,
  input  logic        replay_ready,
  output logic [15:0] replay_addr,
  output logic [31:0] replay_data,

  output logic        pop,
  output logic        empty
);

  // keep the port register and two spare entries behind it, with a credit each at the expander
  // Every pushed register is written into the spare ring, so that replay_ready only loads the port
  // register and moves the ring's read pointer. A register that finds the ring empty passes
  // straight to the port in the same cycle.
  logic        port_valid_q;
  logic [47:0] port_entry_q;
  logic [47:0] spare_even_q;
  logic [47:0] spare_odd_q;
  logic [1:0]  spare_head_q;
  logic [1:0]  spare_tail_q;
  logic        pop_q;
  logic        push;
  logic        spare_empty;
  logic        leave;
  logic        port_fill;

  assign push = register_valid && !map_turn;
  assign spare_empty = spare_head_q == spare_tail_q;
  assign leave = port_valid_q && replay_ready;
  assign port_fill = (replay_ready || !port_valid_q) && (push || !spare_empty);

  always_ff @(posedge clk) begin
    if (main_reset) begin
      port_valid_q <= 1'b0;
      spare_head_q <= 2'd0;
      spare_tail_q <= 2'd0;
      pop_q <= 1'b0;
    end else begin
      port_valid_q <= push || !spare_empty || (port_valid_q && !replay_ready);
      if (port_fill)
        spare_head_q <= spare_head_q + 2'd1;
      if (push)
        spare_tail_q <= spare_tail_q + 2'd1;
      pop_q <= leave;
    end
  end

  // write each pushed register into the ring
  logic [47:0] entry;
  logic        even_clk;
  logic        odd_clk;

  assign entry = {register_addr, register_data};

  gctx_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (push && !spare_tail_q[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  gctx_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (push && spare_tail_q[0]),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    spare_even_q <= entry;
  end

  always_ff @(posedge odd_clk) begin
    spare_odd_q <= entry;
  end

  // load the port register from the ring, or straight from the expander
  logic port_clk;

  gctx_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_fill),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry_q <= spare_empty ? entry : (spare_head_q[0] ? spare_odd_q : spare_even_q);
  end

  assign replay_valid = port_valid_q;
  assign replay_addr = port_entry_q[47:32];
  assign replay_data = port_entry_q[31:0];
  assign pop = pop_q;
  assign empty = !port_valid_q && spare_empty;

endmodule
