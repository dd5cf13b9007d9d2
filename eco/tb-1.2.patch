diff -ruN a/tb/gctx_tb.sv b/tb/gctx_tb.sv
--- a/tb/gctx_tb.sv
+++ b/tb/gctx_tb.sv
@@ -230,6 +230,26 @@
   int unjudged_edges = 0;
   int unsure_edges = 0;
 
+  // Rises under a low request wait one sample, because the block judges them by the mask
+  // copies as they stand after the edge that samples them.
+  bit [11:0] rise_waiting = '0;
+  bit rise_near_reset = 0;
+
+  // AXI4-Lite writes at the port in the order taken, and the register copy of DRAIN_SKIP they set
+  bit [11:0] port_addresses [$];
+  bit [35:0] port_words [$];
+  int port_answered = 0;
+  int port_commands_open = 0;
+  logic previous_bvalid = 0;
+  longint skip_changed_cycle = -1000;
+  longint mask_lead_least = -1;
+  longint mask_lead_last = -1;
+  int mask_lead_checks = 0;
+
+  // clk_ctl edges since ctl_rst_n fell
+  int ctl_reset_edges = 0;
+  logic phase_last = '0;
+
   // block activity known to the bench
   bit command_running = 0;
   int map_busy = 0;
@@ -327,6 +347,7 @@
     high_ns = period_ns / 2.0;
     low_ns = period_ns - high_ns;
     sample_delay_ns = low_ns / 2.0;
+    drive_delay_ns = sample_delay_ns / 2.0;
     forever begin
       #(low_ns);
       clk = 1;
@@ -433,6 +454,16 @@
     if (ctl_low_run >= 9 && (axi_awready || axi_wready || axi_arready))
       fail("an AXI4-Lite ready is high while ctl_rst_n is asserted");
 
+    // The AXI4-Lite readies are low from the second clk_ctl edge after ctl_rst_n falls. The
+    // first edge after the fall lies between the first and the second sample.
+    if (ctl_low_run == 1)
+      ctl_reset_edges = 0;
+    else if (ctl_low_run > 1 && phase_last === 1'b1)
+      ctl_reset_edges++;
+    phase_last = ctl_phase;
+    if (started && ctl_low_run > 0 && ctl_reset_edges >= 2 && (axi_awready || axi_wready || axi_arready))
+      fail($sformatf("an AXI4-Lite ready is high %0d clk_ctl edges after ctl_rst_n fell", ctl_reset_edges));
+
     // The intake ready takes the reset a cycle before the logic behind it, seen here
     // as the first sample in which held drain requests have dropped.
     if (main_low_run == 1) begin
@@ -503,6 +534,7 @@
     if (trace)
       trace_cycle();
 
+    monitor_port_writes();
     monitor_drain();
     monitor_intake();
     monitor_save();
@@ -548,6 +580,89 @@
       note($sformatf("trace AXI read data 0x%08h response %0d", axi_rdata, axi_rresp));
   endfunction
 
+  // Follow each AXI4-Lite write at the port. The register copy of DRAIN_SKIP changes at the clk_ctl
+  // edge at which axi_bvalid rises for its write, and a SAVE or RESTORE can reach the main domain
+  // no earlier than the edge that takes the last of its address and data, so that edge must come
+  // at least two cycles after the last change of the copy.
+  task automatic monitor_port_writes();
+    bit [11:0] value;
+    bit [11:0] address;
+    bit [35:0] word;
+    int complete;
+    longint lead;
+    if (!started)
+      return;
+
+    // treat the copy as changing while ctl_rst_n acts on it
+    if (ctl_low_run > 0 || ctl_high_run < 8)
+      skip_changed_cycle = cycle;
+
+    // apply the oldest write as axi_bvalid rises
+    if (axi_bvalid === 1'b1 && previous_bvalid !== 1'b1 && ctl_rst_n && port_answered < port_addresses.size()
+        && port_answered < port_words.size()) begin
+      address = port_addresses[port_answered];
+      word = port_words[port_answered];
+      port_answered++;
+      if (address[11:2] == ADDR_DRAIN_SKIP[11:2]) begin
+        value = skip_register;
+        if (word[32])
+          value[7:0] = word[7:0];
+        if (word[33])
+          value[11:8] = word[11:8];
+        if (value != skip_register) begin
+          if (port_commands_open > 0)
+            fail($sformatf("DRAIN_SKIP changed from 0x%03h to 0x%03h before the SAVE or RESTORE taken at the port was answered",
+                           skip_register, value));
+          skip_register = value;
+          skip_changed_cycle = cycle;
+        end
+      end else if (is_mask_command(address, word)) begin
+        port_commands_open--;
+      end
+    end
+    previous_bvalid = axi_bvalid;
+
+    // collect the handshakes of the next clk_ctl edge
+    if (!ctl_rst_n) begin
+      port_addresses = {};
+      port_words = {};
+      port_answered = 0;
+      port_commands_open = 0;
+      return;
+    end
+    if (ctl_phase !== 1'b1)
+      return;
+    if (axi_bvalid && axi_bready && port_answered > 0) begin
+      void'(port_addresses.pop_front());
+      void'(port_words.pop_front());
+      port_answered--;
+    end
+    complete = port_addresses.size() < port_words.size() ? port_addresses.size() : port_words.size();
+    if (axi_awvalid && axi_awready)
+      port_addresses.push_back(axi_awaddr);
+    if (axi_wvalid && axi_wready)
+      port_words.push_back({axi_wstrb, axi_wdata});
+    if (port_addresses.size() <= complete || port_words.size() <= complete)
+      return;
+    if (!is_mask_command(port_addresses[complete], port_words[complete]))
+      return;
+
+    // judge the mask lead of a SAVE or RESTORE
+    lead = cycle + 1 - skip_changed_cycle;
+    mask_lead_last = lead;
+    port_commands_open++;
+    mask_lead_checks++;
+    if (mask_lead_least < 0 || lead < mask_lead_least)
+      mask_lead_least = lead;
+    if (lead < 2)
+      fail($sformatf("SAVE or RESTORE taken at the port %0d cycles after DRAIN_SKIP changed, fewer than 2", lead));
+  endtask
+
+  // SAVE or RESTORE alone in a CTRL write
+  function automatic bit is_mask_command(bit [11:0] address, bit [35:0] word);
+    return address[11:2] == ADDR_CTRL[11:2] && word[32] && word[3:0] inside {4'b0001, 4'b0010};
+  endfunction
+
   task automatic monitor_drain();
     bit [11:0] rose = drain_req & ~req_previous;
     bit [11:0] fell = ~drain_req & req_previous;
@@ -604,9 +719,9 @@
       end
 
     // Protocol errors that the block must record. A rise while the request is low is not
-    // judged for a stage that a copy of the mask skips.
+    // judged for a stage that a copy of the mask skips, as the copy stands in this sample.
     for (int i = 0; i < STAGES; i++) begin
-      if (drain_ack[i] && !ack_previous[i] && !drain_req[i]) begin
+      if (rise_waiting[i]) begin
         if (skip_certain[i])
           unjudged_edges++;
         else if (skip_possible[i]) begin
@@ -614,11 +729,13 @@
           uncertain_errors |= ERROR_DRAIN_PROTOCOL;
         end
         else
-          expect_protocol_error($sformatf("drain_ack[%0d] rose while its request was low", i));
+          expect_protocol_error($sformatf("drain_ack[%0d] rose while its request was low", i), rise_near_reset);
       end
       if (!drain_ack[i] && ack_previous[i] && drain_req[i])
-        expect_protocol_error($sformatf("drain_ack[%0d] fell while its request was high", i));
+        expect_protocol_error($sformatf("drain_ack[%0d] fell while its request was high", i), protocol_unsure());
     end
+    rise_waiting = drain_ack & ~ack_previous & ~drain_req;
+    rise_near_reset = protocol_unsure();
 
     // The next request rises at the second edge after the one that sampled the
     // acknowledge, so it shows in the sample after that edge.
@@ -657,8 +774,13 @@
     end
   endtask
 
-  function automatic void expect_protocol_error(string reason);
-    if (!ctl_rst_n || ctl_high_run < 4 || !rst_n || main_high_run < 4) begin
+  // An error raised near a reset may be lost.
+  function automatic bit protocol_unsure();
+    return !ctl_rst_n || ctl_high_run < 4 || !rst_n || main_high_run < 4;
+  endfunction
+
+  function automatic void expect_protocol_error(string reason, bit unsure);
+    if (unsure) begin
       uncertain_errors |= ERROR_DRAIN_PROTOCOL;
       return;
     end
@@ -867,6 +989,9 @@
       $display("FIGURE save_start_cycles %0d", save_start_worst);
     if (save_start_exempt > 0)
       note($sformatf("%0d save starts not judged because of a page map access", save_start_exempt));
+    if (mask_lead_checks > 0)
+      note($sformatf("%0d SAVE or RESTORE writes taken at the port, the closest %0d cycles after DRAIN_SKIP changed or was reset",
+                     mask_lead_checks, mask_lead_least));
     if (error_count == 0) begin
       note($sformatf("test %s passed", test_name));
       $display("BENCH PASS");
@@ -1022,18 +1147,37 @@
       axi_write(ADDR_CTRL, bits);
     endtask
 
-    // Both values of DRAIN_SKIP apply from the start of the write until a few cycles after it.
+    // The monitor takes the new value of DRAIN_SKIP from the port as the write takes effect.
     task automatic write_skip(input bit [31:0] data, input bit [3:0] strobe = 4'hF, input bit [1:0] offset = 0);
       bit [11:0] value = skip_register;
       if (strobe[0])
         value[7:0] = data[7:0];
       if (strobe[1])
         value[11:8] = data[11:8];
-      skip_register_other = skip_register;
-      skip_register = value;
-      skip_settled_from = cycle + 1000000;
       axi_write(ADDR_DRAIN_SKIP | 12'(offset), data, strobe);
-      skip_settled_from = cycle + 4;
+      if (ctl_rst_n && skip_register != value)
+        fail($sformatf("bench: DRAIN_SKIP taken as 0x%03h from its write of 0x%03h", skip_register, value));
+    endtask
+
+    // Write DRAIN_SKIP and then a command as fast as the port allows, in one of the channel orders
+    // of the AXI4-Lite master.
+    task automatic skip_and_command(input bit [11:0] mask, input bit [31:0] bits, input int order);
+      bit [11:0] address [2];
+      bit [31:0] data [2];
+      bit [1:0] response [2];
+      bit lost;
+      address = '{ADDR_DRAIN_SKIP, ADDR_CTRL};
+      data = '{32'(mask), bits};
+      u_axi.write_pair(address, data, order, response, lost);
+      if (lost)
+        fail($sformatf("AXI writes of DRAIN_SKIP 0x%03h and command 0x%0h lost", mask, bits));
+      else if (response[0] != RESPONSE_OKAY || response[1] != RESPONSE_OKAY)
+        fail($sformatf("AXI writes of DRAIN_SKIP 0x%03h and command 0x%0h answered %0d and %0d", mask, bits,
+                       response[0], response[1]));
+      if (skip_register != mask)
+        fail($sformatf("bench: DRAIN_SKIP taken as 0x%03h from its write of 0x%03h", skip_register, mask));
+      note($sformatf("command 0x%0h taken at the port %0d cycles after DRAIN_SKIP became 0x%03h", bits,
+                     mask_lead_last, mask));
     endtask
 
     // Wait out the change, so that a caller can gate a stage at once.
@@ -1043,9 +1187,9 @@
     endtask
 
     // A SAVE or RESTORE takes the register copy as its command copy.
-    function automatic void take_skip();
-      command_skip = skip_register;
-      copy_possible |= skip_register;
+    function automatic void take_skip(input bit [11:0] mask);
+      command_skip = mask;
+      copy_possible |= mask;
       copy_settled_from = cycle + 1000000;
     endfunction
 
@@ -1223,14 +1367,18 @@
     // Commands
     // ---------------------------------------------------------------------------
 
-    task automatic begin_save(input bit [39:0] base, input bit check_drain_state = 1);
+    // A mask order of 0 to 2 writes DRAIN_SKIP right ahead of the command, as skip_and_command does.
+    task automatic begin_save(input bit [39:0] base, input bit check_drain_state = 1, input int mask_order = -1,
+                              input bit [11:0] mask = '0);
+      bit [11:0] next_skip;
       set_base(base);
-      if (held && command_skip != skip_register)
+      next_skip = mask_order >= 0 ? mask : skip_register;
+      if (held && command_skip != next_skip)
         fail("bench: SAVE begun with the requests held under another mask");
       save_active = 1;
       save_snapshot = 0;
       save_snapshot_due = 0;
-      save_needs_drain = !held && skip_register != SKIP_ALL;
+      save_needs_drain = !held && next_skip != SKIP_ALL;
       save_start_cycle = cycle;
       save_base = {base[39:5], 5'b0};
       save_index = 0;
@@ -1244,8 +1392,11 @@
       save_map_access = 0;
       drain_allowed = save_needs_drain;
       command_running = 1;
-      take_skip();
-      command(COMMAND_SAVE);
+      take_skip(next_skip);
+      if (mask_order >= 0)
+        skip_and_command(mask, COMMAND_SAVE, mask_order);
+      else
+        command(COMMAND_SAVE);
       skip_taken();
 
       // With the requests held, the save starts at the edge that takes the CTRL write, the edge
@@ -1310,8 +1461,11 @@
       end_save();
     endtask
 
-    task automatic begin_restore(input bit [39:0] base, input int length, input bit write_length = 1);
+    task automatic begin_restore(input bit [39:0] base, input int length, input bit write_length = 1,
+                                 input int mask_order = -1, input bit [11:0] mask = '0);
+      bit [11:0] next_skip;
       set_base(base);
+      next_skip = mask_order >= 0 ? mask : skip_register;
       if (write_length)
         set_restore_length(length);
       restore_beats = {};
@@ -1324,9 +1478,9 @@
       restore_active = 1;
       restore_applied = 0;
       restore_apply_due = 0;
-      if (held && command_skip != skip_register)
+      if (held && command_skip != next_skip)
         fail("bench: RESTORE begun with the requests held under another mask");
-      restore_needs_drain = !held && skip_register != SKIP_ALL;
+      restore_needs_drain = !held && next_skip != SKIP_ALL;
       restore_start_cycle = cycle;
       replay_expected = {};
       replay_count = 0;
@@ -1341,8 +1495,11 @@
       command_running = 1;
       if (length == 0)
         release_allowed = 1;
-      take_skip();
-      command(COMMAND_RESTORE);
+      take_skip(next_skip);
+      if (mask_order >= 0)
+        skip_and_command(mask, COMMAND_RESTORE, mask_order);
+      else
+        command(COMMAND_RESTORE);
       skip_taken();
       if (!restore_needs_drain)
         restore_apply_due = 1;
diff -ruN a/tb/gctx_tb_axi.sv b/tb/gctx_tb_axi.sv
--- a/tb/gctx_tb_axi.sv
+++ b/tb/gctx_tb_axi.sv
@@ -58,7 +58,8 @@
   endfunction
 
   // drop every channel while the port is in reset
-  always @(negedge clk)
+  always @(negedge clk) begin
+    #(drive_delay_ns);
     if (!ctl_rst_n) begin
       axi_awvalid = 0;
       axi_wvalid = 0;
@@ -68,6 +69,7 @@
       writes_outstanding = 0;
       reads_outstanding = 0;
     end
+  end
 
   // Inputs change only at a negedge in the first half of a clk_ctl period and are
   // judged at the negedge before the next clk_ctl edge, so they stay stable across it.
@@ -154,6 +156,85 @@
       writes_outstanding--;
   endtask
 
+  // Two writes back to back, with bready held high. Order 0 sends address and data together,
+  // order 1 the address first and order 2 the data first. Each channel of the second write is
+  // offered in the clk_ctl cycle after the handshake that it may follow.
+  task automatic write_pair(input bit [11:0] address [2], input bit [31:0] data [2], input int order,
+                            output bit [1:0] response [2], output bit lost);
+    bit address_done [2];
+    bit data_done [2];
+    bit address_offered [2];
+    bit data_offered [2];
+    bit was_taken [2];
+    int answered;
+    int current_address;
+    int current_data;
+    int waited;
+    lost = 0;
+    answered = 0;
+    response = '{2'b11, 2'b11};
+    address_done = '{0, 0};
+    data_done = '{0, 0};
+    drive_point();
+    write_address_cycle = cycle;
+    writes_outstanding += 2;
+    while (answered < 2) begin
+      if (!ctl_rst_n) begin
+        lost = 1;
+        break;
+      end
+
+      // offer the oldest address and data not yet taken
+      current_address = address_done[0] ? 1 : 0;
+      current_data = data_done[0] ? 1 : 0;
+      for (int k = 0; k < 2; k++) begin
+        address_offered[k] = !address_done[k] && (order != 2 || data_done[k]);
+        data_offered[k] = !data_done[k] && (order != 1 || address_done[k]);
+      end
+      axi_awvalid = address_offered[current_address];
+      axi_awaddr = address[current_address];
+      axi_wvalid = data_offered[current_data];
+      axi_wdata = data[current_data];
+      axi_wstrb = 4'hF;
+      axi_bready = 1;
+
+      // judge the transfers at the clk_ctl edge
+      decision_point();
+      if (!ctl_rst_n) begin
+        lost = 1;
+        break;
+      end
+      if (axi_bvalid && answered < 2) begin
+        if (!address_done[answered] || !data_done[answered])
+          fail($sformatf("AXI write response to 0x%03h before its address and data were taken", address[answered]));
+        response[answered] = axi_bresp;
+        write_response_cycle = cycle;
+        answered++;
+      end
+      for (int k = 0; k < 2; k++) begin
+        was_taken[k] = address_done[k] && data_done[k];
+      end
+      if (axi_awvalid && axi_awready)
+        address_done[current_address] = 1;
+      if (axi_wvalid && axi_wready)
+        data_done[current_data] = 1;
+      for (int k = 0; k < 2; k++)
+        if (!was_taken[k] && address_done[k] && data_done[k])
+          write_taken_cycle = cycle;
+      waited++;
+      if (waited > timeout_cycles) begin
+        fail($sformatf("AXI writes to 0x%03h and 0x%03h not answered", address[0], address[1]));
+        lost = 1;
+        break;
+      end
+      drive_point();
+    end
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_bready = 0;
+    writes_outstanding = writes_outstanding > 2 ? writes_outstanding - 2 : 0;
+  endtask
+
   task automatic read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                       output bit lost);
     bit address_done;
@@ -197,6 +278,8 @@
       if (axi_rvalid && axi_rready) begin
         if (!address_done)
           fail($sformatf("AXI read data for 0x%03h before its address was taken", address));
+        if ($isunknown({axi_rdata, axi_rresp}))
+          fail($sformatf("AXI read of 0x%03h returns 0x%08h, response %b", address, axi_rdata, axi_rresp));
         data_done = 1;
         data = axi_rdata;
         response = axi_rresp;
diff -ruN a/tb/gctx_tb_downstream.sv b/tb/gctx_tb_downstream.sv
--- a/tb/gctx_tb_downstream.sv
+++ b/tb/gctx_tb_downstream.sv
@@ -57,6 +57,8 @@
   endfunction
 
   always @(negedge clk) begin
+    #(drive_delay_ns);
+
     // turn the toggling gate levels over
     toggle_count++;
     if (toggle_count >= toggle_period) begin
diff -ruN a/tb/gctx_tb_intake.sv b/tb/gctx_tb_intake.sv
--- a/tb/gctx_tb_intake.sv
+++ b/tb/gctx_tb_intake.sv
@@ -37,6 +37,7 @@
 
   // A write stays offered, unchanged, until it is taken.
   always @(negedge clk) begin
+    #(drive_delay_ns);
     if (taken) begin
       reg_in_valid = 0;
       void'(pending.pop_front());
diff -ruN a/tb/gctx_tb_memory.sv b/tb/gctx_tb_memory.sv
--- a/tb/gctx_tb_memory.sv
+++ b/tb/gctx_tb_memory.sv
@@ -65,6 +65,8 @@
   endfunction
 
   always @(negedge clk) begin
+    #(drive_delay_ns);
+
     // forget the requests when the whole chip is reset
     if (!rst_n && !ctl_rst_n) begin
       request_address.delete();
diff -ruN a/tb/gctx_tb_pkg.sv b/tb/gctx_tb_pkg.sv
--- a/tb/gctx_tb_pkg.sv
+++ b/tb/gctx_tb_pkg.sv
@@ -100,6 +100,10 @@
   longint cycle = 0;
   int kind_count [string];
 
+  // Drivers act this long after each falling edge. A test step also runs at the edge, and the
+  // order of the two would otherwise be left to the simulator.
+  realtime drive_delay_ns = 0.1;
+
   // Print the first three failures of each kind, a kind being the message without its numbers.
   function automatic string failure_kind(string message);
     string kind = "";
diff -ruN a/tb/gctx_tb_tests.svh b/tb/gctx_tb_tests.svh
--- a/tb/gctx_tb_tests.svh
+++ b/tb/gctx_tb_tests.svh
@@ -1047,6 +1047,7 @@
       int accepted;
       int accepted_before;
       int singles [$];
+      int row_group;
       program_full_map();
       push_random_writes(300);
       wait_intake();
@@ -1285,8 +1286,11 @@
       note("SAVE with the requests held while the intake streams writes");
       clear();
       singles = {};
-      for (int row = 2; row < 64; row++)
-        singles.push_back(row * 64 + 16 * random.below(4) + random.below(BANKS));
+      // One draw a statement: simulators evaluate the operands of one expression in different orders.
+      for (int row = 2; row < 64; row++) begin
+        row_group = random.below(4);
+        singles.push_back(row * 64 + 16 * row_group + random.below(BANKS));
+      end
       foreach (singles[k])
         push_random(full_address(singles[k]));
       wait_intake();
@@ -1326,6 +1330,78 @@
       check_idle();
     endtask
 
+    // The same with DRAIN_SKIP written right ahead of the command.
+    task automatic refused_pair(input bit [11:0] mask, input bit [31:0] bits, input int order);
+      bit [11:0] requests = drain_req;
+      int requests_before = u_memory.requests_taken;
+      note($sformatf("command 0x%0h right behind DRAIN_SKIP 0x%03h with the requests held under 0x%03h, expect ERROR.COMMAND",
+                     bits, mask, command_skip));
+      skip_and_command(mask, bits, order);
+      expected_errors |= ERROR_COMMAND;
+      cycles(40);
+      if (drain_req != requests)
+        fail($sformatf("drain requests 0x%03h after a refused command, 0x%03h before", drain_req, requests));
+      if (u_memory.requests_taken != requests_before)
+        fail("a refused RESTORE read the memory");
+      check_idle();
+    endtask
+
+    // Raise the acknowledge of gated stage 5 once, some cycles into a DRAIN_SKIP write that names the
+    // stage or stops naming it, and hold ERROR to the bench's judgement of that single edge.
+    task automatic rise_around_skip_write(input bit name_stage, input int offset, inout int judged,
+                                          inout int exempt);
+      bit [11:0] old_mask = name_stage ? 12'h000 : 12'h020;
+      bit [11:0] new_mask = name_stage ? 12'h020 : 12'h000;
+      int unjudged_before;
+      int unsure_before;
+      u_downstream.gate(5, 0, 0);
+      set_skip(old_mask);
+      clear_errors();
+      unjudged_before = unjudged_edges;
+      unsure_before = unsure_edges;
+      fork
+        write_skip({20'h0, new_mask});
+        begin
+          cycles(offset);
+          u_downstream.gate(5, 1, 0);
+        end
+      join
+      cycles(8);
+      if (unsure_edges != unsure_before)
+        fail($sformatf("rise of drain_ack[5] %0d cycles into the DRAIN_SKIP write of 0x%03h not judged exactly", offset,
+                       new_mask));
+      if (unjudged_edges != unjudged_before)
+        exempt++;
+      else
+        judged++;
+      check_errors();
+      u_downstream.gate(5, 0, 0);
+      cycles(4);
+    endtask
+
+    // Pulse each acknowledge once while idle, before the first command after a reset, and read ERROR
+    // after each pulse. No command has loaded the command copy of the mask yet, and that copy has no
+    // reset, so only DRAIN_SKIP may exempt an edge.
+    task automatic pulses_before_command(input string when);
+      bit [11:0] mask = skip_register;
+      note($sformatf("acknowledge pulses while idle %s, DRAIN_SKIP 0x%03h, no command taken", when, mask));
+      clear_errors();
+      for (int stage = 0; stage < STAGES; stage++) begin
+        // raise the acknowledge for two cycles
+        u_downstream.gate(stage, 1, 0);
+        cycles(2);
+        u_downstream.gate(stage, 0, 0);
+        cycles(8);
+        u_downstream.ungate(stage);
+
+        // read the flag of that single edge
+        read_expect(ADDR_ERROR, mask[stage] ? 32'h0 : ERROR_DRAIN_PROTOCOL,
+                    $sformatf("ERROR after a pulse of drain_ack[%0d] %s under DRAIN_SKIP 0x%03h", stage, when, mask));
+        if (!mask[stage])
+          clear_errors(ERROR_DRAIN_PROTOCOL);
+      end
+    endtask
+
     // Save a few new registers and restore the record under the current mask.
     task automatic skip_round(input bit [39:0] base, input int count);
       push_random_writes(count);
@@ -1455,7 +1531,7 @@
 
       // The command is taken before its response, and the wait ends at the 1,024th check after it.
       drain_allowed = 0;
-      take_skip();
+      take_skip(skip_register);
       command(COMMAND_SAVE);
       skip_taken();
       response = u_axi.write_response_cycle;
@@ -1490,7 +1566,10 @@
       int edges;
       int singles [$];
       int accepted_before;
+      int row_group;
+      string level;
       program_full_map();
+      pulses_before_command("after power-on");
 
       // fields, byte strobes and address bits 1:0
       note("DRAIN_SKIP fields and strobes");
@@ -1534,14 +1613,17 @@
       // rst_n alone keeps the mask, ctl_rst_n alone clears it
       note("DRAIN_SKIP across rst_n and ctl_rst_n");
       set_skip(12'hA5C);
+      pulses_before_command("with DRAIN_SKIP written");
       assert_resets(1, 0, 8);
       wait_idle();
       read_expect(ADDR_DRAIN_SKIP, 32'h0000_0A5C, "DRAIN_SKIP after rst_n");
       check_idle();
+      pulses_before_command("after rst_n");
       assert_resets(0, 1, 8);
       reset_control_model();
       read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after ctl_rst_n");
       check_idle();
+      pulses_before_command("after ctl_rst_n");
 
       // no stage skipped
       note("no stage skipped");
@@ -1549,7 +1631,13 @@
 
       // each stage skipped alone, with its acknowledge clamped high or low
       for (int stage = 0; stage < STAGES; stage++) begin
-        note($sformatf("stage %0d skipped, acknowledge clamped %s", stage, stage % 2 ? "high" : "low"));
+        // Pick the word in a statement, because some simulators pad a conditional of two string
+        // literals to the longer one.
+        if (stage % 2)
+          level = "high";
+        else
+          level = "low";
+        note($sformatf("stage %0d skipped, acknowledge clamped %s", stage, level));
         set_skip(12'(1) << stage);
         u_downstream.gate(stage, 1'(stage % 2), 0);
         skip_round(base + 40'(stage + 1) * 40'h1_0000, 20);
@@ -1597,8 +1685,11 @@
       // from four single-register groups.
       note("SAVE with every stage skipped while the intake streams writes");
       singles = {};
-      for (int row = 2; row < 64; row++)
-        singles.push_back(row * 64 + 16 * random.below(4) + random.below(BANKS));
+      // One draw a statement: simulators evaluate the operands of one expression in different orders.
+      for (int row = 2; row < 64; row++) begin
+        row_group = random.below(4);
+        singles.push_back(row * 64 + 16 * row_group + random.below(BANKS));
+      end
       foreach (singles[k])
         push_random(full_address(singles[k]));
       wait_intake();
@@ -1877,6 +1968,56 @@
       end_restore();
       clear_errors(ERROR_COMMAND);
 
+      // Write DRAIN_SKIP and the command back to back in each channel order, so that the commands
+      // meet both flopped compares, the one with 0xFFF and the one with the held mask.
+      for (int order = 0; order < 3; order++) begin
+        string order_name = "address and data together";
+        if (order == 1)
+          order_name = "address ahead of data";
+        else if (order == 2)
+          order_name = "data ahead of address";
+        note($sformatf("DRAIN_SKIP and command back to back, %s", order_name));
+        if (held)
+          release_requests();
+        push_random_writes(40);
+        wait_intake();
+        begin_save(base + 40'(order + 1) * 40'h100_0000, 1, order, SKIP_ALL);
+        end_save();
+        refused_pair(12'h000, COMMAND_SAVE, order);
+        set_restore_length(record_length[$]);
+        begin_restore(base + 40'(order + 1) * 40'h100_0000, record_length[$], 0, order, SKIP_ALL);
+        end_restore();
+        push_random_writes(40);
+        wait_intake();
+        begin_save(base + 40'(order + 1) * 40'h100_0000 + 40'h1_0000, 1, order, 12'h0F1);
+        end_save();
+        refused_pair(12'h00F, COMMAND_RESTORE, order);
+        begin_save(base + 40'(order + 1) * 40'h100_0000 + 40'h2_0000, 1, order, 12'h0F1);
+        end_save();
+        clear_errors(ERROR_COMMAND);
+      end
+      release_requests();
+
+      // Raise a gated acknowledge once at each offset into a DRAIN_SKIP write. Each rise is judged
+      // by the mask that stands after the edge that samples it.
+      note("single rises of gated stage 5 around DRAIN_SKIP writes");
+      for (int direction = 0; direction < 2; direction++) begin
+        int judged = 0;
+        int exempt = 0;
+        string change = "names";
+        if (direction == 1)
+          change = "stops naming";
+        for (int offset = 0; offset < 12; offset++)
+          rise_around_skip_write(direction == 0, offset, judged, exempt);
+        note($sformatf("DRAIN_SKIP write that %s stage 5: %0d rises judged, %0d exempt", change, judged, exempt));
+        if (judged == 0 || exempt == 0)
+          fail("the single rises did not fall on both sides of the DRAIN_SKIP write");
+      end
+      u_downstream.ungate(5);
+      set_skip(12'h000);
+      cycles(4);
+      clear_errors();
+
       // An acknowledge that rises early on a drained stage that DRAIN_SKIP names after the
       // command is not judged. Its fall while the request is high is.
       note("early acknowledge of stage 9, named in DRAIN_SKIP after the command");
@@ -1927,6 +2068,8 @@
     // Masks come from a source of their own, so the steps draw what they drew before masks.
     task automatic draw_skip(random_source masks);
       bit [11:0] mask;
+      bit level;
+      bit toggle;
       case (masks.below(6))
         0: mask = 0;
         1: mask = SKIP_ALL;
@@ -1948,8 +2091,12 @@
 
       // gate some skipped stages, clamped or toggling
       for (int stage = 0; stage < STAGES; stage++)
-        if (mask[stage] && masks.chance(30))
-          u_downstream.gate(stage, masks.chance(50), masks.chance(50));
+        if (mask[stage] && masks.chance(30)) begin
+          // One draw a statement: simulators evaluate the arguments of one call in different orders.
+          level = masks.chance(50);
+          toggle = masks.chance(50);
+          u_downstream.gate(stage, level, toggle);
+        end
     endtask
 
     // After ctl_rst_n the held mask differs from DRAIN_SKIP: write it again, or release.
