// Memory client ports

module gctx_mem (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         main_reset,
  input  logic         main_port_reset,
  input  logic         full_reset,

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

  input  logic [39:5]  run_base,
  input  logic [9:0]   run_length,
  input  logic         save_start,
  input  logic         restore_start,
  input  logic         restore_mode,

  input  logic [7:0]   stored,
  output logic         stage_read_request,
  input  logic         stage_read_granted,
  input  logic         stage_read_valid,
  input  logic [255:0] stage_read_data,
  output logic         return_valid,
  output logic [255:0] return_data,
  input  logic         expander_read,

  input  logic         scan_finished,
  input  logic [9:0]   total_beats,
  output logic         credit_return,
  output logic         save_finished,
  output logic         port_load
);

  // queue two beats behind the write port, so staging reads are decided from flops
  logic               out_valid_q [3];
  logic [255:0]       port_data_q;
  logic [255:0]       queue_first_q;
  logic [255:0]       queue_second_q;
  logic [39:5]        wr_addr_q;
  logic [39:5]        next_addr_q;
  logic               inflight_q;
  logic [1:0]         out_count;
  logic               pop;

  assign out_count = 2'(out_valid_q[0]) + 2'(out_valid_q[1]) + 2'(out_valid_q[2]);
  assign pop = out_valid_q[0] && mem_wr_ready;
  assign stage_read_request = !restore_mode && stored != 8'd0 && ({1'b0, out_count} + {2'd0, inflight_q}) <= 3'd2;

  logic               shift_valid [3];
  logic [2:0]         fill;

  always_comb begin
    shift_valid[0] = pop ? out_valid_q[1] : out_valid_q[0];
    shift_valid[1] = pop ? out_valid_q[2] : out_valid_q[1];
    shift_valid[2] = pop ? 1'b0 : out_valid_q[2];
    for (int i = 0; i < 3; i++)
      fill[i] = stage_read_valid && !restore_mode && !shift_valid[i] && (i == 0 || shift_valid[i - 1]);
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      for (int i = 0; i < 3; i++)
        out_valid_q[i] <= 1'b0;
      inflight_q <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++)
        out_valid_q[i] <= shift_valid[i] || fill[i];
      inflight_q <= stage_read_granted;
    end
  end

  logic [2:0] out_load;
  logic [2:0] out_clk;

  assign out_load[0] = fill[0] || (pop && out_valid_q[1]);
  assign out_load[1] = fill[1] || (pop && out_valid_q[2]);
  assign out_load[2] = fill[2];

  for (genvar i = 0; i < 3; i++) begin : gen_out
    gctx_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_load[i]),
      .scan_en   (scan_en),
      .gated_clk (out_clk[i])
    );
  end

  always_ff @(posedge out_clk[0]) begin
    port_data_q <= fill[0] ? stage_read_data : queue_first_q;
    wr_addr_q <= next_addr_q;
  end

  always_ff @(posedge out_clk[1]) begin
    queue_first_q <= fill[1] ? stage_read_data : queue_second_q;
  end

  always_ff @(posedge out_clk[2]) begin
    queue_second_q <= stage_read_data;
  end

  // count beats into the port and out of it
  logic [9:0] accepted_q;
  logic       accept_q;

  logic write_address_clk;

  gctx_clock_gate u_write_address_gate (
    .clk       (clk),
    .enable    (save_start || out_load[0]),
    .scan_en   (scan_en),
    .gated_clk (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    next_addr_q <= save_start ? run_base : next_addr_q + 35'd1;
  end

  always_ff @(posedge clk) begin
    if (main_reset) begin
      accepted_q <= 10'd0;
      accept_q <= 1'b0;
    end else begin
      accept_q <= pop;
      if (save_start)
        accepted_q <= 10'd0;
      else if (pop)
        accepted_q <= accepted_q + 10'd1;
    end
  end

  assign credit_return = accept_q;
  assign save_finished = scan_finished && accepted_q == total_beats;
  assign port_load = out_load[0];
  assign mem_wr_valid = out_valid_q[0];
  assign mem_wr_addr = {wr_addr_q, 5'd0};
  assign mem_wr_data = port_data_q;

  // keep the reads owed through a main reset, and drop their returns
  logic [7:0] owed_q;
  logic [7:0] stale_q;
  logic       rd_valid_q;
  logic       rsp_ready_q;
  logic       request_done;
  logic       return_take;

  assign request_done = rd_valid_q && mem_rd_ready;
  assign return_take = mem_rsp_valid && rsp_ready_q;

  always_ff @(posedge clk) begin
    if (full_reset)
      owed_q <= 8'd0;
    else
      owed_q <= owed_q + {7'd0, request_done} - {7'd0, return_take};
  end

  always_ff @(posedge clk) begin
    if (main_reset)
      stale_q <= owed_q + {7'd0, request_done} - {7'd0, return_take};
    else if (return_take && stale_q != 8'd0)
      stale_q <= stale_q - 8'd1;
  end

  // request reads into reserved staging entries
  logic [9:0]  requested_q;
  logic [7:0]  reserved_q;
  logic [39:5] rd_addr_q;
  logic        fetching_q;
  logic        request_next;

  assign request_next = fetching_q && !rd_valid_q && stale_q == 8'd0 && requested_q != run_length && reserved_q[7] == 1'b0;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      fetching_q <= 1'b0;
      rd_valid_q <= 1'b0;
      requested_q <= 10'd0;
      reserved_q <= 8'd0;
    end else if (restore_start) begin
      fetching_q <= 1'b1;
      rd_valid_q <= 1'b0;
      requested_q <= 10'd0;
      reserved_q <= 8'd0;
    end else begin
      if (!restore_mode)
        fetching_q <= 1'b0;
      if (request_next) begin
        rd_valid_q <= 1'b1;
        requested_q <= requested_q + 10'd1;
      end else if (request_done) begin
        rd_valid_q <= 1'b0;
      end
      reserved_q <= reserved_q + {7'd0, request_next} - {7'd0, expander_read};
    end
  end

  logic read_address_clk;

  gctx_clock_gate u_read_address_gate (
    .clk       (clk),
    .enable    (restore_start || request_done),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    rd_addr_q <= restore_start ? run_base : rd_addr_q + 35'd1;
  end

  // register the return, which the staging buffer takes at once into its reserved entry
  logic         return_valid_q;
  logic [255:0] return_data_q;
  logic         keep;
  logic         return_clk;

  assign keep = return_take && stale_q == 8'd0;

  always_ff @(posedge clk) begin
    if (main_reset)
      return_valid_q <= 1'b0;
    else
      return_valid_q <= keep;
    rsp_ready_q <= !main_port_reset;
  end

  gctx_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (keep),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= mem_rsp_data;
  end

  assign return_valid = return_valid_q;
  assign return_data = return_data_q;
  assign mem_rd_valid = rd_valid_q;
  assign mem_rd_addr = {rd_addr_q, 5'd0};
  assign mem_rsp_ready = rsp_ready_q;

endmodule
