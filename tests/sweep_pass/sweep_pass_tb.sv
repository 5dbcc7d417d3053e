// ============================================================================
// sweep_pass_tb.sv
// Sweep pass length of the metric bank under load
// ============================================================================

`timescale 1ns/1ps

module sweep_pass_tb;

  localparam int          ENTRIES    = 1024;
  localparam int          ROWS       = 256;
  localparam int          QUEUE_SIZE = 4;
  localparam int          SWEEP_WAIT = 16;
  localparam logic [14:0] NOW        = 15'd12000;
  localparam logic [14:0] OLD_TIME   = 15'd11000;
  localparam logic [12:0] AGE_LIMIT  = 13'd16;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // +traffic=hammer  a record in every slot on +entry
  // +traffic=starve  the same, but no record in the slot before each sweep
  //                  turn of the entry's macro (+armed_only: only the turns
  //                  at which its skip count is at SWEEP_WAIT)
  // +traffic=linger  starve with +armed_only, and at each of those turns
  //                  the record goes to a young entry of another macro, so
  //                  the visit falls in a slot that took a record
  // +traffic=random  +rate percent of slots bring a record, on destinations
  //                  below +young_dests and any path, through a queue of 4
  string      label;
  string      traffic;
  int         entry;
  int         rate;
  int         young_dests;
  int         limit;
  int         bound;
  int         seed;
  bit         armed_only;
  string      name;
  logic [1:0] target_macro;
  int         rng;

  initial begin
    if (!$value$plusargs("label=%s", label)) label = "bank";
    if (!$value$plusargs("traffic=%s", traffic)) traffic = "hammer";
    if (!$value$plusargs("entry=%d", entry)) entry = 10'h312;
    if (!$value$plusargs("rate=%d", rate)) rate = 100;
    if (!$value$plusargs("young_dests=%d", young_dests)) young_dests = 16;
    if (!$value$plusargs("limit=%d", limit)) limit = 400000;
    if (!$value$plusargs("bound=%d", bound)) bound = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    armed_only = $test$plusargs("armed_only");

    name         = traffic == "random" ? $sformatf("random%0d", rate) : traffic;
    target_macro = entry[1:0];
    rng          = seed;
  end

  // ==========================================================================
  // Bank
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ageout_enable;
  logic        record_valid;
  logic [6:0]  record_dest;
  logic [2:0]  record_path;
  logic        record_ready;
  logic        busy;
  logic        ageout_event;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  metric_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .timestamp       (NOW),
    .record_in_valid (record_valid),
    .record_in_dest  (record_dest),
    .record_in_path  (record_path),
    .record_in_mask  (3'b111),
    .record_in_util  (16'h1000),
    .record_in_occ   (16'h2000),
    .record_in_lat   (16'h0400),
    .record_in_time  (NOW),
    .record_in_ready (record_ready),
    .score_valid     (),
    .score_dest      (),
    .score_path      (),
    .score_value     (),
    .ageout_enable   (ageout_enable),
    .age_limit       (AGE_LIMIT),
    .shift_util      (5'd4),
    .shift_occ       (5'd4),
    .shift_lat       (5'd4),
    .weights         ({16{8'd64}}),
    .busy            (busy),
    .update_event    (),
    .ageout_event    (ageout_event)
  );

  // ==========================================================================
  // Entries
  // ==========================================================================

  function automatic bit is_young(int index);
    if (traffic == "random") begin
      return (index >> 3) < young_dests;
    end
    if (traffic == "linger") begin
      return index == entry || index == (entry ^ 1);
    end
    return index == entry;
  endfunction

  function automatic logic [63:0] initial_entry(int index);
    logic [14:0] time_value;
    time_value = is_young(index) ? NOW : OLD_TIME;
    return {1'b1, time_value, 16'h0300, 16'h0200, 16'h0100};
  endfunction

  // The clear has written zeros, so every row of every macro is loaded here
  task automatic preload();
    for (int row = 0; row < ROWS; row++) begin
      dut.g_macro[0].u_sram.macro.storage[row] = initial_entry(4 * row + 0);
      dut.g_macro[1].u_sram.macro.storage[row] = initial_entry(4 * row + 1);
      dut.g_macro[2].u_sram.macro.storage[row] = initial_entry(4 * row + 2);
      dut.g_macro[3].u_sram.macro.storage[row] = initial_entry(4 * row + 3);
    end
  endtask

  // ==========================================================================
  // Reset, clear and start
  // ==========================================================================

  initial begin
    rst_n         = 1'b0;
    ageout_enable = 1'b0;
    record_valid  = 1'b0;
    record_dest   = 7'd0;
    record_path   = 3'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [9:0]  queue_index [$];
  int          drops;
  int          taken;
  int          refused;
  int          forced;
  int          empties;
  bit          predicted;
  int          predictions;
  int          mispredictions;

  initial begin
    drops          = 0;
    taken          = 0;
    refused        = 0;
    forced         = 0;
    empties        = 0;
    predicted      = 1'b0;
    predictions    = 0;
    mispredictions = 0;
  end

  // Attempt of the sweep at the read edge after the coming one, from the
  // bank's own state: none is issued at the coming edge, no notice stays
  // pending, and the operation now in stage 1 does not age out.
  function automatic bit turn_of_target();
    if (dut.busy || dut.sweep_issue) return 1'b0;
    if (dut.notice_pending && !dut.notice_emit) return 1'b0;
    if (dut.op0_sweep_valid && dut.too_old) return 1'b0;
    if (dut.sweep_macro != target_macro) return 1'b0;
    if ((armed_only || traffic == "linger") && dut.sweep_skips[target_macro] != 5'(SWEEP_WAIT)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic offer_next();
    logic [9:0] index;
    logic [6:0] dest;
    logic [2:0] path;

    // random traffic through a source queue
    if (traffic == "random") begin
      if ({$random(rng)} % 100 < rate) begin
        dest  = 7'({$random(rng)} % young_dests);
        path  = 3'({$random(rng)} % 8);
        index = {dest, path};
        if (queue_index.size() < QUEUE_SIZE) begin
          queue_index.push_back(index);
        end else begin
          drops++;
        end
      end
      record_valid = queue_index.size() != 0;
      if (record_valid) begin
        {record_dest, record_path} = queue_index[0];
      end
      return;
    end

    // one entry in every slot, bar the starving gaps
    {record_dest, record_path} = 10'(entry);
    record_valid = 1'b1;
    if (traffic == "linger" && dut.sweep_issue && dut.sweep_macro == target_macro
        && dut.sweep_skips[target_macro] == 5'(SWEEP_WAIT)) begin
      {record_dest, record_path} = 10'(entry ^ 1);
    end
    if (traffic == "starve" || traffic == "linger") begin
      if (predicted) begin
        predictions++;
        if (!(dut.sweep_issue && dut.sweep_macro == target_macro)) begin
          mispredictions++;
        end
      end
      predicted = turn_of_target();
      if (predicted) begin
        record_valid = 1'b0;
        empties++;
      end
    end
  endtask

  // ==========================================================================
  // Pass tracking
  // ==========================================================================

  bit     old_left [ENTRIES];
  int     remaining [4];
  int     old_count [4];
  int     aged [4];
  int     refreshed [4];
  int     visits [4];
  longint last_ageout [4];
  longint finished [4];
  int     stray_ageouts;

  initial begin
    stray_ageouts = 0;
    for (int m = 0; m < 4; m++) begin
      remaining[m]   = 0;
      old_count[m]   = 0;
      aged[m]        = 0;
      refreshed[m]   = 0;
      visits[m]      = 0;
      last_ageout[m] = 0;
      finished[m]    = -1;
    end
  end

  task automatic retire(int index, longint stamp);
    int m;
    m               = index % 4;
    old_left[index] = 1'b0;
    remaining[m]--;
    if (remaining[m] == 0) begin
      finished[m] = stamp;
    end
  endtask

  bit     started;
  int     settle;
  longint cycle;

  initial begin
    started = 1'b0;
    settle  = 0;
    cycle   = 0;
  end

  // Signals are sampled at the falling edge and stamped with the coming
  // edge, cycle 1 ending on the first edge after age-out is enabled.
  always @(negedge clk) begin
    longint stamp;
    int     index;

    // The sweep runs with age-out off after the clear and writes nothing
    if (!started && rst_n && busy === 1'b0) begin
      settle++;
      if (settle == 8) begin
        preload();
        for (int i = 0; i < ENTRIES; i++) begin
          old_left[i] = !is_young(i);
          if (old_left[i]) begin
            remaining[i % 4]++;
            old_count[i % 4]++;
          end
        end
        ageout_enable = 1'b1;
        started       = 1'b1;
      end
    end

    if (started) begin
      cycle++;
      stamp = cycle;

      if (dut.read_phase) begin
        offer_next();
      end else begin
        record_valid = 1'b0;
      end

      if (ageout_event) begin
        index = dut.s1_sweep_index;
        if (old_left[index]) begin
          aged[index % 4]++;
          last_ageout[index % 4] = stamp;
          retire(index, stamp);
        end else begin
          stray_ageouts++;
        end
      end

      if (!dut.read_phase && dut.op0_sweep_attempt && dut.op0_sweep_valid) begin
        visits[dut.op0_sweep_macro]++;
      end

      if (dut.read_phase && !busy) begin
        if (!record_ready) begin
          forced++;
        end
        if (record_valid && !record_ready) begin
          refused++;
        end
        if (record_valid && record_ready) begin
          taken++;
          index = {record_dest, record_path};
          if (traffic == "random") begin
            void'(queue_index.pop_front());
          end
          if (old_left[index]) begin
            refreshed[index % 4]++;
            retire(index, stamp);
          end
        end
      end

      if (remaining[0] == 0 && remaining[1] == 0 && remaining[2] == 0 && remaining[3] == 0) begin
        report(stamp);
      end else if (stamp >= limit) begin
        report(stamp);
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report(longint stamp);
    longint pass;
    bit     done;
    pass = 0;
    done = 1'b1;
    for (int m = 0; m < 4; m++) begin
      $display("SWEEP_PASS %s %s macro %0d: old %0d aged %0d refreshed %0d left %0d visits %0d last_ageout %0d finished %0d",
               label, name, m, old_count[m], aged[m], refreshed[m], remaining[m], visits[m],
               last_ageout[m], finished[m]);
      if (finished[m] < 0) begin
        done = 1'b0;
      end else if (finished[m] > pass) begin
        pass = finished[m];
      end
    end
    $display("SWEEP_PASS %s %s: records %0d refused %0d forced %0d empty %0d drops %0d stray %0d predicted %0d/%0d",
             label, name, taken, refused, forced, empties, drops, stray_ageouts,
             predictions - mispredictions, predictions);
    if (!done) begin
      $display("SWEEP_PASS %s %s: pass unfinished after %0d cycles", label, name, stamp);
      $error("sweep pass unfinished after %0d cycles", stamp);
    end else begin
      $display("SWEEP_PASS %s %s: pass %0d cycles (%0d slots)", label, name, pass, (pass + 1) / 2);
      if (bound > 0 && pass > bound) begin
        $error("sweep pass of %0d cycles over the bound of %0d", pass, bound);
      end
    end
    $finish;
  endtask

endmodule
