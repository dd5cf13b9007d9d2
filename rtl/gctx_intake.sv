// Register intake and shadow write path

module gctx_intake (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        main_reset,
  input  logic        main_port_reset,
  input  logic        full_reset,

  input  logic        reg_in_valid,
  output logic        reg_in_ready,
  input  logic [15:0] reg_in_addr,
  input  logic [31:0] reg_in_data,

  input  logic        stall,
  input  logic        restore_mode,
  input  logic        restore_valid,
  input  logic [15:0] restore_addr,
  input  logic [31:0] restore_data,
  output logic        map_turn,
  input  logic        inject_parity,

  input  logic        map_request,
  input  logic        map_write,
  input  logic [5:0]  map_page,
  input  logic [19:0] map_word,
  input  logic        map_write_allowed,
  output logic        map_done,
  output logic        map_refused,
  output logic [19:0] map_read_word,

  input  logic        unshadowed_clear,
  output logic [15:0] unshadowed,

  output logic        west_valid,
  output logic [11:0] west_index,
  output logic [33:0] west_word,
  output logic        east_valid,
  output logic [11:0] east_index,
  output logic [33:0] east_word,
  output logic        mark_valid,
  output logic [11:0] mark_index,
  output logic [11:0] mark_owner,

  output logic        wiping,
  output logic        idle
);

  // buffer the intake beside the pins
  logic        head_valid_q;
  logic [15:0] head_addr_q;
  logic [31:0] head_data_q;
  logic        ready_q;
  logic        turn_q;

  logic take;
  logic head_leave;
  logic head_valid_next;
  logic turn_next;

  // Ready is low in every cycle in which the head is held: a cycle with ready high follows
  // one without stall, so the control block is idle or draining and restore_mode is low, and
  // one without turn_next, so turn_q is low. A taken write therefore always finds the head
  // empty or leaving, and the head needs no skid register behind it.
  assign take = reg_in_valid && ready_q;
  assign head_leave = head_valid_q && !restore_mode && !turn_q;
  assign head_valid_next = !main_reset && (take || (head_valid_q && !head_leave));

  always_ff @(posedge clk) begin
    head_valid_q <= head_valid_next;
    ready_q <= !main_port_reset && !stall && !turn_next;
  end

  always_ff @(posedge clk) begin
    if (!main_reset && take)
      assert (!head_valid_q || head_leave)
        else $error("intake write taken while the head is held");
  end

  logic head_clk;

  // Every gate of the write path also opens during reset, so its registers clear and no
  // power-up value reaches the bank pins.
  gctx_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (take || main_reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (main_reset) begin
      head_addr_q <= '0;
      head_data_q <= '0;
    end else begin
      head_addr_q <= reg_in_addr;
      head_data_q <= reg_in_data;
    end
  end

  // invalidate every page after a reset of both domains, which leaves the map unknown
  logic       wipe_q;
  logic [5:0] wipe_page_q;

  always_ff @(posedge clk) begin
    if (full_reset) begin
      wipe_q <= 1'b1;
      wipe_page_q <= 6'd0;
    end else if (wipe_q && !main_reset) begin
      wipe_page_q <= wipe_page_q + 6'd1;
      if (wipe_page_q == 6'd63)
        wipe_q <= 1'b0;
    end
  end

  // give the map port to a control access for one cycle
  logic map_served_q;

  assign turn_next = !main_reset && !wipe_q && map_request && !map_served_q && !turn_q;

  always_ff @(posedge clk) begin
    turn_q <= turn_next;
    if (main_reset || !map_request)
      map_served_q <= 1'b0;
    else if (turn_q)
      map_served_q <= 1'b1;
  end

  // read the page map straight from the source, the control access taking its turn
  logic        source_valid;
  logic [15:0] source_addr;
  logic [31:0] source_data;
  logic        pipe_busy;
  logic        write_ok;
  logic        map_enable;
  logic        map_write_enable;
  logic [5:0]  map_address;
  logic [27:0] map_read_data;

  assign source_valid = restore_mode ? restore_valid && !turn_q : head_leave;
  assign source_addr = restore_mode ? restore_addr : head_addr_q;
  assign source_data = restore_mode ? restore_data : head_data_q;
  assign write_ok = map_write_allowed && !pipe_busy;
  assign map_enable = source_valid || (turn_q && (!map_write || write_ok)) || wipe_q;
  assign map_write_enable = (turn_q && map_write && write_ok) || wipe_q;
  assign map_address = wipe_q ? wipe_page_q : (turn_q ? map_page : source_addr[15:10]);

  gctx_sram_map u_map (
    .clk        (clk),
    .enable     (map_enable),
    .write      (map_write_enable),
    .address    (map_address),
    .write_data (wipe_q ? 28'd0 : {8'd0, map_word}),
    .read_data  (map_read_data)
  );

  // hold the write while its map entry is read
  logic        lookup_valid_q;
  logic [15:0] lookup_addr_q;
  logic [31:0] lookup_data_q;
  logic        control_read_q;
  logic        control_write_q;
  logic        control_refused_q;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      lookup_valid_q <= 1'b0;
      control_read_q <= 1'b0;
      control_write_q <= 1'b0;
      control_refused_q <= 1'b0;
    end else begin
      lookup_valid_q <= source_valid;
      control_read_q <= turn_q && !map_write;
      control_write_q <= turn_q && map_write;
      control_refused_q <= turn_q && map_write && !write_ok;
    end
  end

  logic lookup_clk;

  gctx_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (source_valid || main_reset),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (main_reset) begin
      lookup_addr_q <= '0;
      lookup_data_q <= '0;
    end else begin
      lookup_addr_q <= source_addr;
      lookup_data_q <= source_data;
    end
  end

  // check the bound and form the shadow index
  logic [10:0] bound;
  logic [7:0]  base;
  logic        page_valid;
  logic [12:0] index_wide;
  logic        shadowed;
  logic [33:0] word;

  assign bound = map_read_data[10:0];
  assign base = map_read_data[18:11];
  assign page_valid = map_read_data[19];
  assign index_wide = {1'b0, base, 4'd0} + {3'd0, lookup_addr_q[9:0]};
  assign shadowed = page_valid && ({1'b0, lookup_addr_q[9:0]} < bound) && !index_wide[12];
  assign word = {^lookup_data_q[31:16], (^lookup_data_q[15:0]) ^ inject_parity, lookup_data_q};

  // answer the control access
  logic        map_done_q;
  logic        map_refused_q;
  logic [19:0] map_read_word_q;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      map_done_q <= 1'b0;
      map_refused_q <= 1'b0;
    end else begin
      map_done_q <= control_read_q || control_write_q;
      map_refused_q <= control_refused_q;
    end
    if (control_read_q)
      map_read_word_q <= map_read_data[19:0];
  end

  // count writes that miss the shadow
  logic [15:0] unshadowed_q;

  always_ff @(posedge clk) begin
    if (main_reset || unshadowed_clear)
      unshadowed_q <= 16'd0;
    else if (lookup_valid_q && !shadowed && unshadowed_q != 16'hffff)
      unshadowed_q <= unshadowed_q + 16'd1;
  end

  // broadcast to each array, and to the bitmap and owner table, from a copy of its own
  logic        write_load;
  logic        west_valid_q;
  logic        east_valid_q;
  logic        mark_valid_q;
  logic        settle_valid_q;
  logic [11:0] west_index_q;
  logic [33:0] west_word_q;
  logic [11:0] east_index_q;
  logic [33:0] east_word_q;
  logic [11:0] mark_index_q;
  logic [11:0] mark_owner_q;

  assign write_load = lookup_valid_q && shadowed;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
      mark_valid_q <= 1'b0;
      settle_valid_q <= 1'b0;
    end else begin
      west_valid_q <= write_load;
      east_valid_q <= write_load;
      mark_valid_q <= write_load;
      settle_valid_q <= mark_valid_q;
    end
  end

  logic west_clk;
  logic east_clk;
  logic mark_clk;

  gctx_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (write_load || main_reset),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  gctx_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (write_load || main_reset),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  gctx_clock_gate u_mark_gate (
    .clk       (clk),
    .enable    (write_load || main_reset),
    .scan_en   (scan_en),
    .gated_clk (mark_clk)
  );

  always_ff @(posedge west_clk) begin
    if (main_reset) begin
      west_index_q <= '0;
      west_word_q <= '0;
    end else begin
      west_index_q <= index_wide[11:0];
      west_word_q <= word;
    end
  end

  always_ff @(posedge east_clk) begin
    if (main_reset) begin
      east_index_q <= '0;
      east_word_q <= '0;
    end else begin
      east_index_q <= index_wide[11:0];
      east_word_q <= word;
    end
  end

  always_ff @(posedge mark_clk) begin
    if (main_reset) begin
      mark_index_q <= '0;
      mark_owner_q <= '0;
    end else begin
      mark_index_q <= index_wide[11:0];
      mark_owner_q <= lookup_addr_q[15:4];
    end
  end

  assign pipe_busy = lookup_valid_q || mark_valid_q || settle_valid_q;

  // drive the outputs
  assign reg_in_ready = ready_q;
  assign map_turn = turn_q;
  assign map_done = map_done_q;
  assign map_refused = map_refused_q;
  assign map_read_word = map_read_word_q;
  assign unshadowed = unshadowed_q;
  assign west_valid = west_valid_q;
  assign west_index = west_index_q;
  assign west_word = west_word_q;
  assign east_valid = east_valid_q;
  assign east_index = east_index_q;
  assign east_word = east_word_q;
  assign mark_valid = mark_valid_q;
  assign mark_index = mark_index_q;
  assign mark_owner = mark_owner_q;
  assign wiping = wipe_q;
  assign idle = !head_valid_q && !pipe_busy;

endmodule
