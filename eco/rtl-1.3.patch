diff -ruN a/rtl/gctx.sv b/rtl/gctx.sv
--- a/rtl/gctx.sv
+++ b/rtl/gctx.sv
@@ -68,6 +68,7 @@
   logic ctl_reset;
   logic ctl_port_reset;
   logic full_reset;
+  logic skip_clear;
 
   gctx_clocks u_clocks (
     .clk             (clk),
@@ -80,7 +81,8 @@
     .main_port_reset (main_port_reset),
     .ctl_reset       (ctl_reset),
     .ctl_port_reset  (ctl_port_reset),
-    .full_reset      (full_reset)
+    .full_reset      (full_reset),
+    .skip_clear      (skip_clear)
   );
 
   // control registers
@@ -108,6 +110,7 @@
     .clk_ctl           (clk_ctl),
     .ctl_reset         (ctl_reset),
     .ctl_port_reset    (ctl_port_reset),
+    .skip_clear        (skip_clear),
     .axi_awvalid       (axi_awvalid),
     .axi_awready       (axi_awready),
     .axi_awaddr        (axi_awaddr),
diff -ruN a/rtl/gctx_axi.sv b/rtl/gctx_axi.sv
--- a/rtl/gctx_axi.sv
+++ b/rtl/gctx_axi.sv
@@ -4,6 +4,7 @@
   input  logic        clk_ctl,
   input  logic        ctl_reset,
   input  logic        ctl_port_reset,
+  input  logic        skip_clear,
 
   input  logic        axi_awvalid,
   output logic        axi_awready,
@@ -403,7 +404,6 @@
       base_q <= '0;
       restore_length_q <= '0;
       inject_q <= 1'b0;
-      drain_skip_q <= '0;
     end else if (local_write) begin
       case (write_word)
         10'h003: base_q[31:5] <= base_low_word;
@@ -413,17 +413,23 @@
           if (w_strb_q[0])
             inject_q <= w_data_q[0];
         end
-        10'h00B: begin
-          if (w_strb_q[0])
-            drain_skip_q[7:0] <= w_data_q[7:0];
-          if (w_strb_q[1])
-            drain_skip_q[11:8] <= w_data_q[11:8];
-        end
         default: ;
       endcase
     end
   end
 
+  // keep the skip mask through a control reset alone
+  always_ff @(posedge clk_ctl) begin
+    if (skip_clear) begin
+      drain_skip_q <= '0;
+    end else if (local_write && write_word == 10'h00B) begin
+      if (w_strb_q[0])
+        drain_skip_q[7:0] <= w_data_q[7:0];
+      if (w_strb_q[1])
+        drain_skip_q[11:8] <= w_data_q[11:8];
+    end
+  end
+
   // collect sticky errors
   logic [6:0] error_set;
   logic [6:0] error_clear;
diff -ruN a/rtl/gctx_clocks.sv b/rtl/gctx_clocks.sv
--- a/rtl/gctx_clocks.sv
+++ b/rtl/gctx_clocks.sv
@@ -11,7 +11,8 @@
   output logic main_port_reset,
   output logic ctl_reset,
   output logic ctl_port_reset,
-  output logic full_reset
+  output logic full_reset,
+  output logic skip_clear
 );
 
   logic main_sync_n;
@@ -21,6 +22,7 @@
   logic ctl_stage2_q;
   logic ctl_stage3_q;
   logic divide_q;
+  logic full_reset_q;
 
   // synchronize both resets on clk
   gctx_reset_sync u_main_sync (
@@ -37,6 +39,15 @@
 
   assign full_reset = !main_sync_n && !ctl_sync_n;
 
+  // hold the full reset one more cycle for the skip mask
+  // A one-cycle overlap of the resets can fall between clk_ctl edges. The divider is forced
+  // high during it, so the held copy always meets a clk_ctl edge.
+  always_ff @(posedge clk) begin
+    full_reset_q <= full_reset;
+  end
+
+  assign skip_clear = full_reset || full_reset_q;
+
   // divide by two, passing every pulse while both resets are asserted
   always_ff @(posedge clk) begin
     if (full_reset)
