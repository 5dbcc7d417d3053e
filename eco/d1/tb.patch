--- a/tb/dargaville_pkg.sv
+++ b/tb/dargaville_pkg.sv
@@ -286,6 +286,16 @@
   endfunction
 
   // ==========================================================================
+  // Counters
+  // ==========================================================================
+
+  // MALFORMED and DISCARDED stop at all ones; an increment there is lost
+  function automatic logic [31:0] error_increment(logic [31:0] count);
+    /* verilator no_inline_task */
+    return (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
+  endfunction
+
+  // ==========================================================================
   // Stimulus builders
   // ==========================================================================
 
--- a/tb/dargaville_tb.sv
+++ b/tb/dargaville_tb.sv
@@ -574,13 +574,13 @@
         return;
       end
       model_counter[pipe][COUNTER_STACKS]++;
-      model_counter[pipe][COUNTER_DISCARDED]++;
+      model_counter[pipe][COUNTER_DISCARDED] = error_increment(model_counter[pipe][COUNTER_DISCARDED]);
       return;
     end
 
     model_counter[pipe][COUNTER_STACKS]++;
     if (!well_formed(s)) begin
-      model_counter[pipe][COUNTER_MALFORMED]++;
+      model_counter[pipe][COUNTER_MALFORMED] = error_increment(model_counter[pipe][COUNTER_MALFORMED]);
       return;
     end
     model_counter[pipe][COUNTER_RECORDS]++;
@@ -792,10 +792,15 @@
     else if (word >= 'h84 && word < 'h88) model_reports[word - 'h84] = data;
   endfunction
 
+  // STATUS is mapped but read-only, so a write to it ends with pslverr as an unmapped one does
+  function automatic bit register_writable(logic [11:0] address);
+    return register_model(address) >= 0 && address[11:2] != ADDR_STATUS[11:2];
+  endfunction
+
   function automatic void judge_write(logic [11:0] address, logic [31:0] data, bit error, bit aborted);
     if (aborted) fail($sformatf("write to %h aborted", address));
-    else if (error != (register_model(address) < 0))
-      fail($sformatf("write to %h: pslverr %0d, expected %0d", address, error, register_model(address) < 0));
+    else if (error != !register_writable(address))
+      fail($sformatf("write to %h: pslverr %0d, expected %0d", address, error, !register_writable(address)));
     else if (!error) register_write_model(address, data);
   endfunction
 
@@ -1483,8 +1488,18 @@
     drain(300);
   endtask
 
+  // two malformed stacks on every pipe, each counted by the pipe's own partition
+  task automatic malformed_pairs();
+    for (int p = 0; p < 4; p++) begin
+      post_stack(p, new_stack(dest_of(p, 2), 0, timestamp + STAMP_LEAD, 16'h3100, 0, 1, 0), cycle + 1);
+      post_stack(p, new_stack(dest_of(p, 2), 0, timestamp + STAMP_LEAD, 16'h0000, 2, 1, 0), cycle + 5);
+    end
+    drain();
+  endtask
+
   task automatic test_registers();
     logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
+    logic [31:0] below_ones [4] = '{32'h7FFF_FFFF, 32'hFFFE_FFFF, 32'hFFFF_7FFF, 32'hFFFF_FFFE};
     logic [11:0] unmapped [18] = '{12'h00C, 12'h020, 12'h024, 12'h0FC, 12'h118, 12'h13C, 12'h158, 12'h1BC, 12'h1FC,
                                    12'h220, 12'h224, 12'h2FC, 12'h304, 12'h400, 12'h800, 12'hFFC, 12'h0F0, 12'h17C};
     logic [31:0] value;
@@ -1528,7 +1543,9 @@
       if (!error || aborted) fail($sformatf("write to unmapped %h: pslverr %0d aborted %0d", unmapped[i], error, aborted));
     end
     apb_transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, value, error, aborted);
-    if (error || aborted) fail("write to STATUS was not ignored without error");
+    if (!error || aborted || value != 0)
+      fail($sformatf("write to STATUS: pslverr %0d prdata %h aborted %0d, expected pslverr and 0", error, value,
+                     aborted));
     apb_check(ADDR_STATUS, "after a STATUS write");
     check_configuration("after unmapped writes");
     check_counters("after unmapped writes");
@@ -1562,7 +1579,19 @@
     end
     check_counters("after clearing");
 
-    // counters work while the banks clear: discarded stacks wrap a written value
+    // MALFORMED stops at a written all ones, and counts on from one bit below it
+    for (int p = 0; p < 4; p++) apb_write(ADDR_COUNTERS + 12'(64 * p + 4 * COUNTER_MALFORMED), 32'hFFFF_FFFF);
+    malformed_pairs();
+    for (int p = 0; p < 4; p++) begin
+      apb_read(ADDR_COUNTERS + 12'(64 * p + 4 * COUNTER_MALFORMED), value);
+      if (value != 32'hFFFF_FFFF)
+        fail($sformatf("MALFORMED of partition %0d read %h after two malformed stacks at all ones", p, value));
+    end
+    for (int p = 0; p < 4; p++) apb_write(ADDR_COUNTERS + 12'(64 * p + 4 * COUNTER_MALFORMED), below_ones[p]);
+    malformed_pairs();
+    check_counters("after malformed stacks near all ones");
+
+    // counters work while the banks clear: discarded stacks stop at a written all ones
     @(negedge clk);
     pulse_resets(1'b1, 1'b0);
     generator_hold = 1'b0;
