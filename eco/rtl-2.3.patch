diff -ruN a/rtl/gctx_ctrl.sv b/rtl/gctx_ctrl.sv
--- a/rtl/gctx_ctrl.sv
+++ b/rtl/gctx_ctrl.sv
@@ -280,7 +280,9 @@
             default: begin
               if (record_ended && replay_empty && !restore_start_q)
                 release_q <= 1'b1;
-              if (restore_finished && replay_empty && intake_idle && !restore_start_q) begin
+              // A page map turn can hold the last register in the expander for a cycle, so the
+              // return to idle waits for it as the release does.
+              if (restore_finished && record_ended && replay_empty && intake_idle && !restore_start_q) begin
                 release_q <= 1'b1;
                 state_q <= STATE_IDLE;
               end
