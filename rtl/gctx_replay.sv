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

  // queue three entries, the first one at the pins, with a credit each at the expander
  logic        valid_q [3];
  logic [47:0] port_entry_q;
  logic [47:0] first_entry_q;
  logic [47:0] second_entry_q;
  logic        push;
  logic        leave;
  logic        shift_valid [3];
  logic [2:0]  fill;
  logic        pop_q;

  assign push = register_valid && !map_turn;
  assign leave = valid_q[0] && replay_ready;

  always_comb begin
    shift_valid[0] = leave ? valid_q[1] : valid_q[0];
    shift_valid[1] = leave ? valid_q[2] : valid_q[1];
    shift_valid[2] = leave ? 1'b0 : valid_q[2];
    for (int i = 0; i < 3; i++)
      fill[i] = push && !shift_valid[i] && (i == 0 || shift_valid[i - 1]);
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      for (int i = 0; i < 3; i++)
        valid_q[i] <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++)
        valid_q[i] <= shift_valid[i] || fill[i];
      pop_q <= leave;
    end
  end

  logic [2:0] load;
  logic [2:0] entry_clk;

  assign load[0] = fill[0] || (leave && valid_q[1]);
  assign load[1] = fill[1] || (leave && valid_q[2]);
  assign load[2] = fill[2];

  for (genvar i = 0; i < 3; i++) begin : gen_entry
    gctx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    port_entry_q <= fill[0] ? {register_addr, register_data} : first_entry_q;
  end

  always_ff @(posedge entry_clk[1]) begin
    first_entry_q <= fill[1] ? {register_addr, register_data} : second_entry_q;
  end

  always_ff @(posedge entry_clk[2]) begin
    second_entry_q <= {register_addr, register_data};
  end

  assign replay_valid = valid_q[0];
  assign replay_addr = port_entry_q[47:32];
  assign replay_data = port_entry_q[31:0];
  assign pop = pop_q;
  assign empty = !valid_q[0] && !valid_q[1] && !valid_q[2];

endmodule
