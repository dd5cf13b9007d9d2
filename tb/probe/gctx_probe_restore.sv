`timescale 1ns/1ps
// Restore end probe

module gctx_probe_restore #(
  parameter int LANES = 16
);
  import gctx_tb_pkg::*;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         ctl_rst_n = 0;
  logic         ctl_phase;
  logic         reg_in_valid = 0;
  logic         reg_in_ready;
  logic [15:0]  reg_in_addr = '0;
  logic [31:0]  reg_in_data = '0;
  logic         replay_valid;
  logic         replay_ready;
  logic [15:0]  replay_addr;
  logic [31:0]  replay_data;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [39:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [39:0]  mem_rd_addr;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [255:0] mem_rsp_data;
  logic [11:0]  drain_req;
  logic [11:0]  drain_ack;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  gctx #(.COMPACT_LANES(LANES)) dut (
    .clk (clk), .rst_n (rst_n), .ctl_rst_n (ctl_rst_n), .ctl_phase (ctl_phase),
    .reg_in_valid (reg_in_valid), .reg_in_ready (reg_in_ready), .reg_in_addr (reg_in_addr),
    .reg_in_data (reg_in_data),
    .replay_valid (replay_valid), .replay_ready (replay_ready), .replay_addr (replay_addr),
    .replay_data (replay_data),
    .mem_wr_valid (mem_wr_valid), .mem_wr_ready (mem_wr_ready), .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .mem_rd_valid (mem_rd_valid), .mem_rd_ready (mem_rd_ready), .mem_rd_addr (mem_rd_addr),
    .mem_rsp_valid (mem_rsp_valid), .mem_rsp_ready (mem_rsp_ready), .mem_rsp_data (mem_rsp_data),
    .drain_req (drain_req), .drain_ack (drain_ack),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  gctx_tb_axi u_axi (
    .clk (clk), .ctl_phase (ctl_phase), .ctl_rst_n (ctl_rst_n),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp)
  );

  gctx_tb_memory u_memory (
    .clk (clk), .rst_n (rst_n), .ctl_rst_n (ctl_rst_n),
    .mem_wr_valid (mem_wr_valid), .mem_wr_ready (mem_wr_ready), .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data),
    .mem_rd_valid (mem_rd_valid), .mem_rd_ready (mem_rd_ready), .mem_rd_addr (mem_rd_addr),
    .mem_rsp_valid (mem_rsp_valid), .mem_rsp_ready (mem_rsp_ready), .mem_rsp_data (mem_rsp_data)
  );

  gctx_tb_downstream u_downstream (
    .clk (clk), .drain_req (drain_req), .drain_ack (drain_ack),
    .replay_valid (replay_valid), .replay_ready (replay_ready), .replay_addr (replay_addr),
    .replay_data (replay_data)
  );

  // clock at the 1.2 GHz grade's period
  real period_ns = 0.833;

  initial
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end

  // count rising edges
  longint now = 0;

  always @(posedge clk)
    now++;

  always @(negedge clk)
    cycle++;

  // drive the intake from a queue
  register_write_t intake_queue [$];
  bit intake_take = 0;

  always @(negedge clk) begin
    if (intake_take)
      void'(intake_queue.pop_front());
    reg_in_valid = intake_queue.size() > 0;
    if (reg_in_valid) begin
      reg_in_addr = intake_queue[0].address;
      reg_in_data = intake_queue[0].data;
    end
    intake_take = reg_in_valid && reg_in_ready;
  end

  // watch the restore's end a quarter period after the falling edge
  bit        watching = 0;
  longint    last_replay = -1;
  longint    last_return = -1;
  longint    requests_fall = -1;
  longint    ready_rise = -1;
  longint    end_beat_return = -1;
  int        waiting_at_end = 0;
  int        returns_seen = 0;
  int        end_beat = 0;
  int        replays_seen = 0;
  longint    turn_edges [$];
  bit [11:0] requests_before = '0;
  bit        ready_before = 0;
  bit        offer_before = 0;
  bit        transfer_before = 0;
  longint    offer = -1;
  longint    last_offer = -1;
  bit        ended_before = 0;
  bit        turn_before = 0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (watching) begin
      if (replay_valid && (!offer_before || transfer_before))
        offer = now;
      if (replay_valid && replay_ready) begin
        last_replay = now + 1;
        last_offer = offer;
        replays_seen++;
      end
      if (mem_rsp_valid && mem_rsp_ready) begin
        if (returns_seen == end_beat)
          end_beat_return = now + 1;
        last_return = now + 1;
        returns_seen++;
      end
      if (drain_req == 12'd0 && requests_before != 12'd0 && requests_fall < 0)
        requests_fall = now;
      if (reg_in_ready && !ready_before && ready_rise < 0)
        ready_rise = now;
      // Take the record end, the beats waiting in the staging buffer then and the page map
      // turns from inside the design, since the ports do not show them.
      if (dut.u_expander.ended_q && !ended_before)
        waiting_at_end = int'(dut.u_staging.stored_q);
      if (dut.u_intake.turn_q && !turn_before)
        turn_edges.push_back(now);
    end
    offer_before = replay_valid;
    transfer_before = replay_valid && replay_ready;
    requests_before = drain_req;
    ready_before = reg_in_ready;
    ended_before = dut.u_expander.ended_q;
    turn_before = dut.u_intake.turn_q;
  end

  // print the restore end's signals over a window of edges
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (now >= trace_from && now <= trace_to)
      $display("edge %0d: turn %b reg %b ended %b finished %b replay_empty %b idle %b state %0d release %b | replay %b/%b req %03h ready %b",
               now, dut.u_intake.turn_q, dut.u_expander.register_valid_q, dut.u_expander.ended_q,
               dut.u_expander.finished, dut.u_replay.empty, dut.u_intake.idle, dut.u_ctrl.state_q,
               dut.u_ctrl.release_q, replay_valid, replay_ready, drain_req, reg_in_ready);
  end

  // control register access, one at a time
  bit axi_taken = 0;

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data);
    bit [1:0] response;
    bit lost;
    while (axi_taken)
      @(negedge clk);
    axi_taken = 1;
    u_axi.write(address, data, 4'hF, response, lost);
    axi_taken = 0;
    if (lost || response != RESPONSE_OKAY)
      fail($sformatf("AXI write to 0x%03h answered %0d", address, response));
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit lost;
    while (axi_taken)
      @(negedge clk);
    axi_taken = 1;
    u_axi.read(address, data, response, lost);
    axi_taken = 0;
    if (lost || response != RESPONSE_OKAY)
      fail($sformatf("AXI read of 0x%03h answered %0d", address, response));
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    int polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
      repeat (4)
        @(negedge clk);
    end while (status[STATUS_BUSY] && polls < 20000);
    if (polls >= 20000)
      fail("block never returned to idle");
  endtask

  random_source random = new(7);

  // toggle replay_ready in bursts
  bit bursts = 0;

  initial
    forever begin
      @(negedge clk);
      if (bursts) begin
        u_downstream.replay_percent = u_downstream.replay_percent == 0 ? 100 : 0;
        repeat (random.range(1, 20))
          @(negedge clk);
      end
    end

  // issue one page map read once the replay nears its end
  int  map_read_after = -1;
  int  map_chance = 50;

  task automatic map_read_late();
    bit [31:0] data;
    while (watching && replays_seen < map_read_after)
      @(negedge clk);
    if (watching)
      axi_read(ADDR_MAP + 12'd4 * 12'(random.below(4)), data);
  endtask

  // tallies, kept by figure name and value
  string names [$];
  int    counts [string];

  function automatic void tally(string name, int value);
    string key = $sformatf("%s: %0d", name, value);
    bit known = 0;
    foreach (names[i])
      if (names[i] == name)
        known = 1;
    if (!known)
      names.push_back(name);
    if (!counts.exists(key))
      counts[key] = 0;
    counts[key]++;
  endfunction

  // note a restore outside the specification's figures
  int outside_count = 0;

  function automatic void outside(string message);
    outside_count++;
    $display("OUTSIDE cycle %0d: %s", cycle, message);
  endfunction

  string kind_names [3] = '{"full length", "longer length", "zero first word"};
  string replay_names [3] = '{"always ready", "random", "in bursts"};

  // restore trials
  task automatic trial(int number);
    int registers;
    int kind;
    int extra;
    int replay_mode;
    int latency;
    int returns;
    bit map_access;
    bit [31:0] data;
    bit [31:0] saved_beats;
    int length;
    bit [15:0] address;
    bit used [bit [15:0]];
    longint replay_term;
    longint bound;
    int turns_near;
    string setting;
    beat_t beats [$];

    // pick the trial's settings
    kind = random.below(3);
    registers = random.range(1, 200);
    extra = kind == 0 || random.chance(25) ? 0 : random.range(1, random.chance(50) ? 8 : 300);
    replay_mode = random.below(3);
    latency = random.range(3, 40);
    returns = random.chance(50) ? 100 : random.range(40, 99);
    map_access = random.chance(map_chance);

    // fill and save from a clear bitmap
    axi_write(ADDR_CTRL, COMMAND_CLEAR);
    wait_idle();
    used.delete();
    for (int i = 0; i < registers; i++) begin
      do address = 16'(random.below(4096)); while (used.exists(address));
      used[address] = 1;
      intake_queue.push_back('{address: address, data: random.next()});
    end
    while (intake_queue.size() > 0)
      @(negedge clk);
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    u_memory.return_percent = 100;
    u_downstream.replay_percent = 100;
    bursts = 0;
    axi_write(ADDR_CTRL, COMMAND_SAVE);
    wait_idle();
    axi_read(ADDR_SAVE_LENGTH, saved_beats);
    axi_write(ADDR_CTRL, COMMAND_CLEAR);
    wait_idle();

    // shape the record in memory
    length = int'(saved_beats);
    saved_record_into(length, beats);
    end_beat = record_end_beat(beats, length);
    if (kind == 1) begin
      u_memory.image[40'h10_0000_0000 + 40'(length) * 32] = '0;
      if (end_beat == length - 1 && !ends_with_zero(length))
        end_beat = length;
      length = length + 1 + extra;
    end else if (kind == 2) begin
      u_memory.image[40'h10_0000_0000] = '0;
      end_beat = 0;
      length = 1 + extra;
    end
    axi_write(ADDR_RESTORE_LENGTH, 32'(length));

    // restore under the trial's port behaviour
    u_memory.latency_min = latency;
    u_memory.latency_max = latency + random.below(8);
    u_memory.return_percent = returns;
    u_downstream.replay_percent = replay_mode == 0 ? 100 : (replay_mode == 1 ? random.range(30, 90) : 100);
    bursts = replay_mode == 2;
    last_replay = -1;
    last_return = -1;
    requests_fall = -1;
    ready_rise = -1;
    end_beat_return = -1;
    returns_seen = 0;
    replays_seen = 0;
    turn_edges.delete();
    ready_before = 1;
    watching = 1;
    map_read_after = map_access ? registers - random.below(12) : -1;
    axi_write(ADDR_CTRL, COMMAND_RESTORE);
    if (map_access && kind != 2)
      fork
        map_read_late();
      join_none
    wait_idle();
    repeat (20)
      @(negedge clk);
    watching = 0;
    bursts = 0;
    u_downstream.replay_percent = 100;

    // tally the figures
    turns_near = 0;
    foreach (turn_edges[i])
      if (turn_edges[i] >= last_replay - 12 && turn_edges[i] <= ready_rise)
        turns_near++;
    setting = $sformatf("%s record, %0d registers, %0d beats, replay %s, latency %0d, returns %0d%%, %0d map turns",
                        kind_names[kind], registers, length, replay_names[replay_mode], latency, returns,
                        turns_near);
    if (kind != 2) begin
      tally("ready after the last replay", int'(ready_rise - last_replay));
      tally("requests after the last replay", int'(requests_fall - last_replay));
    end
    tally("ready after the last return", int'(ready_rise - last_return));
    tally("requests after the return of the beat with the end", int'(requests_fall - end_beat_return));
    tally("beats waiting at the record end", waiting_at_end);
    tally("page map turns from 12 cycles before the last replay to the opening", turns_near);
    if (kind == 0 && turns_near == 0)
      tally("full length, no map turn, ready after the last replay", int'(ready_rise - last_replay));
    if (kind == 0 && turns_near > 0)
      tally("full length, map turn, ready after the last replay", int'(ready_rise - last_replay));
    if (kind == 2 && length == 1) begin
      tally("zero first word, length 1, ready after its return", int'(ready_rise - last_return));
      tally("zero first word, length 1, requests after its return", int'(requests_fall - last_return));
    end

    // Tell the early end of review row P7, which releases 1.0 to 2.2 carry, from a miss.
    if (kind != 2 && turns_near > 0 && requests_fall == last_offer + 2 && ready_rise == last_offer + 1
        && requests_fall < last_replay + 3) begin
      tally("early end after a map turn, requests after the last replay", int'(requests_fall - last_replay));
      note($sformatf("early end: last register offered at %0d, ready rose at %0d, requests fell at %0d, taken at %0d; %s",
                     last_offer, ready_rise, requests_fall, last_replay, setting));
      return;
    end

    // compare them with the bounds that the specification gives
    replay_term = kind == 2 ? 0 : last_replay;
    bound = replay_term + 3 > end_beat_return + 7 ? replay_term + 3 : end_beat_return + 7;
    if (requests_fall != bound)
      outside($sformatf("requests fell at %0d, not %0d (last replay %0d, end beat return %0d); %s",
                        requests_fall, bound, last_replay, end_beat_return, setting));
    if (kind != 2 && ready_rise < last_replay + 2)
      outside($sformatf("ready rose at %0d, before the last replay %0d + 2; %s", ready_rise, last_replay, setting));
    if (ready_rise < last_return + 5)
      outside($sformatf("ready rose at %0d, before the last return %0d + 5; %s", ready_rise, last_return, setting));
    bound = replay_term + 4 > last_return + 6 ? replay_term + 4 : last_return + 6;
    bound = bound + waiting_at_end + turns_near;
    if (ready_rise > bound)
      outside($sformatf("ready rose at %0d, after %0d (last replay %0d, last return %0d, %0d waiting); %s",
                        ready_rise, bound, last_replay, last_return, waiting_at_end, setting));
    if (number % 500 == 0)
      note($sformatf("probe: %0d restores, %0d outside", number, outside_count));
  endtask

  // read back the saved record from the memory model
  function automatic void saved_record_into(int length, output beat_t beats [$]);
    beats = {};
    for (int k = 0; k < length; k++)
      beats.push_back(u_memory.beat(40'h10_0000_0000 + 40'(k) * 32));
  endfunction

  function automatic bit ends_with_zero(int length);
    beat_t beats [$];
    bit [31:0] header;
    int position = 0;
    saved_record_into(length, beats);
    while (position < length * WORDS_PER_BEAT) begin
      header = beats[position / WORDS_PER_BEAT][32 * (position % WORDS_PER_BEAT) +: 32];
      if (header == 0)
        return 1;
      position += 1 + $countones(header[15:0]);
    end
    return 0;
  endfunction

  // run the trials
  initial begin
    int trials;
    int seed;
    int map_percent;
    if (!$value$plusargs("trials=%d", trials))
      trials = 300;
    if ($value$plusargs("seed=%d", seed))
      random = new(seed);
    if ($value$plusargs("map_percent=%d", map_percent))
      map_chance = map_percent;
    repeat (8)
      @(negedge clk);
    rst_n = 1;
    ctl_rst_n = 1;
    repeat (4)
      @(negedge clk);
    wait_idle();

    // map pages 0 to 3 onto the whole shadow, and skip no stage
    for (int page = 0; page < 4; page++)
      axi_write(ADDR_MAP + 12'(4 * page), {1'b1, 7'd0, 8'(64 * page), 5'd0, 11'd1024});
    axi_write(ADDR_BASE_LO, 32'h0);
    axi_write(ADDR_BASE_HI, 32'h10);

    for (int number = 1; number <= trials; number++)
      trial(number);

    foreach (names[i]) begin
      string line;
      line = $sformatf("FIGURE %s:", names[i]);
      for (int value = -20; value <= 1100; value++)
        if (counts.exists($sformatf("%s: %0d", names[i], value)))
          line = {line, $sformatf(" %0d (%0d)", value, counts[$sformatf("%s: %0d", names[i], value)])};
      $display("%s", line);
    end
    $display("probe: %0d restores, %0d outside the specification's figures, %0d bench failures",
             trials, outside_count, error_count);
    $finish;
  end

endmodule
