--- a/tb/dargaville_tb.sv
+++ b/tb/dargaville_tb.sv
@@ -286,6 +286,7 @@
     model_age_limit   = RESET_AGE_LIMIT;
     model_score_shift = RESET_SCORE_SHIFT;
     notice_log.delete();
+    for (int i = 0; i < 32; i++) restart_history(i);
   endfunction
 
   function automatic bit stale_possible(logic [63:0] entry);
@@ -732,6 +733,7 @@
             fail($sformatf("prdata unknown in a read of %h", apb_request_address));
           apb_result_data  = prdata;
           apb_result_error = pslverr;
+          apb_ready_cycle  = pclk_rise_cycle;
           @(posedge pclk);
           apb_transfer_cycles++;
           break;
@@ -763,6 +765,100 @@
     aborted   = apb_result_aborted;
   endtask
 
+  // ==========================================================================
+  // Counter reads
+  // ==========================================================================
+
+  // Counters may count while a read crosses the bridge, so a read is judged against the counts that the
+  // model held at the clk edges at which the core may have sampled it.
+
+  longint      pclk_rise_cycle   = 0;
+  longint      apb_request_cycle = 0;
+  longint      apb_ready_cycle   = 0;
+  int          pclk_rises        = 0;
+  longint      history_edge  [32][$];
+  logic [31:0] history_value [32][$];
+  longint      read_first_edge;
+  longint      read_last_edge;
+  int          counter_reads = 0;
+  int          wide_spans    = 0;
+
+  always @(posedge pclk) begin
+    pclk_rise_cycle = cycle;
+    if (psel !== 1'b1) pclk_rises = 0;
+    else if (++pclk_rises == 2) apb_request_cycle = cycle;
+  end
+
+  // counter k of partition p is 6p + k, DROPS[d] 24 + d and REPORTS[s] 28 + s, as in counter_address
+  function automatic int counter_index(logic [11:0] address);
+    int word;
+    word = int'(address[11:2]);
+    if (word >= 'h40 && word < 'h80 && (word - 'h40) % 16 < 6) return 6 * ((word - 'h40) / 16) + (word - 'h40) % 16;
+    if (word >= 'h80 && word < 'h88) return 24 + word - 'h80;
+    return -1;
+  endfunction
+
+  function automatic logic [31:0] counter_model(int index);
+    if (index < 24) return model_counter[index / 6][index % 6];
+    if (index < 28) return model_drops[index - 24];
+    return model_reports[index - 28];
+  endfunction
+
+  function automatic void restart_history(int index);
+    history_edge[index].delete();
+    history_value[index].delete();
+    history_edge[index].push_back(cycle);
+    history_value[index].push_back(counter_model(index));
+  endfunction
+
+  // Each change is placed at the edge at which the counter takes it. REPORTS takes a report one edge after
+  // the edge that samples it. The other counters count at edges that the ports do not show, so their
+  // changes are placed at the edge after the model makes them.
+  always @(posedge clk) begin
+    for (int i = 0; i < 32; i++) begin
+      if (history_value[i].size() > 0 && counter_model(i) != history_value[i][$]) begin
+        history_edge[i].push_back((i >= 28) ? cycle + 2 : cycle + 1);
+        history_value[i].push_back(counter_model(i));
+      end
+    end
+  end
+
+  // count that a read sampling at this edge returns, the value taken at the last edge before it
+  function automatic logic [31:0] count_at(int index, longint sample_edge);
+    for (int j = history_edge[index].size() - 1; j > 0; j--)
+      if (history_edge[index][j] < sample_edge) return history_value[index][j];
+    return history_value[index][0];
+  endfunction
+
+  // Sample edges of the last transfer. The slave registers psel at the first rising pclk edge of the setup
+  // phase, so its request rises at the second at the earliest (apb_request_cycle). The request's two-flop
+  // synchronizer passes it at the next clk edge at the earliest, which starts the access pulse. A top
+  // register is sampled at the first edge after the pulse and a partition register at the third, where
+  // the access completes. The access completes before the acknowledge crosses back and pready rises
+  // (apb_ready_cycle), so a partition register is sampled at the last clk edge before pready rises at the
+  // latest, and a top register two edges earlier.
+  function automatic void read_window(logic [11:0] address);
+    if (counter_index(address) >= 24) begin
+      read_first_edge = apb_request_cycle + 2;
+      read_last_edge  = apb_ready_cycle - 2;
+    end else begin
+      read_first_edge = apb_request_cycle + 4;
+      read_last_edge  = apb_ready_cycle;
+    end
+  endfunction
+
+  // Lowest count accepted and the span above it, modulo 2^32. Where the counting edge is not seen at the
+  // ports (DROPS and the partition counters), the span reaches the model's count at the end of the transfer.
+  function automatic void counter_span(logic [11:0] address, logic [31:0] final_count, output logic [31:0] lowest,
+                                       output logic [31:0] span);
+    int index;
+    index = counter_index(address);
+    read_window(address);
+    lowest = count_at(index, read_first_edge);
+    if (index >= 28) span = count_at(index, read_last_edge) - lowest;
+    else span = final_count - lowest;
+  endfunction
+
   // expected read value of a mapped register, or -1 when the address is not mapped
   function automatic longint register_model(logic [11:0] address);
     int word;
@@ -790,6 +886,7 @@
       model_counter[(word - 'h40) / 16][(word - 'h40) % 16] = data;
     else if (word >= 'h80 && word < 'h84) model_drops[word - 'h80] = data;
     else if (word >= 'h84 && word < 'h88) model_reports[word - 'h84] = data;
+    if (counter_index(address) >= 0) restart_history(counter_index(address));
   endfunction
 
   // STATUS is mapped but read-only, so a write to it ends with pslverr as an unmapped one does
@@ -805,14 +902,24 @@
   endfunction
 
   function automatic void judge_read(logic [11:0] address, logic [31:0] value, bit error, bit aborted, string where);
-    longint expected;
+    longint      expected;
+    logic [31:0] lowest;
+    logic [31:0] span;
     expected = register_model(address);
     if (aborted) fail($sformatf("%s read of %h aborted", where, address));
     else if (expected < 0) begin
       if (!error || value != 0) fail($sformatf("%s read of unmapped %h: pslverr %0d prdata %h, expected 1 and 0",
                                                where, address, error, value));
     end else if (error) fail($sformatf("%s read of %h: pslverr", where, address));
-    else if (value != expected[31:0])
+    else if (counter_index(address) >= 0) begin
+      counter_span(address, expected[31:0], lowest, span);
+      counter_reads++;
+      if (span != 0) wide_spans++;
+      if (value - lowest > span) begin
+        if (span == 0) fail($sformatf("%s read of %h gave %h, expected %h", where, address, value, lowest));
+        else fail($sformatf("%s read of %h gave %h, expected %h to %h", where, address, value, lowest, lowest + span));
+      end
+    end else if (value != expected[31:0])
       fail($sformatf("%s read of %h gave %h, expected %h", where, address, value, expected[31:0]));
   endfunction
 
@@ -930,6 +1037,7 @@
     $display("reports with more than one explanation: %0d, age-out notices: %0d", ambiguous_matches, notices_seen);
     $display("updates of stale entries: %0d blended, %0d after an age-out without notice", stale_blends,
              silent_ageouts);
+    $display("counter reads: %0d, spans wider than one count: %0d", counter_reads, wide_spans);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
