--- a/tb/dargaville_tb.sv
+++ b/tb/dargaville_tb.sv
@@ -255,6 +255,14 @@
   longint        latency_limit = 0;
   int            trace_dest = -1;
 
+  // A record read at bank edge R reports at R+6, and so does a notice sent from an idle slot R
+  localparam int REPORT_AFTER_READ = 6;
+  int            read_parity    [4];
+  longint        last_read_edge [4];
+  int            timed_from_id = 0;
+  bit            idle_check    = 1'b0;
+  int            idle_records  [2] = '{0, 0};
+
   // update reports between consecutive age-out notices of a shard, counted while its bank never runs dry
   bit            notice_gap_watch [4];
   int            notice_gap_count [4] = '{-1, -1, -1, -1};
@@ -280,12 +288,15 @@
       for (int k = 0; k < 6; k++) model_counter[d][k] = '0;
       model_drops[d]   = '0;
       model_reports[d] = '0;
+      read_parity[d]    = -1;
+      last_read_edge[d] = -100;
     end
     model_weights     = {4{RESET_WEIGHTS}};
     model_control     = '0;
     model_age_limit   = RESET_AGE_LIMIT;
     model_score_shift = RESET_SCORE_SHIFT;
     notice_log.delete();
+    for (int i = 0; i < 32; i++) restart_history(i);
   endfunction
 
   function automatic bit stale_possible(logic [63:0] entry);
@@ -312,6 +323,101 @@
   endfunction
 
   // ==========================================================================
+  // Bank slots seen at the report ports
+  // ==========================================================================
+
+  // The slot phase is fixed from the end of a core reset, so every report of a shard comes at one parity. A
+  // record can first be read at edge 10 of its stack, or 11 when edge 10 is a write edge.
+
+  int     slot_shard = -1;
+  longint slot_start  [int];
+  longint slot_read   [int];
+  bit     slot_notice [longint];
+  int     slot_unread [$];
+  longint slot_notice_left = -1;
+  longint slot_last_refused = -100;
+  int     slot_refusals = 0;
+  int     notice_slots  = 0;
+  int     sweep_slots   = 0;
+
+  function automatic longint first_read_edge(int shard, longint start);
+    if ((start + 10) % 2 == read_parity[shard]) return start + 10;
+    return start + 11;
+  endfunction
+
+  // A record meets an idle bank when no other record waits for the bank at its first read edge and the bank
+  // took no record at the two read edges before, and it must then be read at that edge.
+  function automatic void judge_latency(int shard, pending_t item);
+    longint first_edge;
+    bit     idle;
+
+    if (cycle - item.start > latency_worst) latency_worst = cycle - item.start;
+    latency_seen[item.start % 2]++;
+    if (latency_limit > 0 && cycle - item.start > latency_limit)
+      fail($sformatf("record %0d (pipe %0d, dest %0d) reported after %0d cycles, bound %0d",
+                     item.id, item.source, item.record.dest, cycle - item.start, latency_limit));
+    if (!idle_check) return;
+
+    first_edge = first_read_edge(shard, item.start);
+    idle = last_read_edge[shard] < first_edge - 4;
+    for (int s = 0; s < 4; s++)
+      foreach (pending[shard][s][j])
+        if (first_read_edge(shard, pending[shard][s][j].start) <= first_edge) idle = 1'b0;
+    if (!idle) return;
+    idle_records[first_edge - item.start - 10]++;
+    if (cycle - REPORT_AFTER_READ != first_edge)
+      fail($sformatf("record %0d (pipe %0d, dest %0d) met an idle bank and reported after %0d cycles",
+                     item.id, item.source, item.record.dest, cycle - item.start));
+  endfunction
+
+  function automatic void note_read(int shard, pending_t item);
+    longint read_edge;
+    read_edge = cycle - REPORT_AFTER_READ;
+    if (read_parity[shard] < 0) read_parity[shard] = int'(read_edge % 2);
+    else if ((idle_check || shard == slot_shard) && read_edge % 2 != read_parity[shard])
+      fail($sformatf("record %0d of partition %0d reported at %0d, a cycle off its bank's slot phase", item.id,
+                     shard, cycle));
+    if (item.id >= timed_from_id) judge_latency(shard, item);
+    last_read_edge[shard] = read_edge;
+    if (shard == slot_shard) slot_read[item.id] = read_edge;
+  endfunction
+
+  // At a read edge where a record waits and none is read, record_in_ready was 0: a forced idle slot. Its
+  // notice, if it was forced for one, reports from that slot. A forced slot while a notice leaves, or once it
+  // has left, serves nothing.
+  function automatic bit slot_refused(longint read_edge);
+    bit waiting;
+    bit taken;
+    int id;
+    waiting = 1'b0;
+    taken   = 1'b0;
+    foreach (slot_unread[i]) begin
+      id = slot_unread[i];
+      if (first_read_edge(slot_shard, slot_start[id]) > read_edge) continue;
+      if (!slot_read.exists(id) || slot_read[id] >= read_edge) waiting = 1'b1;
+      if (slot_read.exists(id) && slot_read[id] == read_edge) taken = 1'b1;
+    end
+    for (int i = slot_unread.size() - 1; i >= 0; i--)
+      if (slot_read.exists(slot_unread[i]) && slot_read[slot_unread[i]] <= read_edge) slot_unread.delete(i);
+    return waiting && !taken;
+  endfunction
+
+  function automatic bit judge_slot(longint read_edge);
+    if (!slot_refused(read_edge)) return 0;
+    slot_refusals++;
+    if (slot_last_refused == read_edge - 2)
+      fail($sformatf("partition %0d refused a waiting record at read edges %0d and %0d", slot_shard,
+                     read_edge - 2, read_edge));
+    slot_last_refused = read_edge;
+    if (slot_notice.exists(read_edge)) notice_slots++;
+    else if (slot_notice.exists(read_edge - 4) || slot_notice.exists(read_edge - 2))
+      fail($sformatf("partition %0d forced read edge %0d idle for a notice that left at edge %0d", slot_shard,
+                     read_edge, slot_notice.exists(read_edge - 4) ? read_edge : read_edge + 2));
+    else sweep_slots++;
+    return 1;
+  endfunction
+
+  // ==========================================================================
   // Report matching
   // ==========================================================================
 
@@ -436,11 +542,7 @@
       model_reports[shard]++;
       if (notice_gap_count[shard] >= 0) notice_gap_count[shard]++;
       release_pending(shard, chosen_source, 1);
-      if (cycle - item.start > latency_worst) latency_worst = cycle - item.start;
-      latency_seen[item.start % 2]++;
-      if (latency_limit > 0 && cycle - item.start > latency_limit)
-        fail($sformatf("record %0d (pipe %0d, dest %0d) reported after %0d cycles, bound %0d",
-                       item.id, item.source, dest, cycle - item.start, latency_limit));
+      note_read(shard, item);
       if (item.start >= window_start && item.start < window_end) window_delivered++;
       return;
     end
@@ -453,6 +555,10 @@
       model_reports[shard]++;
       notices_seen++;
       notice_log.push_back('{shard, dest, 3'(notice_path), cycle});
+      if (shard == slot_shard) begin
+        slot_notice[cycle - REPORT_AFTER_READ] = 1'b1;
+        slot_notice_left = cycle - 2;
+      end
       if (notice_gap_watch[shard]) begin
         if (notice_gap_count[shard] >= 0) begin
           notice_gap_pairs[shard]++;
@@ -597,6 +703,10 @@
                record.occ, record.lat, record.stamp);
     outstanding[record.dest][record.path]++;
     outstanding_source[record.dest][record.path] = pipe;
+    if (shard == slot_shard) begin
+      slot_start[s.id] = cycle;
+      slot_unread.push_back(s.id);
+    end
     if (cycle >= window_start && cycle < window_end) window_offered++;
   endfunction
 
@@ -732,6 +842,7 @@
             fail($sformatf("prdata unknown in a read of %h", apb_request_address));
           apb_result_data  = prdata;
           apb_result_error = pslverr;
+          apb_ready_cycle  = pclk_rise_cycle;
           @(posedge pclk);
           apb_transfer_cycles++;
           break;
@@ -763,6 +874,100 @@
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
@@ -790,6 +995,7 @@
       model_counter[(word - 'h40) / 16][(word - 'h40) % 16] = data;
     else if (word >= 'h80 && word < 'h84) model_drops[word - 'h80] = data;
     else if (word >= 'h84 && word < 'h88) model_reports[word - 'h84] = data;
+    if (counter_index(address) >= 0) restart_history(counter_index(address));
   endfunction
 
   // STATUS is mapped but read-only, so a write to it ends with pslverr as an unmapped one does
@@ -805,14 +1011,24 @@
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
 
@@ -930,6 +1146,7 @@
     $display("reports with more than one explanation: %0d, age-out notices: %0d", ambiguous_matches, notices_seen);
     $display("updates of stale entries: %0d blended, %0d after an age-out without notice", stale_blends,
              silent_ageouts);
+    $display("counter reads: %0d, spans wider than one count: %0d", counter_reads, wide_spans);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
@@ -1090,13 +1307,52 @@
   // Latency with the bank idle
   // ==========================================================================
 
+  localparam int BURST_STACKS = 57;
+  localparam int BURST_START  = 400;
+  localparam int BURST_SHIFTS = 8;
+
+  // A burst on bank macro 2 of partition 2 from pipes 0 and 1, a record in every slot, then one stack from pipe
+  // 2 to destination 0x162 that meets the bank idle. Updates keep skipping the sweep of macro 2 through the
+  // burst. Each case starts from a core reset, and the burst's start moves by one slot from case to case over
+  // the 16 cycles in which an idle bank's sweep visits all four macros, so that the skips run out at every
+  // point of the burst's last slots.
+  task automatic burst_then_lone(input int shift, input int gap, input logic [2:0] lone_path);
+    longint first;
+    longint last;
+    int     local_dest;
+    stack_t lone;
+
+    restart_core();
+    if (cycle > rise_cycle + BURST_START) fail("bench: the burst was due before the core was ready");
+    while (cycle < rise_cycle + BURST_START + shift) @(negedge clk);
+    first = cycle + 1;
+    for (int i = 0; i < BURST_STACKS; i++)
+      for (int pipe = 0; pipe < 2; pipe++) begin
+        // pipe 0 takes even destinations and pipe 1 odd ones, never the lone stack's
+        local_dest = 2 * random_below(64) + pipe;
+        if (local_dest == 'h62) local_dest = 'h60;
+        post_stack(pipe, random_stack(dest_of(2, local_dest), 3'(2 + 4 * random_below(2)), timestamp),
+                   first + 4 * i + 2 * pipe);
+      end
+    last = first + 4 * (BURST_STACKS - 1) + 2;
+
+    // only the lone record counts towards the latency figure, since the burst fills the bank
+    lone = new_stack(9'h162, lone_path, timestamp, 16'hB464, 2, 1, 2);
+    timed_from_id = lone.id;
+    post_stack(2, lone, last + gap);
+    drain();
+    expect_no_drops("burst");
+  endtask
+
   task automatic test_latency();
     stack_t s;
     int     pipe;
     int     partition;
     int     parity;
+    int     idle_before [2];
 
     latency_limit  = 18;
+    idle_check     = 1'b1;
     timestamp_step = 1;
     for (int i = 0; i < 64; i++) begin
       pipe      = i % 4;
@@ -1109,6 +1365,19 @@
     end
     drain();
     expect_no_drops("latency");
+
+    // a lone stack 8 to 18 cycles after the burst's last one, to macro 3 and then to the burst's own macro
+    idle_before = idle_records;
+    for (int target = 0; target < 2; target++)
+      for (int gap = 8; gap <= 18; gap++)
+        for (int shift = 0; shift < 2 * BURST_SHIFTS; shift += 2)
+          burst_then_lone(shift, gap, (target == 0) ? 3'd3 : 3'(2 + 4 * (gap % 2)));
+    timed_from_id = 0;
+    $display("lone records after a burst: %0d, %0d and %0d of them meeting an idle bank at edge 10 and 11",
+             2 * 11 * BURST_SHIFTS, idle_records[0] - idle_before[0], idle_records[1] - idle_before[1]);
+    if (idle_records[0] == idle_before[0] || idle_records[1] == idle_before[1])
+      fail("bench: no lone record met an idle bank at one of the slot phases");
+
     $display("FIGURE latency_cycles %0d", latency_worst);
     if (latency_seen[0] == 0 || latency_seen[1] == 0) fail("latency run did not cover both slot parities");
     check_counters("after the latency run");
@@ -2007,6 +2276,125 @@
   endtask
 
   // ==========================================================================
+  // Forced idle slots of one bank
+  // ==========================================================================
+
+  localparam int SLOT_WARMUP     = 300;
+  localparam int SLOT_FULL_LOAD  = 1200;
+  localparam int SLOT_WITH_GAPS  = 2600;
+  localparam int SLOT_GAP_LEAD   = 34;
+
+  int load_next [2] = '{0, 0};
+  bit load_high [128];
+
+  // pipe 0 takes the even destinations and pipe 1 the odd ones, each in turn
+  function automatic stack_t load_stack(int pipe, int tick);
+    int local_dest;
+    local_dest = 2 * load_next[pipe] + pipe;
+    load_next[pipe] = (load_next[pipe] + 1) % 64;
+    load_high[local_dest] = !load_high[local_dest];
+    return sample_stack(dest_of(2, local_dest), 3'd3, tick, 7, load_high[local_dest] ? 32'h8000 : 32'h0000, 0, 0);
+  endfunction
+
+  // Pipes 0 and 1 offer partition 2 a record at every read edge of its bank, each stack sent so that its record
+  // reaches the queue head just in time. A stack is left out after each refused edge, so the queues stay
+  // short. Once gaps are on, each notice that leaves at edge L is followed by one read edge without a record,
+  // at L+34: the sweep's next notice, raised by an operation read at L+2, has then waited 16 slots and would
+  // otherwise take the forced slot at L+38. The gap sends it from the idle slot instead.
+  task automatic drive_slots(input int tick, input int cycles, input int gaps_after, output int gaps,
+                             output int gap_notices);
+    longint stop;
+    longint gaps_from;
+    longint gap_edge;
+    longint seen_notice;
+    longint target;
+    longint gap_edges [$];
+    int     owed;
+    int     pipe;
+
+    stop        = cycle + cycles;
+    gaps_from   = cycle + gaps_after;
+    gap_edge    = -1;
+    seen_notice = slot_notice_left;
+    owed        = 0;
+    gaps        = 0;
+    while (cycle < stop || (slot_unread.size() > 0 && cycle < stop + 200)) begin
+      @(negedge clk);
+
+      // judge an edge once its reports are in
+      if ((cycle - 8) % 2 == read_parity[slot_shard] && judge_slot(cycle - 8)) owed++;
+      if (cycle >= stop) continue;
+
+      if (slot_notice_left != seen_notice) begin
+        seen_notice = slot_notice_left;
+        if (cycle >= gaps_from) gap_edge = seen_notice + SLOT_GAP_LEAD;
+      end
+
+      target = cycle + 11;
+      if (target % 2 != read_parity[slot_shard]) continue;
+      if (owed > 0) owed--;
+      else if (target == gap_edge) begin
+        gaps++;
+        gap_edges.push_back(target);
+      end else begin
+        pipe = int'((target / 2) % 2);
+        post_stack(pipe, load_stack(pipe, tick), cycle + 1);
+      end
+    end
+
+    gap_notices = 0;
+    foreach (gap_edges[i]) if (slot_notice.exists(gap_edges[i])) gap_notices++;
+  endtask
+
+  // Every entry of macros 0 to 2 of partition 2 is stale, so every sweep operation outside macro 3 raises a
+  // notice, while the records fill every slot on macro 3. Notices wait 16 slots for a forced slot, and the
+  // updates skip macro 3 until its own forced slot. The records score above every stale path, and their
+  // samples alternate, so that each report names its record or notice.
+  task automatic test_forced_slots();
+    int          tick;
+    int          paths [6] = '{0, 1, 2, 4, 5, 6};
+    int          gaps;
+    int          gap_notices;
+    longint      limit;
+
+    timestamp_step = 0;
+    tick = 16'h0300;
+    timestamp = ingress_at(tick);
+    for (int p = 0; p < 6; p++)
+      for (int d = 0; d < 128; d++)
+        post_stack(d % 4, sample_stack(dest_of(2, d), 3'(paths[p]), tick, 7, 32'hC000, 32'hC000, 32'h3000),
+                   cycle + 2 + 2 * (128 * p + d));
+    drain();
+    tick = tick + 101;
+    timestamp = ingress_at(tick);
+
+    // age-out starts once every destination holds a record, so that the records outscore every notice
+    slot_shard = 2;
+    fork
+      drive_slots(tick, SLOT_WARMUP + SLOT_FULL_LOAD + SLOT_WITH_GAPS, SLOT_WARMUP + SLOT_FULL_LOAD, gaps, gap_notices);
+      begin
+        wait_cycles(SLOT_WARMUP);
+        configure_ageout(100);
+      end
+    join
+    drain(300);
+    slot_shard = -1;
+
+    limit = cycle + 16000;
+    while (cycle < limit && count_stale() > 0) wait_cycles(64);
+    wait_reports();
+    if (count_stale() > 0) fail($sformatf("%0d stale entries left after the forced slots", count_stale()));
+    $display("partition 2: %0d refused read edges, %0d forced for a notice and %0d for the sweep", slot_refusals,
+             notice_slots, sweep_slots);
+    $display("partition 2: %0d gaps of one read edge, %0d of them sending a notice", gaps, gap_notices);
+    if (notice_slots == 0 || sweep_slots == 0)
+      fail("bench: the bank forced no slot for a notice or none for the sweep");
+    if (gap_notices == 0) fail("bench: no gap met a waiting notice");
+    expect_no_drops("forced slots");
+    check_counters("after the forced slots");
+  endtask
+
+  // ==========================================================================
   // Each reset alone and both together in mid-traffic
   // ==========================================================================
 
@@ -2196,6 +2584,7 @@
       "expiry":          test_expiry();
       "resets":          test_resets();
       "transfer_resets": test_transfer_resets();
+      "forced_slots":    test_forced_slots();
       default:           fail($sformatf("unknown test %s", name));
     endcase
   endtask
