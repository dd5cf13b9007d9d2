diff -ruN a/rtl/gctx.sv b/rtl/gctx.sv
--- a/rtl/gctx.sv
+++ b/rtl/gctx.sv
@@ -95,6 +95,7 @@
   logic [39:5] record_base;
   logic [9:0]  restore_length;
   logic        inject_parity;
+  logic [11:0] drain_skip;
   logic [2:0]  main_state;
   logic        main_held;
   logic        main_running;
@@ -135,6 +136,7 @@
     .record_base       (record_base),
     .restore_length    (restore_length),
     .inject_parity     (inject_parity),
+    .drain_skip        (drain_skip),
     .main_port_reset   (main_port_reset),
     .main_state        (main_state),
     .main_held         (main_held),
@@ -176,6 +178,7 @@
   logic        record_event;
   logic [39:5] run_base;
   logic [9:0]  run_length;
+  logic [11:0] run_skip;
 
   gctx_ctrl u_ctrl (
     .clk               (clk),
@@ -190,6 +193,7 @@
     .request_read_word (request_read_word),
     .record_base       (record_base),
     .restore_length    (restore_length),
+    .drain_skip        (drain_skip),
     .map_request       (map_request),
     .map_write         (map_write),
     .map_write_allowed (map_write_allowed),
@@ -221,6 +225,7 @@
     .record_event      (record_event),
     .run_base          (run_base),
     .run_length        (run_length),
+    .run_skip          (run_skip),
     .main_state        (main_state),
     .main_held         (main_held),
     .main_running      (main_running),
@@ -234,6 +239,8 @@
     .full_reset     (full_reset),
     .start          (drain_start),
     .release_all    (drain_release),
+    .skip           (run_skip),
+    .register_skip  (drain_skip),
     .drain_ack      (drain_ack),
     .drain_req      (drain_req),
     .waiting        (drain_waiting),
diff -ruN a/rtl/gctx_axi.sv b/rtl/gctx_axi.sv
--- a/rtl/gctx_axi.sv
+++ b/rtl/gctx_axi.sv
@@ -35,6 +35,7 @@
   output logic [39:5] record_base,
   output logic [9:0]  restore_length,
   output logic        inject_parity,
+  output logic [11:0] drain_skip,
 
   input  logic        main_port_reset,
   input  logic [2:0]  main_state,
@@ -101,6 +102,7 @@
   logic [39:5] base_q;
   logic [9:0]  restore_length_q;
   logic        inject_q;
+  logic [11:0] drain_skip_q;
   logic [6:0]  error_q;
 
   logic        request_valid_q;
@@ -187,6 +189,7 @@
       10'h006: local_read_data = {22'd0, restore_length_q};
       10'h007: local_read_data = {16'd0, unshadowed};
       10'h008: local_read_data = {31'd0, inject_q};
+      10'h00B: local_read_data = {20'd0, drain_skip_q};
       default: local_read_hit = 1'b0;
     endcase
   end
@@ -281,7 +284,7 @@
     end else begin
       case (write_word)
         10'h000: write_needs_link = command_single;
-        10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h008: ;
+        10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h008, 10'h00B: ;
         10'h007: write_needs_link = 1'b1;
         default: write_local_resp = RESP_SLVERR;
       endcase
@@ -400,6 +403,7 @@
       base_q <= '0;
       restore_length_q <= '0;
       inject_q <= 1'b0;
+      drain_skip_q <= '0;
     end else if (local_write) begin
       case (write_word)
         10'h003: base_q[31:5] <= base_low_word;
@@ -409,6 +413,12 @@
           if (w_strb_q[0])
             inject_q <= w_data_q[0];
         end
+        10'h00B: begin
+          if (w_strb_q[0])
+            drain_skip_q[7:0] <= w_data_q[7:0];
+          if (w_strb_q[1])
+            drain_skip_q[11:8] <= w_data_q[11:8];
+        end
         default: ;
       endcase
     end
@@ -459,5 +469,6 @@
   assign record_base = base_q;
   assign restore_length = restore_length_q;
   assign inject_parity = inject_q;
+  assign drain_skip = drain_skip_q;
 
 endmodule
diff -ruN a/rtl/gctx_ctrl.sv b/rtl/gctx_ctrl.sv
--- a/rtl/gctx_ctrl.sv
+++ b/rtl/gctx_ctrl.sv
@@ -14,6 +14,7 @@
   output logic [19:0] request_read_word,
   input  logic [39:5] record_base,
   input  logic [9:0]  restore_length,
+  input  logic [11:0] drain_skip,
 
   output logic        map_request,
   output logic        map_write,
@@ -52,6 +53,7 @@
 
   output logic [39:5] run_base,
   output logic [9:0]  run_length,
+  output logic [11:0] run_skip,
 
   output logic [2:0]  main_state,
   output logic        main_held,
@@ -86,6 +88,7 @@
   logic        restore_next_q;
   logic [39:5] base_q;
   logic [9:0]  length_q;
+  logic [11:0] skip_q;
   logic [9:0]  save_length_q;
   logic        clear_start_q;
   logic        save_start_q;
@@ -103,10 +106,25 @@
   assign command_now = request_valid && !request_done_q && request_kind == KIND_COMMAND;
   assign map_now = request_valid && !request_done_q && (request_kind == KIND_MAP_READ || request_kind == KIND_MAP_WRITE);
 
+  // compare the mask with the held one a cycle ahead
+  // DRAIN_SKIP is written at least two cycles before a later command reaches this block, and the
+  // command copy changes only when a command is taken, so the compare is taken from flops to keep
+  // it off the command path.
+  logic skip_same_q;
+  logic skip_all_q;
+
+  always_ff @(posedge clk) begin
+    skip_same_q <= drain_skip == skip_q;
+    skip_all_q <= drain_skip == 12'hFFF;
+  end
+
+  // Refuse a save or restore whose mask differs from the one the held requests were drained
+  // under, until a release drops them.
   always_comb begin
     command_ok = 1'b0;
     case (request_command)
-      4'b0001, 4'b0010, 4'b0100: command_ok = state_q == STATE_IDLE;
+      4'b0001, 4'b0010: command_ok = state_q == STATE_IDLE && (!drain_held || skip_same_q);
+      4'b0100: command_ok = state_q == STATE_IDLE;
       4'b1000: command_ok = state_q == STATE_IDLE || state_q == STATE_DRAIN;
       default: command_ok = 1'b0;
     endcase
@@ -158,6 +176,7 @@
   always_ff @(posedge latch_clk) begin
     base_q <= record_base;
     length_q <= restore_length;
+    skip_q <= drain_skip;
   end
 
   always_ff @(posedge clk) begin
@@ -190,12 +209,13 @@
           end else if (take_clear) begin
             state_q <= STATE_CLEAR;
           end else if (take_save || take_restore) begin
-            if (drain_held) begin
+            // Start the sequencer even when the mask skips every stage, so that it holds the
+            // empty drain.
+            drain_start_q <= !drain_held;
+            if (drain_held || skip_all_q)
               state_q <= take_save ? STATE_SAVE : STATE_RESTORE;
-            end else begin
+            else
               state_q <= STATE_DRAIN;
-              drain_start_q <= 1'b1;
-            end
           end
         end
 
@@ -317,6 +337,7 @@
   assign restore_start = restore_start_q;
   assign run_base = base_q;
   assign run_length = length_q;
+  assign run_skip = skip_q;
   assign main_state = state_q;
   assign main_held = drain_held;
   assign main_running = state_q != STATE_IDLE && !reset_seen_q;
diff -ruN a/rtl/gctx_drain_seq.sv b/rtl/gctx_drain_seq.sv
--- a/rtl/gctx_drain_seq.sv
+++ b/rtl/gctx_drain_seq.sv
@@ -6,6 +6,8 @@
   input  logic        full_reset,
   input  logic        start,
   input  logic        release_all,
+  input  logic [11:0] skip,
+  input  logic [11:0] register_skip,
   input  logic [11:0] drain_ack,
   output logic [11:0] drain_req,
   output logic        waiting,
@@ -48,12 +50,44 @@
   logic [11:0] current;
   logic        stage_done;
   logic        all_low;
+  logic [11:0] passed;
 
   assign ack_rise = ack_q & ~ack_prev_q;
   assign ack_fall = ~ack_q & ack_prev_q;
   assign current = 12'd1 << stage_q;
   assign stage_done = (ack_rise & req_seen_q & current) != 12'd0;
-  assign all_low = ack_q == 12'd0;
+  assign all_low = (ack_q & ~skip) == 12'd0;
+
+  always_comb begin
+    passed = 12'd0;
+    for (int i = 0; i < 12; i++) begin
+      passed[i] = state_q == DRAIN_RUN && 4'(i) <= stage_q;
+    end
+  end
+
+  // find the first and the next stage that the command does not skip, a cycle ahead
+  // The mask is steady from the cycle after the command is taken, and an acknowledge counts at
+  // the earliest three cycles after its stage is chosen, so the choice is taken from flops.
+  logic [11:0] remaining;
+  logic [3:0]  first_stage_q;
+  logic [3:0]  next_stage_q;
+  logic        none_left_q;
+
+  assign remaining = ~skip & ~passed;
+
+  always_ff @(posedge clk) begin
+    first_stage_q <= 4'd0;
+    for (int i = 11; i >= 0; i--) begin
+      if (!skip[i])
+        first_stage_q <= 4'(i);
+    end
+    next_stage_q <= 4'd0;
+    for (int i = 11; i >= 0; i--) begin
+      if (remaining[i])
+        next_stage_q <= 4'(i);
+    end
+    none_left_q <= remaining == 12'd0;
+  end
 
   // decide one cycle after the capture
   always_ff @(posedge clk) begin
@@ -71,7 +105,7 @@
         case (state_q)
           DRAIN_IDLE: begin
             if (start) begin
-              state_q <= DRAIN_WAIT_LOW;
+              state_q <= skip == 12'hFFF ? DRAIN_HELD : DRAIN_WAIT_LOW;
               wait_count_q <= 10'd0;
             end
           end
@@ -79,7 +113,7 @@
             wait_count_q <= wait_count_q + 10'd1;
             if (all_low) begin
               state_q <= DRAIN_RUN;
-              stage_q <= 4'd0;
+              stage_q <= first_stage_q;
             end else if (wait_count_q == 10'd1023) begin
               state_q <= DRAIN_IDLE;
               timeout_q <= 1'b1;
@@ -87,10 +121,10 @@
           end
           DRAIN_RUN: begin
             if (stage_done) begin
-              if (stage_q == 4'd11)
+              if (none_left_q)
                 state_q <= DRAIN_HELD;
               else
-                stage_q <= stage_q + 4'd1;
+                stage_q <= next_stage_q;
             end
           end
           default: ;
@@ -105,7 +139,7 @@
   always_comb begin
     req_next = 12'd0;
     for (int i = 0; i < 12; i++) begin
-      req_next[i] = state_q == DRAIN_HELD || (state_q == DRAIN_RUN && 4'(i) <= stage_q);
+      req_next[i] = !skip[i] && (state_q == DRAIN_HELD || passed[i]);
     end
   end
 
@@ -116,6 +150,13 @@
       req_q <= req_next;
   end
 
+  // exempt skipped stages from the rise check
+  // Keep the command's mask in force until its requests have fallen, one edge after the
+  // sequencer goes idle, because a control reset may have cleared the register copy.
+  logic [11:0] unjudged;
+
+  assign unjudged = register_skip | ((state_q != DRAIN_IDLE || req_q != 12'd0) ? skip : 12'd0);
+
   // flag acknowledges that rise early or fall while requested
   // Only a reset of both domains clears the flag, because an early rise during rst_n alone must
   // still reach ERROR.
@@ -123,7 +164,7 @@
     if (full_reset)
       protocol_q <= 1'b0;
     else
-      protocol_q <= ((ack_rise & ~req_seen_q) | (ack_fall & req_seen_q)) != 12'd0;
+      protocol_q <= ((ack_rise & ~req_seen_q & ~unjudged) | (ack_fall & req_seen_q)) != 12'd0;
   end
 
   assign drain_req = req_q;
