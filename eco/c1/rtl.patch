--- a/rtl/pipe_config.sv
+++ b/rtl/pipe_config.sv
@@ -99,7 +99,7 @@
   // Counters
   // ==========================================================================
 
-  // A write loads the counter and drops an increment of the same cycle
+  // A write loads the written value plus the increment of its own cycle
   logic [5:0]  counter_event;
   logic [31:0] counter [6];
 
@@ -124,7 +124,7 @@
       if (!rst_n) begin
         count <= 32'd0;
       end else if (counter_write) begin
-        count <= config_wdata;
+        count <= config_wdata + 32'(counter_event[k]);
       end else begin
         count <= count + 32'd1;
       end
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -162,12 +162,12 @@
       .gated_clk   (drops_clk)
     );
 
-    // A write wins over an increment in the same cycle
+    // A write loads the written value plus the increment of its own cycle
     always_ff @(posedge drops_clk) begin
       if (!rst_n) begin
         drops_count <= 32'd0;
       end else if (drops_write[i]) begin
-        drops_count <= access_wdata;
+        drops_count <= access_wdata + 32'(drop_increment[i]);
       end else begin
         drops_count <= drops_count + 32'(drop_increment[i]);
       end
@@ -186,7 +186,7 @@
       if (!rst_n) begin
         reports_count <= 32'd0;
       end else if (reports_write[i]) begin
-        reports_count <= access_wdata;
+        reports_count <= access_wdata + 32'(report_increment[i]);
       end else begin
         reports_count <= reports_count + 32'(report_increment[i]);
       end
