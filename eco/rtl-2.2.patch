diff -ruN a/rtl/gctx.sv b/rtl/gctx.sv
--- a/rtl/gctx.sv
+++ b/rtl/gctx.sv
@@ -141,6 +141,8 @@
     .inject_parity     (inject_parity),
     .drain_skip        (drain_skip),
     .main_port_reset   (main_port_reset),
+    .main_reset        (main_reset),
+    .main_map_busy     (map_busy),
     .main_state        (main_state),
     .main_held         (main_held),
     .main_dirty        (dirty),
@@ -259,6 +261,7 @@
   logic [15:0] register_addr;
   logic [31:0] register_data;
   logic        map_turn;
+  logic        map_busy;
   logic        west_valid;
   logic [11:0] west_index;
   logic [33:0] west_word;
@@ -285,6 +288,7 @@
     .restore_addr      (register_addr),
     .restore_data      (register_data),
     .map_turn          (map_turn),
+    .map_busy          (map_busy),
     .inject_parity     (inject_parity),
     .map_request       (map_request),
     .map_write         (map_write),
diff -ruN a/rtl/gctx_axi.sv b/rtl/gctx_axi.sv
--- a/rtl/gctx_axi.sv
+++ b/rtl/gctx_axi.sv
@@ -39,6 +39,8 @@
   output logic [11:0] drain_skip,
 
   input  logic        main_port_reset,
+  input  logic        main_reset,
+  input  logic        main_map_busy,
   input  logic [2:0]  main_state,
   input  logic        main_held,
   input  logic        main_dirty,
@@ -207,8 +209,11 @@
   assign read_wants_link = read_state_q == CHANNEL_REQUEST;
   assign link_start = link_state_q == LINK_IDLE && !request_done && (write_wants_link || read_wants_link);
   assign link_start_write = write_wants_link;
+  // A request ends as failed only once the main logic is in reset with no answer and no map access
+  // in flight, since the main port reset leads that reset by a cycle in which a command can still
+  // be taken or a map access begun.
   assign link_failed = main_port_reset;
-  assign link_finish = link_state_q == LINK_WAIT_DONE && (request_done || link_failed);
+  assign link_finish = link_state_q == LINK_WAIT_DONE && (request_done || (main_reset && !main_map_busy));
 
   always_ff @(posedge clk_ctl) begin
     if (ctl_reset) begin
@@ -265,7 +270,7 @@
 
   // fail a request that meets the main reset
   assign immediate_failure = link_state_q == LINK_IDLE && link_start && link_failed;
-  assign link_bad = link_failed || request_error;
+  assign link_bad = request_done ? request_error : 1'b1;
   assign link_for_write_done = (link_finish && link_for_write_q) || (immediate_failure && link_start_write);
   assign link_for_read_done = (link_finish && !link_for_write_q) || (immediate_failure && !link_start_write);
 
@@ -302,8 +307,10 @@
   assign map_write_refused = write_begin && !write_needs_link && write_is_map;
   assign command_refused = write_begin && write_word == 10'h000 && !write_is_map && write_command != 4'd0 && !command_single;
 
+  // Both response channels clear from the edge at which the readies fall, so that no response
+  // is shown while the port is in reset. A write begun at that edge still acts on its register.
   always_ff @(posedge clk_ctl) begin
-    if (ctl_reset) begin
+    if (ctl_port_reset) begin
       write_state_q <= CHANNEL_IDLE;
       b_valid_q <= 1'b0;
       b_resp_q <= RESP_OKAY;
@@ -346,7 +353,7 @@
   assign read_begin = read_state_q == CHANNEL_IDLE && ar_full_q && !ctl_reset;
 
   always_ff @(posedge clk_ctl) begin
-    if (ctl_reset) begin
+    if (ctl_port_reset) begin
       read_state_q <= CHANNEL_IDLE;
       r_valid_q <= 1'b0;
       r_resp_q <= RESP_OKAY;
diff -ruN a/rtl/gctx_ctrl.sv b/rtl/gctx_ctrl.sv
--- a/rtl/gctx_ctrl.sv
+++ b/rtl/gctx_ctrl.sv
@@ -131,21 +131,25 @@
     endcase
   end
 
+  // Keep the answer through a main reset alone until the control domain drops the request, so
+  // that a command taken just ahead of the reset is not also reported as refused.
   always_ff @(posedge clk) begin
-    if (main_reset) begin
+    if (full_reset) begin
       request_done_q <= 1'b0;
       request_error_q <= 1'b0;
     end else if (!request_valid) begin
       request_done_q <= 1'b0;
-    end else if (command_now) begin
-      request_done_q <= 1'b1;
-      request_error_q <= !command_ok;
     end else if (map_now && map_done) begin
       request_done_q <= 1'b1;
       request_error_q <= map_refused;
-    end else if (unshadowed_clear) begin
-      request_done_q <= 1'b1;
-      request_error_q <= 1'b0;
+    end else if (!main_reset) begin
+      if (command_now) begin
+        request_done_q <= 1'b1;
+        request_error_q <= !command_ok;
+      end else if (unshadowed_clear) begin
+        request_done_q <= 1'b1;
+        request_error_q <= 1'b0;
+      end
     end
   end
 
@@ -159,12 +163,18 @@
   logic take_restore;
   logic take_clear;
   logic take_release;
+  logic stall_enter;
 
   assign take_save = command_now && command_ok && request_command[0];
   assign take_restore = command_now && command_ok && request_command[1];
   assign take_clear = command_now && command_ok && request_command[2];
   assign take_release = command_now && command_ok && request_command[3];
 
+  // find the edges at which the state leaves idle or the drain for a stalled one
+  assign stall_enter = (state_q == STATE_IDLE && take_clear)
+                       || (state_q == STATE_IDLE && (take_save || take_restore) && (drain_held || skip_all_q))
+                       || (state_q == STATE_DRAIN && !take_release && drain_held);
+
   logic latch_clk;
 
   gctx_clock_gate u_latch_gate (
@@ -328,7 +338,9 @@
   assign request_done = request_done_q;
   assign request_error = request_error_q;
   assign request_read_word = map_read_word;
-  assign intake_stall = state_q != STATE_IDLE && state_q != STATE_DRAIN;
+  // Stall from the edge at which a command enters a stalled state, not a cycle later, because
+  // the intake's ready is a flop and a write taken at that edge must be seen by the settle step.
+  assign intake_stall = (state_q != STATE_IDLE && state_q != STATE_DRAIN) || stall_enter;
   // Leave the intake path to the intake until the writes taken during the drain have left it.
   assign restore_mode = state_q == STATE_RESTORE && step_q != STEP_SETTLE;
   // The staging enables come late, behind the memory port's grant, so their clock gates open
diff -ruN a/rtl/gctx_intake.sv b/rtl/gctx_intake.sv
--- a/rtl/gctx_intake.sv
+++ b/rtl/gctx_intake.sv
@@ -43,6 +43,7 @@
   output logic [11:0] mark_owner,
 
   output logic        wiping,
+  output logic        map_busy,
   output logic        idle
 );
 
@@ -59,9 +60,10 @@
   logic turn_next;
 
   // Ready is low in every cycle in which the head is held: a cycle with ready high follows
-  // one without stall, so the control block is idle or draining and restore_mode is low, and
-  // one without turn_next, so turn_q is low. A taken write therefore always finds the head
-  // empty or leaving, and the head needs no skid register behind it.
+  // an edge at which the control block neither was nor entered a stalled state, so it is idle
+  // or draining and restore_mode is low, and one without turn_next, so turn_q is low. A taken
+  // write therefore always finds the head empty or leaving, and the head needs no skid register
+  // behind it.
   assign take = reg_in_valid && ready_q;
   assign head_leave = head_valid_q && !restore_mode && !turn_q;
   assign head_valid_next = !main_reset && (take || (head_valid_q && !head_leave));
@@ -172,13 +174,20 @@
   logic        control_refused_q;
 
   always_ff @(posedge clk) begin
-    if (main_reset) begin
+    if (main_reset)
       lookup_valid_q <= 1'b0;
+    else
+      lookup_valid_q <= source_valid;
+  end
+
+  // Carry a control access that has taken its turn through to its answer, also into a reset of
+  // the main domain alone, because its map write may already have been made.
+  always_ff @(posedge clk) begin
+    if (full_reset) begin
       control_read_q <= 1'b0;
       control_write_q <= 1'b0;
       control_refused_q <= 1'b0;
     end else begin
-      lookup_valid_q <= source_valid;
       control_read_q <= turn_q && !map_write;
       control_write_q <= turn_q && map_write;
       control_refused_q <= turn_q && map_write && !write_ok;
@@ -225,7 +234,7 @@
   logic [19:0] map_read_word_q;
 
   always_ff @(posedge clk) begin
-    if (main_reset) begin
+    if (full_reset) begin
       map_done_q <= 1'b0;
       map_refused_q <= 1'b0;
     end else begin
@@ -349,6 +358,7 @@
   assign mark_index = mark_index_q;
   assign mark_owner = mark_owner_q;
   assign wiping = wipe_q;
+  assign map_busy = turn_q || control_read_q || control_write_q || map_done_q;
   assign idle = !head_valid_q && !pipe_busy;
 
 endmodule
