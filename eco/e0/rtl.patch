--- a/rtl/metric_bank.sv
+++ b/rtl/metric_bank.sv
@@ -115,6 +115,8 @@
   logic         notice_pending;
   logic [9:0]   notice_index;
   logic [4:0]   notice_wait;
+  logic         notice_cancel;
+  logic         notice_emit;
 
   // sweep control
   logic         sweep_issue;
@@ -139,11 +141,25 @@
   logic sweep_allow;
   logic sweep_force;
   logic notice_force;
+  logic sweep_hold;
 
-  assign sweep_allow  = ~busy_next & ~notice_pending & ~op0_sweep_valid
-                      & ~(s1_sweep_valid & s1_sweep_ageout);
-  assign sweep_force  = sweep_allow & (sweep_skips[sweep_macro] == 5'(SWEEP_WAIT));
-  assign notice_force = notice_pending & (notice_wait == 5'(NOTICE_WAIT));
+  assign sweep_allow = ~busy_next & ~notice_pending & ~op0_sweep_valid
+                     & ~(s1_sweep_valid & s1_sweep_ageout);
+
+  // A slot is forced idle only while updates fill the slots, so an idle bank
+  // never delays a record and no record is refused at two edges in a row.
+  // A notice slot also needs the slot two back full, since the notice leaves
+  // at this edge otherwise, and none is forced for a notice just cancelled.
+  assign sweep_force  = sweep_allow & (sweep_skips[sweep_macro] == 5'(SWEEP_WAIT))
+                      & op0_update_valid;
+  assign notice_force = notice_pending & (notice_wait >= 5'(NOTICE_WAIT))
+                      & op0_update_valid & s1_update_valid & ~notice_cancel;
+
+  // The sweep stays on a macro that an update skips at its wait, so traffic
+  // that leaves the slot before each of its turns empty cannot starve it.
+  assign sweep_hold = (sweep_skips[sweep_macro] == 5'(SWEEP_WAIT))
+                    & record_in_valid & record_in_ready
+                    & (record_in_path[1:0] == sweep_macro);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -153,7 +169,7 @@
     end else if (read_phase) begin
       sweep_issue     <= 1'b0;
       record_in_ready <= 1'b0;
-      if (sweep_issue) begin
+      if (sweep_issue && !sweep_hold) begin
         sweep_macro <= sweep_macro + 2'd1;
       end
     end else begin
@@ -535,9 +551,6 @@
   // Age-out notice
   // ==========================================================================
 
-  logic notice_cancel;
-  logic notice_emit;
-
   assign notice_cancel = ~read_phase & op0_update_valid & (op0_update_index == notice_index);
   assign notice_emit   = read_phase & notice_pending & ~forward_valid;
 
@@ -640,6 +653,11 @@
 
       // a notice is raised only when none is pending
       assert (!(ageout_event && notice_pending));
+
+      // a slot is forced idle only after a slot that took a record
+      if (read_phase && !busy) begin
+        assert (record_in_ready || op0_update_valid);
+      end
     end
   end
 
