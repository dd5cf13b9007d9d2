diff -ruN a/tb/gctx_tb.sv b/tb/gctx_tb.sv
--- a/tb/gctx_tb.sv
+++ b/tb/gctx_tb.sv
@@ -1683,6 +1683,7 @@
     endtask
 
     `include "gctx_tb_tests.svh"
+    `include "gctx_tb_ports.svh"
 
   endclass
 
diff -ruN a/tb/gctx_tb_ports.svh b/tb/gctx_tb_ports.svh
--- a/tb/gctx_tb_ports.svh
+++ b/tb/gctx_tb_ports.svh
@@ -0,0 +1,862 @@
+// Garcinia-CTX bench port cases
+
+    // ---------------------------------------------------------------------------
+    // Timed accesses
+    // ---------------------------------------------------------------------------
+
+    // how a command meets the drain requests
+    localparam int START_HELD = 0;
+    localparam int START_DRAIN = 1;
+    localparam int START_SKIPPED = 2;
+
+    // intake write offsets swept across a command, in cycles from its reference edge
+    localparam int FIRST_OFFSET = -3;
+    localparam int LAST_OFFSET = 8;
+    localparam int END_LIMIT = 3000;
+
+    // shadow indices in bitmap rows 40, 0 and 63
+    localparam int RECORD_INDEX = 40 * 64 + 40;
+    localparam int EARLY_INDEX = 9;
+    localparam int LATE_INDEX = 63 * 64 + 37;
+
+    function automatic string start_name(input int start);
+      case (start)
+        START_HELD: return "held requests";
+        START_DRAIN: return "a drain";
+        default: return "DRAIN_SKIP 0xFFF";
+      endcase
+    endfunction
+
+    function automatic string signed_text(input longint value);
+      if (value < 0)
+        return $sformatf("%0d", value);
+      return $sformatf("+%0d", value);
+    endfunction
+
+    // offsets from the CTRL write at edge w, or from the count of drain_ack[11] at edge n
+    function automatic string offset_text(input int start, input longint value);
+      if (start == START_DRAIN)
+        return {"n", signed_text(value)};
+      return {"w", signed_text(value)};
+    endfunction
+
+    function automatic string taken_text(input int start, input longint take_edge, input longint reference);
+      if (take_edge < 0)
+        return "not taken";
+      return {"taken at ", offset_text(start, take_edge - reference)};
+    endfunction
+
+    // Return at a negedge that opens a clk_ctl period. A port write begun here has its address
+    // and data transferred at the third rising edge of clk from here.
+    task automatic align_to_control();
+      do @(negedge clk); while (ctl_phase !== 1'b0);
+    endtask
+
+    // Give the edge that took the next intake write, or -1 if none is taken within the limit.
+    task automatic watch_intake(input int limit, output longint take_edge);
+      int taken_before = intake_count;
+      longint start = cycle;
+      take_edge = -1;
+      while (intake_count == taken_before && cycle - start < longint'(limit))
+        @(negedge clk);
+      if (intake_count != taken_before)
+        take_edge = cycle;
+    endtask
+
+    task automatic push_after(input int delay, input bit [15:0] address, input bit [31:0] data);
+      cycles(delay);
+      push_write(address, data);
+    endtask
+
+    task automatic push_stream(input int count);
+      for (int k = 0; k < count; k++)
+        push_random(full_address(random.below(REGISTERS)));
+    endtask
+
+    // Hold drain_ack[11] low until four cycles after its request is seen, so that it counts at
+    // a known edge, and offer the intake write or stream relative to that edge.
+    task automatic count_last_stage(input int offset, input bit stream, input bit [15:0] address,
+                                    input bit [31:0] data);
+      wait_request(11);
+      for (int j = 0; j <= 6 || j <= 4 + offset; j++) begin
+        if (stream && j == 0)
+          push_stream(24);
+        if (!stream && j == 4 + offset)
+          push_write(address, data);
+        if (j == 4)
+          u_downstream.override_value[11] = 1;
+        if (j == 6)
+          u_downstream.override_enable[11] = 0;
+        @(negedge clk);
+      end
+    endtask
+
+    task automatic hold_last_stage();
+      u_downstream.override_value[11] = 0;
+      u_downstream.override_enable[11] = 1;
+    endtask
+
+    task automatic wait_idle_within(input int limit, output bit ended);
+      bit [31:0] status;
+      longint start = cycle;
+      ended = 0;
+      while (!ended && cycle - start <= longint'(limit)) begin
+        read_status(status);
+        ended = status[2:0] == STATE_IDLE;
+      end
+    endtask
+
+    // Free a block that never returned to idle, with rst_n, so that the sweep can go on.
+    task automatic recover_stuck(input string what);
+      bit [31:0] status;
+      axi_read(ADDR_STATUS, status);
+      fail($sformatf("%s did not end within %0d cycles: STATUS 0x%02h, reg_in_ready %0d", what, END_LIMIT,
+                     status, reg_in_ready));
+      expected_errors |= ERROR_ABORT;
+      assert_resets(1, 0, 8);
+      wait_idle();
+      wait_intake();
+      clear_errors();
+    endtask
+
+    function automatic bit record_holds(input bit [39:0] base, input int length, input bit [15:0] address);
+      beat_t beats [$];
+      register_write_t registers [$];
+      for (int k = 0; k < length; k++)
+        beats.push_back(u_memory.beat(base + 40'(k) * 32));
+      void'(parse(beats, length, registers));
+      foreach (registers[i])
+        if (registers[i].address == address)
+          return 1;
+      return 0;
+    endfunction
+
+    task automatic use_start(input int start);
+      bit [11:0] mask = start == START_SKIPPED ? SKIP_ALL : 12'h000;
+      if (skip_register == mask)
+        return;
+      if (held) begin
+        release_requests();
+        wait_acks_low();
+      end
+      set_skip(mask);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Restore with an intake write in its first cycles
+    // ---------------------------------------------------------------------------
+
+    task automatic restore_with_intake(input int start, input int offset, input bit stream);
+      bit [39:0] base = 40'h00_0700_0000;
+      bit [15:0] address = full_address(EARLY_INDEX);
+      bit [31:0] data = 32'h5E00_0000 | 32'(offset + 16);
+      string when;
+      longint take_edge = -1;
+      longint reference = -1;
+      bit ended;
+      int length;
+
+      // one dirty register saved at the base, the requests as the start needs them
+      use_start(start);
+      clear();
+      push_write(full_address(RECORD_INDEX), 32'h4040_0000 | 32'(offset + 16));
+      wait_intake();
+      set_base(base);
+      save(base);
+      length = record_length[$];
+      if (start == START_DRAIN) begin
+        release_requests();
+        wait_acks_low();
+        hold_last_stage();
+      end
+      set_restore_length(length);
+
+      align_to_control();
+      fork
+        begin
+          begin_restore(base, length, 0);
+          if (start != START_DRAIN)
+            reference = u_axi.write_taken_cycle + 1;
+        end
+        begin
+          if (start == START_DRAIN)
+            count_last_stage(offset, stream, address, data);
+          else if (stream)
+            push_stream(24);
+          else
+            push_after(3 + offset, address, data);
+        end
+        begin
+          if (!stream)
+            watch_intake(END_LIMIT, take_edge);
+        end
+      join
+      if (start == START_DRAIN)
+        reference = drain_done_cycle;
+      if (stream)
+        when = $sformatf("RESTORE from %s with the intake streaming", start_name(start));
+      else
+        when = $sformatf("RESTORE from %s with an intake write offered at %s, %s", start_name(start),
+                         offset_text(start, offset), taken_text(start, take_edge, reference));
+
+      // the restore ends and the intake opens again
+      wait_idle_within(END_LIMIT, ended);
+      if (!ended) begin
+        recover_stuck(when);
+        return;
+      end
+      end_restore();
+      cycles(2);
+      if (!reg_in_ready)
+        fail($sformatf("%s: reg_in_ready low after the block returned to idle", when));
+      wait_intake();
+
+      // a write left dirty is in the next record
+      save(base + 40'h1000);
+      if (stream) begin
+        note($sformatf("%s: ended", when));
+      end else if (model.dirty[EARLY_INDEX]) begin
+        if (!record_holds(base + 40'h1000, record_length[$], address))
+          fail($sformatf("%s: the next record leaves out the write left dirty", when));
+        note($sformatf("%s: dirty after it", when));
+      end else begin
+        if (record_holds(base + 40'h1000, record_length[$], address))
+          fail($sformatf("%s: the next record holds the write cleared by the restore", when));
+        note($sformatf("%s: cleared", when));
+      end
+    endtask
+
+    task automatic restore_intake_sweep();
+      note("RESTORE with intake writes in its first cycles");
+      for (int start = START_HELD; start <= START_SKIPPED; start++) begin
+        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
+          restore_with_intake(start, offset, 0);
+        restore_with_intake(start, 0, 1);
+      end
+      use_start(START_HELD);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Save with an intake write in its first cycles
+    // ---------------------------------------------------------------------------
+
+    task automatic save_with_intake(input int start, input int offset);
+      bit [39:0] base = 40'h00_0710_0000;
+      bit [15:0] address = full_address(EARLY_INDEX);
+      bit [31:0] data = 32'h5A00_0000 | 32'(offset + 16);
+      string when;
+      longint take_edge = -1;
+      longint reference = -1;
+      bit in_record;
+
+      // one dirty register in row 40, the requests held or low
+      clear();
+      push_write(full_address(RECORD_INDEX), 32'h4040_4000 | 32'(offset + 16));
+      wait_intake();
+      if (start == START_HELD && !held)
+        save(base + 40'h1000);
+      if (start == START_DRAIN) begin
+        if (held) begin
+          release_requests();
+          wait_acks_low();
+        end
+        hold_last_stage();
+      end
+      set_base(base);
+
+      align_to_control();
+      fork
+        begin
+          begin_save(base);
+          if (start != START_DRAIN)
+            reference = u_axi.write_taken_cycle + 1;
+        end
+        begin
+          if (start == START_DRAIN)
+            count_last_stage(offset, 0, address, data);
+          else
+            push_after(3 + offset, address, data);
+        end
+        watch_intake(END_LIMIT, take_edge);
+      join
+      end_save();
+      if (start == START_DRAIN)
+        reference = drain_done_cycle;
+      when = $sformatf("SAVE from %s with an intake write offered at %s, %s", start_name(start),
+                       offset_text(start, offset), taken_text(start, take_edge, reference));
+
+      // a write taken before the save ended is in its record
+      in_record = record_holds(base, record_length[$], address);
+      if (take_edge >= 0 && take_edge <= save_last_cycle && !in_record)
+        fail($sformatf("%s: the write is missing from the record", when));
+      if (in_record && (take_edge < 0 || take_edge > save_last_cycle))
+        fail($sformatf("%s: the record holds a write taken after the save", when));
+      if (in_record)
+        note($sformatf("%s: in the record", when));
+      else
+        note($sformatf("%s: after the save", when));
+      wait_intake();
+    endtask
+
+    task automatic save_intake_sweep();
+      note("SAVE with intake writes in its first cycles");
+      for (int start = START_HELD; start <= START_DRAIN; start++)
+        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
+          save_with_intake(start, offset);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Clear with an intake write in its first cycles
+    // ---------------------------------------------------------------------------
+
+    task automatic clear_with_intake(input int offset);
+      bit [39:0] base = 40'h00_0720_0000;
+      bit [15:0] address = full_address(LATE_INDEX);
+      bit [31:0] data = 32'h6300_0000 | 32'(offset + 16);
+      bit [31:0] status;
+      string when;
+      longint take_edge = -1;
+      longint reference = -1;
+      bit ended;
+      bit in_record;
+
+      // nothing dirty
+      clear();
+      if (!held)
+        save(base + 40'h1000);
+      set_base(base);
+
+      align_to_control();
+      fork
+        begin
+          command_running = 1;
+          command(COMMAND_CLEAR);
+          model.clear();
+          reference = u_axi.write_taken_cycle + 1;
+        end
+        push_after(3 + offset, address, data);
+        watch_intake(END_LIMIT, take_edge);
+      join
+      when = $sformatf("CLEAR with an intake write offered at %s, %s", offset_text(START_HELD, offset),
+                       taken_text(START_HELD, take_edge, reference));
+      wait_idle_within(END_LIMIT, ended);
+      if (!ended) begin
+        recover_stuck(when);
+        return;
+      end
+      command_running = 0;
+      wait_intake();
+
+      // STATUS.DIRTY against the model, a map write and the next record
+      read_status(status);
+      check_idle();
+      if (!status[STATUS_DIRTY])
+        map_write(FULL_PAGES[3], model.map_word(FULL_PAGES[3]), 1);
+      save(base);
+      in_record = record_holds(base, record_length[$], address);
+      if (status[STATUS_DIRTY] && !in_record)
+        fail($sformatf("%s: STATUS.DIRTY is set, but the next save leaves out the write", when));
+      if (!status[STATUS_DIRTY] && in_record)
+        fail($sformatf("%s: STATUS.DIRTY is clear, but the next save holds the write", when));
+      if (in_record)
+        note($sformatf("%s: dirty after it", when));
+      else
+        note($sformatf("%s: cleared", when));
+    endtask
+
+    task automatic clear_intake_sweep();
+      note("CLEAR with intake writes in its first cycles");
+      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
+        clear_with_intake(offset);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // AXI4-Lite responses through a short ctl_rst_n
+    // ---------------------------------------------------------------------------
+
+    // From the edge at which the readies fall for the reset until they rise again, no response
+    // is shown. The pin falls at the negedge `fall` cycles from the start, and the access is
+    // transferred at edge t, the third rising edge from the start.
+    task automatic watch_control_reset(input int fall, input string what, output bit shown);
+      int edges = 0;
+      bit control_edge;
+      bit window = 0;
+      bit reopened = 0;
+      string channel = "rvalid";
+      shown = 0;
+      for (int j = 0; j < fall + 40 && !reopened; j++) begin
+        control_edge = ctl_phase === 1'b1;
+        @(negedge clk);
+        if (j >= fall && control_edge)
+          edges++;
+        if (edges >= 2 && !window && j < fall + 4)
+          window = 1;
+        if (window && j > fall + 4 && (axi_awready || axi_wready || axi_arready))
+          reopened = 1;
+        else if (window && !shown && (axi_bvalid || axi_rvalid)) begin
+          if (axi_bvalid)
+            channel = "bvalid";
+          fail($sformatf("%s: axi_%s high %0d clk_ctl edges after ctl_rst_n fell, with the readies low for the reset",
+                         what, channel, edges));
+          shown = 1;
+        end
+      end
+      if (!window)
+        fail($sformatf("%s: the readies did not fall for the reset", what));
+    endtask
+
+    task automatic response_in_control_reset(input bit write, input bit waiting, input int fall);
+      bit [31:0] data;
+      bit [1:0] response;
+      bit lost;
+      string what = "read of BASE_LO";
+      bit shown;
+      if (write)
+        what = "write of BASE_LO";
+      if (waiting)
+        what = {what, " with its response waiting"};
+      what = $sformatf("%s, ctl_rst_n falling after edge t%s", what, signed_text(fall - 4));
+      u_axi.follow_port_reset = 1;
+      u_axi.ready_percent = waiting ? 0 : 100;
+      align_to_control();
+      fork
+        begin
+          if (write)
+            u_axi.write(ADDR_BASE_LO, 32'h0000_4000, 4'hF, response, lost);
+          else
+            u_axi.read(ADDR_BASE_LO, data, response, lost);
+        end
+        begin
+          cycles(fall);
+          ctl_rst_n = 0;
+          cycles(4);
+          ctl_rst_n = 1;
+        end
+        watch_control_reset(fall, what, shown);
+      join
+      if (shown)
+        note($sformatf("%s: response shown in reset", what));
+      else
+        note($sformatf("%s: no response in reset", what));
+      u_axi.follow_port_reset = 0;
+      u_axi.ready_percent = 100;
+      reset_control_model();
+      cycles(8);
+    endtask
+
+    task automatic control_reset_response_sweep();
+      int cases = 0;
+      note("AXI4-Lite responses through a short ctl_rst_n");
+      for (int write = 0; write < 2; write++)
+        for (int waiting = 0; waiting < 2; waiting++)
+          for (int fall = waiting ? 4 : 0; fall < (waiting ? 16 : 12); fall++) begin
+            response_in_control_reset(write, waiting, fall);
+            cases++;
+          end
+      note($sformatf("%0d short ctl_rst_n pulses across reads and writes of BASE_LO", cases));
+      check_control_reset();
+      check_idle();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Answers to requests met by rst_n
+    // ---------------------------------------------------------------------------
+
+    // STATUS reads RESET up to the clk_ctl edge before the first one at which the readies of the
+    // main domain are high again, and a response rises only at a clk_ctl edge. A response shown
+    // before mem_rsp_ready rises after the reset therefore comes while STATUS still reads RESET.
+    // Each cycle below is that of the negedge at which the master samples the signal.
+    longint ready_fell;
+    longint ready_rose;
+    longint answer_seen;
+    int waited_count;
+
+    // Readies low before the pin falls belong to an earlier reset.
+    task automatic watch_main_reset(input bit write, input int fall, input int limit);
+      longint start = cycle;
+      ready_fell = -1;
+      ready_rose = -1;
+      answer_seen = -1;
+      while (cycle - start < longint'(limit) && (ready_rose < 0 || answer_seen < 0)) begin
+        @(negedge clk);
+        if (ready_fell < 0 && !mem_rsp_ready && cycle - start > longint'(fall))
+          ready_fell = cycle;
+        else if (ready_fell >= 0 && ready_rose < 0 && mem_rsp_ready)
+          ready_rose = cycle;
+        if (answer_seen < 0 && (write ? axi_bvalid : axi_rvalid))
+          answer_seen = cycle;
+      end
+    endtask
+
+    // A request taken before the reset reached the main domain and not yet answered then waits
+    // for it, and must be answered before the main domain leaves reset.
+    function automatic void judge_reset_answer(input string what, input longint taken_cycle);
+      if (ready_fell < 0 || ready_rose < 0) begin
+        fail($sformatf("%s: mem_rsp_ready was not seen to fall and rise for the reset", what));
+        return;
+      end
+      if (taken_cycle + 1 > ready_fell || (answer_seen >= 0 && answer_seen < ready_fell))
+        return;
+      waited_count++;
+      if (answer_seen < 0)
+        fail($sformatf("%s: the request waited for the main domain and was not answered before mem_rsp_ready rose, with STATUS out of RESET",
+                       what));
+      else if (answer_seen >= ready_rose)
+        fail($sformatf("%s: the request waited for the main domain and was answered %0d cycles after mem_rsp_ready rose, with STATUS out of RESET",
+                       what, answer_seen - ready_rose));
+    endfunction
+
+    // ---------------------------------------------------------------------------
+    // Command met by rst_n
+    // ---------------------------------------------------------------------------
+
+    // The CTRL write is transferred at the rising edge before negedge 8, and rst_n falls at
+    // negedge `fall` for 5 cycles.
+    task automatic command_meets_main_reset(input int fall);
+      bit [31:0] data;
+      bit rose = 0;
+      bit abort;
+      bit refused;
+      longint taken_cycle = -1;
+      string when = $sformatf("SAVE with rst_n falling after edge w%s", signed_text(fall - 8));
+      if (held) begin
+        release_requests();
+        wait_acks_low();
+      end
+
+      align_to_control();
+      fork
+        begin
+          cycles(4);
+          drain_allowed = 1;
+          command_running = 1;
+          take_skip(skip_register);
+          axi_write(ADDR_CTRL, COMMAND_SAVE);
+          taken_cycle = u_axi.write_taken_cycle;
+        end
+        begin
+          cycles(fall);
+          rst_n = 0;
+          cancel_command();
+
+          // A request may still rise until the reset acts.
+          drain_allowed = 1;
+          cycles(5);
+          rst_n = 1;
+          cycles(2);
+          drain_allowed = 0;
+        end
+        watch_main_reset(1, fall, fall + 40);
+        begin
+          for (int j = 0; j < fall + 8; j++) begin
+            @(negedge clk);
+            if (drain_req != 0)
+              rose = 1;
+          end
+        end
+      join
+      command_running = 0;
+      drain_allowed = 0;
+      judge_reset_answer(when, taken_cycle);
+      wait_idle();
+
+      // exactly one of ABORT and COMMAND, ABORT once the drain has begun
+      axi_read(ADDR_ERROR, data);
+      abort = (data & ERROR_ABORT) != 0;
+      refused = (data & ERROR_COMMAND) != 0;
+      if (abort == refused)
+        fail($sformatf("%s: ERROR reads 0x%02h, expected exactly one of ABORT and COMMAND", when, data));
+      else if (rose && !abort)
+        fail($sformatf("%s: a drain request rose, but ERROR reads 0x%02h without ABORT", when, data));
+      else if (fall <= 2 && !refused)
+        fail($sformatf("%s: the main domain was in reset before the command, but ERROR reads 0x%02h", when, data));
+      if (rose)
+        note($sformatf("%s: ERROR 0x%02h, drain begun", when, data));
+      else
+        note($sformatf("%s: ERROR 0x%02h", when, data));
+      expected_errors |= data & (ERROR_ABORT | ERROR_COMMAND);
+      clear_errors();
+      wait_acks_low();
+    endtask
+
+    task automatic command_reset_sweep();
+      note("SAVE met by rst_n");
+      u_downstream.rise_min = 3;
+      u_downstream.rise_max = 3;
+      waited_count = 0;
+      for (int fall = 0; fall < 18; fall++)
+        command_meets_main_reset(fall);
+      note($sformatf("%0d CTRL writes waited for the main domain when rst_n took it", waited_count));
+      check_idle();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Page map access met by rst_n
+    // ---------------------------------------------------------------------------
+
+    localparam int SWEEP_PAGE = 42;
+    localparam int ACCESS_DELAY = 4;
+    localparam int LAST_FALL = 24;
+
+    // Keep each word to the bits that an entry holds, so that it reads back as written.
+    function automatic bit [31:0] sweep_word(input int number);
+      return map_word(number % 2 == 0, (37 * number + 11) % 256, (53 * number + 7) % 2048);
+    endfunction
+
+    // The access is begun at negedge ACCESS_DELAY and transferred at edge t, the rising edge
+    // before negedge 8, and rst_n falls at negedge `fall` for 5 cycles.
+    task automatic map_access_meets_main_reset(input bit write, input int fall, input int number);
+      bit [11:0] address = ADDR_MAP + 12'(4 * SWEEP_PAGE);
+      bit [31:0] prior = sweep_word(2 * number);
+      bit [31:0] fresh = sweep_word(2 * number + 1);
+      bit [31:0] data;
+      bit [31:0] entry;
+      bit [31:0] errors;
+      bit [1:0] response;
+      bit lost;
+      longint taken_cycle;
+      longint fall_cycle;
+      string when;
+      string answer = "SLVERR";
+
+      // a known entry, the block idle with nothing dirty
+      if (held) begin
+        release_requests();
+        wait_acks_low();
+      end
+      map_write(SWEEP_PAGE, prior, 1);
+
+      map_busy++;
+      align_to_control();
+      fork
+        begin
+          cycles(ACCESS_DELAY);
+          if (write) begin
+            u_axi.write(address, fresh, 4'hF, response, lost);
+            taken_cycle = u_axi.write_taken_cycle;
+          end else begin
+            u_axi.read(address, data, response, lost);
+            taken_cycle = u_axi.read_taken_cycle;
+          end
+        end
+        begin
+          cycles(fall);
+          fall_cycle = cycle;
+          rst_n = 0;
+          cycles(5);
+          rst_n = 1;
+        end
+        watch_main_reset(write, fall, fall + 40);
+      join
+      when = $sformatf("MAP[%0d] read with rst_n falling after edge t%s", SWEEP_PAGE,
+                       signed_text(fall_cycle - taken_cycle - 1));
+      if (write)
+        when = $sformatf("MAP[%0d] write of 0x%08h over 0x%08h with rst_n falling after edge t%s", SWEEP_PAGE,
+                         fresh, prior, signed_text(fall_cycle - taken_cycle - 1));
+      judge_reset_answer(when, taken_cycle);
+
+      // the entry and ERROR once the initialization is over
+      wait_idle();
+      axi_read(address, entry);
+      axi_read(ADDR_ERROR, errors);
+      map_busy--;
+      map_quiet_from = cycle + 8;
+
+      // exactly one outcome, and the entry to match it
+      if (response == RESPONSE_OKAY)
+        answer = "OKAY";
+      if (lost) begin
+        fail($sformatf("%s: the access was lost", when));
+      end else if (response == RESPONSE_OKAY) begin
+        if (write && entry != fresh)
+          fail($sformatf("%s: answered OKAY, but the entry reads 0x%08h, expected the new 0x%08h", when, entry,
+                         fresh));
+        if (!write && data != prior)
+          fail($sformatf("%s: answered OKAY with 0x%08h, expected the entry 0x%08h", when, data, prior));
+        if ((errors & ERROR_MAP) != 0)
+          fail($sformatf("%s: answered OKAY, but ERROR reads 0x%02h with MAP", when, errors));
+      end else if (response == RESPONSE_SLVERR) begin
+        if (write && (errors & ERROR_MAP) == 0)
+          fail($sformatf("%s: answered SLVERR, but ERROR reads 0x%02h without MAP", when, errors));
+        if (!write && data != 0)
+          fail($sformatf("%s: answered SLVERR with 0x%08h, expected 0", when, data));
+        if (!write && (errors & ERROR_MAP) != 0)
+          fail($sformatf("%s: ERROR reads 0x%02h with MAP after a map read", when, errors));
+      end else begin
+        fail($sformatf("%s: answered %0d", when, response));
+      end
+      if (!lost && !(write && response == RESPONSE_OKAY) && entry != prior)
+        fail($sformatf("%s: answered %s, but the entry reads 0x%08h, expected it unchanged at 0x%08h", when, answer,
+                       entry, prior));
+      note($sformatf("%s: %s", when, answer));
+
+      // Take the entry as read, so that one wrong answer does not fail the later cases.
+      model.set_map_word(SWEEP_PAGE, entry);
+      expected_errors |= errors & ERROR_MAP;
+      check_errors();
+      clear_errors();
+    endtask
+
+    // After a reset of both domains the initialization clears the page map, and an access taken
+    // then waits for the clear without having begun, until rst_n falls `fall` cycles after the
+    // pins rose.
+    task automatic map_access_in_clear(input bit write, input int fall);
+      bit [11:0] address = ADDR_MAP + 12'(4 * SWEEP_PAGE);
+      bit [31:0] data;
+      bit [31:0] entry;
+      bit [31:0] errors;
+      bit [1:0] response;
+      bit lost;
+      longint taken_cycle = -1;
+      string when = $sformatf("MAP[%0d] read taken during the page map clear, rst_n falling %0d cycles after both resets",
+                              SWEEP_PAGE, fall);
+      if (write)
+        when = $sformatf("MAP[%0d] write taken during the page map clear, rst_n falling %0d cycles after both resets",
+                         SWEEP_PAGE, fall);
+      if (held) begin
+        release_requests();
+        wait_acks_low();
+      end
+
+      map_busy++;
+      assert_resets(1, 1, 8);
+      reset_control_model();
+      fork
+        begin
+          if (write) begin
+            u_axi.write(address, sweep_word(fall), 4'hF, response, lost);
+            taken_cycle = u_axi.write_taken_cycle;
+          end else begin
+            u_axi.read(address, data, response, lost);
+            taken_cycle = u_axi.read_taken_cycle;
+          end
+        end
+        begin
+          cycles(fall);
+          rst_n = 0;
+          cycles(5);
+          rst_n = 1;
+        end
+        watch_main_reset(write, fall, fall + 120);
+      join
+      judge_reset_answer(when, taken_cycle);
+
+      // refused, the entry still clear
+      wait_idle();
+      axi_read(address, entry);
+      axi_read(ADDR_ERROR, errors);
+      map_busy--;
+      map_quiet_from = cycle + 8;
+      if (lost)
+        fail($sformatf("%s: the access was lost", when));
+      else if (response != RESPONSE_SLVERR)
+        fail($sformatf("%s: answered %0d, expected SLVERR", when, response));
+      else if (write && (errors & ERROR_MAP) == 0)
+        fail($sformatf("%s: answered SLVERR, but ERROR reads 0x%02h without MAP", when, errors));
+      else if (!write && data != 0)
+        fail($sformatf("%s: answered SLVERR with 0x%08h, expected 0", when, data));
+      if (entry != 0)
+        fail($sformatf("%s: the entry reads 0x%08h after the clear", when, entry));
+      note($sformatf("%s: answered %0d", when, response));
+      expected_errors |= errors & (ERROR_MAP | ERROR_ABORT);
+      check_errors();
+      clear_errors();
+    endtask
+
+    task automatic map_reset_sweep();
+      bit [31:0] original = model.map_word(SWEEP_PAGE);
+      int number = 0;
+      note("page map accesses met by rst_n");
+      if (model.any_dirty())
+        clear();
+      waited_count = 0;
+      for (int write = 1; write >= 0; write--)
+        for (int fall = 0; fall < LAST_FALL; fall++) begin
+          map_access_meets_main_reset(write, fall, number);
+          number++;
+        end
+      note($sformatf("%0d page map accesses waited for the main domain when rst_n took it", waited_count));
+
+      // the page map as the earlier cases left it
+      map_write(SWEEP_PAGE, original, 1);
+      check_map();
+      check_idle();
+
+      // accesses waiting for the page map clear
+      waited_count = 0;
+      for (int write = 1; write >= 0; write--)
+        for (int fall = 20; fall <= 40; fall += 10)
+          map_access_in_clear(write, fall);
+      note($sformatf("%0d page map accesses waited for the page map clear when rst_n took the main domain",
+                     waited_count));
+      program_full_map();
+      check_idle();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Save start at its bound
+    // ---------------------------------------------------------------------------
+
+    // first dirty rows with bit 1 set, in the first and in a later group of eight rows
+    localparam int FIRST_ROWS [8] = '{2, 3, 6, 7, 42, 43, 46, 47};
+
+    // The intake takes its last write at the edge that takes the command, so a save from held
+    // requests has one edge less than the bench's general bound.
+    localparam int HELD_SAVE_START_LIMIT = 25;
+
+    // One dirty register in each of four groups, the first in `row`: the four groups of that row,
+    // or one group in each of four rows from `row` on.
+    function automatic int single_index(input int row, input bit spread, input int k);
+      if (spread)
+        return (row + k) * 64 + 16 * ((row + k) % 4) + (5 * k + row) % BANKS;
+      return row * 64 + 16 * k + (3 * k + row) % BANKS;
+    endfunction
+
+    task automatic save_start_case(input int row, input bit spread, input int offset);
+      bit [39:0] base = 40'h00_0730_0000;
+      bit [15:0] address = full_address(single_index(row, spread, 0));
+      bit [31:0] data = 32'h2600_0000 | 32'(row << 8) | 32'(offset + 16);
+      longint take_edge = -1;
+      longint reference = -1;
+      string when;
+
+      // four single registers, the requests held
+      clear();
+      for (int k = 0; k < 4; k++)
+        push_random(full_address(single_index(row, spread, k)));
+      wait_intake();
+      if (!held)
+        save(base + 40'h1000);
+      set_base(base);
+
+      // the last intake write offered around the edge that takes the command
+      align_to_control();
+      fork
+        begin
+          begin_save(base);
+          reference = u_axi.write_taken_cycle + 1;
+        end
+        push_after(3 + offset, address, data);
+        watch_intake(END_LIMIT, take_edge);
+      join
+      end_save();
+      when = $sformatf("SAVE from held requests, first dirty row %0d, %s, intake write offered at %s, %s", row,
+                       spread ? "four rows" : "one row", offset_text(START_HELD, offset),
+                       taken_text(START_HELD, take_edge, reference));
+      if (record_length[$] != 1)
+        fail($sformatf("%s: %0d beats, expected 1", when, record_length[$]));
+      note($sformatf("%s: first write request after %0d cycles", when, save_start_latency));
+      if (save_start_latency > HELD_SAVE_START_LIMIT)
+        fail($sformatf("%s: first write request after %0d cycles, more than %0d", when, save_start_latency,
+                       HELD_SAVE_START_LIMIT));
+      wait_intake();
+    endtask
+
+    // The intake takes its last write at w+5, the edge before axi_bvalid rises for the CTRL write.
+    task automatic save_start_sweep();
+      note("SAVE start with four single groups and an intake write in flight");
+      foreach (FIRST_ROWS[i])
+        for (int spread = 0; spread < 2; spread++)
+          for (int offset = 4; offset <= 6; offset++)
+            save_start_case(FIRST_ROWS[i], spread, offset);
+    endtask
diff -ruN a/tb/gctx_tb_tests.svh b/tb/gctx_tb_tests.svh
--- a/tb/gctx_tb_tests.svh
+++ b/tb/gctx_tb_tests.svh
@@ -833,6 +833,12 @@
       wait_intake();
       save(base + 40'h5_0000);
       restore(base + 40'h5_0000, record_length[$]);
+
+      // a command met by the reset
+      command_reset_sweep();
+
+      // page map accesses met by the reset
+      map_reset_sweep();
     endtask
 
     // ---------------------------------------------------------------------------
@@ -948,6 +954,9 @@
       wait_intake();
       check_unshadowed();
       save(base + 40'h1_0000);
+
+      // responses through a short reset
+      control_reset_response_sweep();
     endtask
 
     // ---------------------------------------------------------------------------
@@ -1305,6 +1314,14 @@
       save(base + 40'hC_0000);
       wait_intake();
       save(base + 40'hD_0000);
+
+      // intake writes in the first cycles of a command
+      restore_intake_sweep();
+      save_intake_sweep();
+      clear_intake_sweep();
+
+      // a save start at the bound
+      save_start_sweep();
     endtask
 
     // ---------------------------------------------------------------------------
