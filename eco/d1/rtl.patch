--- a/rtl/pipe_config.sv
+++ b/rtl/pipe_config.sv
@@ -99,7 +99,9 @@
   // Counters
   // ==========================================================================
 
-  // A write loads the written value plus the increment of its own cycle
+  // A write loads the written value plus the increment of its own cycle.
+  // MALFORMED and DISCARDED stop at all ones: an increment without a write
+  // leaves them there.
   logic [5:0]  counter_event;
   logic [31:0] counter [6];
 
@@ -108,14 +110,21 @@
 
   for (genvar k = 0; k < 6; k++) begin : g_counter
     logic        counter_write;
+    logic        counter_stopped;
     logic        counter_clock;
     logic [31:0] count;
 
     assign counter_write = write_request & (config_addr == ADDR_COUNTER + 6'(k));
 
+    if (k == 2 || k == 3) begin : g_error
+      assign counter_stopped = &count;
+    end else begin : g_wrap
+      assign counter_stopped = 1'b0;
+    end
+
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (counter_write | counter_event[k] | ~rst_n),
+      .enable      (counter_write | (counter_event[k] & ~counter_stopped) | ~rst_n),
       .test_enable (scan_en),
       .gated_clk   (counter_clock)
     );
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -238,7 +238,7 @@
       read_from_partition <= (config_hit | counter_hit) & ~access_write;
       read_partition <= config_hit ? 2'd0 : counter_partition;
       read_value <= top_read_value;
-      read_error <= address_error;
+      read_error <= address_error | (status_hit & access_write);
     end
   end
 
