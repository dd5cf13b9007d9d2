// Garcinia-CTX bench runs

    // ---------------------------------------------------------------------------
    // Waits with a bound
    // ---------------------------------------------------------------------------

    task automatic wait_request(input int stage, input int limit = 5000);
      longint start = cycle;
      while (!drain_req[stage]) begin
        @(negedge clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("drain_req[%0d] not raised within %0d cycles", stage, limit));
          finish();
        end
      end
    endtask

    task automatic wait_beats(input int count, input int limit = 20000);
      longint start = cycle;
      while (save_index < count) begin
        @(negedge clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("save wrote %0d beats, waited for %0d", save_index, count));
          finish();
        end
      end
    endtask

    task automatic wait_replays(input int count, input int limit = 20000);
      longint start = cycle;
      while (replay_count < count) begin
        @(negedge clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("restore replayed %0d registers, waited for %0d", replay_count, count));
          finish();
        end
      end
    endtask

    task automatic wait_record_end(input int limit = 5000);
      longint start = cycle;
      while (restore_end_cycle < 0) begin
        @(negedge clk);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("the beat that ends the record did not return within %0d cycles", limit));
          finish();
        end
      end
    endtask

    task automatic wait_acks_low(input int limit = 5000);
      longint start = cycle;
      while (drain_ack != 0) begin
        @(negedge clk);
        if (cycle - start > longint'(limit)) begin
          fail("drain acknowledges did not fall");
          finish();
        end
      end
    endtask

    // Forget a command that a reset or a release has stopped.
    task automatic cancel_command();
      save_active = 0;
      save_event_cycle = -1;
      save_request_cycle = -1;
      save_snapshot = 0;
      restore_active = 0;
      restore_applied = 0;
      read_expected = {};
      replay_expected = {};
      stall_active = 0;
      drain_allowed = 0;
      command_running = 0;
    endtask

    function automatic bit [39:0] random_base();
      bit [7:0] high = 8'(random.next());
      bit [15:0] middle = 16'(random.next());
      bit [10:0] low = 11'(random.next());
      return {high, middle, low, 5'h0};
    endfunction

    task automatic shuffled_full_writes(input int extra);
      int order [REGISTERS];
      int other;
      int swap;
      foreach (order[i])
        order[i] = i;
      for (int i = REGISTERS - 1; i > 0; i--) begin
        other = random.below(i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      foreach (order[i])
        push_random(full_address(order[i]));
      for (int k = 0; k < extra; k++)
        push_random(full_address(random.below(REGISTERS)));
    endtask

    task automatic group_writes(input int group, input bit [15:0] mask);
      for (int bank = 0; bank < BANKS; bank++)
        if (mask[bank])
          push_random(full_address(group * BANKS + bank));
    endtask

    // ---------------------------------------------------------------------------
    // workload: every register, full save and full restore
    // ---------------------------------------------------------------------------

    task automatic test_workload();
      bit [39:0] base = 40'h12_3456_0000;
      bit [39:0] second = 40'h00_0040_0000;
      longint save_cycles;
      longint restore_cycles;

      // program the map and set every register
      program_full_map();
      shuffled_full_writes(300);
      for (int k = 0; k < 40; k++)
        push_random(unmapped_address());
      wait_intake();
      if (model.dirty_count() != REGISTERS)
        fail($sformatf("%0d registers dirty after the workload writes", model.dirty_count()));
      check_unshadowed();
      check_idle();

      // save the full context with the write channel always ready
      save(base);
      if (record_length[$] != FULL_BEATS)
        fail($sformatf("full record is %0d beats", record_length[$]));
      save_cycles = save_last_cycle - save_first_cycle + 1;
      $display("FIGURE full_save_cycles %0d", save_cycles);
      if (save_cycles > FULL_SAVE_LIMIT)
        fail($sformatf("full save took %0d cycles, limit %0d", save_cycles, FULL_SAVE_LIMIT));

      // restore it with replay always ready
      restore(base, FULL_BEATS);
      restore_cycles = replay_last_cycle - replay_first_cycle + 1;
      $display("FIGURE full_restore_cycles %0d", restore_cycles);
      if (replay_count != REGISTERS)
        fail($sformatf("full restore replayed %0d registers", replay_count));
      if (restore_cycles > FULL_RESTORE_LIMIT)
        fail($sformatf("full restore took %0d cycles, limit %0d", restore_cycles, FULL_RESTORE_LIMIT));
      check_unshadowed();

      // save the restored shadow again
      save(second);
      for (int k = 0; k < FULL_BEATS; k++)
        if (u_memory.beat(second + 40'(k) * 32) != u_memory.beat(base + 40'(k) * 32)) begin
          fail($sformatf("beat %0d of the second full record differs from the first", k));
          break;
        end
    endtask

    // ---------------------------------------------------------------------------
    // backpressure: random contexts with random stalls on every port
    // ---------------------------------------------------------------------------

    task automatic test_backpressure();
      int pick;
      program_random_map();
      for (int round = 0; round < 10; round++) begin
        random_backpressure();
        push_random_writes(random.range(20, 700), 10);
        wait_intake();
        check_unshadowed();
        save(random_base());
        if (random.chance(75)) begin
          pick = random.below(record_base.size());
          restore(record_base[pick], record_length[pick]);
        end
        if (random.chance(30))
          clear();
      end

      // end on a full context under backpressure
      random_backpressure();
      clear();
      program_full_map();
      shuffled_full_writes(0);
      wait_intake();
      save(random_base());
      restore(record_base[$], record_length[$]);
      check_unshadowed();
    endtask

    // ---------------------------------------------------------------------------
    // sparse: empty, single-register, sparse and full contexts
    // ---------------------------------------------------------------------------

    task automatic test_sparse();
      bit [39:0] base = 40'h00_8000_0000;
      bit [31:0] length;
      program_full_map();
      u_memory.write_percent = 70;

      // empty context
      save(base);

      // first and last register
      push_random(full_address(0));
      wait_intake();
      save(base + 40'h1_0000);
      clear();
      push_random(full_address(REGISTERS - 1));
      wait_intake();
      save(base + 40'h2_0000);
      clear();

      // one register in the first and last rows, many empty rows between
      push_random(full_address(5));
      push_random(full_address(63 * 64 + 40));
      wait_intake();
      save(base + 40'h3_0000);
      clear();

      // four single-register groups in one row
      for (int group = 8; group < 12; group++)
        push_random(full_address(group * BANKS + random.below(BANKS)));
      wait_intake();
      save(base + 40'h4_0000);

      // one register in every row, added to the saved ones
      for (int row = 0; row < 64; row++)
        push_random(full_address(row * 64 + random.below(64)));
      wait_intake();
      save(base + 40'h5_0000);

      // random masks in random groups
      for (int k = 0; k < 30; k++)
        begin
          int group = random.below(GROUPS);
          group_writes(group, 16'(random.next()));
        end
      wait_intake();
      save(base + 40'h6_0000);
      save(base + 40'h7_0000);
      restore(base + 40'h7_0000, record_length[$]);
      save(base + 40'h8_0000);

      // full context, then empty again
      shuffled_full_writes(0);
      wait_intake();
      save(base + 40'h9_0000);

      // Records across 32 KB, 32 MB and 4 GB boundaries. The bases put the first carry at
      // odd and at even beat counts from the start.
      save(40'h00_FFFF_FC00);
      restore(40'h00_FFFF_FC00, record_length[$]);
      save(40'h01_0000_7F80);
      restore(40'h01_0000_7F80, record_length[$]);
      save(40'h00_0000_7FE0);
      restore(40'h00_0000_7FE0, record_length[$]);
      save(40'h03_01FF_FFA0);
      restore(40'h03_01FF_FFA0, record_length[$]);
      clear();
      save(base + 40'hA_0000);
      axi_read(ADDR_SAVE_LENGTH, length);
      if (length != 0)
        fail($sformatf("SAVE_LENGTH reads %0d after an empty save", length));

      // single register restored
      push_random(full_address(1234));
      wait_intake();
      save(base + 40'hB_0000);
      restore(base + 40'hB_0000, 1);
    endtask

    // ---------------------------------------------------------------------------
    // parity: injected parity errors
    // ---------------------------------------------------------------------------

    task automatic test_parity();
      bit [39:0] base = 40'h03_0000_0000;
      bit [15:0] injected [$];
      program_full_map();

      // inject on some registers and not on others
      set_inject(1);
      injected = '{full_address(3 * 16 + 1), full_address(3 * 16 + 5), full_address(10 * 16)};
      foreach (injected[i])
        push_random(injected[i]);
      wait_intake();
      set_inject(0);
      push_random(full_address(3 * 16 + 2));
      push_random(full_address(20 * 16 + 9));
      push_write(full_address(200 * 16 + 15), 32'h0000FFFF);
      wait_intake();
      save(base);
      check_errors();
      clear_errors(ERROR_PARITY);

      // rewrite the injected registers with good parity
      foreach (injected[i])
        push_random(injected[i]);
      wait_intake();
      save(base + 40'h1_0000);

      // an injected register that is no longer dirty is not checked
      set_inject(1);
      push_random(full_address(40 * 16 + 7));
      wait_intake();
      set_inject(0);
      clear();
      push_random(full_address(40 * 16 + 8));
      wait_intake();
      save(base + 40'h2_0000);

      // every parity pattern of a data word
      set_inject(1);
      for (int k = 0; k < 32; k++)
        push_write(full_address(100 * 16 + k), 32'h1 << k);
      push_write(full_address(103 * 16), 32'hFFFFFFFF);
      push_write(full_address(103 * 16 + 1), 32'h0);
      wait_intake();
      set_inject(0);
      save(base + 40'h3_0000);
      clear_errors(ERROR_PARITY);

      // a restore writes fresh parity, inverted while INJECT is set
      restore(base + 40'h3_0000, record_length[$]);
      save(base + 40'h4_0000);
      check_errors();
      set_inject(1);
      restore(base + 40'h4_0000, record_length[$]);
      set_inject(0);
      save(base + 40'h4_8000);
      if (!save_parity_error)
        fail("a restore with INJECT set saved no parity error");
      clear_errors(ERROR_PARITY);
      restore(base + 40'h4_0000, record_length[$ - 1]);
      save(base + 40'h4_8000);
      check_errors();

      // INJECT holds only its own bit
      axi_write(ADDR_INJECT, 32'hFFFF_FFFE);
      read_expect(ADDR_INJECT, 32'h0, "INJECT");
      axi_write(ADDR_INJECT, 32'hFFFF_FFFF);
      read_expect(ADDR_INJECT, 32'h1, "INJECT");
      model.inject_parity = 1;

      // injected parity over a larger context with backpressure
      random_backpressure();
      push_random_writes(400);
      wait_intake();
      set_inject(0);
      push_random_writes(200);
      wait_intake();
      save(base + 40'h5_0000);
      check_errors();
    endtask

    // ---------------------------------------------------------------------------
    // drain_errors: misbehaving stages
    // ---------------------------------------------------------------------------

    task automatic test_drain_errors();
      bit [39:0] base = 40'h00_0100_0000;
      longint start;
      longint waited;
      int requests_before;
      program_full_map();
      push_random_writes(100);
      wait_intake();

      // orphan acknowledge while idle
      note("orphan acknowledge on stage 3");
      u_downstream.override_value[3] = 1;
      u_downstream.override_enable[3] = 1;
      cycles(6);
      u_downstream.override_enable[3] = 0;
      cycles(6);
      check_errors();
      if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
        fail("the orphan acknowledge was not driven");
      clear_errors();

      // early acknowledge that does not count, then falls and rises again
      note("early acknowledge on stage 6");
      u_downstream.rise_min = 4;
      u_downstream.rise_max = 6;
      begin_save(base);
      wait_request(5);
      u_downstream.override_value[6] = 1;
      u_downstream.override_enable[6] = 1;
      wait_request(6);
      cycles(60);
      if (drain_req[7])
        fail("drain_req[7] rose after an acknowledge that was high before its request");
      expect_state(STATE_DRAIN, "while waiting for an early acknowledge");
      u_downstream.override_value[6] = 0;
      cycles(3);
      u_downstream.override_enable[6] = 0;
      end_save();
      clear_errors();

      // early acknowledge, wait ended with RELEASE
      note("early acknowledge on stage 9, ended by RELEASE");
      release_requests();
      wait_acks_low();
      begin_save(base + 40'h1_0000);
      wait_request(8);
      u_downstream.override_value[9] = 1;
      u_downstream.override_enable[9] = 1;
      wait_request(9);
      cycles(40);
      if (drain_req[10])
        fail("drain_req[10] rose after an acknowledge that was high before its request");
      cancel_command();
      release_allowed = 1;
      command(COMMAND_RELEASE);
      wait_idle();
      cycles(4);
      release_allowed = 0;
      u_downstream.override_enable[9] = 0;
      wait_acks_low();
      check_idle();
      clear_errors();

      // acknowledge falling while its request is high
      note("acknowledge of stage 2 falls early");
      begin_save(base + 40'h2_0000);
      wait_request(3);
      u_downstream.override_value[2] = 0;
      u_downstream.override_enable[2] = 1;
      cycles(4);
      end_save();
      u_downstream.override_enable[2] = 0;
      cycles(20);
      check_errors();
      clear_errors();

      // stuck acknowledge: the wait for all acknowledges low is bounded
      note("acknowledge of stage 9 stuck high");
      u_downstream.override_value[9] = 1;
      u_downstream.override_enable[9] = 1;
      release_requests();
      cycles(20);
      drain_allowed = 0;
      command(COMMAND_SAVE);
      start = u_axi.write_address_cycle;
      cycles(500);
      expect_state(STATE_DRAIN, "while waiting for a stuck acknowledge");
      wait_idle(3000);
      waited = cycle - start;
      note($sformatf("command ended %0d cycles after it was sent", waited));
      if (waited < DRAIN_WAIT_LIMIT)
        fail($sformatf("drain wait ended after %0d cycles, before %0d", waited, DRAIN_WAIT_LIMIT));
      if (waited > DRAIN_WAIT_LIMIT + 120)
        fail($sformatf("drain wait ended after %0d cycles, bound %0d", waited, DRAIN_WAIT_LIMIT));
      expected_errors |= ERROR_DRAIN_TIMEOUT;
      check_idle();
      clear_errors();

      // stuck acknowledge that falls within the bound
      note("acknowledge of stage 9 falls after 600 cycles");
      begin_save(base + 40'h3_0000);
      cycles(600);
      u_downstream.override_enable[9] = 0;
      end_save();

      // RELEASE then SAVE waits for slow acknowledges to fall
      note("slow falling acknowledges after RELEASE");
      u_downstream.fall_min = 200;
      u_downstream.fall_max = 400;
      release_requests();
      begin_save(base + 40'h4_0000);
      end_save();
      u_downstream.fall_min = 0;
      u_downstream.fall_max = 3;

      // RELEASE during the drain of a save and of a restore
      note("RELEASE during drains");
      release_requests();
      wait_acks_low();
      u_downstream.rise_min = 10;
      u_downstream.rise_max = 20;
      begin_save(base + 40'h5_0000);
      wait_request(4);
      cancel_command();
      release_allowed = 1;
      command(COMMAND_RELEASE);
      wait_idle();
      cycles(4);
      release_allowed = 0;
      wait_acks_low();
      check_idle();
      requests_before = u_memory.requests_taken;
      begin_restore(base, record_length[0]);
      wait_request(7);
      cancel_command();
      release_allowed = 1;
      command(COMMAND_RELEASE);
      wait_idle();
      cycles(4);
      release_allowed = 0;
      check_idle();
      if (replay_count != 0 || u_memory.requests_taken != requests_before)
        fail("a restore released during its drain read or replayed");

      // drain with immediate acknowledges, then a full restore cycle
      u_downstream.rise_min = 0;
      u_downstream.rise_max = 0;
      save(base + 40'h6_0000);
      restore(base + 40'h6_0000, record_length[$]);
    endtask

    // ---------------------------------------------------------------------------
    // page_map: map rules
    // ---------------------------------------------------------------------------

    task automatic test_page_map();
      bit [39:0] base = 40'h00_0200_0000;
      bit [31:0] words [PAGES];
      bit [31:0] data;
      bit [31:0] word;
      program_full_map();

      // map writes are refused while a register is dirty
      push_random_writes(50);
      wait_intake();
      word = map_word(1, 7, 100);
      map_write(50, word, 0);
      map_check(50);
      check_errors();
      clear();
      map_write(50, word, 1);
      map_check(50);
      clear_errors();

      // a map write needs all four strobes
      map_write(51, word, 0, 4'b0111);
      map_write(51, word, 0, 4'b1000);
      map_check(51);
      check_errors();
      clear_errors();

      // a map read and write pending together: the write is served first
      fork
        map_write(53, map_word(1, 53, 5), 1);
        begin
          map_busy++;
          axi_read(ADDR_MAP + 12'(4 * 53), data);
          map_busy--;
        end
      join
      if (data != map_word(1, 53, 5))
        fail($sformatf("MAP[53] read together with its write returns 0x%08h", data));
      map_write(53, 32'h0, 1);

      // unused bits read 0
      map_write(52, 32'hFFFF_FFFF, 1);
      map_check(52);
      map_write(52, 32'h0, 1);
      map_write(50, 32'h0, 1);

      // own map: partial bound, shadow end, invalid pages
      foreach (words[page])
        words[page] = 0;
      words[1] = map_word(1, 0, 1024);
      words[2] = map_word(1, 64, 37);
      words[3] = map_word(0, 100, 1024);
      words[48] = map_word(1, 250, 1024);
      words[63] = map_word(1, 128, 0);
      program_map(words);
      for (int offset = 0; offset < 110; offset++)
        push_random({6'd48, 10'(offset)});
      for (int offset = 30; offset < 45; offset++)
        push_random({6'd2, 10'(offset)});
      for (int k = 0; k < 20; k++) begin
        push_random({6'd3, 10'(random.next())});
        push_random({6'd63, 10'(random.next())});
        push_random({6'd48, 10'(random.range(96, 1023))});
      end
      push_random(16'h07FF);
      wait_intake();
      check_unshadowed();
      save(base);

      // map reads while the intake streams writes
      push_random_writes(600, 10);
      while (!u_intake.idle())
        map_check(random.below(PAGES));
      wait_intake();
      check_unshadowed();
      save(base + 40'h0_8000);
      clear();

      // address bits 1:0 of a map access are ignored
      map_busy++;
      axi_write(ADDR_MAP + 12'(4 * 60) + 12'h3, map_word(1, 3, 48));
      axi_read(ADDR_MAP + 12'(4 * 60) + 12'h2, data);
      map_busy--;
      map_quiet_from = cycle + 8;
      model.set_map_word(60, map_word(1, 3, 48));
      if (data != map_word(1, 3, 48))
        fail($sformatf("MAP[60] read at 0x8F2 returns 0x%08h", data));
      map_write(60, 32'h0, 1);

      // control reads of the map window while a save runs
      push_random_writes(1500);
      wait_intake();
      u_memory.write_percent = 30;
      begin_save(base + 40'h1_0000);
      while (save_active && save_index < save_expected.size() / 2 || !save_snapshot)
        for (int page = 0; page < 8; page++)
          map_check(page * 8 + 1);
      for (int page = 0; page < PAGES; page++)
        map_check(page);
      end_save();
      u_memory.write_percent = 100;

      // map writes are refused while the block is busy
      clear();
      release_requests();
      wait_acks_low();
      u_downstream.rise_min = 30;
      u_downstream.rise_max = 30;
      begin_save(base + 40'h2_0000);
      wait_request(1);
      map_write(5, map_word(1, 5, 16), 0);
      map_check(5);
      end_save();
      u_downstream.rise_min = 0;
      u_downstream.rise_max = 3;
      check_errors();
      clear_errors();

      // overlapping pages: a group is saved under its last write
      map_write(4, map_word(1, 0, 16), 1);
      push_write(16'h0401, 32'hAAAA_0001);
      push_write(16'h1002, 32'hBBBB_0002);
      wait_intake();
      save(base + 40'h3_0000);
      restore(base + 40'h3_0000, record_length[$]);
      clear();
      map_write(4, 32'h0, 1);

      // restored writes that the map no longer shadows are counted
      clear_unshadowed();
      for (int offset = 0; offset < 37; offset += 5)
        push_random({6'd2, 10'(offset)});
      push_random({6'd1, 10'd700});
      wait_intake();
      save(base + 40'h4_0000);
      clear();
      map_write(2, 32'h0, 1);
      restore(base + 40'h4_0000, record_length[$]);
      check_unshadowed();
      if (model.unshadowed != 8)
        fail($sformatf("the restore left %0d unshadowed writes in the model, expected 8", model.unshadowed));
      clear();
      map_write(2, words[2], 1);

      check_map();

      // UNSHADOWED clears on a write
      check_unshadowed();
      clear_unshadowed();
      push_write(16'hFC00, 1);
      wait_intake();
      check_unshadowed();
      axi_write(ADDR_UNSHADOWED, 32'hFFFF_FFFF);
      model.unshadowed = 0;
      check_unshadowed();

      // UNSHADOWED saturates
      note("65,540 unshadowed writes");
      for (int k = 0; k < 65540; k++)
        push_write(16'hFC00 | 16'(k & 16'h3FF), 32'(k));
      wait_intake(80000);
      check_unshadowed();
      if (model.unshadowed != 65535)
        fail("the saturation case did not reach 65,535");
      clear_unshadowed();

      // unlisted addresses
      axi_read(12'h024, data, RESPONSE_SLVERR);
      if (data != 0)
        fail($sformatf("unlisted address 0x024 reads 0x%08h", data));
      axi_read(12'h7FC, data, RESPONSE_SLVERR);
      if (data != 0)
        fail($sformatf("unlisted address 0x7FC reads 0x%08h", data));
      axi_read(12'h900, data, RESPONSE_SLVERR);
      if (data != 0)
        fail($sformatf("unlisted address 0x900 reads 0x%08h", data));
      axi_write(12'h030, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
      axi_write(12'hA04, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
      check_errors();
      map_check(1);
      axi_read(12'h028, data, RESPONSE_SLVERR);
      map_check(2);
      check_idle();
    endtask

    // ---------------------------------------------------------------------------
    // main_reset: rst_n alone in mid-traffic
    // ---------------------------------------------------------------------------

    task automatic test_main_reset();
      bit [39:0] base = 40'h00_0300_0000;
      bit [39:0] small_base;
      int small_length;
      bit [31:0] data;
      int accepted;
      program_full_map();
      set_base(base);

      // reset while the intake is offered writes, block idle with the requests held
      note("rst_n while the intake is offered writes");
      save(base + 40'h8_0000);
      push_random_writes(300, 10);
      while (intake_count < 60)
        @(negedge clk);
      assert_resets(1, 0, 12);
      accepted = intake_count;
      wait_idle();
      wait_intake();
      if (intake_count == accepted)
        fail("no write accepted after the reset");
      read_expect(ADDR_SAVE_LENGTH, 0, "SAVE_LENGTH after rst_n");
      check_unshadowed();
      check_idle();
      save(base);
      small_base = base;
      small_length = record_length[$];

      // reset during a save
      note("rst_n during a save");
      push_random_writes(1500);
      wait_intake();
      u_memory.write_percent = 40;
      begin_save(base + 40'h1_0000);
      wait_beats(20);
      expected_errors |= ERROR_ABORT;
      fork
        assert_resets(1, 0, 120);
        begin
          cycles(10);
          map_write(7, map_word(1, 7, 16), 0);
          map_check_refused(FULL_PAGES[2]);
          expect_state(STATE_RESET, "while rst_n is asserted");
          read_expect(ADDR_BASE_LO, base[31:0] + 32'h1_0000, "BASE_LO during rst_n");
          rejected_command(COMMAND_SAVE, "during rst_n");

          // a map write and read pending together, the write answered first
          fork
            map_write(9, map_word(1, 9, 16), 0);
            map_check_refused(9);
          join
          if (u_axi.read_response_cycle <= u_axi.write_response_cycle)
            fail("a map read pending with a map write during rst_n was answered before the write");
        end
      join

      // access in the first cycle after the reset ends
      push_write(full_address(77), 32'h7777_0077);
      rejected_command(COMMAND_SAVE, "during the initialization");
      expect_state(STATE_INIT, "during the bitmap clear after rst_n");
      wait_idle();
      u_memory.write_percent = 100;
      read_expect(ADDR_SAVE_LENGTH, 0, "SAVE_LENGTH after rst_n");
      check_idle();
      check_map();

      // the stale bitmap does not leak into the next save
      wait_intake();
      save(base + 40'h2_0000);
      if (record_length[$] != 1 || model.dirty_count() != 1)
        fail("the save after the reset does not hold exactly one register");
      clear_errors();

      // reset during a restore with reads outstanding
      note("rst_n during a restore with reads outstanding");
      shuffled_full_writes(0);
      wait_intake();
      save(base + 40'h3_0000);
      u_memory.latency_min = 60;
      u_memory.latency_max = 90;
      u_downstream.replay_percent = 50;
      begin_restore(base + 40'h3_0000, FULL_BEATS);
      wait_replays(10);
      while (u_memory.owed() < 8)
        @(negedge clk);
      note($sformatf("%0d returns owed at the reset", u_memory.owed()));
      expected_errors |= ERROR_ABORT;
      u_memory.return_hold = 1;
      assert_resets(1, 0, 20);
      if (u_memory.stale == 0)
        fail("no return owed across the reset");
      push_write(full_address(3000), 32'h3000_3000);
      wait_idle();
      check_idle();
      clear_errors();

      // the next restore waits for the owed returns, then reads its own record
      note("restore started while the returns owed from before the reset are held back");
      u_memory.latency_min = 2;
      u_memory.latency_max = 30;
      begin_restore(small_base, small_length);
      cycles(200);
      u_memory.return_hold = 0;
      end_restore();
      if (u_memory.stale != 0)
        fail($sformatf("%0d returns from before the reset never taken", u_memory.stale));
      wait_intake();
      save(base + 40'h4_0000);

      // reset while idle with the requests held
      note("rst_n while idle with the requests held");
      axi_write(ADDR_RESTORE_LENGTH, 32'h155);
      set_inject(1);
      assert_resets(1, 0, 8);
      wait_idle();
      check_idle();
      check_map();
      read_expect(ADDR_BASE_LO, base[31:0] + 32'h4_0000, "BASE_LO after rst_n");
      read_expect(ADDR_BASE_HI, 32'(base[39:32]), "BASE_HI after rst_n");
      read_expect(ADDR_RESTORE_LENGTH, 32'h155, "RESTORE_LENGTH after rst_n");
      read_expect(ADDR_INJECT, 32'h1, "INJECT after rst_n");
      set_inject(0);

      // reset in its shortest form while the intake is offered writes
      push_random_writes(50);
      cycles(3);
      assert_resets(1, 0, 4);
      wait_idle();
      wait_intake();
      save(base + 40'h5_0000);
      restore(base + 40'h5_0000, record_length[$]);
    endtask

    // ---------------------------------------------------------------------------
    // ctl_reset: ctl_rst_n alone in mid-traffic
    // ---------------------------------------------------------------------------

    task automatic reset_control_model();
      expected_errors = 0;
      uncertain_errors = 0;
      model.inject_parity = 0;
      base_now = 0;
    endtask

    // ctl_rst_n clears the control registers and leaves the main-domain ones
    task automatic check_control_reset();
      read_expect(ADDR_BASE_LO, 0, "BASE_LO after ctl_rst_n");
      read_expect(ADDR_BASE_HI, 0, "BASE_HI after ctl_rst_n");
      read_expect(ADDR_RESTORE_LENGTH, 0, "RESTORE_LENGTH after ctl_rst_n");
      read_expect(ADDR_INJECT, 0, "INJECT after ctl_rst_n");
      read_expect(ADDR_ERROR, 0, "ERROR after ctl_rst_n");
      read_expect(ADDR_SAVE_LENGTH, 32'(save_length_now), "SAVE_LENGTH after ctl_rst_n");
      check_unshadowed();
    endtask

    task automatic test_ctl_reset();
      bit [39:0] base = 40'h05_0400_0000;
      bit [31:0] data;
      bit [1:0] response;
      bit lost;
      int lost_count;
      program_full_map();
      push_random_writes(1200, 5);
      wait_intake();
      save(base + 40'h2_0000);
      set_inject(1);
      rejected_command(COMMAND_RELEASE | COMMAND_CLEAR, "with two bits");
      check_errors();

      // reset during a save that ends after it
      note("ctl_rst_n during a save");
      u_memory.write_percent = 50;
      begin_save(base);
      wait_beats(10);
      u_memory.write_hold = 1;
      assert_resets(0, 1, 30);
      reset_control_model();
      read_expect(ADDR_BASE_LO, 0, "BASE_LO in the first cycle after ctl_rst_n");
      check_control_reset();
      u_memory.write_hold = 0;
      end_save();

      // reset during AXI4-Lite traffic
      note("ctl_rst_n during AXI4-Lite traffic");
      u_axi.ready_percent = 40;
      u_axi.delay_max = 2;
      fork
        begin
          for (int k = 0; k < 12; k++) begin
            u_axi.write(ADDR_RESTORE_LENGTH, 32'(k + 1), 4'hF, response, lost);
            lost_count += int'(lost);
          end
        end
        begin
          for (int k = 0; k < 12; k++) begin
            u_axi.read(ADDR_STATUS, data, response, lost);
            lost_count += int'(lost);
          end
        end
        begin
          cycles(25);
          assert_resets(0, 1, 10);
        end
      join
      if (lost_count == 0)
        fail("no AXI4-Lite transaction was in flight at ctl_rst_n");
      reset_control_model();
      no_backpressure();

      // access in the first cycle after the reset ends
      fork
        begin
          @(posedge ctl_rst_n);
          axi_write(ADDR_RESTORE_LENGTH, 32'd5);
        end
        assert_resets(0, 1, 10);
      join
      read_expect(ADDR_RESTORE_LENGTH, 5, "RESTORE_LENGTH written in the first cycle after ctl_rst_n");
      read_expect(ADDR_BASE_LO, 0, "BASE_LO after ctl_rst_n");
      fork
        begin
          @(posedge ctl_rst_n);
          read_expect(ADDR_INJECT, 0, "INJECT read in the first cycle after ctl_rst_n");
        end
        assert_resets(0, 1, 6);
      join
      check_idle();

      // reset during a restore
      note("ctl_rst_n during a restore");
      u_downstream.replay_percent = 40;
      begin_restore(base, record_length[$]);
      wait_replays(30);
      assert_resets(0, 1, 10);
      reset_control_model();
      end_restore();
      check_control_reset();

      // the map is not a register: program it again before use
      clear();
      program_full_map();
      clear_unshadowed();
      push_random_writes(200, 10);
      wait_intake();
      check_unshadowed();
      save(base + 40'h1_0000);
    endtask

    // ---------------------------------------------------------------------------
    // restore_length: restores shorter and longer than the record
    // ---------------------------------------------------------------------------

    task automatic test_restore_length();
      bit [39:0] base = 40'h00_0500_0000;
      program_full_map();

      // full context at the base
      shuffled_full_writes(0);
      wait_intake();
      save(base);
      clear();

      // seven registers over it: one beat without padding
      group_writes(33, 16'h007F);
      wait_intake();
      save(base);
      if (record_length[$] != 1)
        fail($sformatf("seven-register record is %0d beats", record_length[$]));
      restore(base, 1);
      if (replay_count != 7)
        fail($sformatf("restore of length 1 replayed %0d registers", replay_count));

      // length 0 with held requests and without leaves the bitmap
      save(base + 40'h1_0000);
      restore(base, 0);
      save(base + 40'h1_8000);
      if (record_length[$] != 1)
        fail($sformatf("save after a restore of length 0 is %0d beats", record_length[$]));
      release_requests();
      wait_acks_low();
      restore(base, 0);
      save(base + 40'h1_8000);
      clear();
      restore(base, 0);
      clear();

      // three groups of ten registers: 33 words in 5 beats
      for (int group = 40; group < 43; group++)
        group_writes(group, 16'h03FF);
      wait_intake();
      save(base);
      if (record_length[$] != 5)
        fail($sformatf("three-group record is %0d beats", record_length[$]));

      // a shorter length cuts the second group
      restore(base, 2);
      if (replay_count != 14)
        fail($sformatf("restore of length 2 replayed %0d registers", replay_count));
      check_errors();
      clear_errors();

      // A longer length ends at the zero header over the old full record. Hold back the
      // beats past the end, since the requests must not wait for them.
      begin_restore(base, 9);
      wait_record_end();
      u_memory.return_hold = 1;
      cycles(200);
      u_memory.return_hold = 0;
      end_restore();
      if (replay_count != 30)
        fail($sformatf("restore of length 9 replayed %0d registers", replay_count));

      // a header in the last word of the last beat
      clear();
      group_writes(50, 16'h003F);
      group_writes(51, 16'h0001);
      wait_intake();
      save(base);
      restore(base, 1);
      if (replay_count != 6)
        fail($sformatf("restore ending on a header replayed %0d registers", replay_count));
      clear_errors();

      // cut the full record in the middle and at a random length
      clear();
      shuffled_full_writes(0);
      wait_intake();
      save(base + 40'h2_0000);
      restore(base + 40'h2_0000, 300);
      clear_errors();
      restore(base + 40'h2_0000, random.range(1, FULL_BEATS));
      clear_errors();
      restore(base + 40'h2_0000, FULL_BEATS);
    endtask

    // ---------------------------------------------------------------------------
    // commands: command rules and intake stall windows
    // ---------------------------------------------------------------------------

    task automatic test_commands();
      bit [39:0] base = 40'h00_0600_0000;
      bit [31:0] data;
      int accepted;
      int accepted_before;
      int singles [$];
      program_full_map();
      push_random_writes(300);
      wait_intake();

      // several bits in one write
      drain_allowed = 0;
      rejected_command(COMMAND_SAVE | COMMAND_RESTORE, "with two bits");
      rejected_command(COMMAND_CLEAR | COMMAND_RELEASE, "with two bits");
      rejected_command(32'hF, "with four bits");
      command(32'h0);
      command(32'hFFFF_FFF0);
      cycles(30);
      check_idle();
      clear_errors();

      // commands during a drain
      u_downstream.rise_min = 8;
      u_downstream.rise_max = 12;
      begin_save(base);
      wait_request(1);
      rejected_command(COMMAND_SAVE, "during a drain");
      rejected_command(COMMAND_RESTORE, "during a drain");
      rejected_command(COMMAND_CLEAR, "during a drain");
      end_save();
      check_errors();

      // ERROR clears only the bits written
      map_write(9, map_word(1, 9, 16), 0);
      axi_write(ADDR_ERROR, ERROR_COMMAND);
      expected_errors &= ~ERROR_COMMAND;
      check_errors();
      clear_errors();

      // RELEASE during a save is refused, and BASE is latched
      push_random_writes(1500);
      wait_intake();
      u_memory.write_percent = 25;
      begin_save(base + 40'h1_0000);
      wait_beats(4);
      rejected_command(COMMAND_RELEASE, "during a save");
      rejected_command(COMMAND_SAVE, "during a save");
      axi_write(ADDR_BASE_LO, 32'h0BAD_0000);
      axi_write(ADDR_BASE_HI, 32'h0000_00BB);
      expect_state(STATE_SAVE, "while the save is stalled");
      end_save();
      base_now = 40'hBB_0BAD_0000;
      u_memory.write_percent = 100;
      clear_errors();

      // RELEASE while idle, held and not held
      release_requests();
      release_requests();
      check_idle();

      // writes accepted during the drain are in the record
      u_downstream.rise_min = 10;
      u_downstream.rise_max = 14;
      push_random_writes(400);
      while (intake_count < 20)
        @(negedge clk);
      accepted_before = intake_count;
      begin_save(base + 40'h2_0000);
      wait_request(11);
      accepted = intake_count - accepted_before;
      note($sformatf("%0d writes accepted during the command before its drain ended", accepted));
      if (accepted < 20)
        fail("too few writes were accepted during the drain");
      end_save();
      wait_intake();
      save(base + 40'h3_0000);

      // intake stalled during a restore and a clear
      u_downstream.rise_min = 0;
      u_downstream.rise_max = 3;
      u_downstream.replay_percent = 50;
      begin_restore(base + 40'h2_0000, record_length[$ - 1]);
      wait_replays(1);
      push_random_writes(100);
      end_restore();
      wait_intake();

      // a clear taken while writes are still on their way to the shadow
      push_random_writes(200);
      while (u_intake.pending.size() > 150)
        @(negedge clk);
      clear();
      wait_intake();
      command_running = 1;
      command(COMMAND_CLEAR);
      model.clear();
      stall_active = 1;
      stall_from = cycle + 2;
      stall_reason = "during a clear";
      push_random_writes(100);
      expect_state(STATE_CLEAR, "after a clear command");
      cycles(30);
      stall_active = 0;
      wait_idle();
      command_running = 0;
      wait_intake();
      save(base + 40'h4_0000);

      // a SAVE and a RESTORE with the requests held
      save(base + 40'h5_0000);
      restore(base + 40'h5_0000, record_length[$]);

      // a read taken with a write to its register returns the old value
      axi_write(ADDR_BASE_LO, 32'h0001_0000);
      for (int k = 0; k < 4; k++) begin
        fork
          axi_write(ADDR_BASE_LO, 32'h0002_0000 + 32'(k) * 32'h1_0000);
          axi_read(ADDR_BASE_LO, data);
        join
        if (u_axi.read_taken_cycle <= u_axi.write_taken_cycle && data != 32'h0001_0000 + 32'(k) * 32'h1_0000)
          fail($sformatf("BASE_LO read with its write returns 0x%08h", data));
        if (u_axi.read_taken_cycle == u_axi.write_taken_cycle)
          note("read and write of BASE_LO taken in one cycle");
      end
      base_now = 40'h00_0005_0000;

      // RESTORE_LENGTH and BASE are latched by a restore
      u_downstream.replay_percent = 30;
      save(base + 40'h6_0000);
      begin_restore(base + 40'h6_0000, record_length[$]);
      wait_replays(2);
      axi_write(ADDR_RESTORE_LENGTH, 32'd1);
      axi_write(ADDR_BASE_LO, 32'h0000_0000);
      end_restore();
      base_now = {8'h00, 32'h0000_0000};
      u_downstream.replay_percent = 100;

      // register fields and strobes
      read_expect(ADDR_CTRL, 0, "CTRL");
      axi_write(ADDR_BASE_LO, 32'hFFFF_FFFF);
      read_expect(ADDR_BASE_LO, 32'hFFFF_FFE0, "BASE_LO");
      axi_write(ADDR_BASE_LO, 32'h1234_5678, 4'b0100);
      read_expect(ADDR_BASE_LO, 32'hFF34_FFE0, "BASE_LO after a one-byte write");
      axi_write(ADDR_BASE_HI, 32'hFFFF_FFFF);
      read_expect(ADDR_BASE_HI, 32'h0000_00FF, "BASE_HI");
      axi_write(ADDR_RESTORE_LENGTH, 32'hFFFF_FFFF);
      read_expect(ADDR_RESTORE_LENGTH, 32'h0000_03FF, "RESTORE_LENGTH");
      axi_write(ADDR_RESTORE_LENGTH, 32'hFFFF_FC21, 4'b0001);
      read_expect(ADDR_RESTORE_LENGTH, 32'h0000_0321, "RESTORE_LENGTH after a one-byte write");
      base_now = 40'hFF_FF34_FFE0;
      axi_read(ADDR_SAVE_LENGTH, data);
      axi_write(ADDR_SAVE_LENGTH, 32'hFFFF_FFFF);
      read_expect(ADDR_SAVE_LENGTH, data, "SAVE_LENGTH after a write");
      axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
      check_idle();

      // address bits 1:0 are ignored
      axi_write(ADDR_BASE_LO | 12'h3, 32'h0ABC_DE00);
      read_expect(ADDR_BASE_LO | 12'h2, 32'h0ABC_DE00, "BASE_LO at 0x00E");
      axi_write(ADDR_BASE_HI | 12'h1, 32'h0000_0012);
      read_expect(ADDR_BASE_HI | 12'h3, 32'h0000_0012, "BASE_HI at 0x013");
      base_now = 40'h12_0ABC_DE00;
      axi_write(ADDR_INJECT | 12'h2, 32'h1);
      read_expect(ADDR_INJECT | 12'h1, 32'h1, "INJECT at 0x021");
      axi_write(ADDR_INJECT | 12'h3, 32'h0);
      read_expect(ADDR_INJECT, 32'h0, "INJECT");
      axi_read(12'h027, data, RESPONSE_SLVERR);
      if (data != 0)
        fail($sformatf("unlisted address 0x027 reads 0x%08h", data));
      axi_write(12'h025, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);

      // commands at 0x002 and 0x001
      axi_write(ADDR_CTRL | 12'h2, COMMAND_SAVE | COMMAND_CLEAR);
      expected_errors |= ERROR_COMMAND;
      check_errors();
      axi_write(ADDR_ERROR | 12'h1, ERROR_COMMAND);
      expected_errors &= ~ERROR_COMMAND;
      check_idle();
      save(base + 40'h7_0000);
      u_downstream.rise_min = 3;
      u_downstream.rise_max = 3;
      release_allowed = 1;
      axi_write(ADDR_CTRL | 12'h1, COMMAND_RELEASE);
      cycles(8);
      release_allowed = 0;
      if (drain_req != 0)
        fail("RELEASE written at 0x001 did not drop the requests");
      check_idle();

      // INJECT without its byte strobe
      axi_write(ADDR_INJECT, 32'hFFFF_FFFF, 4'b1110);
      read_expect(ADDR_INJECT, 32'h0, "INJECT after a write without its byte strobe");

      // Writes taken in the last cycles of a drain are in the record. Each write goes to a
      // clean row below the last, so a late one lands ahead of the first row that a save sees.
      for (int last_stage = 8; last_stage < 11; last_stage++) begin
        clear();
        if (held)
          release_requests();
        wait_acks_low();
        fork
          begin_save(base + 40'h8_0000);
          begin
            wait_request(last_stage);
            for (int row = 63; row >= 0; row--)
              push_random(full_address(row * 64 + random.below(64)));
          end
        join
        end_save();
        note($sformatf("%0d of the 64 late writes made the record", model.dirty_count()));
        wait_intake();
      end

      // a restore whose drain ends while the intake streams writes
      note("RESTORE with a drain while the intake streams writes");
      u_downstream.rise_min = 0;
      u_downstream.rise_max = 3;
      save(base + 40'h9_0000);
      release_requests();
      wait_acks_low();
      accepted_before = intake_count;
      push_random_writes(400);
      while (intake_count < accepted_before + 50)
        @(negedge clk);
      restore(base + 40'h9_0000, record_length[$]);
      wait_intake();
      save(base + 40'hA_0000);

      // a restore taken at once, with the requests held, while the intake streams writes
      note("RESTORE with the requests held while the intake streams writes");
      accepted_before = intake_count;
      push_random_writes(200);
      while (intake_count < accepted_before + 100)
        @(negedge clk);
      restore(base + 40'hA_0000, record_length[$]);
      wait_intake();
      save(base + 40'hB_0000);

      // A save taken at once, with the requests held, while the intake streams writes. Each
      // dirty group holds one register and the first dirty row is row 2, so the first beat waits
      // for writes in flight and for four groups, and a scan that starts on a clean row is late.
      note("SAVE with the requests held while the intake streams writes");
      clear();
      singles = {};
      for (int row = 2; row < 64; row++)
        singles.push_back(row * 64 + 16 * random.below(4) + random.below(BANKS));
      foreach (singles[k])
        push_random(full_address(singles[k]));
      wait_intake();
      accepted_before = intake_count;
      for (int round = 0; round < 4; round++)
        foreach (singles[k])
          push_random(full_address(singles[k]));
      while (intake_count < accepted_before + 40)
        @(negedge clk);
      if (!held)
        fail("drain requests not held before the streaming SAVE");
      save(base + 40'hC_0000);
      wait_intake();
      save(base + 40'hD_0000);
    endtask

    // ---------------------------------------------------------------------------
    // random: a random mix
    // ---------------------------------------------------------------------------

    task automatic test_random();
      int pick;
      int length;
      program_full_map();
      push_random_writes(200);
      wait_intake();
      for (int step = 0; step < 70; step++) begin
        case (random.below(16))
          0, 1: begin
            push_random_writes(random.range(1, 600), 5);
            wait_intake();
          end
          2, 3: begin
            random_backpressure();
            push_random_writes(random.range(0, 200));
            wait_intake();
            save(random_base());
          end
          4: begin
            if (record_base.size() > 0) begin
              pick = random.below(record_base.size());
              length = record_length[pick];
              if (random.chance(30))
                length = random.range(0, length + 2);
              restore(record_base[pick], length);
              clear_errors();
              if (length == 0)
                clear();
            end
          end
          5: clear();
          6: begin
            release_requests();
            check_idle();
          end
          7: begin
            clear();
            program_random_map();
            push_random_writes(random.range(10, 400), 10);
            wait_intake();
          end
          8: begin
            set_inject(1);
            push_random_writes(random.range(1, 20));
            wait_intake();
            set_inject(0);
            save(random_base());
            clear_errors();
          end
          9: begin
            note("random rst_n");
            push_random_writes(random.range(100, 800));
            wait_intake();
            begin_save(random_base());
            cycles(random.range(0, 200));

            // The abort is certain only while the drain or several beats are still ahead.
            if ((!save_snapshot && !drain_req[STAGES - 1]) || (save_snapshot && save_index + 3 < save_expected.size()))
              expected_errors |= ERROR_ABORT;
            else
              uncertain_errors |= ERROR_ABORT;
            assert_resets(1, 0, random.range(4, 20));
            wait_idle();
            clear_errors();
          end
          10: begin
            note("random ctl_rst_n during a save");
            push_random_writes(random.range(100, 800));
            wait_intake();
            u_memory.write_hold = 1;
            begin_save(random_base());
            cycles(random.range(0, 100));
            assert_resets(0, 1, random.range(6, 20));
            reset_control_model();

            // A parity error found while the control domain was in reset is not recorded.
            if (model.any_parity_error())
              uncertain_errors |= ERROR_PARITY;
            u_memory.write_hold = 0;
            end_save();
            clear_errors();
            set_inject(0);
            clear();
            program_full_map();
            clear_unshadowed();
          end
          11: begin
            note("random orphan acknowledge");
            pick = random.below(STAGES);
            if (!held) begin
              u_downstream.override_value[pick] = 1;
              u_downstream.override_enable[pick] = 1;
              cycles(random.range(2, 10));
              u_downstream.override_enable[pick] = 0;
              cycles(10);
              check_errors();
              clear_errors();
            end
          end
          12: begin
            note("random early acknowledge");
            if (held)
              release_requests();
            wait_acks_low();
            pick = random.range(3, STAGES - 2);
            u_downstream.rise_min = 4;
            u_downstream.rise_max = 8;
            begin_save(random_base(), 0);
            wait_request(pick - 1);
            if (drain_req[pick])
              fail($sformatf("drain_req[%0d] rose with drain_req[%0d]", pick, pick - 1));
            u_downstream.override_value[pick] = 1;
            u_downstream.override_enable[pick] = 1;
            wait_request(pick);
            cycles(random.range(5, 40));
            if (drain_req[pick + 1])
              fail($sformatf("drain_req[%0d] rose after an early acknowledge", pick + 1));
            u_downstream.override_value[pick] = 0;
            cycles(random.range(1, 5));
            u_downstream.override_enable[pick] = 0;
            end_save();
            clear_errors();
          end
          13: begin
            note("random command during a drain");
            if (held)
              release_requests();
            u_downstream.rise_min = 6;
            u_downstream.rise_max = 10;
            begin_save(random_base());
            case (random.below(3))
              0: rejected_command(COMMAND_SAVE, "during a drain");
              1: rejected_command(COMMAND_RESTORE, "during a drain");
              default: rejected_command(COMMAND_CLEAR, "during a drain");
            endcase
            end_save();
            clear_errors();
          end
          14: begin
            if (record_base.size() > 0) begin
              note("random rst_n during a restore");
              pick = random.below(record_base.size());
              u_memory.latency_min = random.range(10, 40);
              u_memory.latency_max = u_memory.latency_min + random.range(0, 40);
              begin_restore(record_base[pick], record_length[pick]);
              cycles(random.range(0, 150));
              if (restore_active && (!restore_applied || replay_expected.size() > 3)) begin
                if (held || drain_req != 0 || restore_applied)
                  expected_errors |= ERROR_ABORT;
                else
                  uncertain_errors |= ERROR_ABORT;
                assert_resets(1, 0, random.range(4, 20));
                wait_idle();
                clear_errors();
              end else begin
                end_restore();
                clear_errors();
              end
            end
          end
          15: begin
            note("random map reads during a save");
            push_random_writes(random.range(50, 600));
            wait_intake();
            begin_save(random_base());
            repeat (random.range(1, 10))
              map_check(random.below(PAGES));
            end_save();
          end
        endcase
        u_downstream.rise_min = 0;
        u_downstream.rise_max = 3;
        check_unshadowed();
      end
      check_idle();
    endtask

    task automatic run(input string name);
      power_on();
      case (name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "sparse": test_sparse();
        "parity": test_parity();
        "drain_errors": test_drain_errors();
        "page_map": test_page_map();
        "main_reset": test_main_reset();
        "ctl_reset": test_ctl_reset();
        "restore_length": test_restore_length();
        "commands": test_commands();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask
