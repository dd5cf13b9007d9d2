diff -ruN a/rtl/gctx.sv b/rtl/gctx.sv
--- a/rtl/gctx.sv
+++ b/rtl/gctx.sv
@@ -160,6 +160,7 @@
   logic        unshadowed_clear;
   logic        intake_stall;
   logic        restore_mode;
+  logic        stage_active;
   logic        intake_idle;
   logic        map_wiping;
   logic        drain_start;
@@ -207,6 +208,7 @@
     .map_wiping        (map_wiping),
     .intake_stall      (intake_stall),
     .restore_mode      (restore_mode),
+    .stage_active      (stage_active),
     .intake_idle       (intake_idle),
     .drain_start       (drain_start),
     .drain_release     (drain_release),
@@ -337,6 +339,7 @@
   end
 
   // bitmap and owner table
+  logic        bitmap_read_clock_enable;
   logic        bitmap_read_enable;
   logic [5:0]  bitmap_read_row;
   logic [63:0] bitmap_read_data;
@@ -346,19 +349,20 @@
   logic [47:0] owners;
 
   gctx_bitmap u_bitmap (
-    .clk            (clk),
-    .scan_en        (scan_en),
-    .main_reset     (main_reset),
-    .mark_valid     (mark_valid),
-    .mark_index     (mark_index),
-    .clear_start    (clear_start),
-    .clear_busy     (clear_busy),
-    .read_enable    (bitmap_read_enable),
-    .read_row       (bitmap_read_row),
-    .read_data      (bitmap_read_data),
-    .summary        (summary),
-    .summary_groups (summary_groups),
-    .dirty          (dirty)
+    .clk               (clk),
+    .scan_en           (scan_en),
+    .main_reset        (main_reset),
+    .mark_valid        (mark_valid),
+    .mark_index        (mark_index),
+    .clear_start       (clear_start),
+    .clear_busy        (clear_busy),
+    .read_clock_enable (bitmap_read_clock_enable),
+    .read_enable       (bitmap_read_enable),
+    .read_row          (bitmap_read_row),
+    .read_data         (bitmap_read_data),
+    .summary           (summary),
+    .summary_groups    (summary_groups),
+    .dirty             (dirty)
   );
 
   gctx_owner u_owner (
@@ -383,30 +387,31 @@
     .LANES  (COMPACT_LANES),
     .WINDOW (SAVE_WINDOW)
   ) u_scanner (
-    .clk            (clk),
-    .scan_en        (scan_en),
-    .main_reset     (main_reset),
-    .start          (save_start),
-    .summary        (summary),
-    .summary_groups (summary_groups),
-    .read_enable    (bitmap_read_enable),
-    .read_row       (bitmap_read_row),
-    .read_data      (bitmap_read_data),
-    .owner_row      (owner_row),
-    .owners         (owners),
-    .credit_return  (credit_return),
-    .issue_valid    (issue_valid),
-    .issue_entry    (issue_entry),
-    .issue_mask     (issue_mask),
-    .issue_part     (issue_part),
-    .issue_header   (issue_header),
-    .issue_owner    (issue_owner),
-    .issue_last     (issue_last),
-    .finished       (scan_finished),
-    .total_beats    (total_beats),
-    .live_count     (live_count),
-    .model_beat     (model_beat),
-    .model_beat_tag (model_beat_tag)
+    .clk               (clk),
+    .scan_en           (scan_en),
+    .main_reset        (main_reset),
+    .start             (save_start),
+    .summary           (summary),
+    .summary_groups    (summary_groups),
+    .read_clock_enable (bitmap_read_clock_enable),
+    .read_enable       (bitmap_read_enable),
+    .read_row          (bitmap_read_row),
+    .read_data         (bitmap_read_data),
+    .owner_row         (owner_row),
+    .owners            (owners),
+    .credit_return     (credit_return),
+    .issue_valid       (issue_valid),
+    .issue_entry       (issue_entry),
+    .issue_mask        (issue_mask),
+    .issue_part        (issue_part),
+    .issue_header      (issue_header),
+    .issue_owner       (issue_owner),
+    .issue_last        (issue_last),
+    .finished          (scan_finished),
+    .total_beats       (total_beats),
+    .live_count        (live_count),
+    .model_beat        (model_beat),
+    .model_beat_tag    (model_beat_tag)
   );
 
   logic                         packed_valid;
@@ -464,7 +469,9 @@
 
   gctx_staging u_staging (
     .clk          (clk),
+    .scan_en      (scan_en),
     .main_reset   (main_reset),
+    .active       (stage_active),
     .start        (save_start || restore_start),
     .write_valid  (restore_mode ? return_valid : beat_valid),
     .write_data   (restore_mode ? return_data : beat_data),
diff -ruN a/rtl/gctx_bank_slice.sv b/rtl/gctx_bank_slice.sv
--- a/rtl/gctx_bank_slice.sv
+++ b/rtl/gctx_bank_slice.sv
@@ -56,12 +56,14 @@
   logic [33:0] macro_read_data;
 
   gctx_sram_bank u_sram (
-    .clk        (clk),
-    .enable     (access_q),
-    .write      (write_q),
-    .address    (entry_q),
-    .write_data (word_q),
-    .read_data  (macro_read_data)
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (access_q),
+    .enable       (access_q),
+    .write        (write_q),
+    .address      (entry_q),
+    .write_data   (word_q),
+    .read_data    (macro_read_data)
   );
 
   // capture the read and check its parity
diff -ruN a/rtl/gctx_bitmap.sv b/rtl/gctx_bitmap.sv
--- a/rtl/gctx_bitmap.sv
+++ b/rtl/gctx_bitmap.sv
@@ -10,6 +10,7 @@
   input  logic        clear_start,
   output logic        clear_busy,
 
+  input  logic        read_clock_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_row,
   output logic [63:0] read_data,
@@ -76,14 +77,17 @@
   assign write_data = clear_busy_q ? 64'd0 : {64{1'b1}};
 
   gctx_sram_bitmap u_sram (
-    .clk           (clk),
-    .read_enable   (read_enable),
-    .read_address  (read_row),
-    .read_data     (read_data),
-    .write_enable  (write_enable),
-    .write_address (write_row),
-    .write_data    (write_data),
-    .write_mask    (write_mask)
+    .clk                (clk),
+    .scan_en            (scan_en),
+    .read_clock_enable  (read_clock_enable),
+    .read_enable        (read_enable),
+    .read_address       (read_row),
+    .read_data          (read_data),
+    .write_clock_enable (write_enable),
+    .write_enable       (write_enable),
+    .write_address      (write_row),
+    .write_data         (write_data),
+    .write_mask         (write_mask)
   );
 
   // track dirty rows, and groups of eight rows, in flops
diff -ruN a/rtl/gctx_ctrl.sv b/rtl/gctx_ctrl.sv
--- a/rtl/gctx_ctrl.sv
+++ b/rtl/gctx_ctrl.sv
@@ -27,6 +27,7 @@
   input  logic        map_wiping,
   output logic        intake_stall,
   output logic        restore_mode,
+  output logic        stage_active,
   input  logic        intake_idle,
 
   output logic        drain_start,
@@ -330,6 +331,9 @@
   assign intake_stall = state_q != STATE_IDLE && state_q != STATE_DRAIN;
   // Leave the intake path to the intake until the writes taken during the drain have left it.
   assign restore_mode = state_q == STATE_RESTORE && step_q != STEP_SETTLE;
+  // The staging enables come late, behind the memory port's grant, so their clock gates open
+  // for the whole save or restore instead.
+  assign stage_active = state_q == STATE_SAVE || state_q == STATE_RESTORE;
   assign drain_start = drain_start_q;
   assign drain_release = release_q;
   assign clear_start = clear_start_q;
diff -ruN a/rtl/gctx_intake.sv b/rtl/gctx_intake.sv
--- a/rtl/gctx_intake.sv
+++ b/rtl/gctx_intake.sv
@@ -145,13 +145,22 @@
   assign map_write_enable = (turn_q && map_write && write_ok) || wipe_q;
   assign map_address = wipe_q ? wipe_page_q : (turn_q ? map_page : source_addr[15:10]);
 
+  // open the map clock for every term of its enable
+  // The dirty-row term of write_ok comes late in the cycle, so the gate takes the registers
+  // behind each term instead.
+  logic map_clock_enable;
+
+  assign map_clock_enable = head_valid_q || restore_mode || turn_q || wipe_q;
+
   gctx_sram_map u_map (
-    .clk        (clk),
-    .enable     (map_enable),
-    .write      (map_write_enable),
-    .address    (map_address),
-    .write_data (wipe_q ? 28'd0 : {8'd0, map_word}),
-    .read_data  (map_read_data)
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (map_clock_enable),
+    .enable       (map_enable),
+    .write        (map_write_enable),
+    .address      (map_address),
+    .write_data   (wipe_q ? 28'd0 : {8'd0, map_word}),
+    .read_data    (map_read_data)
   );
 
   // hold the write while its map entry is read
diff -ruN a/rtl/gctx_scanner.sv b/rtl/gctx_scanner.sv
--- a/rtl/gctx_scanner.sv
+++ b/rtl/gctx_scanner.sv
@@ -12,6 +12,7 @@
   input  logic [63:0] summary,
   input  logic [7:0]  summary_groups,
 
+  output logic        read_clock_enable,
   output logic        read_enable,
   output logic [5:0]  read_row,
   input  logic [63:0] read_data,
@@ -204,6 +205,9 @@
   end
 
   assign running = phase_q == SCAN_RUN;
+  // The read enable comes late, behind the issue decision, so the bitmap read clock gate opens
+  // for the whole scan instead.
+  assign read_clock_enable = running;
   assign room_ok = slot_room[candidate];
   assign credit_ok = emit ? credits_q >= 8'd4 : credits_q >= 8'd3;
   assign issue = running && reading_q && candidate_found && room_ok && credit_ok;
diff -ruN a/rtl/gctx_sram_bank.sv b/rtl/gctx_sram_bank.sv
--- a/rtl/gctx_sram_bank.sv
+++ b/rtl/gctx_sram_bank.sv
@@ -2,6 +2,8 @@
 
 module gctx_sram_bank (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        clock_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -9,8 +11,24 @@
   output logic [33:0] read_data
 );
 
+  // clock the macro only while its gate enable is 1
+  logic macro_clk;
+
+  gctx_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    if (enable)
+      assert (clock_enable)
+        else $error("bank macro enabled while its clock gate is closed");
+  end
+
   fakeram7_256x34 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/gctx_sram_bitmap.sv b/rtl/gctx_sram_bitmap.sv
--- a/rtl/gctx_sram_bitmap.sv
+++ b/rtl/gctx_sram_bitmap.sv
@@ -2,21 +2,51 @@
 
 module gctx_sram_bitmap (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        read_clock_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
+  input  logic        write_clock_enable,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
   input  logic [63:0] write_data,
   input  logic [63:0] write_mask
 );
 
+  // clock each port only while its gate enable is 1
+  logic read_clk;
+  logic write_clk;
+
+  gctx_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  gctx_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    if (read_enable)
+      assert (read_clock_enable)
+        else $error("bitmap read port enabled while its clock gate is closed");
+    if (write_enable)
+      assert (write_clock_enable)
+        else $error("bitmap write port enabled while its clock gate is closed");
+  end
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff -ruN a/rtl/gctx_sram_map.sv b/rtl/gctx_sram_map.sv
--- a/rtl/gctx_sram_map.sv
+++ b/rtl/gctx_sram_map.sv
@@ -2,6 +2,8 @@
 
 module gctx_sram_map (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        clock_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [5:0]  address,
@@ -9,8 +11,24 @@
   output logic [27:0] read_data
 );
 
+  // clock the macro only while its gate enable is 1
+  logic macro_clk;
+
+  gctx_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    if (enable)
+      assert (clock_enable)
+        else $error("page map macro enabled while its clock gate is closed");
+  end
+
   fakeram7_64x28 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/gctx_sram_stage.sv b/rtl/gctx_sram_stage.sv
--- a/rtl/gctx_sram_stage.sv
+++ b/rtl/gctx_sram_stage.sv
@@ -2,6 +2,8 @@
 
 module gctx_sram_stage (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         clock_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   address,
@@ -9,8 +11,24 @@
   output logic [255:0] read_data
 );
 
+  // clock the macro only while its gate enable is 1
+  logic macro_clk;
+
+  gctx_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    if (enable)
+      assert (clock_enable)
+        else $error("staging macro enabled while its clock gate is closed");
+  end
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/gctx_staging.sv b/rtl/gctx_staging.sv
--- a/rtl/gctx_staging.sv
+++ b/rtl/gctx_staging.sv
@@ -2,7 +2,9 @@
 
 module gctx_staging (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         main_reset,
+  input  logic         active,
 
   input  logic         start,
   input  logic         write_valid,
@@ -68,21 +70,25 @@
   assign odd_read = read_granted && read_entry_q[0];
 
   gctx_sram_stage u_sram_even (
-    .clk        (clk),
-    .enable     (even_write || even_read),
-    .write      (even_write),
-    .address    (even_write ? write_entry_q[6:1] : read_entry_q[6:1]),
-    .write_data (write_data),
-    .read_data  (even_data)
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (active),
+    .enable       (even_write || even_read),
+    .write        (even_write),
+    .address      (even_write ? write_entry_q[6:1] : read_entry_q[6:1]),
+    .write_data   (write_data),
+    .read_data    (even_data)
   );
 
   gctx_sram_stage u_sram_odd (
-    .clk        (clk),
-    .enable     (odd_write || odd_read),
-    .write      (odd_write),
-    .address    (odd_write ? write_entry_q[6:1] : read_entry_q[6:1]),
-    .write_data (write_data),
-    .read_data  (odd_data)
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (active),
+    .enable       (odd_write || odd_read),
+    .write        (odd_write),
+    .address      (odd_write ? write_entry_q[6:1] : read_entry_q[6:1]),
+    .write_data   (write_data),
+    .read_data    (odd_data)
   );
 
   assign read_valid = read_valid_q;
