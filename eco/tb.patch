diff -ruN a/tb/gctx_tb.sv b/tb/gctx_tb.sv
--- a/tb/gctx_tb.sv
+++ b/tb/gctx_tb.sv
@@ -40,6 +40,10 @@
   logic [11:0] drain_req;
   logic [11:0] drain_ack;
 
+  // Skip mask of the running command, or of the one that holds the requests, as the bench
+  // wrote it before the command was taken.
+  logic [11:0] command_skip = '0;
+
   // AXI4-Lite
   logic axi_awvalid;
   logic axi_awready;
@@ -172,7 +176,8 @@
     .clk(clk),
     .rst_n(rst_n),
     .drain_req(drain_req),
-    .drain_ack(drain_ack)
+    .drain_ack(drain_ack),
+    .drain_skip(command_skip)
   );
 
   // run settings
@@ -211,6 +216,19 @@
   bit [11:0] ack_previous = '0;
   bit [11:0] ack_history [4] = '{default: 0};
   int turnaround_checks = 0;
+  int turnaround_gap_checks = 0;
+
+  // Copies of the skip mask that exempt an acknowledge from judging. While a copy changes,
+  // its old and new values both apply until the settle cycle, and a stage that only one of
+  // them skips is not judged by the bench either way.
+  bit [11:0] skip_register = '0;
+  bit [11:0] skip_register_other = '0;
+  longint skip_settled_from = 0;
+  bit [11:0] copy_certain = '0;
+  bit [11:0] copy_possible = '0;
+  longint copy_settled_from = 0;
+  int unjudged_edges = 0;
+  int unsure_edges = 0;
 
   // block activity known to the bench
   bit command_running = 0;
@@ -359,6 +377,15 @@
     end
   endfunction
 
+  // The requests have fallen, or HELD has cleared with every request low. The command copy of
+  // the mask ends with them.
+  function automatic void drop_requests();
+    drain_counted = '0;
+    held = 0;
+    copy_certain = '0;
+    copy_settled_from = cycle + 3;
+  endfunction
+
   function automatic string beat_difference(beat_t got, beat_t want);
     for (int j = 0; j < WORDS_PER_BEAT; j++)
       if (got[32*j +: 32] != want[32*j +: 32])
@@ -410,7 +437,7 @@
     // as the first sample in which held drain requests have dropped.
     if (main_low_run == 1) begin
       reset_ready_low = !reg_in_ready;
-      reset_watch = held && reg_in_ready && drain_req == 12'hFFF;
+      reset_watch = held && reg_in_ready && command_skip != SKIP_ALL && drain_req == ~command_skip;
     end else if (main_low_run > 1 && reset_watch) begin
       if (drain_req == 0 && !reset_ready_low)
         fail("reg_in_ready still high in the cycle before the logic behind it took rst_n");
@@ -525,56 +552,100 @@
     bit [11:0] rose = drain_req & ~req_previous;
     bit [11:0] fell = ~drain_req & req_previous;
     bit [11:0] counted;
+    bit [11:0] skip_certain;
+    bit [11:0] skip_possible;
+    int last = last_drained(command_skip);
+    int preceding;
+    int follow;
     // Bench acknowledges change in mid-cycle, so the request seen in the same sample is the
     // one that was present when the acknowledge changed.
     counted = drain_ack & ~ack_previous & drain_req;
     if (!started)
       return;
 
-    // requests form a prefix of the pipeline
-    for (int i = 1; i < STAGES; i++)
-      if (drain_req[i] && !drain_req[i - 1])
-        fail($sformatf("drain_req[%0d] high while drain_req[%0d] is low", i, i - 1));
+    // settle the mask copies
+    if (!ctl_rst_n) begin
+      skip_register_other |= skip_register;
+      skip_register = '0;
+      skip_settled_from = cycle + 8;
+    end
+    if (main_low_run == 1) begin
+      copy_certain = '0;
+      copy_settled_from = cycle + 8;
+    end
+    if (main_low_run == 7 && held && command_skip == SKIP_ALL)
+      drop_requests();
+    if (cycle >= skip_settled_from)
+      skip_register_other = skip_register;
+    if (cycle >= copy_settled_from)
+      copy_possible = copy_certain;
+    skip_certain = (skip_register & skip_register_other) | copy_certain;
+    skip_possible = skip_register | skip_register_other | copy_certain | copy_possible;
+
+    // requests form a prefix of the stages that the command drains
+    for (int i = 0; i < STAGES; i++) begin
+      preceding = previous_drained(command_skip, i);
+      if (drain_req[i] && command_skip[i])
+        fail($sformatf("drain_req[%0d] high for a stage that the command skips", i));
+      else if (drain_req[i] && preceding >= 0 && !drain_req[preceding])
+        fail($sformatf("drain_req[%0d] high while drain_req[%0d] is low", i, preceding));
+    end
 
     // acknowledges that count
     for (int i = 0; i < STAGES; i++)
       if (counted[i]) begin
         drain_counted[i] = 1;
         count_cycle[i] = cycle;
-        if (i == STAGES - 1) begin
+        if (i == last) begin
           drain_done_cycle = cycle;
           held = 1;
           drain_allowed = 0;
         end
       end
 
-    // protocol errors that the block must record
+    // Protocol errors that the block must record. A rise while the request is low is not
+    // judged for a stage that a copy of the mask skips.
     for (int i = 0; i < STAGES; i++) begin
-      if (drain_ack[i] && !ack_previous[i] && !drain_req[i])
-        expect_protocol_error($sformatf("drain_ack[%0d] rose while its request was low", i));
+      if (drain_ack[i] && !ack_previous[i] && !drain_req[i]) begin
+        if (skip_certain[i])
+          unjudged_edges++;
+        else if (skip_possible[i]) begin
+          unsure_edges++;
+          uncertain_errors |= ERROR_DRAIN_PROTOCOL;
+        end
+        else
+          expect_protocol_error($sformatf("drain_ack[%0d] rose while its request was low", i));
+      end
       if (!drain_ack[i] && ack_previous[i] && drain_req[i])
         expect_protocol_error($sformatf("drain_ack[%0d] fell while its request was high", i));
     end
 
     // The next request rises at the second edge after the one that sampled the
     // acknowledge, so it shows in the sample after that edge.
-    for (int i = 0; i < STAGES - 1; i++)
-      if (drain_counted[i] && cycle == count_cycle[i] + 3 && drain_req[i] && rst_n) begin
+    for (int i = 0; i < STAGES; i++) begin
+      follow = next_drained(command_skip, i);
+      if (follow < STAGES && drain_counted[i] && cycle == count_cycle[i] + 3 && drain_req[i] && rst_n) begin
         turnaround_checks++;
-        if (!drain_req[i + 1])
-          fail($sformatf("drain_req[%0d] not high 2 cycles after drain_ack[%0d] counted", i + 1, i));
+        if (follow > i + 1)
+          turnaround_gap_checks++;
+        if (!drain_req[follow])
+          fail($sformatf("drain_req[%0d] not high 2 cycles after drain_ack[%0d] counted", follow, i));
       end
+    end
 
     // rising requests
-    if (rose[0]) begin
-      if (!drain_allowed)
-        fail("drain_req[0] rose without a save or restore");
-      if (ack_history[1] != 0 && ack_history[2] != 0)
-        fail("drain_req[0] rose while an acknowledge was high");
-    end
-    for (int i = 1; i < STAGES; i++)
-      if (rose[i] && !(drain_counted[i - 1] && count_cycle[i - 1] < cycle))
-        fail($sformatf("drain_req[%0d] rose before drain_ack[%0d] counted", i, i - 1));
+    for (int i = 0; i < STAGES; i++) begin
+      if (!rose[i] || command_skip[i])
+        continue;
+      preceding = previous_drained(command_skip, i);
+      if (preceding < 0) begin
+        if (!drain_allowed)
+          fail($sformatf("drain_req[%0d] rose without a save or restore", i));
+        if ((ack_history[1] & ~command_skip) != 0 && (ack_history[2] & ~command_skip) != 0)
+          fail($sformatf("drain_req[%0d] rose while an acknowledge was high", i));
+      end else if (!(drain_counted[preceding] && count_cycle[preceding] < cycle))
+        fail($sformatf("drain_req[%0d] rose before drain_ack[%0d] counted", i, preceding));
+    end
 
     // falling requests
     if (fell != 0) begin
@@ -582,8 +653,7 @@
         fail($sformatf("drain requests did not fall together (0x%03h to 0x%03h)", req_previous, drain_req));
       if (!release_allowed && rst_n && main_high_run > 2)
         fail("drain requests fell without a release, a restore end or a reset");
-      drain_counted = '0;
-      held = 0;
+      drop_requests();
     end
   endtask
 
@@ -607,7 +677,8 @@
 
     // intake open during the drain of a save
     if (save_active && !save_snapshot && save_needs_drain
-        && drain_req[0] && req_previous[0] && !drain_counted[STAGES - 1]
+        && first_drained(command_skip) < STAGES && drain_req[first_drained(command_skip)]
+        && req_previous[first_drained(command_skip)] && !drain_counted[last_drained(command_skip)]
         && map_busy == 0 && cycle > map_quiet_from && main_high_run > 80 && !reg_in_ready)
       fail("reg_in_ready low during the drain of a save");
 
@@ -758,7 +829,7 @@
     // replayed registers
     if (!replay_valid || main_reset_near())
       return;
-    if (drain_req != 12'hFFF)
+    if (drain_req != ~command_skip)
       fail($sformatf("replay_valid while the drain requests are 0x%03h", drain_req));
     if (!restore_active || !restore_applied || replay_expected.size() == 0) begin
       if (!replay_reported)
@@ -911,7 +982,7 @@
         fail($sformatf("STATUS.HELD is %0d, expected %0d", status[STATUS_HELD], held));
       if (status[STATUS_DIRTY] != model.any_dirty())
         fail($sformatf("STATUS.DIRTY is %0d with %0d dirty registers", status[STATUS_DIRTY], model.dirty_count()));
-      if (drain_req != (held ? 12'hFFF : 12'h000))
+      if (drain_req != (held ? ~command_skip : 12'h000))
         fail($sformatf("drain requests are 0x%03h while idle, HELD expected %0d", drain_req, held));
       read_expect(ADDR_SAVE_LENGTH, 32'(save_length_now), "SAVE_LENGTH");
       check_errors();
@@ -951,6 +1022,42 @@
       axi_write(ADDR_CTRL, bits);
     endtask
 
+    // Both values of DRAIN_SKIP apply from the start of the write until a few cycles after it.
+    task automatic write_skip(input bit [31:0] data, input bit [3:0] strobe = 4'hF, input bit [1:0] offset = 0);
+      bit [11:0] value = skip_register;
+      if (strobe[0])
+        value[7:0] = data[7:0];
+      if (strobe[1])
+        value[11:8] = data[11:8];
+      skip_register_other = skip_register;
+      skip_register = value;
+      skip_settled_from = cycle + 1000000;
+      axi_write(ADDR_DRAIN_SKIP | 12'(offset), data, strobe);
+      skip_settled_from = cycle + 4;
+    endtask
+
+    // Wait out the change, so that a caller can gate a stage at once.
+    task automatic set_skip(input bit [11:0] mask);
+      write_skip({20'h0, mask});
+      cycles(5);
+    endtask
+
+    // A SAVE or RESTORE takes the register copy as its command copy.
+    function automatic void take_skip();
+      command_skip = skip_register;
+      copy_possible |= skip_register;
+      copy_settled_from = cycle + 1000000;
+    endfunction
+
+    function automatic void skip_taken();
+      copy_certain = command_skip;
+      copy_settled_from = cycle;
+      if (command_skip == SKIP_ALL) begin
+        held = 1;
+        drain_allowed = 0;
+      end
+    endfunction
+
     task automatic rejected_command(input bit [31:0] bits, input string why);
       note($sformatf("command 0x%0h %s, expect ERROR.COMMAND", bits, why));
       command(bits);
@@ -1118,10 +1225,12 @@
 
     task automatic begin_save(input bit [39:0] base, input bit check_drain_state = 1);
       set_base(base);
+      if (held && command_skip != skip_register)
+        fail("bench: SAVE begun with the requests held under another mask");
       save_active = 1;
       save_snapshot = 0;
       save_snapshot_due = 0;
-      save_needs_drain = !held;
+      save_needs_drain = !held && skip_register != SKIP_ALL;
       save_start_cycle = cycle;
       save_base = {base[39:5], 5'b0};
       save_index = 0;
@@ -1133,9 +1242,11 @@
       save_start_judged = 0;
       save_start_latency = -1;
       save_map_access = 0;
-      drain_allowed = !held;
+      drain_allowed = save_needs_drain;
       command_running = 1;
+      take_skip();
       command(COMMAND_SAVE);
+      skip_taken();
 
       // With the requests held, the save starts at the edge that takes the CTRL write, the edge
       // after the sample in which the master judged the transfer.
@@ -1144,7 +1255,7 @@
         save_event_cycle = u_axi.write_taken_cycle + 1;
         judge_save_start();
       end
-      else if (check_drain_state)
+      else if (check_drain_state && command_skip == 0)
         expect_state(STATE_DRAIN, "right after a SAVE command");
     endtask
 
@@ -1199,9 +1310,10 @@
       end_save();
     endtask
 
-    task automatic begin_restore(input bit [39:0] base, input int length);
+    task automatic begin_restore(input bit [39:0] base, input int length, input bit write_length = 1);
       set_base(base);
-      set_restore_length(length);
+      if (write_length)
+        set_restore_length(length);
       restore_beats = {};
       read_expected = {};
       for (int k = 0; k < length; k++) begin
@@ -1212,7 +1324,9 @@
       restore_active = 1;
       restore_applied = 0;
       restore_apply_due = 0;
-      restore_needs_drain = !held;
+      if (held && command_skip != skip_register)
+        fail("bench: RESTORE begun with the requests held under another mask");
+      restore_needs_drain = !held && skip_register != SKIP_ALL;
       restore_start_cycle = cycle;
       replay_expected = {};
       replay_count = 0;
@@ -1223,14 +1337,16 @@
       restore_end_cycle = -1;
       release_cycle = -1;
       release_reported = 0;
-      drain_allowed = !held;
+      drain_allowed = restore_needs_drain;
       command_running = 1;
       if (length == 0)
         release_allowed = 1;
+      take_skip();
       command(COMMAND_RESTORE);
+      skip_taken();
       if (!restore_needs_drain)
         restore_apply_due = 1;
-      else
+      else if (command_skip == 0)
         expect_state(STATE_DRAIN, "right after a RESTORE command");
     endtask
 
@@ -1261,6 +1377,8 @@
       command_running = 0;
       if (restore_record_error)
         expected_errors |= ERROR_RECORD;
+      if (held && command_skip == SKIP_ALL)
+        drop_requests();
       if (held)
         fail("drain requests still held after a restore");
       release_allowed = 0;
@@ -1296,6 +1414,8 @@
       cycles(8);
       if (drain_req != 0)
         fail($sformatf("drain requests 0x%03h after RELEASE", drain_req));
+      if (held && command_skip == SKIP_ALL)
+        drop_requests();
       release_allowed = 0;
       drain_allowed = 0;
     endtask
diff -ruN a/tb/gctx_tb_downstream.sv b/tb/gctx_tb_downstream.sv
--- a/tb/gctx_tb_downstream.sv
+++ b/tb/gctx_tb_downstream.sv
@@ -23,6 +23,15 @@
   bit [11:0] override_enable = '0;
   bit [11:0] override_value = '0;
 
+  // A gated stage ignores its request. Its acknowledge is clamped to the gate level, or
+  // toggles every toggle_period cycles while its toggle bit is set.
+  bit [11:0] gate_enable = '0;
+  bit [11:0] gate_level = '0;
+  bit [11:0] gate_toggle = '0;
+  int toggle_period = 3;
+  int toggle_count = 0;
+  int gate_edges = 0;
+
   random_source random = new(3);
 
   int countdown [STAGES] = '{default: -1};
@@ -36,10 +45,32 @@
     random = new(seed);
   endfunction
 
+  function void gate(int stage, bit level, bit toggle);
+    gate_level[stage] = level;
+    gate_toggle[stage] = toggle;
+    gate_enable[stage] = 1;
+  endfunction
+
+  function void ungate(int stage);
+    gate_enable[stage] = 0;
+    gate_toggle[stage] = 0;
+  endfunction
+
   always @(negedge clk) begin
+    // turn the toggling gate levels over
+    toggle_count++;
+    if (toggle_count >= toggle_period) begin
+      toggle_count = 0;
+      gate_level ^= gate_toggle;
+      gate_edges += $countones(gate_toggle & gate_enable);
+    end
+
     // follow each request with the acknowledge after a delay
     for (int i = 0; i < STAGES; i++) begin
-      if (override_enable[i]) begin
+      if (gate_enable[i]) begin
+        drain_ack[i] = gate_level[i];
+        countdown[i] = -1;
+      end else if (override_enable[i]) begin
         drain_ack[i] = override_value[i];
         countdown[i] = -1;
       end else if (drain_ack[i] == drain_req[i]) begin
diff -ruN a/tb/gctx_tb_pkg.sv b/tb/gctx_tb_pkg.sv
--- a/tb/gctx_tb_pkg.sv
+++ b/tb/gctx_tb_pkg.sv
@@ -15,6 +15,7 @@
   localparam int FULL_RESTORE_LIMIT = 4160;
   localparam int DRAIN_WAIT_LIMIT = 1024;
   localparam int SAVE_START_LIMIT = 26;
+  localparam bit [11:0] SKIP_ALL = 12'hFFF;
   // The requests fall 4 cycles after the record end. Allow four times that, since the
   // specification gives no count.
   localparam int RELEASE_LIMIT = 16;
@@ -29,6 +30,7 @@
   localparam bit [11:0] ADDR_RESTORE_LENGTH = 12'h018;
   localparam bit [11:0] ADDR_UNSHADOWED = 12'h01C;
   localparam bit [11:0] ADDR_INJECT = 12'h020;
+  localparam bit [11:0] ADDR_DRAIN_SKIP = 12'h02C;
   localparam bit [11:0] ADDR_MAP = 12'h800;
 
   // command bits
@@ -63,6 +65,29 @@
   localparam bit [1:0] RESPONSE_SLVERR = 2'b10;
   localparam int RESPONSE_ANY = -1;
 
+  // stages that a drain under a skip mask visits, in order
+  function automatic int next_drained(bit [11:0] skip, int stage);
+    for (int i = stage + 1; i < STAGES; i++)
+      if (!skip[i])
+        return i;
+    return STAGES;
+  endfunction
+
+  function automatic int first_drained(bit [11:0] skip);
+    return next_drained(skip, -1);
+  endfunction
+
+  function automatic int previous_drained(bit [11:0] skip, int stage);
+    for (int i = stage - 1; i >= 0; i--)
+      if (!skip[i])
+        return i;
+    return -1;
+  endfunction
+
+  function automatic int last_drained(bit [11:0] skip);
+    return previous_drained(skip, STAGES);
+  endfunction
+
   typedef struct packed {
     bit [15:0] address;
     bit [31:0] data;
diff -ruN a/tb/gctx_tb_tests.svh b/tb/gctx_tb_tests.svh
--- a/tb/gctx_tb_tests.svh
+++ b/tb/gctx_tb_tests.svh
@@ -48,9 +48,10 @@
       end
     endtask
 
+    // A gated stage is skipped, so its acknowledge is left out.
     task automatic wait_acks_low(input int limit = 5000);
       longint start = cycle;
-      while (drain_ack != 0) begin
+      while ((drain_ack & ~u_downstream.gate_enable) != 0) begin
         @(negedge clk);
         if (cycle - start > longint'(limit)) begin
           fail("drain acknowledges did not fall");
@@ -72,6 +73,8 @@
       stall_active = 0;
       drain_allowed = 0;
       command_running = 0;
+      copy_certain = '0;
+      copy_settled_from = cycle + 1000000;
     endtask
 
     function automatic bit [39:0] random_base();
@@ -1301,16 +1304,678 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // drain_skip: the drain skip mask
+    // ---------------------------------------------------------------------------
+
+    task automatic ungate_all();
+      for (int stage = 0; stage < STAGES; stage++)
+        u_downstream.ungate(stage);
+    endtask
+
+    // A SAVE or RESTORE that meets the requests held under another mask changes nothing.
+    task automatic refused_command(input bit [31:0] bits);
+      bit [11:0] requests = drain_req;
+      int requests_before = u_memory.requests_taken;
+      rejected_command(bits, $sformatf("with the requests held under 0x%03h and DRAIN_SKIP 0x%03h", command_skip,
+                                       skip_register));
+      cycles(40);
+      if (drain_req != requests)
+        fail($sformatf("drain requests 0x%03h after a refused command, 0x%03h before", drain_req, requests));
+      if (u_memory.requests_taken != requests_before)
+        fail("a refused RESTORE read the memory");
+      check_idle();
+    endtask
+
+    // Save a few new registers and restore the record under the current mask.
+    task automatic skip_round(input bit [39:0] base, input int count);
+      push_random_writes(count);
+      wait_intake();
+      save(base);
+      restore(base, record_length[$]);
+    endtask
+
+    // Count the rises of one acknowledge over a number of cycles.
+    task automatic count_rises(input int stage, input int length, inout int rises);
+      logic level = drain_ack[stage];
+      repeat (length) begin
+        @(negedge clk);
+        if (drain_ack[stage] && !level)
+          rises++;
+        level = drain_ack[stage];
+      end
+    endtask
+
+    // Hold the control domain in reset while the gated stage is judged, then release it. The stage
+    // is clamped low well before the release, so that no edge meets the reset synchronizer.
+    task automatic judged_in_control_reset(input int stage, input string what);
+      int rises = 0;
+      count_rises(stage, 60, rises);
+      if (rises == 0)
+        fail($sformatf("drain_ack[%0d] did not rise in ctl_rst_n after %s", stage, what));
+      note($sformatf("%0d rises of drain_ack[%0d] in ctl_rst_n after %s", rises, stage, what));
+      u_downstream.gate(stage, 0, 0);
+      cycles(16);
+      ctl_rst_n = 1;
+      reset_control_model();
+    endtask
+
+    // After ctl_rst_n the gated stage is judged until DRAIN_SKIP names it again.
+    task automatic judged_until_rewrite(input bit [11:0] mask, input int stage, input string what);
+      bit [31:0] data;
+      int rises = 0;
+      read_expect(ADDR_ERROR, 32'h0, $sformatf("ERROR after edges of drain_ack[%0d] in ctl_rst_n after %s", stage,
+                                                what));
+      read_expect(ADDR_DRAIN_SKIP, 32'h0, $sformatf("DRAIN_SKIP after ctl_rst_n during %s", what));
+
+      // judge edges before the rewrite
+      u_downstream.gate(stage, 0, 1);
+      count_rises(stage, 30, rises);
+      if (rises == 0)
+        fail($sformatf("drain_ack[%0d] did not rise between ctl_rst_n and the DRAIN_SKIP write", stage));
+      cycles(8);
+      axi_read(ADDR_ERROR, data);
+      if ((data & ERROR_DRAIN_PROTOCOL) == 0)
+        fail($sformatf("ERROR.DRAIN_PROTOCOL clear after %0d rises of drain_ack[%0d] after ctl_rst_n and %s",
+                       rises, stage, what));
+      check_errors();
+
+      // rewrite the mask and clear
+      set_skip(mask);
+      clear_errors();
+      rises = 0;
+      count_rises(stage, 60, rises);
+      if (rises == 0)
+        fail($sformatf("drain_ack[%0d] did not rise after the DRAIN_SKIP write", stage));
+      cycles(8);
+      read_expect(ADDR_ERROR, 32'h0, $sformatf("ERROR after %0d rises of drain_ack[%0d] under DRAIN_SKIP 0x%03h",
+                                                rises, stage, mask));
+      check_idle();
+      u_downstream.ungate(stage);
+      cycles(4);
+    endtask
+
+    // A restore that skips a toggling stage ends while ctl_rst_n alone is asserted.
+    task automatic restore_end_in_control_reset(input bit [11:0] mask, input int stage, input bit [39:0] base);
+      string what = $sformatf("a restore under 0x%03h", mask);
+      note($sformatf("%s ends in ctl_rst_n, gated stage %0d toggling", what, stage));
+      if (held)
+        release_requests();
+      set_skip(mask);
+      u_downstream.gate(stage, 0, 1);
+      push_random_writes(300);
+      wait_intake();
+      save(base);
+      u_downstream.replay_percent = 30;
+      begin_restore(base, record_length[$]);
+      wait_replays(20);
+
+      // assert ctl_rst_n alone
+      @(negedge clk);
+      ctl_rst_n = 0;
+      cycles(10);
+      if (reg_in_ready || replay_expected.size() == 0)
+        fail($sformatf("%s ended before the control domain was in reset", what));
+
+      // The intake opens when the restore ends, and the requests have fallen by then.
+      while (replay_expected.size() > 0 || !reg_in_ready || drain_req != 0) begin
+        @(negedge clk);
+        if (cycle - restore_start_cycle > 20000) begin
+          fail($sformatf("%s did not end in ctl_rst_n", what));
+          finish();
+        end
+      end
+      cycles(4);
+      judged_in_control_reset(stage, what);
+      u_downstream.replay_percent = 100;
+      end_restore();
+      judged_until_rewrite(mask, stage, what);
+    endtask
+
+    // A SAVE that skips a toggling stage times out in its wait while ctl_rst_n alone is asserted,
+    // because a drained stage holds its acknowledge high.
+    task automatic timeout_in_control_reset(input bit [11:0] mask, input int stage, input int stuck,
+                                            input bit [39:0] base);
+      string what = $sformatf("a wait under 0x%03h that timed out", mask);
+      longint response;
+      note($sformatf("SAVE under 0x%03h times out in ctl_rst_n, gated stage %0d toggling, stage %0d held high", mask,
+                     stage, stuck));
+      if (held)
+        release_requests();
+      set_skip(mask);
+      u_downstream.gate(stage, 0, 1);
+      push_random_writes(50);
+      wait_intake();
+      save(base);
+
+      // The stuck stage keeps the acknowledge of its drain after the release.
+      u_downstream.override_value[stuck] = 1;
+      u_downstream.override_enable[stuck] = 1;
+      release_requests();
+      check_idle();
+
+      // The command is taken before its response, and the wait ends at the 1,024th check after it.
+      drain_allowed = 0;
+      take_skip();
+      command(COMMAND_SAVE);
+      skip_taken();
+      response = u_axi.write_response_cycle;
+      while (cycle < response + DRAIN_WAIT_LIMIT - 200)
+        @(negedge clk);
+      expect_state(STATE_DRAIN, "while waiting for a stuck acknowledge");
+      while (cycle < response + DRAIN_WAIT_LIMIT - 80)
+        @(negedge clk);
+      ctl_rst_n = 0;
+      while (cycle < response + DRAIN_WAIT_LIMIT + 8)
+        @(negedge clk);
+
+      // The timeout ends the command copy.
+      copy_certain = '0;
+      copy_settled_from = cycle + 3;
+      judged_in_control_reset(stage, what);
+      check_idle();
+      judged_until_rewrite(mask, stage, what);
+      u_downstream.override_enable[stuck] = 0;
+      wait_acks_low();
+      check_idle();
+    endtask
+
+    task automatic test_drain_skip();
+      bit [39:0] base = 40'h00_0700_0000;
+      bit [31:0] data;
+      bit [31:0] status;
+      bit [11:0] old;
+      bit [11:0] masks [$];
+      longint start;
+      longint waited;
+      int edges;
+      int singles [$];
+      int accepted_before;
+      program_full_map();
+
+      // fields, byte strobes and address bits 1:0
+      note("DRAIN_SKIP fields and strobes");
+      read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after power-on");
+      write_skip(32'hFFFF_FFFF);
+      read_expect(ADDR_DRAIN_SKIP, 32'h0000_0FFF, "DRAIN_SKIP");
+      write_skip(32'hFFFF_F000, 4'b0001);
+      read_expect(ADDR_DRAIN_SKIP, 32'h0000_0F00, "DRAIN_SKIP after a write of byte 0");
+      write_skip(32'h0000_0000, 4'b1100);
+      read_expect(ADDR_DRAIN_SKIP, 32'h0000_0F00, "DRAIN_SKIP after a write of bytes 2 and 3");
+      write_skip(32'hFFFF_F5A5, 4'b0010);
+      read_expect(ADDR_DRAIN_SKIP, 32'h0000_0500, "DRAIN_SKIP after a write of byte 1");
+      write_skip(32'h0000_F0A5, 4'b0001);
+      read_expect(ADDR_DRAIN_SKIP, 32'h0000_05A5, "DRAIN_SKIP after a second write of byte 0");
+      write_skip(32'h0000_0123, 4'hF, 2'h3);
+      read_expect(ADDR_DRAIN_SKIP | 12'h2, 32'h0000_0123, "DRAIN_SKIP at 0x02E");
+
+      // a read taken with a write returns the old value
+      for (int k = 0; k < 4; k++) begin
+        old = skip_register;
+        fork
+          write_skip(32'h0000_0200 + 32'(k));
+          axi_read(ADDR_DRAIN_SKIP, data);
+        join
+        if (u_axi.read_taken_cycle <= u_axi.write_taken_cycle && data != 32'(old))
+          fail($sformatf("DRAIN_SKIP read with its write returns 0x%08h", data));
+      end
+
+      // the neighbours stay unlisted
+      axi_read(12'h024, data, RESPONSE_SLVERR);
+      if (data != 0)
+        fail($sformatf("unlisted address 0x024 reads 0x%08h", data));
+      axi_read(12'h028, data, RESPONSE_SLVERR);
+      if (data != 0)
+        fail($sformatf("unlisted address 0x028 reads 0x%08h", data));
+      axi_write(12'h024, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
+      axi_write(12'h028, 32'hFFFF_FFFF, 4'hF, RESPONSE_SLVERR);
+      read_expect(ADDR_DRAIN_SKIP, 32'(skip_register), "DRAIN_SKIP after writes to 0x024 and 0x028");
+      check_idle();
+
+      // rst_n alone keeps the mask, ctl_rst_n alone clears it
+      note("DRAIN_SKIP across rst_n and ctl_rst_n");
+      set_skip(12'hA5C);
+      assert_resets(1, 0, 8);
+      wait_idle();
+      read_expect(ADDR_DRAIN_SKIP, 32'h0000_0A5C, "DRAIN_SKIP after rst_n");
+      check_idle();
+      assert_resets(0, 1, 8);
+      reset_control_model();
+      read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after ctl_rst_n");
+      check_idle();
+
+      // no stage skipped
+      note("no stage skipped");
+      skip_round(base, 60);
+
+      // each stage skipped alone, with its acknowledge clamped high or low
+      for (int stage = 0; stage < STAGES; stage++) begin
+        note($sformatf("stage %0d skipped, acknowledge clamped %s", stage, stage % 2 ? "high" : "low"));
+        set_skip(12'(1) << stage);
+        u_downstream.gate(stage, 1'(stage % 2), 0);
+        skip_round(base + 40'(stage + 1) * 40'h1_0000, 20);
+        u_downstream.ungate(stage);
+      end
+
+      // first and last, alternate stages, and a single drained stage, skipped ones toggling
+      masks = '{12'h801, 12'h555, 12'hAAA, 12'h7FE, 12'hFFE, 12'h7FF, 12'h3C0};
+      foreach (masks[k]) begin
+        note($sformatf("stages 0x%03h skipped and toggling", masks[k]));
+        set_skip(masks[k]);
+        for (int stage = 0; stage < STAGES; stage++)
+          if (masks[k][stage])
+            u_downstream.gate(stage, 0, 1);
+        skip_round(base + 40'(k + 16) * 40'h1_0000, 40);
+        ungate_all();
+      end
+      if (turnaround_gap_checks == 0)
+        fail("no drain turn-around across skipped stages was checked");
+
+      // every stage skipped: no drain, HELD with every request low
+      note("every stage skipped");
+      set_skip(SKIP_ALL);
+      for (int stage = 0; stage < STAGES; stage++)
+        u_downstream.gate(stage, 0, 1);
+      push_random_writes(300);
+      wait_intake();
+      u_memory.write_hold = 1;
+      begin_save(base + 40'h20_0000);
+      expect_state(STATE_SAVE, "right after a SAVE with every stage skipped");
+      read_status(status);
+      if (!status[STATUS_HELD])
+        fail("STATUS.HELD clear during a save with every stage skipped");
+      u_memory.write_hold = 0;
+      end_save();
+      save(base + 40'h21_0000);
+      restore(base + 40'h21_0000, record_length[$]);
+      restore(base + 40'h21_0000, 0);
+      clear();
+      save(base + 40'h22_0000);
+      release_requests();
+      check_idle();
+
+      // The save start bound with every stage skipped, with writes in flight and a first beat
+      // from four single-register groups.
+      note("SAVE with every stage skipped while the intake streams writes");
+      singles = {};
+      for (int row = 2; row < 64; row++)
+        singles.push_back(row * 64 + 16 * random.below(4) + random.below(BANKS));
+      foreach (singles[k])
+        push_random(full_address(singles[k]));
+      wait_intake();
+      accepted_before = intake_count;
+      for (int round = 0; round < 4; round++)
+        foreach (singles[k])
+          push_random(full_address(singles[k]));
+      while (intake_count < accepted_before + 40)
+        @(negedge clk);
+      save(base + 40'h23_0000);
+      wait_intake();
+      save(base + 40'h24_0000);
+      ungate_all();
+      release_requests();
+
+      // a gated stage while idle is judged only when no copy of the mask names it
+      note("gated stage 5 toggling, clamped high and low while idle");
+      set_skip(12'h020);
+      edges = u_downstream.gate_edges;
+      u_downstream.gate(5, 0, 1);
+      cycles(100);
+      check_errors();
+      u_downstream.gate(5, 1, 0);
+      cycles(20);
+      check_errors();
+      u_downstream.gate(5, 0, 0);
+      cycles(20);
+      check_errors();
+      u_downstream.gate(5, 0, 1);
+      note("gated stage 6 toggling while DRAIN_SKIP names stage 5 only");
+      u_downstream.gate(6, 0, 1);
+      cycles(30);
+      u_downstream.ungate(6);
+      cycles(10);
+      check_errors();
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
+        fail("the toggling acknowledge of stage 6 was not driven");
+      clear_errors();
+
+      // during a save and a restore that skip it, and an early fall of a drained stage
+      note("stage 5 toggling during a save that skips it, stage 7 falls early");
+      push_random_writes(200);
+      wait_intake();
+      u_downstream.rise_min = 2;
+      u_downstream.rise_max = 6;
+      begin_save(base + 40'h30_0000);
+      wait_request(8);
+      u_downstream.override_value[7] = 0;
+      u_downstream.override_enable[7] = 1;
+      cycles(4);
+      u_downstream.override_enable[7] = 0;
+      end_save();
+      check_errors();
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
+        fail("the early fall of drain_ack[7] was not driven");
+      clear_errors();
+      restore(base + 40'h30_0000, record_length[$]);
+      u_downstream.rise_min = 0;
+      u_downstream.rise_max = 0;
+      check_errors();
+
+      // ctl_rst_n alone during a save that skips it: the command copy keeps it unjudged
+      note("ctl_rst_n during a save that skips toggling stage 5");
+      push_random_writes(400);
+      wait_intake();
+      u_memory.write_percent = 50;
+      begin_save(base + 40'h31_0000);
+      wait_beats(4);
+      u_memory.write_hold = 1;
+      assert_resets(0, 1, 20);
+      reset_control_model();
+      read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after ctl_rst_n during a save");
+      cycles(60);
+      u_memory.write_hold = 0;
+      u_memory.write_percent = 100;
+      end_save();
+      cycles(60);
+      check_errors();
+      refused_command(COMMAND_SAVE);
+      clear_errors(ERROR_COMMAND);
+      set_skip(12'h020);
+      release_requests();
+      cycles(60);
+      check_errors();
+
+      // the command copy ends when the requests fall
+      note("ctl_rst_n while the requests are held, then RELEASE without the mask");
+      save(base + 40'h32_0000);
+      assert_resets(0, 1, 10);
+      reset_control_model();
+      cycles(60);
+      check_errors();
+      release_requests();
+      cycles(60);
+      check_errors();
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
+        fail("no toggle of stage 5 was judged after the requests fell");
+      u_downstream.ungate(5);
+      cycles(4);
+      clear_errors();
+
+      // rst_n alone: the register copy keeps it unjudged
+      note("rst_n during a save that skips toggling stage 5");
+      set_skip(12'h020);
+      u_downstream.gate(5, 0, 1);
+      push_random_writes(400);
+      wait_intake();
+      u_memory.write_percent = 30;
+      begin_save(base + 40'h33_0000);
+      wait_beats(3);
+      expected_errors |= ERROR_ABORT;
+      assert_resets(1, 0, 20);
+      wait_idle();
+      cycles(60);
+      u_memory.write_percent = 100;
+      check_idle();
+      clear_errors();
+
+      // rst_n ends the command copy
+      note("rst_n while the requests are held under a mask that DRAIN_SKIP no longer holds");
+      push_random_writes(50);
+      wait_intake();
+      save(base + 40'h34_0000);
+      set_skip(12'h000);
+      check_idle();
+      cycles(60);
+      check_errors();
+      assert_resets(1, 0, 12);
+      wait_idle();
+      cycles(60);
+      check_errors();
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
+        fail("no toggle of stage 5 was judged after rst_n");
+      if (u_downstream.gate_edges == edges)
+        fail("the gated stage never toggled");
+      u_downstream.ungate(5);
+      cycles(4);
+      clear_errors();
+
+      // the wait for low acknowledges leaves skipped stages out
+      note("acknowledges of skipped stages 0 and 3 high before a drain");
+      set_skip(12'h009);
+      u_downstream.gate(0, 1, 0);
+      u_downstream.gate(3, 1, 0);
+      push_random_writes(50);
+      wait_intake();
+      begin_save(base + 40'h35_0000);
+      start = u_axi.write_taken_cycle;
+      wait_request(1, 200);
+      waited = cycle - start;
+      note($sformatf("drain_req[1] high %0d cycles after the SAVE was taken", waited));
+      if (waited > 64)
+        fail($sformatf("drain_req[1] rose %0d cycles after the SAVE, with skipped acknowledges high", waited));
+      end_save();
+
+      // a drained stage stuck high still ends the wait with DRAIN_TIMEOUT
+      note("acknowledge of drained stage 4 stuck high under mask 0x009");
+      u_downstream.override_value[4] = 1;
+      u_downstream.override_enable[4] = 1;
+      release_requests();
+      cycles(20);
+      command(COMMAND_SAVE);
+      start = u_axi.write_address_cycle;
+      cycles(500);
+      expect_state(STATE_DRAIN, "while waiting for a stuck acknowledge");
+      wait_idle(3000);
+      waited = cycle - start;
+      note($sformatf("command ended %0d cycles after it was sent", waited));
+      if (waited < DRAIN_WAIT_LIMIT)
+        fail($sformatf("drain wait ended after %0d cycles, before %0d", waited, DRAIN_WAIT_LIMIT));
+      if (waited > DRAIN_WAIT_LIMIT + 120)
+        fail($sformatf("drain wait ended after %0d cycles, bound %0d", waited, DRAIN_WAIT_LIMIT));
+      expected_errors |= ERROR_DRAIN_TIMEOUT;
+      check_idle();
+      clear_errors();
+      u_downstream.override_enable[4] = 0;
+      ungate_all();
+      cycles(10);
+
+      // SAVE and RESTORE refused while the requests are held under another mask
+      note("SAVE and RESTORE with the requests held under another mask");
+      set_skip(12'h0F0);
+      push_random_writes(100);
+      wait_intake();
+      save(base + 40'h36_0000);
+      set_skip(12'h00F);
+      check_idle();
+      set_restore_length(record_length[$]);
+      refused_command(COMMAND_SAVE);
+      refused_command(COMMAND_RESTORE);
+      clear_errors(ERROR_COMMAND);
+      set_skip(12'h0F0);
+      save(base + 40'h37_0000);
+      if (record_length[$] != record_length[$ - 1])
+        fail("the record changed across the refused commands");
+      release_requests();
+      set_skip(12'h00F);
+      save(base + 40'h38_0000);
+      set_skip(SKIP_ALL);
+      refused_command(COMMAND_SAVE);
+      clear_errors(ERROR_COMMAND);
+      release_requests();
+      save(base + 40'h39_0000);
+      set_skip(12'h000);
+      refused_command(COMMAND_RESTORE);
+      refused_command(COMMAND_SAVE);
+      clear_errors(ERROR_COMMAND);
+      release_requests();
+      save(base + 40'h3A_0000);
+      set_skip(SKIP_ALL);
+      refused_command(COMMAND_RESTORE);
+      clear_errors(ERROR_COMMAND);
+      release_requests();
+
+      // the running command keeps its mask
+      note("DRAIN_SKIP written during a drain");
+      set_skip(12'h0C3);
+      u_downstream.rise_min = 10;
+      u_downstream.rise_max = 14;
+      begin_save(base + 40'h3B_0000);
+      expect_state(STATE_DRAIN, "during a drain under mask 0x0C3");
+      wait_request(2);
+      set_skip(12'h30C);
+      end_save();
+      refused_command(COMMAND_SAVE);
+      clear_errors(ERROR_COMMAND);
+      set_skip(12'h0C3);
+      u_downstream.rise_min = 0;
+      u_downstream.rise_max = 0;
+
+      note("DRAIN_SKIP written during a save and a restore");
+      push_random_writes(800);
+      wait_intake();
+      u_memory.write_percent = 30;
+      begin_save(base + 40'h3C_0000);
+      wait_beats(2);
+      set_skip(SKIP_ALL);
+      end_save();
+      u_memory.write_percent = 100;
+      set_skip(12'h0C3);
+      u_downstream.replay_percent = 30;
+      begin_restore(base + 40'h3C_0000, record_length[$]);
+      wait_replays(2);
+      set_skip(12'h000);
+      end_restore();
+      u_downstream.replay_percent = 100;
+      save(base + 40'h3D_0000);
+
+      // each command right behind its DRAIN_SKIP write, with BASE and RESTORE_LENGTH set before
+      note("commands written right after DRAIN_SKIP");
+      release_requests();
+      set_base(base + 40'h40_0000);
+      write_skip(32'h0000_0421);
+      save(base + 40'h40_0000);
+      write_skip(32'h0000_0842);
+      refused_command(COMMAND_SAVE);
+      set_base(base + 40'h41_0000);
+      write_skip(32'h0000_0421);
+      save(base + 40'h41_0000);
+      write_skip(32'h0000_0FFF);
+      refused_command(COMMAND_RESTORE);
+      clear_errors(ERROR_COMMAND);
+      release_requests();
+      set_base(base + 40'h42_0000);
+      write_skip(32'h0000_0FFF);
+      save(base + 40'h42_0000);
+      write_skip(32'h0000_0000);
+      refused_command(COMMAND_SAVE);
+      set_restore_length(record_length[$]);
+      write_skip(32'h0000_0FFF);
+      begin_restore(base + 40'h42_0000, record_length[$], 0);
+      end_restore();
+      set_restore_length(record_length[$]);
+      write_skip(32'h0000_0000);
+      begin_restore(base + 40'h42_0000, record_length[$], 0);
+      end_restore();
+      clear_errors(ERROR_COMMAND);
+
+      // An acknowledge that rises early on a drained stage that DRAIN_SKIP names after the
+      // command is not judged. Its fall while the request is high is.
+      note("early acknowledge of stage 9, named in DRAIN_SKIP after the command");
+      release_requests();
+      wait_acks_low();
+      u_downstream.rise_min = 6;
+      u_downstream.rise_max = 8;
+      begin_save(base + 40'h3E_0000);
+      wait_request(3);
+      set_skip(12'h200);
+      u_downstream.override_value[9] = 1;
+      u_downstream.override_enable[9] = 1;
+      wait_request(9);
+      cycles(30);
+      if (drain_req[10])
+        fail("drain_req[10] rose after an acknowledge that was high before its request");
+      check_errors();
+      u_downstream.override_value[9] = 0;
+      cycles(3);
+      u_downstream.override_enable[9] = 0;
+      end_save();
+      check_errors();
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
+        fail("the fall of drain_ack[9] under its request was not driven");
+      clear_errors();
+      u_downstream.rise_min = 0;
+      u_downstream.rise_max = 0;
+      release_requests();
+      set_skip(12'h000);
+      skip_round(base + 40'h3F_0000, 30);
+
+      // gated stages judged after ctl_rst_n
+      restore_end_in_control_reset(SKIP_ALL, 0, base + 40'h50_0000);
+      restore_end_in_control_reset(12'h020, 5, base + 40'h51_0000);
+      timeout_in_control_reset(12'h001, 0, 1, base + 40'h52_0000);
+      set_skip(12'h000);
+      skip_round(base + 40'h53_0000, 30);
+      note($sformatf("%0d turn-arounds checked across skipped stages, %0d acknowledge edges left unjudged",
+                     turnaround_gap_checks, unjudged_edges));
+      if (unsure_edges > 0)
+        note($sformatf("%0d acknowledge edges met a changing mask and were not checked", unsure_edges));
+    endtask
+
+    // ---------------------------------------------------------------------------
     // random: a random mix
     // ---------------------------------------------------------------------------
 
+    // Masks come from a source of their own, so the steps draw what they drew before masks.
+    task automatic draw_skip(random_source masks);
+      bit [11:0] mask;
+      case (masks.below(6))
+        0: mask = 0;
+        1: mask = SKIP_ALL;
+        2, 3: mask = 12'(1) << masks.below(STAGES);
+        default: mask = 12'(masks.next());
+      endcase
+      note($sformatf("random DRAIN_SKIP 0x%03h", mask));
+      ungate_all();
+      if (held && command_skip != mask && masks.chance(50)) begin
+        set_skip(mask);
+        refused_command(masks.chance(50) ? COMMAND_SAVE : COMMAND_RESTORE);
+        clear_errors(ERROR_COMMAND);
+        release_requests();
+      end else begin
+        if (held && command_skip != mask)
+          release_requests();
+        set_skip(mask);
+      end
+
+      // gate some skipped stages, clamped or toggling
+      for (int stage = 0; stage < STAGES; stage++)
+        if (mask[stage] && masks.chance(30))
+          u_downstream.gate(stage, masks.chance(50), masks.chance(50));
+    endtask
+
+    // After ctl_rst_n the held mask differs from DRAIN_SKIP: write it again, or release.
+    task automatic settle_skip(random_source masks);
+      if (!held || command_skip == skip_register)
+        return;
+      if (masks.chance(50)) begin
+        set_skip(command_skip);
+      end else begin
+        ungate_all();
+        release_requests();
+      end
+    endtask
+
     task automatic test_random();
       int pick;
       int length;
+      int preceding;
+      int follow;
+      random_source masks = new(seed * 16 + 5);
       program_full_map();
       push_random_writes(200);
       wait_intake();
       for (int step = 0; step < 70; step++) begin
+        if (masks.chance(25))
+          draw_skip(masks);
         case (random.below(16))
           0, 1: begin
             push_random_writes(random.range(1, 600), 5);
@@ -1361,7 +2026,8 @@
             cycles(random.range(0, 200));
 
             // The abort is certain only while the drain or several beats are still ahead.
-            if ((!save_snapshot && !drain_req[STAGES - 1]) || (save_snapshot && save_index + 3 < save_expected.size()))
+            pick = last_drained(command_skip);
+            if ((!save_snapshot && pick >= 0 && !drain_req[pick]) || (save_snapshot && save_index + 3 < save_expected.size()))
               expected_errors |= ERROR_ABORT;
             else
               uncertain_errors |= ERROR_ABORT;
@@ -1409,18 +2075,29 @@
               release_requests();
             wait_acks_low();
             pick = random.range(3, STAGES - 2);
+
+            // the early stage needs drained stages on both sides
+            if (STAGES - $countones(skip_register) < 3) begin
+              ungate_all();
+              set_skip(0);
+            end
+            while (skip_register[pick] || previous_drained(skip_register, pick) < 0
+                   || next_drained(skip_register, pick) >= STAGES)
+              pick = masks.range(1, STAGES - 2);
+            preceding = previous_drained(skip_register, pick);
+            follow = next_drained(skip_register, pick);
             u_downstream.rise_min = 4;
             u_downstream.rise_max = 8;
             begin_save(random_base(), 0);
-            wait_request(pick - 1);
+            wait_request(preceding);
             if (drain_req[pick])
-              fail($sformatf("drain_req[%0d] rose with drain_req[%0d]", pick, pick - 1));
+              fail($sformatf("drain_req[%0d] rose with drain_req[%0d]", pick, preceding));
             u_downstream.override_value[pick] = 1;
             u_downstream.override_enable[pick] = 1;
             wait_request(pick);
             cycles(random.range(5, 40));
-            if (drain_req[pick + 1])
-              fail($sformatf("drain_req[%0d] rose after an early acknowledge", pick + 1));
+            if (drain_req[follow])
+              fail($sformatf("drain_req[%0d] rose after an early acknowledge", follow));
             u_downstream.override_value[pick] = 0;
             cycles(random.range(1, 5));
             u_downstream.override_enable[pick] = 0;
@@ -1431,6 +2108,12 @@
             note("random command during a drain");
             if (held)
               release_requests();
+
+            // keep enough drained stages for the command to meet the drain
+            if ($countones(skip_register) > 6) begin
+              ungate_all();
+              set_skip(skip_register & 12'h0F0);
+            end
             u_downstream.rise_min = 6;
             u_downstream.rise_max = 10;
             begin_save(random_base());
@@ -1474,6 +2157,7 @@
             end_save();
           end
         endcase
+        settle_skip(masks);
         u_downstream.rise_min = 0;
         u_downstream.rise_max = 3;
         check_unshadowed();
@@ -1495,6 +2179,7 @@
         "restore_length": test_restore_length();
         "commands": test_commands();
         "random": test_random();
+        "drain_skip": test_drain_skip();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
diff -ruN a/tb/gctx_tb_turnaround.sv b/tb/gctx_tb_turnaround.sv
--- a/tb/gctx_tb_turnaround.sv
+++ b/tb/gctx_tb_turnaround.sv
@@ -5,26 +5,33 @@
   input logic        clk,
   input logic        rst_n,
   input logic [11:0] drain_req,
-  input logic [11:0] drain_ack
+  input logic [11:0] drain_ack,
+  input logic [11:0] drain_skip
 );
+  import gctx_tb_pkg::*;
 
   // acknowledges that rose while their request was high
   logic [11:0] acknowledge_last = '0;
-  logic [10:0] counted;
-  logic [10:0] next_raised;
+  logic [11:0] counted;
 
   always @(posedge clk) begin
     acknowledge_last <= drain_ack;
   end
 
-  assign counted = drain_ack[10:0] & ~acknowledge_last[10:0] & drain_req[10:0];
-  assign next_raised = drain_req[11:1] | ~drain_req[10:0];
+  assign counted = drain_ack & ~acknowledge_last & drain_req;
+
+  // The request that follows a stage is that of the next stage the command does not skip.
+  function automatic bit next_raised(int stage, logic [11:0] skip, logic [11:0] request);
+    int follow = next_drained(skip, stage);
+    return follow >= STAGES || request[follow] || !request[stage];
+  endfunction
 
   // An acknowledge first sampled high at edge n, with its request high, raises the
   // next request at edge n+2, so that request is sampled high from edge n+3 on.
   for (genvar i = 0; i < 11; i++) begin : stage
-    assert property (@(posedge clk) disable iff (!rst_n) $past(counted[i], 3) |-> next_raised[i])
-      else $error("drain_req[%0d] not raised within 2 cycles of drain_ack[%0d]", i + 1, i);
+    assert property (@(posedge clk) disable iff (!rst_n)
+                     $past(counted[i], 3) |-> next_raised(i, $past(drain_skip, 3), drain_req))
+      else $error("next drain request after stage %0d not raised within 2 cycles of drain_ack[%0d]", i, i);
   end
 
 endmodule
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=restore_length
 +test=commands
 +test=random +seed=2
++test=drain_skip
