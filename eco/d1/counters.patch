--- a/tests/counters/counter_pipe_tb.sv
+++ b/tests/counters/counter_pipe_tb.sv
@@ -173,6 +173,7 @@
   // ==========================================================================
 
   bit keep_increment = 1'b0;
+  bit error_stop = 1'b0;
   int errors = 0;
   int trials = 0;
   int meetings = 0;
@@ -308,6 +309,11 @@
   logic [31:0] seen [int];
   logic [31:0] final_value;
 
+  // A write to another word in a cycle of its own, for the error_stop cases
+  int          other_cycle = NO_WRITE;
+  logic [5:0]  other_word;
+  logic [31:0] other_value;
+
   task automatic run_trial(input trial_t t);
     bit          read_issued;
     int          read_cycle;
@@ -342,6 +348,10 @@
       end else if (c == t.write_cycle) begin
         config_valid = 1'b1;
         config_wdata = t.write_value;
+      end else if (c == other_cycle) begin
+        config_valid = 1'b1;
+        config_addr  = other_word;
+        config_wdata = other_value;
       end else if (c == t.last_cycle || (c >= t.read_first && c <= t.read_last && !logic_in_reset(t.scenario, c))) begin
         config_valid = 1'b1;
         config_write = 1'b0;
@@ -360,11 +370,22 @@
 
   // With the increments of the reference trial, a write of V in cycle w loads
   // V at edge w+1 (and the increment of that edge in C1); every later
-  // increment adds to it.
-  function automatic logic [31:0] expected_value(input int w, input logic [31:0] value, input logic [31:0] later);
+  // increment adds to it. Under error_stop the load still wraps, but MALFORMED
+  // and DISCARDED then lose every increment that finds them at all ones.
+  function automatic logic [31:0] expected_value(input int counter, input int w, input logic [31:0] value,
+                                                 input logic [31:0] later);
     logic [31:0] kept;
-    kept = keep_increment ? reference[w + 1] - reference[w] : 32'd0;
-    return value + kept + (later - reference[w + 1]);
+    logic [31:0] loaded;
+    logic [31:0] added;
+    logic [32:0] stopped;
+    kept   = keep_increment ? reference[w + 1] - reference[w] : 32'd0;
+    loaded = value + kept;
+    added  = later - reference[w + 1];
+    if (error_stop && (counter == MALFORMED || counter == DISCARDED)) begin
+      stopped = {1'b0, loaded} + {1'b0, added};
+      return stopped[32] ? 32'hFFFF_FFFF : stopped[31:0];
+    end
+    return loaded + added;
   endfunction
 
   // A partition counter takes its increment at the event's own edge
@@ -398,12 +419,12 @@
     run_trial(t);
     if (reference[w + 1] != reference[w]) meetings++;
     foreach (seen[c]) begin
-      expected = expected_value(w, value, reference[c]);
+      expected = expected_value(counter, w, value, reference[c]);
       if (seen[c] !== expected)
         fail($sformatf("%s: %s read %h in cycle %0d after a write of %h in cycle %0d, expected %h", label,
                        COUNTER_NAME[counter], seen[c], c, value, w, expected));
     end
-    expected = expected_value(w, value, total);
+    expected = expected_value(counter, w, value, total);
     if (final_value !== expected)
       fail($sformatf("%s: %s ends at %h after a write of %h in cycle %0d, expected %h", label, COUNTER_NAME[counter],
                      final_value, value, w, expected));
@@ -446,6 +467,40 @@
     write_trial(scenario, counter, last, end_cycle, edge_at - 1, 32'hFFFF_FFFF, {name, " wrap"});
   endtask
 
+  // An error counter's increment at 0xFFFF_FFFE and at all ones, a write of
+  // all ones and of 0xFFFF_FFFE that meets an increment, and an increment at
+  // all ones while the other error counter or AGE_LIMIT is written
+  task automatic error_stop_case(input int scenario, input int counter, input int first, input int last,
+                                 input int end_cycle);
+    int    edge_at;
+    string name;
+
+    name = COUNTER_NAME[counter];
+    calibrate(scenario, counter, first, last, end_cycle);
+    edge_at = first_increment(first, last);
+    if (edge_at < 0) begin
+      fail($sformatf("%s did not increment within cycles %0d to %0d", name, first, last));
+      return;
+    end
+    write_trial(scenario, counter, last, end_cycle, edge_at - 2, 32'hFFFF_FFFE, {name, " increment at FFFFFFFE"});
+    write_trial(scenario, counter, last, end_cycle, edge_at - 2, 32'hFFFF_FFFF, {name, " increment at all ones"});
+    write_trial(scenario, counter, last, end_cycle, edge_at - 1, 32'hFFFF_FFFF,
+                {name, " write of all ones meeting an increment"});
+    write_trial(scenario, counter, last, end_cycle, edge_at - 1, 32'hFFFF_FFFE,
+                {name, " write of FFFFFFFE meeting an increment"});
+
+    other_cycle = edge_at - 1;
+    other_word  = WORD_COUNTER + 6'((counter == MALFORMED) ? DISCARDED : MALFORMED);
+    other_value = 32'hFFFF_FFFF;
+    write_trial(scenario, counter, last, end_cycle, edge_at - 2, 32'hFFFF_FFFF,
+                {name, " increment at all ones while the other error counter is written"});
+    other_word  = WORD_AGE_LIMIT;
+    other_value = AGE_LIMIT_DATA;
+    write_trial(scenario, counter, last, end_cycle, edge_at - 2, 32'hFFFF_FFFF,
+                {name, " increment at all ones while AGE_LIMIT is written"});
+    other_cycle = NO_WRITE;
+  endtask
+
   task automatic quiet_case();
     for (int k = 0; k < 6; k++) begin
       calibrate(SCENARIO_QUIET, k, STACK_CYCLE - 10, STACK_CYCLE + 10, STACK_CYCLE + 12);
@@ -546,8 +601,12 @@
     string outcome;
     if (!$value$plusargs("outcome=%s", outcome)) outcome = "write_wins";
     if (outcome == "keep_increment") keep_increment = 1'b1;
-    else if (outcome != "write_wins") fail($sformatf("unknown outcome %s", outcome));
-    $display("outcome: %s", keep_increment ? "the write keeps the increment" : "the write wins");
+    else if (outcome == "error_stop") begin
+      keep_increment = 1'b1;
+      error_stop     = 1'b1;
+    end else if (outcome != "write_wins") fail($sformatf("unknown outcome %s", outcome));
+    if (error_stop) $display("outcome: the write keeps the increment, and MALFORMED and DISCARDED stop at all ones");
+    else $display("outcome: %s", keep_increment ? "the write keeps the increment" : "the write wins");
 
     quiet_case();
     for (int k = 0; k < 6; k++) sweep_case(SCENARIO_GOOD, k, STACK_CYCLE - 2, STACK_CYCLE + 16, STACK_CYCLE + 30,
@@ -559,6 +618,10 @@
     first_access_case();
     reset_between_case();
     ageout_case();
+    if (error_stop) begin
+      error_stop_case(SCENARIO_MALFORMED, MALFORMED, STACK_CYCLE - 2, STACK_CYCLE + 10, STACK_CYCLE + 20);
+      error_stop_case(SCENARIO_CLEARING, DISCARDED, FIRST_ACCEPTED, 14, 60);
+    end
 
     if (meetings < 8) fail($sformatf("bench: only %0d writes met an increment", meetings));
     $display("trials %0d, writes meeting an increment %0d", trials, meetings);
--- a/tests/counters/counter_top_tb.sv
+++ b/tests/counters/counter_top_tb.sv
@@ -12,11 +12,14 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [11:0] ADDR_CONTROL   = 12'h000;
-  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h004;
-  localparam logic [11:0] ADDR_COUNTERS  = 12'h100;
-  localparam logic [11:0] ADDR_DROPS     = 12'h200;
-  localparam logic [11:0] ADDR_REPORTS   = 12'h210;
+  localparam logic [11:0] ADDR_CONTROL     = 12'h000;
+  localparam logic [11:0] ADDR_AGE_LIMIT   = 12'h004;
+  localparam logic [11:0] ADDR_SCORE_SHIFT = 12'h008;
+  localparam logic [11:0] ADDR_WEIGHT0     = 12'h010;
+  localparam logic [11:0] ADDR_COUNTERS    = 12'h100;
+  localparam logic [11:0] ADDR_DROPS       = 12'h200;
+  localparam logic [11:0] ADDR_REPORTS     = 12'h210;
+  localparam logic [11:0] ADDR_STATUS      = 12'h300;
 
   localparam int STACKS    = 0;
   localparam int RECORDS   = 1;
@@ -41,6 +44,8 @@
 
   function automatic string register_name(logic [11:0] address);
     string names [6] = '{"STACKS", "RECORDS", "MALFORMED", "DISCARDED", "UPDATES", "AGEOUTS"};
+    if (address == ADDR_STATUS) return "STATUS";
+    if (address < ADDR_COUNTERS) return $sformatf("configuration word %h", address);
     if (address >= ADDR_REPORTS) return $sformatf("REPORTS[%0d]", (address - ADDR_REPORTS) / 4);
     if (address >= ADDR_DROPS) return $sformatf("DROPS[%0d]", (address - ADDR_DROPS) / 4);
     return $sformatf("%s[%0d]", names[(address % 64) / 4], (address - ADDR_COUNTERS) / 64);
@@ -252,6 +257,7 @@
   // ==========================================================================
 
   bit keep_increment = 1'b0;
+  bit error_stop = 1'b0;
   int errors = 0;
   int trials = 0;
   int meetings = 0;
@@ -618,6 +624,13 @@
     found = high;
   endtask
 
+  // Under error_stop MALFORMED and DISCARDED of every partition lose each
+  // increment that finds them at all ones
+  function automatic bit stops_at_ones(input logic [11:0] address);
+    return error_stop && address >= ADDR_COUNTERS && address < ADDR_DROPS &&
+           ((address % 64) / 4 == MALFORMED || (address % 64) / 4 == DISCARDED);
+  endfunction
+
   // With reads at shifts k-1 and k, a write at shift k loads V at the edge
   // that the read at k samples; the increments of that edge are
   // read(k-1) - read(k), and those of later edges total - read(k-1).
@@ -626,6 +639,8 @@
     logic [31:0] kept;
     logic [31:0] expected;
     logic [31:0] seen;
+    logic [31:0] loaded;
+    logic [32:0] stopped;
 
     read_shift(k - 1);
     read_shift(k);
@@ -637,6 +652,11 @@
     run_trial(t);
     kept = keep_increment ? read_at[k - 1] - read_at[k] : 32'd0;
     expected = value + kept + (total - read_at[k - 1]);
+    if (stops_at_ones(t.address)) begin
+      loaded  = value + kept;
+      stopped = {1'b0, loaded} + {1'b0, total - read_at[k - 1]};
+      expected = stopped[32] ? 32'hFFFF_FFFF : stopped[31:0];
+    end
     seen = result_data[plan.size() - 1];
     if (read_at[k - 1] != read_at[k]) meetings++;
     if (result_error[plan.size() - 2]) fail($sformatf("%s: write of %s ended with pslverr", label,
@@ -663,6 +683,27 @@
                      result_data[plan.size() - 1], value, register_name(base_trial.address)));
   endtask
 
+  // The counter under test is written with `start` in the setup slot, so that
+  // it stands at all ones by the meeting, and the access at shift k writes
+  // another word of the same partition on the edge of the increment. That
+  // increment must be lost.
+  task automatic write_beside(input int k, input logic [31:0] start, input logic [11:0] address,
+                              input logic [31:0] value, input string label);
+    trial_t t;
+    t = base_trial;
+    t.shift = k;
+    plan.delete();
+    plan.push_back('{t.probe_index - 9, 1'b1, t.address, start});
+    plan.push_back('{t.probe_index, 1'b1, address, value});
+    plan.push_back('{t.readback_index, 1'b0, t.address, 32'h0});
+    run_trial(t);
+    if (result_error[0] || result_error[1] || result_error[2])
+      fail($sformatf("%s: an access ended with pslverr", label));
+    else if (result_data[2] !== 32'hFFFF_FFFF)
+      fail($sformatf("%s: %s ends at %h after a write of %h and one of %s on the edge of an increment, expected %h",
+                     label, register_name(t.address), result_data[2], start, register_name(address), 32'hFFFF_FFFF));
+  endtask
+
   // Time from the trial's first pclk edge to the clk falling edge at which
   // core cycle c is driven, with no shift
   function automatic longint core_time_ps(input int c);
@@ -820,6 +861,49 @@
     end
   endtask
 
+  // STATUS is read-only: a write ends with pslverr and prdata 0 and leaves it
+  // as it was. A write to every other register completes and reads back.
+  task automatic status_case();
+    trial_t      t;
+    logic [11:0] address [$];
+    logic [31:0] mask;
+    logic [31:0] value;
+    int          index;
+    t = '{SCENARIO_QUIET, 0, 0, -1, 1'b0, ADDR_STATUS, 0, 0, EVENT_CYCLE};
+    for (int i = 0; i < 7; i++) address.push_back((i < 3) ? 12'(4 * i) : ADDR_WEIGHT0 + 12'(4 * (i - 3)));
+    for (int p = 0; p < 4; p++) for (int k = 0; k < 6; k++) address.push_back(counter_address(p, k));
+    for (int i = 0; i < 4; i++) address.push_back(drops_address(i));
+    for (int i = 0; i < 4; i++) address.push_back(reports_address(i));
+    index = 60;
+    plan.delete();
+    plan.push_back('{index, 1'b0, ADDR_STATUS, 32'h0});
+    plan.push_back('{index + 10, 1'b1, ADDR_STATUS, 32'hFFFF_FFFF});
+    plan.push_back('{index + 20, 1'b0, ADDR_STATUS, 32'h0});
+    foreach (address[i]) begin
+      plan.push_back('{index + 30 + 20 * i, 1'b1, address[i], 32'h9E37_79B9 * 32'(i + 1)});
+      plan.push_back('{index + 40 + 20 * i, 1'b0, address[i], 32'h0});
+    end
+    run_trial(t);
+    if (result_error[0] || result_data[0] !== 32'h0)
+      fail($sformatf("STATUS read: pslverr %0d prdata %h, expected 0 and 0", result_error[0], result_data[0]));
+    if (result_error[1] !== 1'b1 || result_data[1] !== 32'h0)
+      fail($sformatf("STATUS write: pslverr %0d prdata %h, expected 1 and 0", result_error[1], result_data[1]));
+    if (result_error[2] || result_data[2] !== result_data[0])
+      fail($sformatf("STATUS read %h after a write, %h before", result_data[2], result_data[0]));
+    foreach (address[i]) begin
+      mask = 32'hFFFF_FFFF;
+      if (address[i] == ADDR_CONTROL) mask = 32'h0000_0001;
+      if (address[i] == ADDR_AGE_LIMIT) mask = 32'h0000_1FFF;
+      if (address[i] == ADDR_SCORE_SHIFT) mask = 32'h001F_1F1F;
+      value = 32'h9E37_79B9 * 32'(i + 1);
+      if (result_error[3 + 2 * i] || result_error[4 + 2 * i])
+        fail($sformatf("write or read of %s ended with pslverr", register_name(address[i])));
+      else if (result_data[4 + 2 * i] !== (value & mask))
+        fail($sformatf("%s reads %h after a write of %h, expected %h", register_name(address[i]),
+                       result_data[4 + 2 * i], value, value & mask));
+    end
+  endtask
+
   // The first access after the APB reset alone is a REPORTS write that meets
   // a report; its setup phase starts in the first pclk cycle after presetn
   // rises.
@@ -918,6 +1002,47 @@
     write_shift(k + 1, 32'h0000_1234, "first access after reset, DISCARDED before a discard");
   endtask
 
+  // MALFORMED and DISCARDED stop at all ones: an increment at 0xFFFF_FFFE
+  // and at all ones, writes of all ones and of 0xFFFF_FFFE that meet an
+  // increment, and an increment at all ones while the other error counter or
+  // AGE_LIMIT is written. DISCARDED counts a discard every four cycles of the
+  // clear, so its early write is 0xFFFF_FFFE, which reaches all ones by the
+  // next discard whether or not it meets one. Its probe stands four pclk
+  // cycles later than the discard case's, which keeps that early write clear
+  // of the first access after the core reset.
+  task automatic error_stop_case(input int partition, input int index);
+    trial_t      t;
+    int          k;
+    int          other;
+    logic [31:0] start;
+    string       name;
+    name = register_name(counter_address(partition, index));
+    if (index == MALFORMED) begin
+      t = '{SCENARIO_MALFORMED, partition, 0, probe_near(EVENT_CYCLE + 5), 1'b0, counter_address(partition, index),
+            0, 0, EVENT_CYCLE};
+      t.readback_index = t.probe_index + 14;
+      other = DISCARDED;
+      start = 32'hFFFF_FFFF;
+      begin_scenario(t, 1'b1);
+      find_meeting(0, k);
+    end else begin
+      t = '{SCENARIO_CLEARING, partition, 0, SETUP_INDEX + 4, 1'b0, counter_address(partition, index), 0, 0, 0};
+      t.readback_index = t.probe_index + 30;
+      other = MALFORMED;
+      start = 32'hFFFF_FFFE;
+      begin_scenario(t, 1'b0);
+      find_meeting(16, k);
+    end
+    if (k > SHIFT_LIMIT) return;
+    write_shift(k + 1, 32'hFFFF_FFFE, {name, " increment at FFFFFFFE"});
+    write_shift(k + 1, 32'hFFFF_FFFF, {name, " increment at all ones"});
+    write_shift(k, 32'hFFFF_FFFF, {name, " write of all ones meeting an increment"});
+    write_shift(k, 32'hFFFF_FFFE, {name, " write of FFFFFFFE meeting an increment"});
+    write_beside(k, start, counter_address(partition, other), 32'h0000_0000,
+                 {name, " increment at all ones beside a counter write"});
+    write_beside(k, start, ADDR_AGE_LIMIT, AGE_LIMIT_DATA, {name, " increment at all ones beside an AGE_LIMIT write"});
+  endtask
+
   task automatic ageout_case(input int partition);
     trial_t t;
     int     k;
@@ -963,9 +1088,14 @@
     timestamp = '0;
     if (!$value$plusargs("outcome=%s", outcome)) outcome = "write_wins";
     if (outcome == "keep_increment") keep_increment = 1'b1;
-    else if (outcome != "write_wins") fail($sformatf("unknown outcome %s", outcome));
+    else if (outcome == "error_stop") begin
+      keep_increment = 1'b1;
+      error_stop     = 1'b1;
+    end else if (outcome != "write_wins") fail($sformatf("unknown outcome %s", outcome));
     if (!$value$plusargs("group=%s", group)) group = "top";
-    $display("outcome: %s, group %s", keep_increment ? "the write keeps the increment" : "the write wins", group);
+    if (error_stop)
+      $display("outcome: the write keeps the increment, and MALFORMED and DISCARDED stop at all ones, group %s", group);
+    else $display("outcome: %s, group %s", keep_increment ? "the write keeps the increment" : "the write wins", group);
     @(posedge pclk);
 
     if (group == "top") begin
@@ -979,6 +1109,7 @@
       drops_rate_case(0, 4);
       drops_heavy_case(2);
       drops_rate_case(3, 3);
+      if (error_stop) status_case();
     end else if (group == "partition") begin
       partition_case(SCENARIO_STACK, 0, STACKS, EVENT_CYCLE + 2);
       partition_case(SCENARIO_STACK, 1, RECORDS, EVENT_CYCLE + 9);
@@ -987,6 +1118,10 @@
       partition_case(SCENARIO_REPORT, 3, UPDATES, EVENT_CYCLE + 13);
       discard_case(1);
       ageout_case(2);
+      if (error_stop) begin
+        for (int p = 0; p < 4; p++) error_stop_case(p, MALFORMED);
+        for (int p = 0; p < 4; p++) error_stop_case(p, DISCARDED);
+      end
     end else fail($sformatf("unknown group %s", group));
 
     $display("trials %0d, writes meeting an increment %0d", trials, meetings);
