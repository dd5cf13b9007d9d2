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

  // keep the write port register and two spare beats behind it
  // The spare beats form a ring that takes every beat from staging, so that mem_wr_ready only loads
  // the port register and moves the ring's read pointer. A beat that finds the ring empty passes
  // straight to the port in the same cycle.
  logic               port_valid_q;
  logic [255:0]       port_data_q;
  logic [255:0]       spare_even_q;
  logic [255:0]       spare_odd_q;
  logic [1:0]         spare_head_q;
  logic [1:0]         spare_tail_q;
  logic [39:5]        wr_addr_q;
  logic [39:5]        next_addr;
  logic               inflight_q;
  logic               incoming;
  logic               spare_empty;
  logic [1:0]         spare_count;
  logic [1:0]         out_count;
  logic               pop;
  logic               port_fill;

  assign incoming = stage_read_valid && !restore_mode;
  assign spare_count = spare_tail_q - spare_head_q;
  assign spare_empty = spare_count == 2'd0;
  assign out_count = spare_count + 2'(port_valid_q);
  assign pop = port_valid_q && mem_wr_ready;
  assign port_fill = (mem_wr_ready || !port_valid_q) && (incoming || !spare_empty);
  assign stage_read_request = !restore_mode && stored != 8'd0 && ({1'b0, out_count} + {2'd0, inflight_q}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      port_valid_q <= 1'b0;
      spare_head_q <= 2'd0;
      spare_tail_q <= 2'd0;
      inflight_q <= 1'b0;
    end else begin
      port_valid_q <= incoming || !spare_empty || (port_valid_q && !mem_wr_ready);
      if (port_fill)
        spare_head_q <= spare_head_q + 2'd1;
      if (incoming)
        spare_tail_q <= spare_tail_q + 2'd1;
      inflight_q <= stage_read_granted;
    end
  end

  // write each incoming beat into the ring, also when it passes straight to the port
  logic even_clk;
  logic odd_clk;

  gctx_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (incoming && !spare_tail_q[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  gctx_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (incoming && spare_tail_q[0]),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    spare_even_q <= stage_read_data;
  end

  always_ff @(posedge odd_clk) begin
    spare_odd_q <= stage_read_data;
  end

  // load the port register from the ring, or from staging when the ring is empty
  logic port_clk;

  gctx_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_fill),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= spare_empty ? stage_read_data : (spare_head_q[0] ? spare_odd_q : spare_even_q);
    wr_addr_q <= next_addr;
  end

  // step the write address with each beat into the port
  // The address counts in three parts, and each upper part steps on a carry that was registered
  // at the step before, so no carry runs through more than 15 bits.
  logic         write_address_clk;
  logic [14:5]  next_low_q;
  logic [24:15] next_middle_q;
  logic [39:25] next_high_q;
  logic         next_low_end_q;
  logic         next_middle_end_q;

  gctx_clock_gate u_write_address_gate (
    .clk       (clk),
    .enable    (save_start || port_fill),
    .scan_en   (scan_en),
    .gated_clk (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (save_start) begin
      next_low_q <= run_base[14:5];
      next_middle_q <= run_base[24:15];
      next_high_q <= run_base[39:25];
      next_low_end_q <= run_base[14:5] == 10'h3ff;
      next_middle_end_q <= run_base[24:15] == 10'h3ff;
    end else begin
      next_low_q <= next_low_q + 10'd1;
      next_low_end_q <= next_low_q == 10'h3fe;
      if (next_low_end_q) begin
        next_middle_q <= next_middle_q + 10'd1;
        next_middle_end_q <= next_middle_q == 10'h3fe;
        if (next_middle_end_q)
          next_high_q <= next_high_q + 15'd1;
      end
    end
  end

  assign next_addr = {next_high_q, next_middle_q, next_low_q};

  // count accepted beats from the registered transfer, so mem_wr_ready drives no counter
  logic [9:0] accepted_q;
  logic       accept_q;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      accepted_q <= 10'd0;
      accept_q <= 1'b0;
    end else begin
      accept_q <= pop;
      if (save_start)
        accepted_q <= 10'd0;
      else if (accept_q)
        accepted_q <= accepted_q + 10'd1;
    end
  end

  assign credit_return = accept_q;
  assign save_finished = scan_finished && accepted_q == total_beats;
  assign port_load = port_fill;
  assign mem_wr_valid = port_valid_q;
  assign mem_wr_addr = {wr_addr_q, 5'd0};
  assign mem_wr_data = port_data_q;

  // capture both handshakes at the pins, and count from the captured transfers
  // Both flops clear only on a reset of both domains, because a transfer at the edge that starts a
  // main reset still changes the count of owed reads.
  logic       request_done_q;
  logic       return_take_q;
  logic       rd_valid_q;
  logic       rsp_ready_q;
  logic       return_take;

  assign return_take = mem_rsp_valid && rsp_ready_q;

  always_ff @(posedge clk) begin
    if (full_reset) begin
      request_done_q <= 1'b0;
      return_take_q <= 1'b0;
    end else begin
      request_done_q <= rd_valid_q && mem_rd_ready;
      return_take_q <= return_take;
    end
  end

  // keep the reads owed through a main reset, and drop their returns
  logic [7:0] owed_q;
  logic [7:0] owed_next;
  logic [7:0] stale_q;
  logic       stale_none;

  assign owed_next = owed_q + {7'd0, request_done_q} - {7'd0, return_take_q};
  assign stale_none = stale_q == 8'd0;

  always_ff @(posedge clk) begin
    if (full_reset)
      owed_q <= 8'd0;
    else
      owed_q <= owed_next;
  end

  always_ff @(posedge clk) begin
    if (main_reset)
      stale_q <= owed_next;
    else if (return_take_q && !stale_none)
      stale_q <= stale_q - 8'd1;
  end

  // request reads into reserved staging entries
  logic [9:0]  requested_q;
  logic [7:0]  reserved_q;
  logic        fetching_q;
  logic        request_next;

  assign request_next = fetching_q && !rd_valid_q && stale_none && requested_q != run_length && reserved_q[7] == 1'b0;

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
      rd_valid_q <= request_next || (rd_valid_q && !mem_rd_ready);
      if (request_next)
        requested_q <= requested_q + 10'd1;
      reserved_q <= reserved_q + {7'd0, request_next} - {7'd0, expander_read};
    end
  end

  // step the read address in the cycle after each request leaves, before the next can be raised,
  // in three parts as the write address
  logic         read_address_clk;
  logic [14:5]  rd_low_q;
  logic [24:15] rd_middle_q;
  logic [39:25] rd_high_q;
  logic         rd_low_end_q;
  logic         rd_middle_end_q;

  gctx_clock_gate u_read_address_gate (
    .clk       (clk),
    .enable    (restore_start || request_done_q),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (restore_start) begin
      rd_low_q <= run_base[14:5];
      rd_middle_q <= run_base[24:15];
      rd_high_q <= run_base[39:25];
      rd_low_end_q <= run_base[14:5] == 10'h3ff;
      rd_middle_end_q <= run_base[24:15] == 10'h3ff;
    end else begin
      rd_low_q <= rd_low_q + 10'd1;
      rd_low_end_q <= rd_low_q == 10'h3fe;
      if (rd_low_end_q) begin
        rd_middle_q <= rd_middle_q + 10'd1;
        rd_middle_end_q <= rd_middle_q == 10'h3fe;
        if (rd_middle_end_q)
          rd_high_q <= rd_high_q + 15'd1;
      end
    end
  end

  // take every return into the capture register, and pass on those that are not stale
  logic [255:0] return_data_q;
  logic         return_clk;

  always_ff @(posedge clk) begin
    rsp_ready_q <= !main_port_reset;
  end

  gctx_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_take),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= mem_rsp_data;
  end

  assign return_valid = return_take_q && stale_none;
  assign return_data = return_data_q;
  assign mem_rd_valid = rd_valid_q;
  assign mem_rd_addr = {rd_high_q, rd_middle_q, rd_low_q, 5'd0};
  assign mem_rsp_ready = rsp_ready_q;

endmodule
