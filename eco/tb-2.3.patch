diff -ruN a/tb/gctx_tb.sv b/tb/gctx_tb.sv
--- a/tb/gctx_tb.sv
+++ b/tb/gctx_tb.sv
@@ -1684,6 +1684,7 @@
 
     `include "gctx_tb_tests.svh"
     `include "gctx_tb_ports.svh"
+    `include "gctx_tb_restore_end.svh"
 
   endclass
 
diff -ruN a/tb/gctx_tb_restore_end.svh b/tb/gctx_tb_restore_end.svh
--- a/tb/gctx_tb_restore_end.svh
+++ b/tb/gctx_tb_restore_end.svh
@@ -0,0 +1,272 @@
+// Garcinia-CTX bench restore end cases
+
+    // ---------------------------------------------------------------------------
+    // Page map accesses at the end of a restore
+    // ---------------------------------------------------------------------------
+
+    // a mapped page for the reads and an unused one for the refused writes
+    localparam bit [5:0] END_READ_PAGE = 6'h12;
+    localparam bit [5:0] END_WRITE_PAGE = 6'h09;
+
+    // the last register alone in the second beat's group, after a first beat of seven
+    localparam int END_FIRST_GROUP = 8 * 16;
+    localparam int END_LAST_INDEX = 13 * 16 + 5;
+
+    // earliest returns, in cycles after edge F
+    localparam int END_FIRST_RETURN = 24;
+    localparam int END_SECOND_RETURN = 46;
+    localparam int END_READY_DELAY = 36;
+
+    // Edges of one restore end, counted as the sample after each, so that a transfer seen in
+    // sample c is taken at edge c + 1 and a level first seen in sample c changed at edge c. F
+    // is the edge that takes the first read request.
+    longint end_read_edge;
+    longint end_replay_edge;
+    longint end_fall_edge;
+    longint end_open_edge;
+    longint end_access_edge;
+    longint end_ready_edge;
+    longint end_return_edges [$];
+    longint end_return_aims [$];
+    bit end_access_done;
+    bit end_watch_done;
+
+    task automatic reset_restore_end();
+      end_read_edge = -1;
+      end_replay_edge = -1;
+      end_fall_edge = -1;
+      end_open_edge = -1;
+      end_access_edge = -1;
+      end_ready_edge = -1;
+      end_return_edges = {};
+      end_return_aims = {};
+      end_access_done = 0;
+      end_watch_done = 0;
+    endtask
+
+    // The memory model holds every return, and each beat is let through so that it is taken at
+    // its aimed edge: the model offers a beat at the falling edge before the edge that takes
+    // it, so the hold is opened in the sample two edges ahead and closed in the next one.
+    // In a sample with ctl_phase high the next edge is a clk_ctl edge. The last beat returns
+    // `phase` edges after a clk_ctl edge.
+    task automatic watch_restore_end(input int beats, input int phase, input int limit);
+      longint start = cycle;
+      bit requests_seen = 0;
+      int next_beat = 0;
+      while ((end_read_edge < 0 || end_fall_edge < 0 || end_open_edge < 0 || replay_expected.size() > 0
+              || !end_access_done) && cycle - start < longint'(limit)) begin
+        // sample after the bench's monitor
+        @(negedge clk);
+        #(sample_delay_ns * 1.5);
+        if (mem_rd_valid && mem_rd_ready && end_read_edge < 0) begin
+          end_read_edge = cycle + 1;
+          if (beats == 2)
+            end_return_aims.push_back(end_read_edge + END_FIRST_RETURN);
+          end_return_aims.push_back(end_read_edge + (beats == 2 ? END_SECOND_RETURN : END_FIRST_RETURN)
+                                    + (ctl_phase === 1'b1 ? 0 : 1) + phase);
+        end
+        if (end_read_edge < 0)
+          continue;
+        u_memory.return_hold = 1;
+        if (next_beat < end_return_aims.size() && cycle == end_return_aims[next_beat] - 2) begin
+          u_memory.return_hold = 0;
+          next_beat++;
+        end
+        if (mem_rsp_valid && mem_rsp_ready)
+          end_return_edges.push_back(cycle + 1);
+        if (replay_valid && replay_ready)
+          end_replay_edge = cycle + 1;
+        if (!replay_ready)
+          end_ready_edge = -1;
+        else if (end_ready_edge < 0)
+          end_ready_edge = cycle;
+        if (ctl_phase === 1'b1 && (axi_arvalid && axi_arready || axi_awvalid && axi_awready))
+          end_access_edge = cycle + 1;
+        if (drain_req != 0)
+          requests_seen = 1;
+        if (drain_req == 0 && requests_seen && end_fall_edge < 0)
+          end_fall_edge = cycle;
+        if (reg_in_ready && end_open_edge < 0)
+          end_open_edge = cycle;
+      end
+      u_memory.return_hold = 0;
+      end_watch_done = 1;
+    endtask
+
+    // Wait for the falling edge before edge `aim` - 2, where an access begun at a clk_ctl edge
+    // `aim` has its address transferred at edge `aim`.
+    task automatic wait_for_edge(input longint aim);
+      while ((end_read_edge < 0 || end_return_aims.size() == 0 || cycle + 1 < aim - 3) && !end_watch_done)
+        @(negedge clk);
+    endtask
+
+    function automatic string edge_text(input longint value);
+      if (value < 0)
+        return "never";
+      return {"F", signed_text(value - end_read_edge)};
+    endfunction
+
+    // One restore with a page map read, or a refused page map write, whose address is transferred
+    // at the clk_ctl edge `step` edges after the last beat's return, rounded down to a clk_ctl
+    // edge when the return is `phase` = 1 edge after one.
+    task automatic restore_end_case(input bit two_beats, input int phase, input bit ready_low, input bit write,
+                                    input int step);
+      bit [39:0] base = 40'h00_0900_0000;
+      bit [31:0] word = map_word(1, 200, 8);
+      int length;
+      int end_beat;
+      longint aim;
+      longint last_return;
+      longint fall_bound;
+      longint open_least;
+      longint open_most;
+      string access;
+      string replay;
+      string when;
+      bit ended;
+      beat_t beats [$];
+
+      // the record, saved with a drain, then the requests released and the bitmap cleared
+      if (held) begin
+        release_requests();
+        wait_acks_low();
+      end
+      clear();
+      if (two_beats) begin
+        for (int k = 0; k < 7; k++)
+          push_write(full_address(END_FIRST_GROUP + k), 32'hE7D0_0000 | 32'(256 * step + 16 * phase + k));
+        push_write(full_address(END_LAST_INDEX), 32'hE1D0_0000 | 32'(16 * step + phase + 512));
+      end else begin
+        push_write(full_address(RECORD_INDEX), 32'hE0D0_0000 | 32'(16 * step + phase + 512));
+      end
+      wait_intake();
+      save(base);
+      length = record_length[$];
+      release_requests();
+      wait_acks_low();
+      clear();
+      for (int k = 0; k < length; k++)
+        beats.push_back(u_memory.beat(base + 40'(k) * 32));
+      end_beat = record_end_beat(beats, length);
+      if (length != (two_beats ? 2 : 1))
+        fail($sformatf("restore end case: the record is %0d beats long", length));
+
+      // the restore with its returns, its replay and the access at their edges
+      u_memory.latency_min = 4;
+      u_memory.latency_max = 4;
+      if (ready_low && !two_beats)
+        u_downstream.replay_percent = 0;
+      reset_restore_end();
+      fork
+        begin_restore(base, length);
+        watch_restore_end(length, phase, 4 * END_LIMIT);
+        begin
+          wait_for_edge(0);
+          aim = end_return_aims[length - 1] - phase + 2 * step;
+          wait_for_edge(aim);
+          if (write)
+            map_write(END_WRITE_PAGE, word, 0);
+          else
+            map_check(END_READ_PAGE);
+          end_access_done = 1;
+        end
+        begin
+          // A two-beat record replays its first seven registers before replay_ready falls.
+          if (ready_low) begin
+            wait_for_edge(0);
+            if (two_beats) begin
+              while (replay_count < 7 && !end_watch_done)
+                @(negedge clk);
+              u_downstream.replay_percent = 0;
+            end
+            wait_for_edge(end_return_aims[length - 1] + END_READY_DELAY);
+            u_downstream.replay_percent = 100;
+          end
+        end
+      join
+      u_downstream.replay_percent = 100;
+      u_memory.latency_min = 6;
+      u_memory.latency_max = 6;
+
+      access = $sformatf("MAP[%0d] read", END_READ_PAGE);
+      if (write)
+        access = $sformatf("MAP[%0d] write", END_WRITE_PAGE);
+      replay = "high";
+      if (ready_low)
+        replay = $sformatf("low until %s", edge_text(end_ready_edge));
+      when = $sformatf("RESTORE of a %0d-beat record, replay_ready %s, %s transferred at %s", length, replay, access,
+                       edge_text(end_access_edge));
+      foreach (end_return_edges[k])
+        when = {when, k == 0 ? ", beats returned at " : " and ", edge_text(end_return_edges[k])};
+      wait_idle_within(END_LIMIT, ended);
+      if (!ended) begin
+        recover_stuck(when);
+        return;
+      end
+      end_restore();
+      if (write)
+        check_errors();
+      clear_errors();
+
+      // the bench's own timing first
+      if (end_access_edge != aim)
+        fail($sformatf("bench: %s, aimed at %s", when, edge_text(aim)));
+      foreach (end_return_aims[k])
+        if (k >= end_return_edges.size() || end_return_edges[k] != end_return_aims[k])
+          fail($sformatf("bench: %s, beat %0d aimed at %s", when, k, edge_text(end_return_aims[k])));
+
+      // the requests and the intake against the specification's figures
+      if (end_replay_edge < 0 || end_return_edges.size() < length || end_fall_edge < 0 || end_open_edge < 0) begin
+        fail($sformatf("%s: last replay %s, %0d returns, requests fell %s, intake opened %s", when,
+                       edge_text(end_replay_edge), end_return_edges.size(), edge_text(end_fall_edge),
+                       edge_text(end_open_edge)));
+        return;
+      end
+      last_return = end_return_edges[length - 1];
+      fall_bound = end_return_edges[end_beat] + 7;
+      if (end_replay_edge + 3 > fall_bound)
+        fall_bound = end_replay_edge + 3;
+      open_least = end_replay_edge + 2;
+      if (last_return + 5 > open_least)
+        open_least = last_return + 5;
+      open_most = end_replay_edge + 4;
+      if (last_return + 6 > open_most)
+        open_most = last_return + 6;
+
+      // Allow the one cycle of a page map turn at the opening edge.
+      open_most++;
+      if (end_fall_edge != fall_bound)
+        fail($sformatf("%s: last replay at %s, drain_req fell after %s, expected after %s", when,
+                       edge_text(end_replay_edge), edge_text(end_fall_edge), edge_text(fall_bound)));
+      if (end_open_edge < open_least || end_open_edge > open_most)
+        fail($sformatf("%s: last replay at %s, reg_in_ready rose after %s, expected from %s to %s", when,
+                       edge_text(end_replay_edge), edge_text(end_open_edge), edge_text(open_least),
+                       edge_text(open_most)));
+      note($sformatf("%s: last replay %s, requests fell %s, intake opened %s", when, edge_text(end_replay_edge),
+                     edge_text(end_fall_edge), edge_text(end_open_edge)));
+    endtask
+
+    // Each access is transferred from 11 edges before the last return to 12 after it, and the
+    // two phases of the return put it at every edge in that span.
+    task automatic restore_end_sweep();
+      note("RESTORE ends with a page map access at each edge around the last register");
+      no_backpressure();
+      if (held) begin
+        release_requests();
+        wait_acks_low();
+      end
+      clear();
+      program_full_map();
+      for (int two_beats = 0; two_beats <= 1; two_beats++)
+        for (int ready_low = 0; ready_low <= 1; ready_low++)
+          for (int write = 0; write <= 1; write++)
+            for (int phase = 0; phase <= 1; phase++)
+              for (int step = -5; step <= 6; step++)
+                restore_end_case(two_beats, phase, ready_low, write, step);
+    endtask
+
+    // the sweep alone, which test=page_map ends with
+    task automatic test_restore_end();
+      restore_end_sweep();
+      check_idle();
+    endtask
diff -ruN a/tb/gctx_tb_tests.svh b/tb/gctx_tb_tests.svh
--- a/tb/gctx_tb_tests.svh
+++ b/tb/gctx_tb_tests.svh
@@ -696,6 +696,10 @@
       axi_read(12'h028, data, RESPONSE_SLVERR);
       map_check(2);
       check_idle();
+
+      // page map accesses at the end of a restore
+      restore_end_sweep();
+      check_idle();
     endtask
 
     // ---------------------------------------------------------------------------
@@ -2950,6 +2954,7 @@
         "reset_overlap": test_reset_overlap();
         "skip_write_reset": test_skip_write_reset();
         "first_access": test_first_access();
+        "restore_end": test_restore_end();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
