diff -ruN a/tb/gctx_tb.sv b/tb/gctx_tb.sv
--- a/tb/gctx_tb.sv
+++ b/tb/gctx_tb.sv
@@ -246,9 +246,20 @@
   longint mask_lead_last = -1;
   int mask_lead_checks = 0;
 
-  // clk_ctl edges since ctl_rst_n fell
+  // clk_ctl edges since ctl_rst_n fell, and all clk_ctl edges since the start
   int ctl_reset_edges = 0;
   logic phase_last = '0;
+  longint ctl_edge_count = 0;
+
+  // Number of the clk_ctl edge that took the last of the address and data of each write in
+  // port_words, and of the edge at which the control domain last entered reset
+  longint port_complete_edges [$];
+  longint port_entry_edge = -1;
+  int port_entry_writes = 0;
+  int port_lost_writes = 0;
+
+  // resets of both domains together seen after power-on
+  int full_resets = 0;
 
   // block activity known to the bench
   bit command_running = 0;
@@ -460,7 +471,18 @@
       ctl_reset_edges = 0;
     else if (ctl_low_run > 1 && phase_last === 1'b1)
       ctl_reset_edges++;
+    if (phase_last === 1'b1)
+      ctl_edge_count++;
     phase_last = ctl_phase;
+
+    // Both pins fall and rise at negedges, and each synchronized copy follows its pin by two
+    // clk edges, so the copies overlap exactly when the pins do, however short the overlap. Such a
+    // reset clears the page map and, in release 1.3, DRAIN_SKIP (see monitor_drain).
+    if (started && both_low_run == 1) begin
+      full_resets++;
+      for (int page = 0; page < PAGES; page++)
+        model.set_map_word(page, 32'h0);
+    end
     if (started && ctl_low_run > 0 && ctl_reset_edges >= 2 && (axi_awready || axi_wready || axi_arready))
       fail($sformatf("an AXI4-Lite ready is high %0d clk_ctl edges after ctl_rst_n fell", ctl_reset_edges));
 
@@ -580,16 +602,40 @@
       note($sformatf("trace AXI read data 0x%08h response %0d", axi_rdata, axi_rresp));
   endfunction
 
+  // Take the effect of the oldest write at the port that has not been answered.
+  function automatic void apply_port_write();
+    bit [11:0] value;
+    bit [11:0] address;
+    bit [35:0] word;
+    address = port_addresses[port_answered];
+    word = port_words[port_answered];
+    port_answered++;
+    if (address[11:2] == ADDR_DRAIN_SKIP[11:2]) begin
+      value = skip_register;
+      if (word[32])
+        value[7:0] = word[7:0];
+      if (word[33])
+        value[11:8] = word[11:8];
+      if (value != skip_register) begin
+        if (port_commands_open > 0)
+          fail($sformatf("DRAIN_SKIP changed from 0x%03h to 0x%03h before the SAVE or RESTORE taken at the port was answered",
+                         skip_register, value));
+        skip_register = value;
+        skip_changed_cycle = cycle;
+      end
+    end else if (is_mask_command(address, word)) begin
+      port_commands_open--;
+    end
+  endfunction
+
   // Follow each AXI4-Lite write at the port. The register copy of DRAIN_SKIP changes at the clk_ctl
   // edge at which axi_bvalid rises for its write, and a SAVE or RESTORE can reach the main domain
   // no earlier than the edge that takes the last of its address and data, so that edge must come
   // at least two cycles after the last change of the copy.
   task automatic monitor_port_writes();
-    bit [11:0] value;
-    bit [11:0] address;
-    bit [35:0] word;
     int complete;
     longint lead;
+    bit entering;
     if (!started)
       return;
 
@@ -597,35 +643,34 @@
     if (ctl_low_run > 0 || ctl_high_run < 8)
       skip_changed_cycle = cycle;
 
-    // apply the oldest write as axi_bvalid rises
-    if (axi_bvalid === 1'b1 && previous_bvalid !== 1'b1 && ctl_rst_n && port_answered < port_addresses.size()
-        && port_answered < port_words.size()) begin
-      address = port_addresses[port_answered];
-      word = port_words[port_answered];
-      port_answered++;
-      if (address[11:2] == ADDR_DRAIN_SKIP[11:2]) begin
-        value = skip_register;
-        if (word[32])
-          value[7:0] = word[7:0];
-        if (word[33])
-          value[11:8] = word[11:8];
-        if (value != skip_register) begin
-          if (port_commands_open > 0)
-            fail($sformatf("DRAIN_SKIP changed from 0x%03h to 0x%03h before the SAVE or RESTORE taken at the port was answered",
-                           skip_register, value));
-          skip_register = value;
-          skip_changed_cycle = cycle;
-        end
-      end else if (is_mask_command(address, word)) begin
-        port_commands_open--;
-      end
+    // Apply the oldest write as axi_bvalid rises for it. A write takes effect at the clk_ctl
+    // edge at which axi_bvalid rises for it when that edge comes at or before the edge at which
+    // the control domain enters reset, the second after ctl_rst_n falls. Its response may then
+    // be lost with the port, so a write taken at the edge before that one, with no earlier
+    // response outstanding, takes effect at the entry edge whether or not axi_bvalid shows.
+    entering = !ctl_rst_n && ctl_reset_edges == 2 && port_entry_edge != ctl_edge_count
+               && ctl_low_run > 1;
+    if (axi_bvalid === 1'b1 && previous_bvalid !== 1'b1 && (ctl_rst_n || ctl_reset_edges <= 2)
+        && port_answered < port_addresses.size() && port_answered < port_words.size())
+      apply_port_write();
+    else if (entering && port_answered == 0 && port_addresses.size() > 0 && port_words.size() > 0
+             && port_complete_edges.size() > 0 && port_complete_edges[0] == ctl_edge_count - 1) begin
+      note("a write taken at the clk_ctl edge before the control domain entered reset takes effect without a response");
+      apply_port_write();
     end
     previous_bvalid = axi_bvalid;
 
-    // collect the handshakes of the next clk_ctl edge
-    if (!ctl_rst_n) begin
+    // collect the handshakes of the next clk_ctl edge, until the port is in reset
+    if (!ctl_rst_n && ctl_reset_edges >= 2) begin
+      if (entering) begin
+        port_entry_edge = ctl_edge_count;
+        port_entry_writes++;
+        if (port_addresses.size() > port_answered || port_words.size() > port_answered)
+          port_lost_writes++;
+      end
       port_addresses = {};
       port_words = {};
+      port_complete_edges = {};
       port_answered = 0;
       port_commands_open = 0;
       return;
@@ -635,6 +680,8 @@
     if (axi_bvalid && axi_bready && port_answered > 0) begin
       void'(port_addresses.pop_front());
       void'(port_words.pop_front());
+      if (port_complete_edges.size() > 0)
+        void'(port_complete_edges.pop_front());
       port_answered--;
     end
     complete = port_addresses.size() < port_words.size() ? port_addresses.size() : port_words.size();
@@ -644,6 +691,7 @@
       port_words.push_back({axi_wstrb, axi_wdata});
     if (port_addresses.size() <= complete || port_words.size() <= complete)
       return;
+    port_complete_edges.push_back(ctl_edge_count + 1);
     if (!is_mask_command(port_addresses[complete], port_words[complete]))
       return;
 
@@ -678,8 +726,9 @@
     if (!started)
       return;
 
-    // settle the mask copies
-    if (!ctl_rst_n) begin
+    // settle the mask copies: in release 1.3 only a reset of both domains together clears the
+    // register copy, and ctl_rst_n alone leaves it as it is
+    if (both_low_run > 0) begin
       skip_register_other |= skip_register;
       skip_register = '0;
       skip_settled_from = cycle + 8;
@@ -989,6 +1038,9 @@
       $display("FIGURE save_start_cycles %0d", save_start_worst);
     if (save_start_exempt > 0)
       note($sformatf("%0d save starts not judged because of a page map access", save_start_exempt));
+    if (port_entry_writes > 0)
+      note($sformatf("the control domain entered reset %0d times, %0d of them with a write at the port left unanswered",
+                     port_entry_writes, port_lost_writes));
     if (mask_lead_checks > 0)
       note($sformatf("%0d SAVE or RESTORE writes taken at the port, the closest %0d cycles after DRAIN_SKIP changed or was reset",
                      mask_lead_checks, mask_lead_least));
diff -ruN a/tb/gctx_tb_axi.sv b/tb/gctx_tb_axi.sv
--- a/tb/gctx_tb_axi.sv
+++ b/tb/gctx_tb_axi.sv
@@ -57,10 +57,42 @@
     random = new(seed);
   endfunction
 
+  // The master is reset with the port. By default it takes the reset at the pin. With
+  // follow_port_reset set it goes on until the edge at which the control domain enters reset,
+  // the second clk_ctl edge after ctl_rst_n falls, as a master reset with the port would.
+  bit follow_port_reset = 0;
+  int ctl_edges = 0;
+  int fall_base = 0;
+  bit phase_latched = 0;
+  bit ctl_high_before = 1;
+
+  // clk_ctl edges, counted at each clk edge from the phase latched at the negedge before it
+  always @(negedge clk)
+    phase_latched = ctl_phase === 1'b1;
+
+  always @(posedge clk) begin
+    if (!ctl_rst_n && ctl_high_before)
+      fall_base = ctl_edges;
+    ctl_high_before = ctl_rst_n;
+    if (phase_latched)
+      ctl_edges++;
+  end
+
+  // Until the clk edge after the fall, fall_base still holds the previous reset.
+  function automatic bit port_down();
+    if (ctl_rst_n)
+      return 0;
+    return !follow_port_reset || (!ctl_high_before && ctl_edges - fall_base >= 2);
+  endfunction
+
+  // Number of the clk_ctl edge that took the last of the address and data of the last write.
+  // The control domain enters reset at edge fall_base + 2.
+  int write_taken_edge = 0;
+
   // drop every channel while the port is in reset
   always @(negedge clk) begin
     #(drive_delay_ns);
-    if (!ctl_rst_n) begin
+    if (port_down()) begin
       axi_awvalid = 0;
       axi_wvalid = 0;
       axi_bready = 0;
@@ -74,31 +106,41 @@
   // Inputs change only at a negedge in the first half of a clk_ctl period and are
   // judged at the negedge before the next clk_ctl edge, so they stay stable across it.
   task automatic drive_point();
-    do @(negedge clk); while (ctl_phase !== 1'b0 && ctl_rst_n);
+    do @(negedge clk); while (ctl_phase !== 1'b0 && !port_down());
   endtask
 
   task automatic decision_point();
-    do @(negedge clk); while (ctl_phase !== 1'b1 && ctl_rst_n);
+    do @(negedge clk); while (ctl_phase !== 1'b1 && !port_down());
   endtask
 
   task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                        output bit [1:0] response, output bit lost);
+    int address_delay;
+    int data_delay;
+    bit taken;
+    address_delay = random.below(delay_max + 1);
+    data_delay = random.below(delay_max + 1);
+    write_delayed(address, data, strobe, address_delay, data_delay, response, lost, taken);
+  endtask
+
+  // A write whose address and data are offered after the given numbers of clk_ctl periods.
+  // Taken tells whether both were transferred.
+  task automatic write_delayed(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
+                               input int address_delay, input int data_delay,
+                               output bit [1:0] response, output bit lost, output bit taken);
     bit address_done;
     bit data_done;
     bit response_done;
     bit response_seen;
-    int address_delay;
-    int data_delay;
     int waited;
     lost = 0;
+    taken = 0;
     response = 2'b11;
-    address_delay = random.below(delay_max + 1);
-    data_delay = random.below(delay_max + 1);
     drive_point();
     write_address_cycle = cycle;
     writes_outstanding++;
     while (!response_done) begin
-      if (!ctl_rst_n) begin
+      if (port_down()) begin
         lost = 1;
         break;
       end
@@ -113,7 +155,7 @@
 
       // judge the transfers at the clk_ctl edge
       decision_point();
-      if (!ctl_rst_n) begin
+      if (port_down()) begin
         lost = 1;
         break;
       end
@@ -129,8 +171,10 @@
         address_done = 1;
       if (axi_wvalid && axi_wready)
         data_done = 1;
-      if (address_done && data_done && (axi_awvalid || axi_wvalid))
+      if (address_done && data_done && (axi_awvalid || axi_wvalid)) begin
         write_taken_cycle = cycle;
+        write_taken_edge = ctl_edges + 1;
+      end
       if (axi_bvalid && axi_bready) begin
         if (!address_done || !data_done)
           fail($sformatf("AXI write response to 0x%03h before its address and data were taken", address));
@@ -149,6 +193,7 @@
       end
       drive_point();
     end
+    taken = address_done && data_done;
     axi_awvalid = 0;
     axi_wvalid = 0;
     axi_bready = 0;
@@ -179,7 +224,7 @@
     write_address_cycle = cycle;
     writes_outstanding += 2;
     while (answered < 2) begin
-      if (!ctl_rst_n) begin
+      if (port_down()) begin
         lost = 1;
         break;
       end
@@ -200,7 +245,7 @@
 
       // judge the transfers at the clk_ctl edge
       decision_point();
-      if (!ctl_rst_n) begin
+      if (port_down()) begin
         lost = 1;
         break;
       end
@@ -249,7 +294,7 @@
     drive_point();
     reads_outstanding++;
     while (!data_done) begin
-      if (!ctl_rst_n) begin
+      if (port_down()) begin
         lost = 1;
         break;
       end
@@ -261,7 +306,7 @@
 
       // judge the transfers at the clk_ctl edge
       decision_point();
-      if (!ctl_rst_n) begin
+      if (port_down()) begin
         lost = 1;
         break;
       end
diff -ruN a/tb/gctx_tb_tests.svh b/tb/gctx_tb_tests.svh
--- a/tb/gctx_tb_tests.svh
+++ b/tb/gctx_tb_tests.svh
@@ -1421,50 +1421,35 @@
       end
     endtask
 
-    // Hold the control domain in reset while the gated stage is judged, then release it. The stage
-    // is clamped low well before the release, so that no edge meets the reset synchronizer.
+    // Hold the control domain in reset while the gated stage toggles, then release it with the
+    // stage still toggling. Release 1.3 keeps DRAIN_SKIP through ctl_rst_n alone, so no edge of
+    // the stage is judged, during the reset or after it.
     task automatic judged_in_control_reset(input int stage, input string what);
       int rises = 0;
       count_rises(stage, 60, rises);
       if (rises == 0)
         fail($sformatf("drain_ack[%0d] did not rise in ctl_rst_n after %s", stage, what));
       note($sformatf("%0d rises of drain_ack[%0d] in ctl_rst_n after %s", rises, stage, what));
-      u_downstream.gate(stage, 0, 0);
-      cycles(16);
       ctl_rst_n = 1;
       reset_control_model();
     endtask
 
-    // After ctl_rst_n the gated stage is judged until DRAIN_SKIP names it again.
+    // Release 1.3: after ctl_rst_n alone DRAIN_SKIP still names the gated stage, so its toggles set
+    // no ERROR.DRAIN_PROTOCOL without a write of the mask (releases 1.1 and 1.2 judged them until
+    // the mask was written again, cases D6 and D7 of the design review).
     task automatic judged_until_rewrite(input bit [11:0] mask, input int stage, input string what);
-      bit [31:0] data;
       int rises = 0;
       read_expect(ADDR_ERROR, 32'h0, $sformatf("ERROR after edges of drain_ack[%0d] in ctl_rst_n after %s", stage,
                                                 what));
-      read_expect(ADDR_DRAIN_SKIP, 32'h0, $sformatf("DRAIN_SKIP after ctl_rst_n during %s", what));
-
-      // judge edges before the rewrite
-      u_downstream.gate(stage, 0, 1);
-      count_rises(stage, 30, rises);
-      if (rises == 0)
-        fail($sformatf("drain_ack[%0d] did not rise between ctl_rst_n and the DRAIN_SKIP write", stage));
-      cycles(8);
-      axi_read(ADDR_ERROR, data);
-      if ((data & ERROR_DRAIN_PROTOCOL) == 0)
-        fail($sformatf("ERROR.DRAIN_PROTOCOL clear after %0d rises of drain_ack[%0d] after ctl_rst_n and %s",
-                       rises, stage, what));
-      check_errors();
-
-      // rewrite the mask and clear
-      set_skip(mask);
-      clear_errors();
-      rises = 0;
+      read_expect(ADDR_DRAIN_SKIP, 32'(mask), $sformatf("DRAIN_SKIP after ctl_rst_n during %s", what));
       count_rises(stage, 60, rises);
       if (rises == 0)
-        fail($sformatf("drain_ack[%0d] did not rise after the DRAIN_SKIP write", stage));
+        fail($sformatf("drain_ack[%0d] did not rise after ctl_rst_n", stage));
       cycles(8);
-      read_expect(ADDR_ERROR, 32'h0, $sformatf("ERROR after %0d rises of drain_ack[%0d] under DRAIN_SKIP 0x%03h",
-                                                rises, stage, mask));
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) != 0)
+        fail($sformatf("bench: rises of drain_ack[%0d] judged after ctl_rst_n under the kept mask", stage));
+      read_expect(ADDR_ERROR, 32'h0, $sformatf("ERROR after %0d rises of drain_ack[%0d] after ctl_rst_n and %s, no mask write",
+                                                rises, stage, what));
       check_idle();
       u_downstream.ungate(stage);
       cycles(4);
@@ -1610,8 +1595,8 @@
       read_expect(ADDR_DRAIN_SKIP, 32'(skip_register), "DRAIN_SKIP after writes to 0x024 and 0x028");
       check_idle();
 
-      // rst_n alone keeps the mask, ctl_rst_n alone clears it
-      note("DRAIN_SKIP across rst_n and ctl_rst_n");
+      // Release 1.3: rst_n alone and ctl_rst_n alone keep the mask, both together clear it.
+      note("DRAIN_SKIP across rst_n, ctl_rst_n and both together");
       set_skip(12'hA5C);
       pulses_before_command("with DRAIN_SKIP written");
       assert_resets(1, 0, 8);
@@ -1621,9 +1606,16 @@
       pulses_before_command("after rst_n");
       assert_resets(0, 1, 8);
       reset_control_model();
-      read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after ctl_rst_n");
+      read_expect(ADDR_DRAIN_SKIP, 32'h0000_0A5C, "DRAIN_SKIP after ctl_rst_n (release 1.3 keeps it)");
       check_idle();
       pulses_before_command("after ctl_rst_n");
+      assert_resets(1, 1, 8);
+      reset_control_model();
+      wait_idle();
+      read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after rst_n and ctl_rst_n together");
+      check_idle();
+      pulses_before_command("after both resets");
+      program_full_map();
 
       // no stage skipped
       note("no stage skipped");
@@ -1761,32 +1753,38 @@
       u_memory.write_hold = 1;
       assert_resets(0, 1, 20);
       reset_control_model();
-      read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after ctl_rst_n during a save");
+      read_expect(ADDR_DRAIN_SKIP, 32'h020, "DRAIN_SKIP after ctl_rst_n during a save (release 1.3 keeps it)");
       cycles(60);
       u_memory.write_hold = 0;
       u_memory.write_percent = 100;
       end_save();
       cycles(60);
-      check_errors();
-      refused_command(COMMAND_SAVE);
-      clear_errors(ERROR_COMMAND);
-      set_skip(12'h020);
+      read_expect(ADDR_ERROR, 32'h0, "ERROR after a save that met ctl_rst_n, stage 5 toggling");
+
+      // the kept mask matches the held one, so a SAVE is taken at once
+      save(base + 40'h31_8000);
       release_requests();
       cycles(60);
+      read_expect(ADDR_ERROR, 32'h0, "ERROR after the requests fell under the kept mask, stage 5 toggling");
       check_errors();
 
       // the command copy ends when the requests fall
-      note("ctl_rst_n while the requests are held, then RELEASE without the mask");
+      // In release 1.3 the register copy keeps stage 5 unjudged after the requests fall.
+      note("ctl_rst_n while the requests are held, then RELEASE without writing the mask again");
       save(base + 40'h32_0000);
       assert_resets(0, 1, 10);
       reset_control_model();
       cycles(60);
-      check_errors();
+      read_expect(ADDR_ERROR, 32'h0, "ERROR after ctl_rst_n with the requests held, stage 5 toggling");
+      edges = u_downstream.gate_edges;
       release_requests();
       cycles(60);
+      if (u_downstream.gate_edges == edges)
+        fail("the gated stage did not toggle after the requests fell");
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) != 0)
+        fail("bench: a toggle of stage 5 judged after ctl_rst_n under the kept mask");
+      read_expect(ADDR_ERROR, 32'h0, "ERROR after the requests fell without a mask write after ctl_rst_n");
       check_errors();
-      if ((expected_errors & ERROR_DRAIN_PROTOCOL) == 0)
-        fail("no toggle of stage 5 was judged after the requests fell");
       u_downstream.ungate(5);
       cycles(4);
       clear_errors();
@@ -2049,7 +2047,7 @@
       set_skip(12'h000);
       skip_round(base + 40'h3F_0000, 30);
 
-      // gated stages judged after ctl_rst_n
+      // gated stages left unjudged through ctl_rst_n (release 1.3)
       restore_end_in_control_reset(SKIP_ALL, 0, base + 40'h50_0000);
       restore_end_in_control_reset(12'h020, 5, base + 40'h51_0000);
       timeout_in_control_reset(12'h001, 0, 1, base + 40'h52_0000);
@@ -2062,6 +2060,607 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // Release 1.3: DRAIN_SKIP kept through ctl_rst_n alone, cleared by both resets together
+    // ---------------------------------------------------------------------------
+
+    // A page map read that stalls the intake for a cycle, with the value given.
+    task automatic map_read_expect(input int page, input bit [31:0] expected, input string name);
+      map_busy++;
+      read_expect(ADDR_MAP + 12'(4 * page), expected, name);
+      map_busy--;
+      map_quiet_from = cycle + 8;
+    endtask
+
+    // After a reset of the control domain alone: ERROR read exactly, with no DRAIN_PROTOCOL, and
+    // DRAIN_SKIP read back as kept.
+    task automatic check_kept_skip(input bit [11:0] mask, input string when);
+      if ((expected_errors & ERROR_DRAIN_PROTOCOL) != 0)
+        fail($sformatf("bench: ERROR.DRAIN_PROTOCOL expected %s", when));
+      if (uncertain_errors != 0)
+        note($sformatf("ERROR bits 0x%02h uncertain %s", uncertain_errors, when));
+      read_expect(ADDR_ERROR, expected_errors, $sformatf("ERROR %s", when));
+      read_expect(ADDR_DRAIN_SKIP, 32'(mask), $sformatf("DRAIN_SKIP %s", when));
+      if (skip_register != mask)
+        fail($sformatf("bench: the monitor holds DRAIN_SKIP as 0x%03h %s, expected 0x%03h", skip_register, when, mask));
+    endtask
+
+    // ctl_rst_n alone for `length` cycles, `delay` cycles into AXI4-Lite traffic that the reset cuts
+    // off: STATUS reads and RESTORE_LENGTH writes.
+    task automatic control_reset_in_traffic(input int delay, input int length);
+      bit [31:0] data;
+      bit [1:0] response;
+      bit lost;
+      int lost_count = 0;
+      fork
+        begin
+          for (int k = 0; k < 8; k++) begin
+            u_axi.read(ADDR_STATUS, data, response, lost);
+            lost_count += int'(lost);
+            u_axi.write(ADDR_RESTORE_LENGTH, 32'(k + 1), 4'hF, response, lost);
+            lost_count += int'(lost);
+          end
+        end
+        begin
+          cycles(delay);
+          assert_resets(0, 1, length);
+        end
+      join
+      reset_control_model();
+      if (lost_count == 0)
+        note("no AXI4-Lite transaction was in flight at ctl_rst_n");
+    endtask
+
+    task automatic test_skip_keep();
+      bit [39:0] base = 40'h10_0900_0000;
+      bit [11:0] values [$];
+      int edges;
+      int remaining [$];
+      int extra [$];
+      program_full_map();
+
+      // DRAIN_SKIP read back after each reset
+      values = '{12'h001, 12'h800, 12'hFFF, 12'h5A5};
+      foreach (values[k]) begin
+        note($sformatf("DRAIN_SKIP 0x%03h across rst_n alone, ctl_rst_n alone and both together", values[k]));
+        set_skip(values[k]);
+        assert_resets(1, 0, 6);
+        wait_idle();
+        read_expect(ADDR_DRAIN_SKIP, 32'(values[k]), "DRAIN_SKIP after rst_n alone");
+        assert_resets(0, 1, 6);
+        reset_control_model();
+        read_expect(ADDR_DRAIN_SKIP, 32'(values[k]), "DRAIN_SKIP after ctl_rst_n alone");
+        check_idle();
+        assert_resets(1, 1, 6);
+        reset_control_model();
+        wait_idle();
+        read_expect(ADDR_DRAIN_SKIP, 32'h0, "DRAIN_SKIP after rst_n and ctl_rst_n together");
+        check_idle();
+      end
+      program_full_map();
+
+      // gated stage 5 toggles from here on, and DRAIN_SKIP names it
+      set_skip(12'h020);
+      u_downstream.gate(5, 0, 1);
+      edges = u_downstream.gate_edges;
+
+      // while idle, intake and AXI4-Lite traffic under way
+      note("ctl_rst_n alone while idle, gated stage 5 toggling, intake and AXI4-Lite traffic");
+      push_random_writes(300, 5);
+      control_reset_in_traffic(12, 10);
+      wait_intake();
+      cycles(60);
+      check_kept_skip(12'h020, "after ctl_rst_n alone while idle");
+      check_idle();
+
+      // with the drain requests held
+      note("ctl_rst_n alone with the requests held under 0x020, gated stage 5 toggling");
+      save(base);
+      push_random_writes(300, 5);
+      control_reset_in_traffic(7, 12);
+      wait_intake();
+      cycles(60);
+      check_kept_skip(12'h020, "after ctl_rst_n alone with the requests held");
+      check_idle();
+      release_requests();
+      cycles(60);
+      check_kept_skip(12'h020, "after the requests held through ctl_rst_n fell");
+      save(base + 40'h1_0000);
+      release_requests();
+
+      // during a drain, the requests rising
+      note("ctl_rst_n alone during a drain under 0x020, gated stage 5 toggling");
+      push_random_writes(200);
+      wait_intake();
+      u_downstream.rise_min = 4;
+      u_downstream.rise_max = 8;
+      begin_save(base + 40'h2_0000);
+      wait_request(3);
+      assert_resets(0, 1, 10);
+      reset_control_model();
+      end_save();
+      cycles(60);
+      u_downstream.rise_min = 0;
+      u_downstream.rise_max = 0;
+      check_kept_skip(12'h020, "after ctl_rst_n alone during a drain");
+      release_requests();
+      cycles(30);
+      check_kept_skip(12'h020, "after the requests drained in ctl_rst_n fell");
+
+      // while the requests fall: a restore whose requests fall before, in and after the reset
+      push_random_writes(60);
+      wait_intake();
+      save(base + 40'h3_0000);
+      remaining = '{24, 10, 4, 1, 0, 0, 0, 0};
+      extra = '{0, 0, 0, 0, 0, 2, 4, 7};
+      foreach (remaining[k]) begin
+        note($sformatf("ctl_rst_n alone %0d cycles after %0d registers remain to replay, requests falling, stage 5 toggling",
+                       extra[k], remaining[k]));
+        begin_restore(base + 40'h3_0000, record_length[$]);
+        while (!restore_applied || replay_expected.size() > remaining[k]) begin
+          @(negedge clk);
+          if (cycle - restore_start_cycle > 20000) begin
+            fail("restore did not replay");
+            finish();
+          end
+        end
+        cycles(extra[k]);
+        assert_resets(0, 1, 8);
+        reset_control_model();
+        end_restore();
+        cycles(40);
+        check_kept_skip(12'h020, $sformatf("after ctl_rst_n alone with %0d registers left to replay and %0d cycles",
+                                          remaining[k], extra[k]));
+      end
+
+      // every stage gated and skipped, toggling
+      note("ctl_rst_n alone with every stage skipped and toggling, requests held with none high");
+      set_skip(SKIP_ALL);
+      for (int stage = 0; stage < STAGES; stage++)
+        u_downstream.gate(stage, 0, 1);
+      save(base + 40'h4_0000);
+      control_reset_in_traffic(5, 8);
+      cycles(60);
+      check_kept_skip(SKIP_ALL, "after ctl_rst_n alone with every stage skipped");
+      restore(base + 40'h4_0000, record_length[$]);
+      cycles(30);
+      check_kept_skip(SKIP_ALL, "after a restore under the kept mask 0xFFF");
+      if (u_downstream.gate_edges == edges)
+        fail("the gated stages never toggled");
+      ungate_all();
+      set_skip(12'h000);
+      skip_round(base + 40'h5_0000, 30);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // reset_overlap (release 1.3): both resets overlapping by a clk cycle or more
+    // ---------------------------------------------------------------------------
+
+    task automatic drive_reset(input bit main, input bit level);
+      if (main) begin
+        if (!level && rst_n)
+          cancel_command();
+        rst_n = level;
+      end else begin
+        ctl_rst_n = level;
+      end
+    endtask
+
+    // One pin falls, then the other, so that the pins overlap by `overlap` clk cycles, or follow
+    // one another with -overlap cycles between them (0: the first rises as the second falls). Pins
+    // change at falling edges and each synchronized copy follows its pin by two clk edges, so the
+    // copies overlap as the pins do, and the copies are both asserted after the second clk edge
+    // after the second pin falls. The clk cycle that ends on that edge has the given ctl_phase.
+    task automatic overlapped_resets(input bit main_first, input int overlap, input bit phase, output bit seen);
+      @(negedge clk);
+      drive_reset(main_first, 0);
+      cycles(4);
+      seen = 0;
+      if (overlap > 0) begin
+        while (ctl_phase !== !phase)
+          @(negedge clk);
+        drive_reset(!main_first, 0);
+        cycles(1);
+        seen = ctl_phase;
+        cycles(overlap - 1);
+        drive_reset(main_first, 1);
+        cycles(4);
+        drive_reset(!main_first, 1);
+      end else begin
+        while (ctl_phase !== !phase)
+          @(negedge clk);
+        drive_reset(main_first, 1);
+        if (overlap < 0)
+          cycles(-overlap);
+        drive_reset(!main_first, 0);
+        cycles(1);
+        seen = ctl_phase;
+        cycles(5);
+        drive_reset(!main_first, 1);
+      end
+      reset_control_model();
+    endtask
+
+    task automatic overlap_round(input bit main_first, input int overlap, input bit phase, input bit [11:0] mask,
+                                 inout int clears);
+      bit seen;
+      bit cleared = overlap > 0;
+      bit [31:0] map_value = map_word(1, 3, 48);
+      string what;
+      string first_name;
+      set_skip(mask);
+      map_write(0, map_value, 1);
+      overlapped_resets(main_first, overlap, phase, seen);
+      // Pick each word in a statement, because some simulators pad a conditional of two string
+      // literals to the longer one.
+      if (main_first)
+        first_name = "rst_n";
+      else
+        first_name = "ctl_rst_n";
+      if (overlap > 0)
+        what = $sformatf("%s first, overlap of %0d clk cycles at ctl_phase %0d", first_name, overlap, seen);
+      else
+        what = $sformatf("%s first, %0d clk cycles between the pins", first_name, -overlap);
+      note($sformatf("resets: %s", what));
+      if (overlap > 0 && seen != phase)
+        fail($sformatf("bench: the overlap edge met ctl_phase %0d, wanted %0d", seen, phase));
+      wait_idle();
+      if (model.map_word(0) != (cleared ? 32'h0 : map_value))
+        fail($sformatf("bench: the monitor holds MAP[0] as 0x%08h after %s", model.map_word(0), what));
+      if (skip_register != (cleared ? 12'h0 : mask))
+        fail($sformatf("bench: the monitor holds DRAIN_SKIP as 0x%03h after %s", skip_register, what));
+      map_read_expect(0, cleared ? 32'h0 : map_value, $sformatf("MAP[0] after %s", what));
+      read_expect(ADDR_DRAIN_SKIP, cleared ? 32'h0 : 32'(mask), $sformatf("DRAIN_SKIP after %s", what));
+      check_idle();
+
+      // a pulse of stage 3, which the mask names, is judged only once the mask is cleared
+      u_downstream.gate(3, 1, 0);
+      cycles(2);
+      u_downstream.gate(3, 0, 0);
+      cycles(8);
+      u_downstream.ungate(3);
+      read_expect(ADDR_ERROR, cleared ? ERROR_DRAIN_PROTOCOL : 32'h0, $sformatf("ERROR after a pulse of drain_ack[3] after %s",
+                                                                                  what));
+      clear_errors();
+      clears += int'(cleared);
+    endtask
+
+    task automatic test_reset_overlap();
+      bit [11:0] masks [4] = '{12'h008, 12'hFFF, 12'h5AD, 12'h80B};
+      int overlaps [6] = '{1, 2, 3, 6, 0, -1};
+      int clears = 0;
+      int rounds = 0;
+      int resets_before = full_resets;
+
+      // each overlap, with rst_n first and ctl_rst_n first, at each ctl_phase
+      for (int round = 0; round < 24; round++) begin
+        overlap_round(round % 4 < 2, overlaps[round / 4], round % 2, masks[round % 4], clears);
+        rounds = round + 1;
+      end
+      note($sformatf("%0d reset rounds, %0d of them with both resets together", rounds, clears));
+      if (rounds != 24 || clears != 16)
+        fail($sformatf("bench: %0d reset rounds made, %0d with both resets together", rounds, clears));
+      if (full_resets - resets_before != clears)
+        fail($sformatf("bench: %0d resets of both domains seen, %0d made", full_resets - resets_before, clears));
+
+      // the mask is written again after the clear and works
+      set_skip(12'h020);
+      u_downstream.gate(5, 0, 1);
+      program_full_map();
+      push_random_writes(100);
+      wait_intake();
+      save(40'h10_0A00_0000);
+      restore(40'h10_0A00_0000, record_length[$]);
+      ungate_all();
+      check_idle();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // skip_write_reset (release 1.3): a DRAIN_SKIP write at each offset of ctl_rst_n
+    // ---------------------------------------------------------------------------
+
+    // The write is offered `offset` cycles after ctl_rst_n falls, with its address and data
+    // delayed by the given numbers of clk_ctl periods. The master goes on until the control
+    // domain enters reset at the second clk_ctl edge after the fall, as a master reset with the
+    // port. The write takes effect when axi_bvalid rises for it at or before that edge, that is
+    // when its address and data were both taken at an earlier edge, and is otherwise lost.
+    task automatic skip_write_round(input int offset, input int address_delay, input int data_delay, input bit [11:0] old_mask,
+                                    input bit [11:0] new_mask, inout int kept, inout int lost_count, inout int boundary);
+      bit [1:0] response;
+      bit lost;
+      bit taken;
+      bit effect;
+      int position;
+      bit [11:0] expected;
+      string what;
+      string outcome;
+      set_skip(old_mask);
+      u_axi.follow_port_reset = 1;
+      fork
+        begin
+          cycles(8 + offset);
+          u_axi.write_delayed(ADDR_DRAIN_SKIP, 32'(new_mask), 4'hF, address_delay, data_delay, response, lost, taken);
+        end
+        begin
+          cycles(8);
+          ctl_rst_n = 0;
+          cycles(12);
+          ctl_rst_n = 1;
+        end
+      join
+      u_axi.follow_port_reset = 0;
+      reset_control_model();
+      position = u_axi.write_taken_edge - (u_axi.fall_base + 2);
+      effect = taken && position < 0;
+      expected = effect ? new_mask : old_mask;
+      if (!taken)
+        what = "not taken before the reset";
+      else if (position < 0)
+        what = $sformatf("taken %0d clk_ctl edges before the edge at which the control domain entered reset", -position);
+      else
+        what = $sformatf("taken %0d clk_ctl edges after the edge at which the control domain entered reset", position);
+      if (lost && taken)
+        what = {what, ", response lost"};
+      if (effect)
+        outcome = "takes effect";
+      else
+        outcome = "lost";
+      note($sformatf("DRAIN_SKIP write of 0x%03h offered %0d cycles after ctl_rst_n fell (address delay %0d, data delay %0d): %s, %s",
+                     new_mask, offset, address_delay, data_delay, what, outcome));
+      if (taken && position >= 0)
+        note("a write taken at or after the edge at which the control domain entered reset");
+      if (skip_register != expected)
+        fail($sformatf("bench: the monitor holds DRAIN_SKIP as 0x%03h after a write %s, expected 0x%03h", skip_register,
+                       what, expected));
+      read_expect(ADDR_DRAIN_SKIP, 32'(expected), $sformatf("DRAIN_SKIP after ctl_rst_n met its write (%s)", what));
+      if (effect)
+        kept++;
+      else
+        lost_count++;
+      if (effect && position == -1)
+        boundary++;
+      check_errors();
+    endtask
+
+    task automatic test_skip_write_reset();
+      int kept = 0;
+      int lost_count = 0;
+      int boundary = 0;
+      int round = 0;
+      int delays [3][2] = '{'{0, 0}, '{0, 2}, '{2, 0}};
+      bit [11:0] masks [4] = '{12'h0F0, 12'h30C, 12'hA5A, 12'h003};
+      program_full_map();
+      for (int d = 0; d < 3; d++)
+        for (int offset = -8; offset <= 4; offset++) begin
+          skip_write_round(offset, delays[d][0], delays[d][1], masks[round % 4], masks[(round + 1) % 4], kept,
+                           lost_count, boundary);
+          round++;
+        end
+      note($sformatf("%0d DRAIN_SKIP writes around ctl_rst_n: %0d took effect (%0d with axi_bvalid due at the entry edge), %0d lost",
+                     round, kept, boundary, lost_count));
+      if (kept == 0 || lost_count == 0 || boundary == 0)
+        fail("the DRAIN_SKIP writes did not fall on both sides of the edge at which the control domain entered reset");
+
+      // the kept mask is the one that a command takes
+      set_skip(12'h0C0);
+      u_downstream.gate(6, 0, 1);
+      u_downstream.gate(7, 1, 0);
+      push_random_writes(100);
+      wait_intake();
+      save(40'h10_0B00_0000);
+      assert_resets(0, 1, 8);
+      reset_control_model();
+      restore(40'h10_0B00_0000, record_length[$]);
+      check_kept_skip(12'h0C0, "after a restore under the mask kept through ctl_rst_n");
+      ungate_all();
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // first_access (release 1.3): an access in the first cycle after each reset ends
+    // ---------------------------------------------------------------------------
+
+    // Offer an AXI4-Lite write of DRAIN_SKIP and a read of it from the first clk_ctl period after
+    // the pins rise, with an intake write, and judge each at the first edge that can take it.
+    task automatic first_access(input bit main, input bit control, input bit [11:0] old_mask,
+                                input bit [11:0] new_mask, input bit [15:0] address);
+      bit [31:0] data;
+      bit [1:0] write_response;
+      bit [1:0] read_response;
+      bit write_lost;
+      bit read_lost;
+      bit taken;
+      bit [31:0] map_value = map_word(1, 3, 48);
+      longint rise;
+      longint ready_cycle = -1;
+      longint read_ready_cycle = -1;
+      int accepted;
+      bit [11:0] old_value;
+      string what;
+      if (main && control)
+        what = "rst_n and ctl_rst_n together";
+      else if (main)
+        what = "rst_n alone";
+      else
+        what = "ctl_rst_n alone";
+      note($sformatf("first accesses after %s", what));
+      set_skip(old_mask);
+      if (model.any_dirty())
+        clear();
+      map_write(0, map_value, 1);
+      old_value = (main && control) ? 12'h000 : old_mask;
+      @(negedge clk);
+      if (main)
+        drive_reset(1, 0);
+      if (control)
+        ctl_rst_n = 0;
+      cycles(8);
+      rst_n = 1;
+      ctl_rst_n = 1;
+      rise = cycle;
+      if (control)
+        reset_control_model();
+      accepted = intake_count;
+      push_write(address, 32'hF1F1_0000 | 32'(address));
+      fork
+        u_axi.write_delayed(ADDR_DRAIN_SKIP, 32'(new_mask), 4'hF, 0, 0, write_response, write_lost, taken);
+        u_axi.read(ADDR_DRAIN_SKIP, data, read_response, read_lost);
+        begin
+          // the first clk_ctl edges at which the readies are up
+          while (ready_cycle < 0 || read_ready_cycle < 0) begin
+            @(negedge clk);
+            if (ctl_phase === 1'b1 && axi_awready && axi_wready && ready_cycle < 0)
+              ready_cycle = cycle;
+            if (ctl_phase === 1'b1 && axi_arready && read_ready_cycle < 0)
+              read_ready_cycle = cycle;
+          end
+        end
+      join
+      note($sformatf("after %s: DRAIN_SKIP write taken at the clk_ctl edge after sample %0d, read after sample %0d, pins rose after sample %0d",
+                     what, u_axi.write_taken_cycle, u_axi.read_taken_cycle, rise));
+      if (write_lost || read_lost || !taken)
+        fail($sformatf("AXI4-Lite access in the first cycle after %s lost", what));
+      if (u_axi.write_taken_cycle != ready_cycle)
+        fail($sformatf("first DRAIN_SKIP write after %s taken after sample %0d, the readies were up after sample %0d", what,
+                       u_axi.write_taken_cycle, ready_cycle));
+      if (u_axi.read_taken_cycle != read_ready_cycle)
+        fail($sformatf("first read after %s taken after sample %0d, axi_arready was up after sample %0d", what,
+                       u_axi.read_taken_cycle, read_ready_cycle));
+      if (write_response != RESPONSE_OKAY || read_response != RESPONSE_OKAY)
+        fail($sformatf("first accesses after %s answered %0d and %0d", what, write_response, read_response));
+      if (u_axi.read_taken_cycle <= u_axi.write_taken_cycle && data != 32'(old_value))
+        fail($sformatf("DRAIN_SKIP read with its write in the first cycle after %s returns 0x%08h, expected 0x%03h",
+                       what, data, old_value));
+      if (skip_register != new_mask)
+        fail($sformatf("bench: the monitor holds DRAIN_SKIP as 0x%03h after the first write after %s", skip_register,
+                       what));
+      cycles(4);
+      read_expect(ADDR_DRAIN_SKIP, 32'(new_mask), $sformatf("DRAIN_SKIP written in the first cycle after %s", what));
+
+      // a page map read and a command in the first clk_ctl period after the reset ends
+      wait_idle();
+      wait_intake();
+      if (intake_count != accepted + 1)
+        fail($sformatf("the intake write offered in the first cycle after %s was not taken", what));
+      map_read_expect(0, (main && control) ? 32'h0 : map_value, $sformatf("MAP[0] after %s", what));
+      check_unshadowed();
+      check_idle();
+    endtask
+
+    // The same for the main-domain ports after rst_n: the intake write waits for the bitmap clear,
+    // and a page map read in the first clk_ctl period may still meet the reset.
+    task automatic first_main_access(input bit control);
+      bit [31:0] data;
+      bit [1:0] response;
+      bit lost;
+      bit [31:0] map_value;
+      longint rise;
+      longint open_cycle = -1;
+      int accepted;
+      string what;
+      if (control)
+        what = "rst_n and ctl_rst_n together";
+      else
+        what = "rst_n alone";
+      note($sformatf("first main-domain accesses after %s", what));
+      map_value = model.map_word(FULL_PAGES[1]);
+      @(negedge clk);
+      drive_reset(1, 0);
+      if (control)
+        ctl_rst_n = 0;
+      cycles(6);
+      rst_n = 1;
+      ctl_rst_n = 1;
+      rise = cycle;
+      if (control)
+        reset_control_model();
+      accepted = intake_count;
+      push_write(full_address(1234), 32'h1234_4321);
+      fork
+        begin
+          if (!control) begin
+            u_axi.read(ADDR_MAP + 12'(4 * FULL_PAGES[1]), data, response, lost);
+            if (lost || (response == RESPONSE_OKAY && data != map_value) || (response == RESPONSE_SLVERR && data != 0)
+                || !(response inside {RESPONSE_OKAY, RESPONSE_SLVERR}))
+              fail($sformatf("MAP read in the first cycle after %s answered %0d with 0x%08h", what, response, data));
+            if (response == RESPONSE_SLVERR)
+              note("the MAP read in the first cycle after rst_n met the reset");
+          end
+        end
+        begin
+          while (!reg_in_ready) begin
+            @(negedge clk);
+            if (cycle - rise > 400) begin
+              fail($sformatf("intake closed 400 cycles after %s", what));
+              break;
+            end
+          end
+          open_cycle = cycle;
+        end
+      join
+      wait_intake();
+      note($sformatf("intake open %0d cycles after %s, write taken", open_cycle - rise, what));
+      if (intake_count != accepted + 1)
+        fail($sformatf("the intake write offered in the first cycle after %s was not taken", what));
+      wait_idle();
+      check_unshadowed();
+      if (control) begin
+        if (model.unshadowed != 1)
+          fail("bench: the intake write after both resets was shadowed");
+        program_full_map();
+      end else begin
+        save(40'h10_0C00_0000);
+        if (record_length[$] != 1 || model.dirty_count() != 1)
+          fail($sformatf("the save after %s does not hold exactly the write offered in its first cycle", what));
+        release_requests();
+      end
+      check_idle();
+    endtask
+
+    // Start a part of a run afresh: both resets together, and the bench's drivers as after power-on.
+    task automatic restart(input string part);
+      note($sformatf("both resets, then %s", part));
+      ungate_all();
+      u_downstream.override_enable = '0;
+      u_memory.write_hold = 0;
+      u_memory.return_hold = 0;
+      no_backpressure();
+      u_downstream.rise_min = 0;
+      u_downstream.rise_max = 3;
+      assert_resets(1, 1, 12);
+      reset_control_model();
+      wait_idle();
+      check_idle();
+    endtask
+
+    // Release 1.3 resets and DRAIN_SKIP, each part after both resets. The bench allows twelve runs,
+    // so these parts run in the drain_skip run after the release 1.1 checks, and each can also be
+    // run alone by its own name.
+    task automatic skip_resets();
+      restart("skip_keep: DRAIN_SKIP through ctl_rst_n alone, a gated stage toggling");
+      test_skip_keep();
+      restart("reset_overlap: both resets overlapping by a clk cycle or more");
+      test_reset_overlap();
+      restart("skip_write_reset: a DRAIN_SKIP write at each offset of ctl_rst_n");
+      test_skip_write_reset();
+      restart("first_access: an access in the first cycle after each reset");
+      test_first_access();
+    endtask
+
+    task automatic test_first_access();
+      program_full_map();
+      first_access(0, 1, 12'h3C3, 12'h0A5, 16'h0000);
+      first_access(1, 0, 12'h0A5, 12'h5A0, 16'h0001);
+      first_access(1, 1, 12'h5A0, 12'hC3C, 16'h0002);
+      first_access(0, 1, 12'hFFF, 12'h000, 16'h0003);
+      first_access(1, 1, 12'h001, 12'hFFF, 16'h0004);
+      program_full_map();
+      set_skip(12'h000);
+      first_main_access(0);
+      first_main_access(1);
+      clear_errors();
+      check_idle();
+    endtask
+
+    // ---------------------------------------------------------------------------
     // random: a random mix
     // ---------------------------------------------------------------------------
 
@@ -2326,7 +2925,14 @@
         "restore_length": test_restore_length();
         "commands": test_commands();
         "random": test_random();
-        "drain_skip": test_drain_skip();
+        "drain_skip": begin
+          test_drain_skip();
+          skip_resets();
+        end
+        "skip_keep": test_skip_keep();
+        "reset_overlap": test_reset_overlap();
+        "skip_write_reset": test_skip_write_reset();
+        "first_access": test_first_access();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
