`timescale 1ns/1ps
// Garcinia-CTX testbench

module gctx_tb;
  import gctx_tb_pkg::*;

  // clock and resets
  logic clk = 0;
  logic rst_n = 0;
  logic ctl_rst_n = 0;
  logic ctl_phase;
  realtime period_ns = 0.943;
  realtime high_ns = 0.0;
  realtime low_ns = 0.0;
  realtime sample_delay_ns = 0.0;

  // register intake and replay
  logic reg_in_valid;
  logic reg_in_ready;
  logic [15:0] reg_in_addr;
  logic [31:0] reg_in_data;
  logic replay_valid;
  logic replay_ready;
  logic [15:0] replay_addr;
  logic [31:0] replay_data;

  // memory client
  logic mem_wr_valid;
  logic mem_wr_ready;
  logic [39:0] mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic mem_rd_valid;
  logic mem_rd_ready;
  logic [39:0] mem_rd_addr;
  logic mem_rsp_valid;
  logic mem_rsp_ready;
  logic [255:0] mem_rsp_data;

  // drain pairs
  logic [11:0] drain_req;
  logic [11:0] drain_ack;

  // AXI4-Lite
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // scan, held off
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gctx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ctl_phase(ctl_phase),
    .reg_in_valid(reg_in_valid),
    .reg_in_ready(reg_in_ready),
    .reg_in_addr(reg_in_addr),
    .reg_in_data(reg_in_data),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_addr(replay_addr),
    .replay_data(replay_data),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_ready(mem_wr_ready),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_ready(mem_rd_ready),
    .mem_rd_addr(mem_rd_addr),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .drain_req(drain_req),
    .drain_ack(drain_ack),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  gctx_tb_axi u_axi (
    .clk(clk),
    .ctl_phase(ctl_phase),
    .ctl_rst_n(ctl_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  gctx_tb_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_ready(mem_wr_ready),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_ready(mem_rd_ready),
    .mem_rd_addr(mem_rd_addr),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data)
  );

  gctx_tb_downstream u_downstream (
    .clk(clk),
    .drain_req(drain_req),
    .drain_ack(drain_ack),
    .replay_valid(replay_valid),
    .replay_ready(replay_ready),
    .replay_addr(replay_addr),
    .replay_data(replay_data)
  );

  gctx_tb_intake u_intake (
    .clk(clk),
    .reg_in_valid(reg_in_valid),
    .reg_in_ready(reg_in_ready),
    .reg_in_addr(reg_in_addr),
    .reg_in_data(reg_in_data)
  );

  gctx_tb_turnaround u_turnaround (
    .clk(clk),
    .rst_n(rst_n),
    .drain_req(drain_req),
    .drain_ack(drain_ack)
  );

  // run settings
  string test_name;
  int seed = 0;
  bit trace = 0;
  longint max_cycles = 400000;
  gctx_model model;
  random_source random;

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------

  // reset history, in samples
  int main_low_run = 0;
  int main_high_run = 0;
  int ctl_low_run = 0;
  int ctl_high_run = 0;
  int both_low_run = 0;
  int since_both_low = 0;
  bit started = 0;
  bit reset_watch = 0;
  bit reset_ready_low = 0;

  // expected sticky errors and expected drain state
  bit [31:0] expected_errors = '0;
  bit [31:0] uncertain_errors = '0;
  bit held = 0;
  bit drain_allowed = 0;
  bit release_allowed = 0;
  bit [11:0] drain_counted = '0;
  longint count_cycle [STAGES] = '{default: 0};
  longint drain_done_cycle = -1;
  bit [11:0] req_previous = '0;
  bit [11:0] ack_previous = '0;
  bit [11:0] ack_history [4] = '{default: 0};
  int turnaround_checks = 0;

  // block activity known to the bench
  bit command_running = 0;
  int map_busy = 0;
  longint map_quiet_from = 0;

  // intake stall window
  bit stall_active = 0;
  longint stall_from = 0;
  string stall_reason;

  // save scoreboard
  bit save_active = 0;
  bit save_snapshot = 0;
  bit save_snapshot_due = 0;
  bit save_needs_drain = 0;
  longint save_start_cycle = 0;
  bit [39:0] save_base = '0;
  beat_t save_expected [$];
  bit save_parity_error = 0;
  int save_index = 0;
  longint save_first_cycle = 0;
  longint save_last_cycle = 0;
  bit save_reported = 0;

  // save start latency, in rising edges from the start event to the first write request
  longint save_event_cycle = -1;
  longint save_request_cycle = -1;
  bit save_start_judged = 0;
  longint save_start_latency = -1;
  longint save_start_worst = -1;
  int save_start_count = 0;
  bit save_map_access = 0;
  int save_start_exempt = 0;

  // restore scoreboard
  bit restore_active = 0;
  bit restore_applied = 0;
  bit restore_apply_due = 0;
  bit restore_needs_drain = 0;
  longint restore_start_cycle = 0;
  beat_t restore_beats [$];
  int restore_length = 0;
  bit restore_record_error = 0;
  bit [39:0] read_expected [$];
  register_write_t replay_expected [$];
  int replay_count = 0;
  longint replay_first_cycle = 0;
  longint replay_last_cycle = 0;
  bit replay_reported = 0;
  int restore_end_beat = -1;
  int restore_returns = 0;
  longint restore_end_cycle = -1;
  longint release_cycle = -1;
  bit release_reported = 0;

  // intake transfers
  int intake_count = 0;

  // previous samples for the stability checks
  logic previous_mem_wr_valid = '0;
  logic previous_mem_wr_ready = '0;
  logic [39:0] previous_mem_wr_addr = '0;
  logic [255:0] previous_mem_wr_data = '0;
  logic previous_mem_rd_valid = '0;
  logic previous_mem_rd_ready = '0;
  logic [39:0] previous_mem_rd_addr = '0;
  logic previous_replay_valid = '0;
  logic previous_replay_ready = '0;
  logic [15:0] previous_replay_addr = '0;
  logic [31:0] previous_replay_data = '0;
  logic previous_phase = '0;
  logic edge_bvalid = '0;
  logic edge_bready = '0;
  logic [1:0] edge_bresp = '0;
  logic edge_rvalid = '0;
  logic edge_rready = '0;
  logic [31:0] edge_rdata = '0;
  logic [1:0] edge_rresp = '0;

  // record of the last saves, for restores
  bit [39:0] record_base [$];
  int record_length [$];

  // current register values
  bit [39:0] base_now = '0;
  int save_length_now = 0;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    sample_delay_ns = low_ns / 2.0;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // Sample a quarter period after the falling edge, when every driver has settled.
  always @(negedge clk) begin
    #(sample_delay_ns);
    monitor();
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  function automatic bit main_reset_near();
    return main_low_run > 0 || main_high_run <= 1;
  endfunction

  function automatic void take_save_snapshot(int stall_delay);
    model.save(save_expected, save_parity_error);
    save_snapshot = 1;
    save_snapshot_due = 0;
    save_index = 0;
    save_reported = 0;
    if (save_expected.size() > 0) begin
      stall_active = 1;
      stall_from = cycle + longint'(stall_delay);
      stall_reason = "from the end of the drain to the end of the save";
    end
  endfunction

  function automatic void apply_restore(int stall_delay);
    restore_record_error = model.restore(restore_beats, restore_length, replay_expected);
    restore_end_beat = restore_length > 0 ? record_end_beat(restore_beats, restore_length) : -1;
    restore_applied = 1;
    restore_apply_due = 0;
    replay_reported = 0;
    if (replay_expected.size() > 0) begin
      stall_active = 1;
      stall_from = cycle + longint'(stall_delay);
      stall_reason = "during a restore";
    end else begin
      release_allowed = 1;
    end
  endfunction

  function automatic string beat_difference(beat_t got, beat_t want);
    for (int j = 0; j < WORDS_PER_BEAT; j++)
      if (got[32*j +: 32] != want[32*j +: 32])
        return $sformatf("word %0d is 0x%08h, expected 0x%08h", j, got[32*j +: 32], want[32*j +: 32]);
    return "equal";
  endfunction

  task automatic monitor();
    cycle++;

    // reset history
    main_low_run = rst_n ? 0 : main_low_run + 1;
    main_high_run = rst_n ? main_high_run + 1 : 0;
    ctl_low_run = ctl_rst_n ? 0 : ctl_low_run + 1;
    ctl_high_run = ctl_rst_n ? ctl_high_run + 1 : 0;
    both_low_run = (!rst_n && !ctl_rst_n) ? both_low_run + 1 : 0;
    since_both_low = (!rst_n && !ctl_rst_n) ? 0 : since_both_low + 1;

    // known values after the first reset
    if (started) begin
      if ($isunknown({ctl_phase, reg_in_ready, replay_valid, mem_wr_valid, mem_rd_valid, mem_rsp_ready,
                      drain_req, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("a control output is unknown");
    end

    // control clock phase
    if (both_low_run >= 4 && ctl_phase !== 1'b1)
      fail("ctl_phase is not high while both resets are asserted");
    if (started && since_both_low >= 8 && ctl_phase === previous_phase)
      fail("ctl_phase did not alternate");
    previous_phase = ctl_phase;

    // Each reset has acted by its bound, the sixth rising edge after rst_n falls and the
    // eighth after ctl_rst_n falls. A reset falls at a negedge, so edge n shows in sample n+1.
    if (main_low_run >= 7) begin
      if (reg_in_ready)
        fail("reg_in_ready high while rst_n is asserted");
      if (mem_rsp_ready)
        fail("mem_rsp_ready high while rst_n is asserted");
      if (mem_wr_valid || mem_rd_valid || replay_valid)
        fail("a valid output is high while rst_n is asserted");
      if (drain_req != 0)
        fail("drain requests high while rst_n is asserted");
    end
    if (ctl_low_run >= 9 && (axi_awready || axi_wready || axi_arready))
      fail("an AXI4-Lite ready is high while ctl_rst_n is asserted");

    // The intake ready takes the reset a cycle before the logic behind it, seen here
    // as the first sample in which held drain requests have dropped.
    if (main_low_run == 1) begin
      reset_ready_low = !reg_in_ready;
      reset_watch = held && reg_in_ready && drain_req == 12'hFFF;
    end else if (main_low_run > 1 && reset_watch) begin
      if (drain_req == 0 && !reset_ready_low)
        fail("reg_in_ready still high in the cycle before the logic behind it took rst_n");
      if (drain_req == 0)
        reset_watch = 0;
      reset_ready_low = !reg_in_ready;
    end

    // intake closed during the initialization after a reset
    if (started && rst_n && main_high_run <= 64 && reg_in_ready)
      fail($sformatf("reg_in_ready high %0d cycles after rst_n was released, during the bitmap clear", main_high_run));
    if (main_high_run == 1 && started) begin
      model.clear();
      model.unshadowed = 0;
      save_length_now = 0;
    end

    // stability of the valid outputs
    if (!main_reset_near()) begin
      if (previous_mem_wr_valid && !previous_mem_wr_ready
          && (!mem_wr_valid || mem_wr_addr != previous_mem_wr_addr || mem_wr_data != previous_mem_wr_data))
        fail("mem_wr_valid dropped or its payload changed before the transfer");
      if (previous_mem_rd_valid && !previous_mem_rd_ready
          && (!mem_rd_valid || mem_rd_addr != previous_mem_rd_addr))
        fail("mem_rd_valid dropped or its address changed before the transfer");
      if (previous_replay_valid && !previous_replay_ready
          && (!replay_valid || replay_addr != previous_replay_addr || replay_data != previous_replay_data))
        fail("replay_valid dropped or its payload changed before the transfer");
    end
    previous_mem_wr_valid = mem_wr_valid;
    previous_mem_wr_ready = mem_wr_ready;
    previous_mem_wr_addr = mem_wr_addr;
    previous_mem_wr_data = mem_wr_data;
    previous_mem_rd_valid = mem_rd_valid;
    previous_mem_rd_ready = mem_rd_ready;
    previous_mem_rd_addr = mem_rd_addr;
    previous_replay_valid = replay_valid;
    previous_replay_ready = replay_ready;
    previous_replay_addr = replay_addr;
    previous_replay_data = replay_data;

    // AXI4-Lite responses, judged at clk_ctl edges
    if (ctl_phase === 1'b1 && since_both_low > 2) begin
      if (ctl_low_run == 0 && ctl_high_run > 2) begin
        if (edge_bvalid && !edge_bready && (!axi_bvalid || axi_bresp != edge_bresp))
          fail("axi_bvalid dropped or axi_bresp changed before the transfer");
        if (edge_rvalid && !edge_rready && (!axi_rvalid || axi_rdata != edge_rdata || axi_rresp != edge_rresp))
          fail("axi_rvalid dropped or the read data changed before the transfer");
        if (axi_bvalid && u_axi.writes_outstanding == 0)
          fail("axi_bvalid without a write");
        if (axi_rvalid && u_axi.reads_outstanding == 0)
          fail("axi_rvalid without a read");
      end
      edge_bvalid = axi_bvalid;
      edge_bready = axi_bready;
      edge_bresp = axi_bresp;
      edge_rvalid = axi_rvalid;
      edge_rready = axi_rready;
      edge_rdata = axi_rdata;
      edge_rresp = axi_rresp;
    end

    if (trace)
      trace_cycle();

    monitor_drain();
    monitor_intake();
    monitor_save();
    monitor_restore();

    req_previous = drain_req;
    ack_previous = drain_ack;
    for (int k = 3; k > 0; k--)
      ack_history[k] = ack_history[k - 1];
    ack_history[0] = drain_ack;

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test did not finish within %0d cycles", max_cycles));
      finish();
    end
  endtask

  // print every transfer and every change on the drain pairs
  function automatic void trace_cycle();
    if (drain_req != req_previous || drain_ack != ack_previous)
      note($sformatf("trace drain_req 0x%03h drain_ack 0x%03h", drain_req, drain_ack));
    if (main_low_run == 1 || main_high_run == 1 || ctl_low_run == 1 || ctl_high_run == 1)
      note($sformatf("trace rst_n %0d ctl_rst_n %0d", rst_n, ctl_rst_n));
    if (reg_in_valid && reg_in_ready)
      note($sformatf("trace intake 0x%04h = 0x%08h", reg_in_addr, reg_in_data));
    if (mem_wr_valid && mem_wr_ready)
      note($sformatf("trace beat 0x%010h = 0x%064h", mem_wr_addr, mem_wr_data));
    if (mem_rd_valid && mem_rd_ready)
      note($sformatf("trace read 0x%010h", mem_rd_addr));
    if (mem_rsp_valid && mem_rsp_ready)
      note($sformatf("trace return 0x%064h", mem_rsp_data));
    if (replay_valid && replay_ready)
      note($sformatf("trace replay 0x%04h = 0x%08h", replay_addr, replay_data));
    if (ctl_phase && axi_awvalid && axi_awready)
      note($sformatf("trace AXI write address 0x%03h", axi_awaddr));
    if (ctl_phase && axi_wvalid && axi_wready)
      note($sformatf("trace AXI write data 0x%08h strobe %04b", axi_wdata, axi_wstrb));
    if (ctl_phase && axi_bvalid && axi_bready)
      note($sformatf("trace AXI write response %0d", axi_bresp));
    if (ctl_phase && axi_arvalid && axi_arready)
      note($sformatf("trace AXI read address 0x%03h", axi_araddr));
    if (ctl_phase && axi_rvalid && axi_rready)
      note($sformatf("trace AXI read data 0x%08h response %0d", axi_rdata, axi_rresp));
  endfunction

  task automatic monitor_drain();
    bit [11:0] rose = drain_req & ~req_previous;
    bit [11:0] fell = ~drain_req & req_previous;
    bit [11:0] counted;
    // Bench acknowledges change in mid-cycle, so the request seen in the same sample is the
    // one that was present when the acknowledge changed.
    counted = drain_ack & ~ack_previous & drain_req;
    if (!started)
      return;

    // requests form a prefix of the pipeline
    for (int i = 1; i < STAGES; i++)
      if (drain_req[i] && !drain_req[i - 1])
        fail($sformatf("drain_req[%0d] high while drain_req[%0d] is low", i, i - 1));

    // acknowledges that count
    for (int i = 0; i < STAGES; i++)
      if (counted[i]) begin
        drain_counted[i] = 1;
        count_cycle[i] = cycle;
        if (i == STAGES - 1) begin
          drain_done_cycle = cycle;
          held = 1;
          drain_allowed = 0;
        end
      end

    // protocol errors that the block must record
    for (int i = 0; i < STAGES; i++) begin
      if (drain_ack[i] && !ack_previous[i] && !drain_req[i])
        expect_protocol_error($sformatf("drain_ack[%0d] rose while its request was low", i));
      if (!drain_ack[i] && ack_previous[i] && drain_req[i])
        expect_protocol_error($sformatf("drain_ack[%0d] fell while its request was high", i));
    end

    // The next request rises at the second edge after the one that sampled the
    // acknowledge, so it shows in the sample after that edge.
    for (int i = 0; i < STAGES - 1; i++)
      if (drain_counted[i] && cycle == count_cycle[i] + 3 && drain_req[i] && rst_n) begin
        turnaround_checks++;
        if (!drain_req[i + 1])
          fail($sformatf("drain_req[%0d] not high 2 cycles after drain_ack[%0d] counted", i + 1, i));
      end

    // rising requests
    if (rose[0]) begin
      if (!drain_allowed)
        fail("drain_req[0] rose without a save or restore");
      if (ack_history[1] != 0 && ack_history[2] != 0)
        fail("drain_req[0] rose while an acknowledge was high");
    end
    for (int i = 1; i < STAGES; i++)
      if (rose[i] && !(drain_counted[i - 1] && count_cycle[i - 1] < cycle))
        fail($sformatf("drain_req[%0d] rose before drain_ack[%0d] counted", i, i - 1));

    // falling requests
    if (fell != 0) begin
      if (drain_req != 0)
        fail($sformatf("drain requests did not fall together (0x%03h to 0x%03h)", req_previous, drain_req));
      if (!release_allowed && rst_n && main_high_run > 2)
        fail("drain requests fell without a release, a restore end or a reset");
      drain_counted = '0;
      held = 0;
    end
  endtask

  function automatic void expect_protocol_error(string reason);
    if (!ctl_rst_n || ctl_high_run < 4 || !rst_n || main_high_run < 4) begin
      uncertain_errors |= ERROR_DRAIN_PROTOCOL;
      return;
    end
    if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
      note($sformatf("expect ERROR.DRAIN_PROTOCOL: %s", reason));
    expected_errors |= ERROR_DRAIN_PROTOCOL;
  endfunction

  task automatic monitor_intake();
    if (!started)
      return;

    // intake stalls
    if (stall_active && cycle >= stall_from && reg_in_ready && rst_n)
      fail($sformatf("reg_in_ready high %s", stall_reason));

    // intake open during the drain of a save
    if (save_active && !save_snapshot && save_needs_drain
        && drain_req[0] && req_previous[0] && !drain_counted[STAGES - 1]
        && map_busy == 0 && cycle > map_quiet_from && main_high_run > 80 && !reg_in_ready)
      fail("reg_in_ready low during the drain of a save");

    // intake open between commands
    if (!command_running && map_busy == 0 && cycle > map_quiet_from && main_high_run > 80 && !reg_in_ready)
      fail("reg_in_ready low while the block is idle");

    // apply accepted writes
    if (reg_in_valid && reg_in_ready) begin
      void'(model.write(reg_in_addr, reg_in_data, model.inject_parity));
      intake_count++;
    end
  endtask

  // Judge the first write request of a save once both its start event and the request are known.
  // An event shows in the sample before the edge that takes it and the request in the sample after
  // the edge that raises it, hence the one cycle taken off. The bound does not hold while a page map
  // access is in progress, so such a save is only reported.
  function automatic void judge_save_start();
    longint deadline;
    if (!save_active || save_start_judged || save_event_cycle < 0)
      return;
    deadline = save_event_cycle + longint'(SAVE_START_LIMIT) + 1;
    if (save_request_cycle >= 0) begin
      save_start_latency = save_request_cycle - save_event_cycle - 1;
      save_start_judged = 1;
      if (save_map_access) begin
        save_start_exempt++;
        return;
      end
      save_start_count++;
      if (save_start_latency > save_start_worst)
        save_start_worst = save_start_latency;
      if (save_request_cycle > deadline)
        fail($sformatf("first write request of the save %0d cycles after its start, bound %0d",
                       save_start_latency, SAVE_START_LIMIT));
    end else if (save_snapshot && save_expected.size() > 0 && cycle > deadline && !save_map_access) begin
      save_start_judged = 1;
      fail($sformatf("no write request within %0d cycles of the save start", SAVE_START_LIMIT));
    end
  endfunction

  task automatic monitor_save();
    bit [39:0] expected_address;
    if (!started)
      return;

    // start of the save and its first write request
    if (save_active && save_needs_drain && save_event_cycle < 0 && drain_done_cycle > save_start_cycle)
      save_event_cycle = drain_done_cycle;
    if (save_active && save_request_cycle < 0 && map_busy > 0 && (!save_needs_drain || save_event_cycle >= 0))
      save_map_access = 1;
    if (save_active && mem_wr_valid && save_request_cycle < 0 && !main_reset_near())
      save_request_cycle = cycle;
    judge_save_start();

    // fix the expected record once the intake is closed
    if (save_active && !save_snapshot) begin
      if (mem_wr_valid)
        take_save_snapshot(0);
      else if (save_snapshot_due)
        take_save_snapshot(2);
      else if (save_needs_drain && drain_done_cycle > save_start_cycle && cycle >= drain_done_cycle + 4)
        take_save_snapshot(0);
    end

    if (!mem_wr_valid || main_reset_near())
      return;
    if (!save_active) begin
      fail("mem_wr_valid high outside a save");
      return;
    end
    if (save_index >= save_expected.size()) begin
      if (!save_reported)
        fail($sformatf("save writes beat %0d of a %0d-beat record", save_index, save_expected.size()));
      save_reported = 1;
      return;
    end
    expected_address = save_base + 40'(save_index) * 32;
    if (mem_wr_addr != expected_address || mem_wr_data != save_expected[save_index]) begin
      if (!save_reported)
        fail($sformatf("save beat %0d at 0x%010h, expected 0x%010h: %s", save_index, mem_wr_addr,
                       expected_address, beat_difference(mem_wr_data, save_expected[save_index])));
      save_reported = 1;
    end
    if (mem_wr_ready) begin
      if (save_index == 0)
        save_first_cycle = cycle;
      save_last_cycle = cycle;
      save_index++;
      if (save_index == save_expected.size())
        stall_active = 0;
    end
  endtask

  task automatic monitor_restore();
    longint ready_cycle;
    if (!started)
      return;

    // apply the restore to the model once the intake is closed
    if (restore_active && !restore_applied) begin
      if (replay_valid || mem_rd_valid)
        apply_restore(0);
      else if (restore_apply_due)
        apply_restore(2);
      else if (restore_needs_drain && drain_done_cycle > restore_start_cycle && cycle >= drain_done_cycle + 4)
        apply_restore(0);
    end

    // Once the beat that ends the record has come back and the last register has left, the
    // requests fall at once. They never wait for the beats read past the end.
    if (restore_active && rst_n && mem_rsp_valid && mem_rsp_ready && u_memory.stale == 0) begin
      restore_returns++;
      if (restore_returns == restore_end_beat + 1)
        restore_end_cycle = cycle;
    end
    if (restore_active && restore_applied && restore_end_cycle >= 0 && replay_expected.size() == 0
        && release_cycle < 0) begin
      ready_cycle = restore_end_cycle > replay_last_cycle ? restore_end_cycle : replay_last_cycle;
      if (drain_req == 0)
        release_cycle = cycle - ready_cycle;
      else if (cycle > ready_cycle + RELEASE_LIMIT && !release_reported) begin
        fail($sformatf("drain requests still high %0d cycles after the end of the record", cycle - ready_cycle));
        release_reported = 1;
      end
    end

    // returns owed from before a reset come first
    if (mem_rd_valid && rst_n && main_high_run > 1 && u_memory.stale > 0)
      fail($sformatf("read request issued while %0d returns from before the reset are owed", u_memory.stale));

    // read requests
    if (mem_rd_valid && !main_reset_near()) begin
      if (!restore_active || read_expected.size() == 0)
        fail($sformatf("unexpected read request at 0x%010h", mem_rd_addr));
      else if (mem_rd_addr != read_expected[0])
        fail($sformatf("read request at 0x%010h, expected 0x%010h", mem_rd_addr, read_expected[0]));
      if (mem_rd_ready && read_expected.size() > 0)
        void'(read_expected.pop_front());
    end

    // returns accepted while the restore replays
    if (restore_active && restore_applied && replay_expected.size() > 0 && rst_n && main_high_run > 4
        && u_memory.owed() > u_memory.stale && !mem_rsp_ready)
      fail("mem_rsp_ready low while a restore runs");

    // replayed registers
    if (!replay_valid || main_reset_near())
      return;
    if (drain_req != 12'hFFF)
      fail($sformatf("replay_valid while the drain requests are 0x%03h", drain_req));
    if (!restore_active || !restore_applied || replay_expected.size() == 0) begin
      if (!replay_reported)
        fail($sformatf("unexpected replay of 0x%04h = 0x%08h", replay_addr, replay_data));
      replay_reported = 1;
      return;
    end
    if (replay_addr != replay_expected[0].address || replay_data != replay_expected[0].data) begin
      if (!replay_reported)
        fail($sformatf("replay %0d is 0x%04h = 0x%08h, expected 0x%04h = 0x%08h", replay_count, replay_addr,
                       replay_data, replay_expected[0].address, replay_expected[0].data));
      replay_reported = 1;
    end
    if (replay_ready) begin
      if (replay_count == 0)
        replay_first_cycle = cycle;
      replay_last_cycle = cycle;
      replay_count++;
      void'(replay_expected.pop_front());
      if (replay_expected.size() == 0) begin
        stall_active = 0;
        release_allowed = 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bench control
  // ---------------------------------------------------------------------------

  task automatic finish();
    if (turnaround_checks == 0)
      fail("no drain turn-around was checked");
    if (save_start_count > 0)
      $display("FIGURE save_start_cycles %0d", save_start_worst);
    if (save_start_exempt > 0)
      note($sformatf("%0d save starts not judged because of a page map access", save_start_exempt));
    if (error_count == 0) begin
      note($sformatf("test %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("test %s: %0d failures", test_name, error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Sequences live in a class because a simulator may copy a module task into
  // every caller, which makes the bench slow to compile.
  class bench_sequences;

    task automatic cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // A main reset stops the running command, so the scoreboard forgets it in the same cycle.
    task automatic assert_resets(bit main, bit control, int length);
      @(negedge clk);
      if (main) begin
        rst_n = 0;
        cancel_command();
      end
      if (control)
        ctl_rst_n = 0;
      cycles(length);
      rst_n = 1;
      ctl_rst_n = 1;
    endtask

    // ---------------------------------------------------------------------------
    // Control register access
    // ---------------------------------------------------------------------------

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                             input int expected_response = RESPONSE_OKAY);
      bit [1:0] response;
      bit lost;
      u_axi.write(address, data, strobe, response, lost);
      if (lost)
        fail($sformatf("AXI write to 0x%03h lost", address));
      else if (expected_response != RESPONSE_ANY && response != 2'(expected_response))
        fail($sformatf("AXI write to 0x%03h answered %0d, expected %0d", address, response, expected_response));
    endtask

    task automatic axi_read(input bit [11:0] address, output bit [31:0] data,
                            input int expected_response = RESPONSE_OKAY);
      bit [1:0] response;
      bit lost;
      u_axi.read(address, data, response, lost);
      if (lost)
        fail($sformatf("AXI read of 0x%03h lost", address));
      else if (expected_response != RESPONSE_ANY && response != 2'(expected_response))
        fail($sformatf("AXI read of 0x%03h answered %0d, expected %0d", address, response, expected_response));
    endtask

    task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
      bit [31:0] data;
      axi_read(address, data);
      if (data != expected)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    endtask

    task automatic check_errors();
      bit [31:0] data;
      axi_read(ADDR_ERROR, data);
      if ((data & ~uncertain_errors) != (expected_errors & ~uncertain_errors))
        fail($sformatf("ERROR reads 0x%02h, expected 0x%02h", data, expected_errors));
    endtask

    task automatic clear_errors(input bit [31:0] bits = 32'h7F);
      axi_write(ADDR_ERROR, bits);
      expected_errors &= ~bits;
      uncertain_errors &= ~bits;
      check_errors();
    endtask

    task automatic read_status(output bit [31:0] status);
      axi_read(ADDR_STATUS, status);
      if (status[31:7] != 0 || status[3] != 0)
        fail($sformatf("STATUS reads 0x%08h with reserved bits set", status));
      if (status[STATUS_BUSY] != (status[2:0] != STATE_IDLE))
        fail($sformatf("STATUS.BUSY is %0d in state %0d", status[STATUS_BUSY], status[2:0]));
    endtask

    task automatic wait_idle(input int limit = 20000);
      bit [31:0] status;
      longint start = cycle;
      do begin
        read_status(status);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("block not idle after %0d cycles (STATUS 0x%02h)", limit, status));
          finish();
        end
      end while (status[2:0] != STATE_IDLE);
    endtask

    task automatic expect_state(input bit [2:0] state, input string when);
      bit [31:0] status;
      read_status(status);
      if (status[2:0] != state)
        fail($sformatf("STATUS.state is %0d %s, expected %0d", status[2:0], when, state));
    endtask

    task automatic check_idle();
      bit [31:0] status;
      read_status(status);
      if (status[2:0] != STATE_IDLE)
        fail($sformatf("STATUS.state is %0d, expected idle", status[2:0]));
      if (status[STATUS_HELD] != held)
        fail($sformatf("STATUS.HELD is %0d, expected %0d", status[STATUS_HELD], held));
      if (status[STATUS_DIRTY] != model.any_dirty())
        fail($sformatf("STATUS.DIRTY is %0d with %0d dirty registers", status[STATUS_DIRTY], model.dirty_count()));
      if (drain_req != (held ? 12'hFFF : 12'h000))
        fail($sformatf("drain requests are 0x%03h while idle, HELD expected %0d", drain_req, held));
      read_expect(ADDR_SAVE_LENGTH, 32'(save_length_now), "SAVE_LENGTH");
      check_errors();
    endtask

    task automatic check_unshadowed();
      bit [31:0] data;
      axi_read(ADDR_UNSHADOWED, data);
      if (data != 32'(model.unshadowed))
        fail($sformatf("UNSHADOWED reads %0d, expected %0d", data, model.unshadowed));
    endtask

    task automatic clear_unshadowed();
      axi_write(ADDR_UNSHADOWED, 32'h0);
      model.unshadowed = 0;
      check_unshadowed();
    endtask

    task automatic set_base(input bit [39:0] base);
      if (base[31:0] != base_now[31:0] || base == 0)
        axi_write(ADDR_BASE_LO, base[31:0]);
      if (base[39:32] != base_now[39:32] || base == 0)
        axi_write(ADDR_BASE_HI, {24'h0, base[39:32]});
      base_now = {base[39:5], 5'b0};
    endtask

    task automatic set_restore_length(input int length);
      axi_write(ADDR_RESTORE_LENGTH, 32'(length));
    endtask

    task automatic set_inject(input bit inject);
      axi_write(ADDR_INJECT, {31'h0, inject});
      model.inject_parity = inject;
    endtask

    task automatic command(input bit [31:0] bits);
      axi_write(ADDR_CTRL, bits);
    endtask

    task automatic rejected_command(input bit [31:0] bits, input string why);
      note($sformatf("command 0x%0h %s, expect ERROR.COMMAND", bits, why));
      command(bits);
      expected_errors |= ERROR_COMMAND;
    endtask

    // ---------------------------------------------------------------------------
    // Page map
    // ---------------------------------------------------------------------------

    function automatic bit [31:0] map_word(bit valid, int base, int bound);
      return {valid, 7'b0, 8'(base), 5'b0, 11'(bound)};
    endfunction

    task automatic map_write(input int page, input bit [31:0] word, input bit taken, input bit [3:0] strobe = 4'hF);
      map_busy++;
      axi_write(ADDR_MAP + 12'(4 * page), word, strobe, taken ? RESPONSE_OKAY : RESPONSE_SLVERR);
      map_busy--;
      map_quiet_from = cycle + 8;
      if (taken)
        model.set_map_word(page, word);
      else
        expected_errors |= ERROR_MAP;
    endtask

    task automatic map_check(input int page);
      bit [31:0] data;
      map_busy++;
      axi_read(ADDR_MAP + 12'(4 * page), data);
      map_busy--;
      map_quiet_from = cycle + 8;
      if (data != model.map_word(page))
        fail($sformatf("MAP[%0d] reads 0x%08h, expected 0x%08h", page, data, model.map_word(page)));
    endtask

    // While rst_n holds the main domain, a map read is refused and returns 0.
    task automatic map_check_refused(input int page);
      bit [31:0] data;
      map_busy++;
      axi_read(ADDR_MAP + 12'(4 * page), data, RESPONSE_SLVERR);
      map_busy--;
      map_quiet_from = cycle + 8;
      if (data != 0)
        fail($sformatf("MAP[%0d] read during rst_n returns 0x%08h", page, data));
    endtask

    task automatic check_map();
      for (int page = 0; page < PAGES; page++)
        map_check(page);
    endtask

    // Four pages cover the shadow in an order that differs from their own.
    localparam bit [5:0] FULL_PAGES [4] = '{6'h21, 6'h12, 6'h05, 6'h3F};

    function automatic bit [15:0] full_address(int index);
      return {FULL_PAGES[index / 1024], 10'(index % 1024)};
    endfunction

    task automatic program_map(input bit [31:0] words [PAGES]);
      for (int page = 0; page < PAGES; page++)
        map_write(page, words[page], 1);
    endtask

    task automatic program_full_map();
      bit [31:0] words [PAGES];
      foreach (words[page])
        words[page] = 0;
      for (int k = 0; k < 4; k++)
        words[FULL_PAGES[k]] = map_word(1, 64 * k, 1024);
      program_map(words);
    endtask

    task automatic program_random_map();
      bit [31:0] words [PAGES];
      bit used [GROUPS];
      int base;
      int bound;
      int groups;
      bit free;
      foreach (words[page])
        words[page] = 0;
      for (int page = 0; page < PAGES; page++) begin
        if (!random.chance(30))
          continue;
        bound = random.chance(20) ? random.range(1, 1024) : 16 * random.range(1, 64);
        groups = (bound + 15) / 16;
        base = random.below(GROUPS);
        free = 1;
        for (int g = base; g < base + groups && g < GROUPS; g++)
          if (used[g])
            free = 0;
        if (!free)
          continue;
        for (int g = base; g < base + groups && g < GROUPS; g++)
          used[g] = 1;
        words[page] = map_word(1, base, bound);
      end
      program_map(words);
    endtask

    function automatic bit [15:0] mapped_address();
      bit [15:0] address;
      for (int attempt = 0; attempt < 200; attempt++) begin
        address = 16'(random.next());
        if (model.index(address) >= 0)
          return address;
      end
      for (int page = 0; page < PAGES; page++)
        if (model.page_valid[page] && model.page_bound[page] > 0)
          for (int attempt = 0; attempt < 50; attempt++) begin
            address = {6'(page), 10'(random.below(int'(model.page_bound[page])))};
            if (model.index(address) >= 0)
              return address;
          end
      return 16'h0;
    endfunction

    function automatic bit [15:0] unmapped_address();
      bit [15:0] address;
      for (int attempt = 0; attempt < 200; attempt++) begin
        address = 16'(random.next());
        if (model.index(address) < 0)
          return address;
      end
      return 16'hFFFF;
    endfunction

    // ---------------------------------------------------------------------------
    // Intake
    // ---------------------------------------------------------------------------

    task automatic push_write(input bit [15:0] address, input bit [31:0] data);
      u_intake.push(address, data);
    endtask

    // Draw the data only once the address is known, so every simulator draws in one order.
    task automatic push_random(input bit [15:0] address);
      u_intake.push(address, random.next());
    endtask

    task automatic push_random_writes(input int count, input int unmapped_percent = 0);
      for (int k = 0; k < count; k++)
        if (random.chance(unmapped_percent))
          push_random(unmapped_address());
        else
          push_random(mapped_address());
    endtask

    // Wait until every offered write is taken and has had time to reach the shadow.
    task automatic wait_intake(input int limit = 50000);
      longint start = cycle;
      while (!u_intake.idle()) begin
        @(negedge clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("intake still holds %0d writes after %0d cycles", u_intake.pending.size(), limit));
          finish();
        end
      end
      cycles(16);
    endtask

    // ---------------------------------------------------------------------------
    // Commands
    // ---------------------------------------------------------------------------

    task automatic begin_save(input bit [39:0] base, input bit check_drain_state = 1);
      set_base(base);
      save_active = 1;
      save_snapshot = 0;
      save_snapshot_due = 0;
      save_needs_drain = !held;
      save_start_cycle = cycle;
      save_base = {base[39:5], 5'b0};
      save_index = 0;
      save_first_cycle = -1;
      save_last_cycle = -1;
      save_expected = {};
      save_event_cycle = -1;
      save_request_cycle = -1;
      save_start_judged = 0;
      save_start_latency = -1;
      save_map_access = 0;
      drain_allowed = !held;
      command_running = 1;
      command(COMMAND_SAVE);

      // With the requests held, the save starts at the edge that takes the CTRL write, the edge
      // after the sample in which the master judged the transfer.
      if (!save_needs_drain) begin
        save_snapshot_due = 1;
        save_event_cycle = u_axi.write_taken_cycle + 1;
        judge_save_start();
      end
      else if (check_drain_state)
        expect_state(STATE_DRAIN, "right after a SAVE command");
    endtask

    task automatic end_save();
      bit [31:0] length;
      string start_name;
      wait_idle();
      if (!save_snapshot) begin
        if (!save_needs_drain || drain_done_cycle > save_start_cycle)
          take_save_snapshot(0);
        else
          fail("save ended without draining the stages");
      end
      if (save_index != save_expected.size())
        fail($sformatf("save wrote %0d beats of a %0d-beat record", save_index, save_expected.size()));
      judge_save_start();
      if (save_expected.size() > 0 && !save_start_judged)
        fail("the start of a save that wrote beats was not measured");
      save_active = 0;
      stall_active = 0;
      drain_allowed = 0;
      command_running = 0;
      if (save_parity_error)
        expected_errors |= ERROR_PARITY;
      axi_read(ADDR_SAVE_LENGTH, length);
      if (length != 32'(save_expected.size()))
        fail($sformatf("SAVE_LENGTH reads %0d, expected %0d", length, save_expected.size()));
      save_length_now = save_expected.size();
      if (!held)
        fail("drain requests not held after a save");
      record_base.push_back(save_base);
      record_length.push_back(save_expected.size());
      if (save_parity_error)
        note($sformatf("save at 0x%010h: %0d beats, %0d dirty registers, parity flagged", save_base,
                       save_expected.size(), model.dirty_count()));
      else
        note($sformatf("save at 0x%010h: %0d beats, %0d dirty registers", save_base, save_expected.size(),
                       model.dirty_count()));
      if (save_start_latency >= 0) begin
        start_name = "SAVE command";
        if (save_needs_drain)
          start_name = "last drain acknowledge";
        if (save_map_access)
          start_name = {start_name, ", not judged because of a page map access"};
        note($sformatf("first write request %0d cycles after the %s", save_start_latency, start_name));
      end
      check_idle();
    endtask

    task automatic save(input bit [39:0] base);
      begin_save(base);
      end_save();
    endtask

    task automatic begin_restore(input bit [39:0] base, input int length);
      set_base(base);
      set_restore_length(length);
      restore_beats = {};
      read_expected = {};
      for (int k = 0; k < length; k++) begin
        restore_beats.push_back(u_memory.beat(base_now + 40'(k) * 32));
        read_expected.push_back(base_now + 40'(k) * 32);
      end
      restore_length = length;
      restore_active = 1;
      restore_applied = 0;
      restore_apply_due = 0;
      restore_needs_drain = !held;
      restore_start_cycle = cycle;
      replay_expected = {};
      replay_count = 0;
      replay_first_cycle = -1;
      replay_last_cycle = -1;
      restore_end_beat = -1;
      restore_returns = 0;
      restore_end_cycle = -1;
      release_cycle = -1;
      release_reported = 0;
      drain_allowed = !held;
      command_running = 1;
      if (length == 0)
        release_allowed = 1;
      command(COMMAND_RESTORE);
      if (!restore_needs_drain)
        restore_apply_due = 1;
      else
        expect_state(STATE_DRAIN, "right after a RESTORE command");
    endtask

    task automatic end_restore();
      longint start;
      wait_idle(40000);
      if (!restore_applied) begin
        if (!restore_needs_drain || drain_done_cycle > restore_start_cycle)
          apply_restore(0);
        else
          fail("restore ended without draining the stages");
      end
      if (replay_expected.size() != 0)
        fail($sformatf("restore ended with %0d registers not replayed", replay_expected.size()));

      // every requested beat is read and returned
      start = cycle;
      while ((read_expected.size() > 0 || u_memory.owed() > 0) && cycle - start < 3000)
        @(negedge clk);
      if (read_expected.size() > 0)
        fail($sformatf("restore issued %0d of %0d read requests", restore_length - read_expected.size(),
                       restore_length));
      if (u_memory.owed() > 0)
        fail($sformatf("%0d read returns never taken", u_memory.owed()));
      restore_active = 0;
      stall_active = 0;
      drain_allowed = 0;
      command_running = 0;
      if (restore_record_error)
        expected_errors |= ERROR_RECORD;
      if (held)
        fail("drain requests still held after a restore");
      release_allowed = 0;
      if (restore_record_error)
        note($sformatf("restore of %0d beats at 0x%010h: %0d registers replayed, record cut short", restore_length,
                       base_now, replay_count));
      else
        note($sformatf("restore of %0d beats at 0x%010h: %0d registers replayed", restore_length, base_now,
                       replay_count));
      if (release_cycle >= 0)
        note($sformatf("requests fell %0d cycles after the end of the record", release_cycle));
      check_idle();
    endtask

    task automatic restore(input bit [39:0] base, input int length);
      begin_restore(base, length);
      end_restore();
    endtask

    task automatic clear();
      command_running = 1;
      command(COMMAND_CLEAR);
      model.clear();
      expect_state(STATE_CLEAR, "after a clear command");
      wait_idle();
      command_running = 0;
      check_idle();
    endtask

    task automatic release_requests();
      release_allowed = 1;
      command(COMMAND_RELEASE);
      cycles(8);
      if (drain_req != 0)
        fail($sformatf("drain requests 0x%03h after RELEASE", drain_req));
      release_allowed = 0;
      drain_allowed = 0;
    endtask

    // ---------------------------------------------------------------------------
    // Settings
    // ---------------------------------------------------------------------------

    task automatic no_backpressure();
      u_intake.gap_percent = 0;
      u_memory.write_percent = 100;
      u_memory.write_hold = 0;
      u_memory.read_percent = 100;
      u_memory.return_percent = 100;
      u_memory.latency_min = 6;
      u_memory.latency_max = 6;
      u_downstream.replay_percent = 100;
      u_downstream.rise_min = 0;
      u_downstream.rise_max = 0;
      u_downstream.fall_min = 0;
      u_downstream.fall_max = 0;
      u_axi.ready_percent = 100;
      u_axi.delay_max = 0;
    endtask

    task automatic random_backpressure();
      u_intake.gap_percent = random.range(0, 60);
      u_memory.write_percent = random.range(20, 95);
      u_memory.read_percent = random.range(20, 95);
      u_memory.return_percent = random.range(20, 95);
      u_memory.latency_min = random.range(1, 10);
      u_memory.latency_max = u_memory.latency_min + random.range(0, 30);
      u_downstream.replay_percent = random.range(20, 95);
      u_downstream.rise_min = random.range(0, 3);
      u_downstream.rise_max = u_downstream.rise_min + random.range(0, 10);
      u_downstream.fall_min = random.range(0, 3);
      u_downstream.fall_max = u_downstream.fall_min + random.range(0, 10);
      u_axi.ready_percent = random.range(20, 95);
      u_axi.delay_max = random.range(0, 4);
      note($sformatf("backpressure: intake gaps %0d%%, write %0d%%, read %0d%%, return %0d%% after %0d-%0d cycles",
                     u_intake.gap_percent, u_memory.write_percent, u_memory.read_percent, u_memory.return_percent,
                     u_memory.latency_min, u_memory.latency_max));
      note($sformatf("backpressure: replay %0d%%, AXI %0d%%", u_downstream.replay_percent, u_axi.ready_percent));
    endtask

    // ---------------------------------------------------------------------------
    // Start
    // ---------------------------------------------------------------------------

    task automatic power_on();
      no_backpressure();
      assert_resets(1, 1, 12);
      started = 1;
      wait_idle();
      check_idle();
    endtask

    `include "gctx_tb_tests.svh"

  endclass

  bench_sequences sequences;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    model = new();
    random = new(seed);
    u_axi.reseed(seed * 16 + 1);
    u_memory.reseed(seed * 16 + 2);
    u_downstream.reseed(seed * 16 + 3);
    u_intake.reseed(seed * 16 + 4);
    note($sformatf("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));
    sequences = new();
    sequences.run(test_name);
    finish();
  end

endmodule
