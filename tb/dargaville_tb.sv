// ============================================================================
// dargaville_tb.sv
// Self-checking top-level testbench of the aggregator
// ============================================================================

module dargaville_tb;

  import dargaville_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CONTROL     = 12'h000;
  localparam logic [11:0] ADDR_AGE_LIMIT   = 12'h004;
  localparam logic [11:0] ADDR_SCORE_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_WEIGHT0     = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h100;
  localparam logic [11:0] ADDR_DROPS       = 12'h200;
  localparam logic [11:0] ADDR_REPORTS     = 12'h210;
  localparam logic [11:0] ADDR_STATUS      = 12'h300;

  localparam int COUNTER_STACKS    = 0;
  localparam int COUNTER_RECORDS   = 1;
  localparam int COUNTER_MALFORMED = 2;
  localparam int COUNTER_DISCARDED = 3;
  localparam int COUNTER_UPDATES   = 4;
  localparam int COUNTER_AGEOUTS   = 5;

  localparam logic [31:0] RESET_AGE_LIMIT   = 32'h0000_1FFF;
  localparam logic [31:0] RESET_SCORE_SHIFT = 32'h0002_0100;
  localparam logic [31:0] RESET_WEIGHTS     = 32'h2020_2020;

  localparam int LOOKAHEAD   = 16;
  localparam int MIN_LATENCY = 15;
  localparam int ERROR_LIMIT = 40;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real      period_ns;
  realtime  clk_high;
  realtime  clk_low;
  logic     clk  = 1'b0;
  logic     pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9259;
    clk_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low  = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // pclk is offset so that its edges never coincide with clk edges by design
  initial begin
    #3.1;
    forever begin
      #5.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic         pipe_valid  [4];
  logic         pipe_last   [4];
  logic [511:0] pipe_data   [4];
  logic [5:0]   pipe_offset [4];
  logic [3:0]   pipe_hops   [4];
  logic [15:0]  pipe_bitmap [4];
  logic [8:0]   pipe_dest   [4];
  logic [2:0]   pipe_path   [4];
  logic [31:0]  pipe_time   [4];
  logic [31:0]  timestamp;

  logic         report_valid [4];
  logic [8:0]   report_dest  [4];
  logic [2:0]   report_path  [4];
  logic [7:0]   report_score [4];

  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic [20:0]  scan_out;

  dargaville dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .pipe0_valid   (pipe_valid[0]),
    .pipe0_last    (pipe_last[0]),
    .pipe0_data    (pipe_data[0]),
    .pipe0_offset  (pipe_offset[0]),
    .pipe0_hops    (pipe_hops[0]),
    .pipe0_bitmap  (pipe_bitmap[0]),
    .pipe0_dest    (pipe_dest[0]),
    .pipe0_path    (pipe_path[0]),
    .pipe0_time    (pipe_time[0]),
    .pipe1_valid   (pipe_valid[1]),
    .pipe1_last    (pipe_last[1]),
    .pipe1_data    (pipe_data[1]),
    .pipe1_offset  (pipe_offset[1]),
    .pipe1_hops    (pipe_hops[1]),
    .pipe1_bitmap  (pipe_bitmap[1]),
    .pipe1_dest    (pipe_dest[1]),
    .pipe1_path    (pipe_path[1]),
    .pipe1_time    (pipe_time[1]),
    .pipe2_valid   (pipe_valid[2]),
    .pipe2_last    (pipe_last[2]),
    .pipe2_data    (pipe_data[2]),
    .pipe2_offset  (pipe_offset[2]),
    .pipe2_hops    (pipe_hops[2]),
    .pipe2_bitmap  (pipe_bitmap[2]),
    .pipe2_dest    (pipe_dest[2]),
    .pipe2_path    (pipe_path[2]),
    .pipe2_time    (pipe_time[2]),
    .pipe3_valid   (pipe_valid[3]),
    .pipe3_last    (pipe_last[3]),
    .pipe3_data    (pipe_data[3]),
    .pipe3_offset  (pipe_offset[3]),
    .pipe3_hops    (pipe_hops[3]),
    .pipe3_bitmap  (pipe_bitmap[3]),
    .pipe3_dest    (pipe_dest[3]),
    .pipe3_path    (pipe_path[3]),
    .pipe3_time    (pipe_time[3]),
    .timestamp     (timestamp),
    .report0_valid (report_valid[0]),
    .report0_dest  (report_dest[0]),
    .report0_path  (report_path[0]),
    .report0_score (report_score[0]),
    .report1_valid (report_valid[1]),
    .report1_dest  (report_dest[1]),
    .report1_path  (report_path[1]),
    .report1_score (report_score[1]),
    .report2_valid (report_valid[2]),
    .report2_dest  (report_dest[2]),
    .report2_path  (report_path[2]),
    .report2_score (report_score[2]),
    .report3_valid (report_valid[3]),
    .report3_dest  (report_dest[3]),
    .report3_path  (report_path[3]),
    .report3_score (report_score[3]),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  int          errors = 0;
  longint      cycle = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  int          next_id = 1;

  always @(posedge clk) cycle <= cycle + 1;

  // Some simulators stop at the first $error, so the verdict is printed ahead of it
  function automatic void fail(string message);
    errors++;
    if (errors == 1) $display("BENCH FAIL");
    $error("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic logic [31:0] random32();
    random_state = next_random(random_state);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  typedef struct {
    record_t record;
    int      id;
    longint  start;
    int      source;
  } pending_t;

  typedef struct {
    int          shard;
    logic [8:0]  dest;
    logic [2:0]  path;
    longint      at;
  } notice_t;

  logic [63:0]   bank_entry [512][8];
  logic [63:0]   score_row  [512];
  weight_table_t model_weights;
  logic [31:0]   model_control;
  logic [31:0]   model_age_limit;
  logic [31:0]   model_score_shift;
  logic [31:0]   model_counter [4][6];
  logic [31:0]   model_drops   [4];
  logic [31:0]   model_reports [4];

  pending_t      pending [4][4][$];
  int            outstanding        [512][8];
  int            outstanding_source [512][8];
  notice_t       notice_log [$];

  // report bookkeeping
  bit            ignore_reports = 1'b1;
  longint        latency_worst  = 0;
  int            latency_seen [2];
  longint        window_start   = -1;
  longint        window_end     = -1;
  int            window_offered   = 0;
  int            window_delivered = 0;
  int            model_dropped_total = 0;
  int            ambiguous_matches = 0;
  int            notices_seen = 0;
  int            stale_blends = 0;
  int            silent_ageouts = 0;
  longint        last_report_cycle = 0;
  longint        latency_limit = 0;
  int            trace_dest = -1;

  // update reports between consecutive age-out notices of a shard, counted while its bank never runs dry
  bit            notice_gap_watch [4];
  int            notice_gap_count [4] = '{-1, -1, -1, -1};
  int            notice_gap_min   [4];
  int            notice_gap_pairs [4];

  // reset bookkeeping
  longint        rise_cycle = 0;
  bit            core_ready = 1'b0;
  bit            generator_hold = 1'b0;

  function automatic void model_core_reset();
    for (int d = 0; d < 512; d++) begin
      score_row[d] = '0;
      for (int p = 0; p < 8; p++) begin
        bank_entry[d][p]         = '0;
        outstanding[d][p]        = 0;
        outstanding_source[d][p] = 0;
      end
    end
    for (int d = 0; d < 4; d++) begin
      for (int s = 0; s < 4; s++) pending[d][s].delete();
      for (int k = 0; k < 6; k++) model_counter[d][k] = '0;
      model_drops[d]   = '0;
      model_reports[d] = '0;
    end
    model_weights     = {4{RESET_WEIGHTS}};
    model_control     = '0;
    model_age_limit   = RESET_AGE_LIMIT;
    model_score_shift = RESET_SCORE_SHIFT;
    notice_log.delete();
  endfunction

  function automatic bit stale_possible(logic [63:0] entry);
    if (!model_control[0] || !entry[63]) return 0;
    return entry_age(timestamp[24:10], entry[62:48]) > int'(model_age_limit[12:0]);
  endfunction

  // A whole sweep pass at a constant time writes every valid entry that is AGE_CLAMP or more ticks old
  // (and less than half the wrap) back as exactly AGE_CLAMP old. Age-out must be off.
  function automatic void clamp_ages();
    logic [14:0] now;
    now = timestamp[24:10];
    for (int d = 0; d < 512; d++)
      for (int p = 0; p < 8; p++)
        if (bank_entry[d][p][63] && entry_age(now, bank_entry[d][p][62:48]) >= AGE_CLAMP)
          bank_entry[d][p][62:48] = now - 15'(AGE_CLAMP);
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int d = 0; d < 4; d++) for (int s = 0; s < 4; s++) total += pending[d][s].size();
    return total;
  endfunction

  // ==========================================================================
  // Report matching
  // ==========================================================================

  // Arbitration among sources is round-robin, so the bank's order is only fixed per source.
  // Every report is matched against the head records of the four source lists (and the
  // entries that may age out); skipping a record means the crossbar dropped it.

  function automatic logic [10:0] report_after(logic [8:0] dest, logic [2:0] path, logic [7:0] score);
    logic [63:0] row;
    row = score_row[dest];
    row[8 * path +: 8] = score;
    return best_path(row);
  endfunction

  function automatic void release_pending(int shard, int source, int count);
    pending_t item;
    for (int j = 0; j < count; j++) begin
      item = pending[shard][source].pop_front();
      outstanding[item.record.dest][item.record.path]--;
    end
  endfunction

  function automatic void handle_report(int shard, logic [8:0] dest, logic [2:0] path, logic [7:0] score);
    logic [10:0] seen;
    int          chosen_source;
    int          chosen_index;
    int          chosen_variant;
    longint      chosen_start;
    bit          chosen_unsure;
    int          match_count;
    int          notice_path;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] row;
    record_t     record;
    pending_t    item;
    string       heads;

    seen           = {path, score};
    if (int'(dest) == trace_dest) $display("trace: cycle %0d report%0d dest %0d path %0d score %0d", cycle, shard, dest,
                                           path, score);
    chosen_source  = -1;
    chosen_index   = LOOKAHEAD;
    chosen_variant = 0;
    chosen_start   = 0;
    chosen_unsure  = 1'b0;
    match_count        = 0;
    notice_path    = -1;
    last_report_cycle = cycle;

    if (dest[8:7] != shard[1:0]) begin
      fail($sformatf("report%0d carries destination %0d of another partition", shard, dest));
      return;
    end

    // updates
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < pending[shard][s].size() && j < LOOKAHEAD; j++) begin
        record = pending[shard][s][j].record;
        if (record.dest != dest) continue;
        // a record that entered too recently cannot be the one reported
        if (cycle - pending[shard][s][j].start < MIN_LATENCY) continue;
        for (int variant = 0; variant < 2; variant++) begin
          old_entry = bank_entry[dest][record.path];
          if (variant == 1) begin
            if (!stale_possible(old_entry)) continue;
            old_entry[63] = 1'b0;
          end
          new_entry = update_entry(old_entry, record, model_weights);
          if (report_after(dest, record.path, score_entry(new_entry, model_score_shift)) == seen) begin
            match_count++;
            // among equal explanations the oldest record is taken
            if (j < chosen_index || (j == chosen_index && pending[shard][s][j].start < chosen_start)) begin
              chosen_source  = s;
              chosen_index   = j;
              chosen_variant = variant;
              chosen_start   = pending[shard][s][j].start;
              chosen_unsure  = 1'b0;
            end else if (variant == 1 && s == chosen_source && j == chosen_index &&
                         new_entry != update_entry(bank_entry[dest][record.path], record, model_weights))
              chosen_unsure = 1'b1;
          end
        end
      end
    end

    // age-out notices
    if (chosen_index != 0) begin
      for (int p = 0; p < 8; p++) begin
        if (notice_path < 0 && stale_possible(bank_entry[dest][p]) && report_after(dest, 3'(p), 8'd0) == seen)
          notice_path = p;
      end
    end

    if (match_count > 1) ambiguous_matches++;

    if (chosen_index == 0 || (notice_path < 0 && chosen_source >= 0)) begin
      if (chosen_index > 0) begin
        if (trace_dest >= 0)
          $display("trace: cycle %0d report%0d dest %0d taken as pipe %0d record %0d behind %0d dropped", cycle, shard,
                   dest, chosen_source, pending[shard][chosen_source][chosen_index].id, chosen_index);
        model_drops[shard] += 32'(chosen_index);
        model_dropped_total += chosen_index;
        release_pending(shard, chosen_source, chosen_index);
      end
      item   = pending[shard][chosen_source][0];
      record = item.record;
      old_entry = bank_entry[dest][record.path];
      // AGEOUTS and the entry then depend on a sweep that the ports do not show
      if (chosen_unsure)
        fail($sformatf("bench: record %0d scores alike with and without an age-out of dest %0d path %0d",
                       item.id, dest, record.path));
      if (chosen_variant == 1) begin
        old_entry[63] = 1'b0;
        model_counter[shard][COUNTER_AGEOUTS]++;
        silent_ageouts++;
      end else if (stale_possible(old_entry)) stale_blends++;
      new_entry = update_entry(old_entry, record, model_weights);
      bank_entry[dest][record.path] = new_entry;
      score_row[dest][8 * record.path +: 8] = score_entry(new_entry, model_score_shift);
      model_counter[shard][COUNTER_UPDATES]++;
      model_reports[shard]++;
      if (notice_gap_count[shard] >= 0) notice_gap_count[shard]++;
      release_pending(shard, chosen_source, 1);
      if (cycle - item.start > latency_worst) latency_worst = cycle - item.start;
      latency_seen[item.start % 2]++;
      if (latency_limit > 0 && cycle - item.start > latency_limit)
        fail($sformatf("record %0d (pipe %0d, dest %0d) reported after %0d cycles, bound %0d",
                       item.id, item.source, dest, cycle - item.start, latency_limit));
      if (item.start >= window_start && item.start < window_end) window_delivered++;
      return;
    end

    if (notice_path >= 0) begin
      row = score_row[dest];
      bank_entry[dest][notice_path][63] = 1'b0;
      score_row[dest][8 * notice_path +: 8] = 8'd0;
      model_counter[shard][COUNTER_AGEOUTS]++;
      model_reports[shard]++;
      notices_seen++;
      notice_log.push_back('{shard, dest, 3'(notice_path), cycle});
      if (notice_gap_watch[shard]) begin
        if (notice_gap_count[shard] >= 0) begin
          notice_gap_pairs[shard]++;
          if (notice_gap_count[shard] < notice_gap_min[shard]) notice_gap_min[shard] = notice_gap_count[shard];
        end
        notice_gap_count[shard] = 0;
      end
      return;
    end

    heads = "";
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < pending[shard][s].size(); j++) begin
        item = pending[shard][s][j];
        if (j > 0 && item.record.dest != dest) continue;
        old_entry = bank_entry[item.record.dest][item.record.path];
        new_entry = update_entry(old_entry, item.record, model_weights);
        heads = {heads, $sformatf(" src%0d[%0d]:id%0d dest %0d path %0d mask %b u %h o %h l %h t %h, entry %h -> %h;",
                                  s, j, item.id, item.record.dest, item.record.path, item.record.mask,
                                  item.record.util, item.record.occ, item.record.lat, item.record.stamp,
                                  old_entry, new_entry)};
      end
    end
    fail($sformatf("report%0d dest %0d path %0d score %0d match_count no record or age-out; row %h; heads:%s",
                   shard, dest, path, score, score_row[dest], heads));

    // resynchronise on the first record for this destination
    for (int s = 0; s < 4 && chosen_source < 0; s++) begin
      if (pending[shard][s].size() > 0 && pending[shard][s][0].record.dest == dest) chosen_source = s;
    end
    if (chosen_source >= 0) begin
      record = pending[shard][chosen_source][0].record;
      new_entry = update_entry(bank_entry[dest][record.path], record, model_weights);
      bank_entry[dest][record.path] = new_entry;
      score_row[dest][8 * record.path +: 8] = score_entry(new_entry, model_score_shift);
      model_counter[shard][COUNTER_UPDATES]++;
      release_pending(shard, chosen_source, 1);
    end
    model_reports[shard]++;
  endfunction

  // Report fields are taken to hold between reports, so that a stray load shows at the port.
  logic [19:0] last_fields [4];
  bit          fields_known [4];

  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (ignore_reports || $isunknown(report_valid[n])) fields_known[n] = 1'b0;
      else begin
        if (!report_valid[n] && fields_known[n] && {report_dest[n], report_path[n], report_score[n]} !== last_fields[n])
          fail($sformatf("report%0d fields changed while valid was low", n));
        last_fields[n]  = {report_dest[n], report_path[n], report_score[n]};
        fields_known[n] = 1'b1;
      end
      if (!ignore_reports) begin
        if ($isunknown(report_valid[n])) fail($sformatf("report%0d_valid is unknown", n));
        else if (report_valid[n]) begin
          if ($isunknown({report_dest[n], report_path[n], report_score[n]}))
            fail($sformatf("report%0d carries unknown bits", n));
          else handle_report(n, report_dest[n], report_path[n], report_score[n]);
        end
      end
    end
    if (errors > ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Stack stimulus
  // ==========================================================================

  stack_t queue_of_pipe [4][$];
  stack_t current_stack [4];
  bit     beat1_due     [4];
  longint last_start    [4];

  // generator settings
  bit     generator_on = 1'b0;
  int     generator_interval [4];
  int     generator_phase    [4];
  int     generator_percent  [4];
  int     generator_entries  [4][$];
  int     ingress_jitter = 0;
  int     timestamp_step = 1;

  function automatic stack_t new_stack(logic [8:0] dest, logic [2:0] path, logic [31:0] ingress,
                                       logic [15:0] bitmap, int hops, int beats, int offset);
    return blank_stack(random_state, next_id++, dest, path, ingress, bitmap, hops, beats, offset);
  endfunction

  function automatic stack_t random_stack(logic [8:0] dest, logic [2:0] path, logic [31:0] ingress);
    return layout_stack(random_state, next_id++, dest, path, ingress);
  endfunction

  function automatic stack_t exact_stack(logic [8:0] dest, logic [2:0] path, logic [31:0] ingress,
                                         logic [15:0] bitmap, int hops, logic [31:0] util_word,
                                         logic [31:0] occ_word, logic [31:0] lat_word);
    return peak_stack(random_state, next_id++, dest, path, ingress, bitmap, hops, util_word, occ_word, lat_word);
  endfunction

  function automatic void post_stack(int pipe, stack_t s, longint start = 0);
    s.start = start;
    queue_of_pipe[pipe].push_back(s);
  endfunction

  // classification and bookkeeping of a stack at its first beat
  function automatic void accept_stack(int pipe, stack_t s);
    record_t  record;
    pending_t item;
    int       shard;

    if (!rst_n || cycle - rise_cycle <= 2) return;
    if (!core_ready) begin
      if (cycle - rise_cycle < 10) begin
        fail($sformatf("bench: stack %0d presented too close to the end of reset", s.id));
        return;
      end
      model_counter[pipe][COUNTER_STACKS]++;
      model_counter[pipe][COUNTER_DISCARDED]++;
      return;
    end

    model_counter[pipe][COUNTER_STACKS]++;
    if (!well_formed(s)) begin
      model_counter[pipe][COUNTER_MALFORMED]++;
      return;
    end
    model_counter[pipe][COUNTER_RECORDS]++;
    record = reduce_stack(s);
    shard  = int'(record.dest[8:7]);
    item.record = record;
    item.id     = s.id;
    item.start  = cycle;
    item.source = pipe;
    pending[shard][pipe].push_back(item);
    if (int'(record.dest) == trace_dest)
      $display("trace: cycle %0d pipe %0d stack %0d beats %0d offset %0d hops %0d bitmap %h -> path %0d mask %b u %h o %h l %h t %h",
               cycle, pipe, s.id, s.beats, s.offset, s.hops, s.bitmap, record.path, record.mask, record.util,
               record.occ, record.lat, record.stamp);
    outstanding[record.dest][record.path]++;
    outstanding_source[record.dest][record.path] = pipe;
    if (cycle >= window_start && cycle < window_end) window_offered++;
  endfunction

  function automatic void drive_pipe(int p);
    stack_t s;
    logic [63:0] noise;

    if (beat1_due[p]) begin
      beat1_due[p] = 1'b0;
      s = current_stack[p];
      if (s.protocol == PROTOCOL_NO_BEAT1) begin
        pipe_valid[p] = 1'b0;
        pipe_last[p]  = 1'b0;
      end else begin
        noise = {random32(), random32()};
        pipe_valid[p]  = 1'b1;
        pipe_last[p]   = (s.protocol != PROTOCOL_BEAT1_NOLAST);
        pipe_data[p]   = s.window[511:0];
        pipe_offset[p] = noise[5:0];
        pipe_hops[p]   = noise[9:6];
        pipe_bitmap[p] = noise[25:10];
        pipe_dest[p]   = noise[34:26];
        pipe_path[p]   = noise[37:35];
        pipe_time[p]   = noise[63:32];
      end
      return;
    end

    if (queue_of_pipe[p].size() > 0 && queue_of_pipe[p][0].start <= cycle && cycle - last_start[p] >= 4) begin
      s = queue_of_pipe[p].pop_front();
      pipe_valid[p]  = 1'b1;
      pipe_last[p]   = (s.beats == 1);
      pipe_data[p]   = s.window[1023:512];
      pipe_offset[p] = s.offset;
      pipe_hops[p]   = s.hops;
      pipe_bitmap[p] = s.bitmap;
      pipe_dest[p]   = s.dest;
      pipe_path[p]   = s.path;
      pipe_time[p]   = s.ingress;
      beat1_due[p]   = (s.beats == 2);
      current_stack[p] = s;
      last_start[p]  = cycle;
      accept_stack(p, s);
    end else begin
      pipe_valid[p] = 1'b0;
      pipe_last[p]  = 1'b0;
    end
  endfunction

  function automatic int pick_entry(int pipe);
    int code;
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (generator_entries[pipe].size() > 0)
        code = generator_entries[pipe][random_below(generator_entries[pipe].size())];
      else code = random_below(4096);
      // one entry is never in flight from two pipes at once, so the bank's order on it is known
      if (outstanding[code / 8][code % 8] == 0 || outstanding_source[code / 8][code % 8] == pipe) return code;
    end
    return -1;
  endfunction

  function automatic void generate_traffic();
    int code;
    if (!generator_on || generator_hold || !(core_ready || !rst_n)) return;
    for (int p = 0; p < 4; p++) begin
      if (generator_interval[p] == 0) continue;
      if (cycle % generator_interval[p] != generator_phase[p]) continue;
      if (queue_of_pipe[p].size() > 0 || beat1_due[p]) continue;
      if (random_below(100) >= generator_percent[p]) continue;
      code = pick_entry(p);
      if (code < 0) continue;
      post_stack(p, random_stack(9'(code / 8), 3'(code % 8), timestamp - random_below(ingress_jitter + 1)), cycle);
    end
  endfunction

  function automatic void generator_uniform(int interval);
    for (int p = 0; p < 4; p++) begin
      generator_interval[p] = interval;
      generator_phase[p]    = (p * interval / 4) % interval;
      generator_percent[p]  = 100;
      generator_entries[p].delete();
    end
  endfunction

  always @(negedge clk) begin
    timestamp = timestamp + 32'(timestamp_step);
    generate_traffic();
    for (int p = 0; p < 4; p++) drive_pipe(p);
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int          apb_transfer_cycles = 0;
  int          apb_requests = 0;
  int          apb_completions = 0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit          apb_result_error;
  bit          apb_result_aborted;

  // One process drives every transfer, so the handshake is written once.
  initial begin
    int waits;
    forever begin
      wait (apb_requests != apb_completions);
      apb_result_data    = '0;
      apb_result_error   = 1'b0;
      apb_result_aborted = 1'b0;
      @(negedge pclk);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = apb_request_write;
      paddr   = apb_request_address;
      pwdata  = apb_request_data;
      apb_transfer_cycles = 1;
      @(negedge pclk);
      penable = 1'b1;
      waits   = 0;
      forever begin
        #4.0;
        if (!presetn) begin
          apb_result_aborted = 1'b1;
          break;
        end
        if ($isunknown(pready)) fail($sformatf("pready unknown in a transfer to %h", apb_request_address));
        else if (pready) begin
          if ($isunknown(pslverr)) fail($sformatf("pslverr unknown in a transfer to %h", apb_request_address));
          if (!apb_request_write && $isunknown(prdata))
            fail($sformatf("prdata unknown in a read of %h", apb_request_address));
          apb_result_data  = prdata;
          apb_result_error = pslverr;
          @(posedge pclk);
          apb_transfer_cycles++;
          break;
        end
        if (++waits > 400) begin
          fail($sformatf("APB transfer to %h never completed", apb_request_address));
          apb_result_aborted = 1'b1;
          break;
        end
        @(negedge pclk);
        apb_transfer_cycles++;
      end
      if (!apb_result_aborted) @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;
      apb_completions++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_requests++;
    wait (apb_completions == apb_requests);
    read_data = apb_result_data;
    error     = apb_result_error;
    aborted   = apb_result_aborted;
  endtask

  // expected read value of a mapped register, or -1 when the address is not mapped
  function automatic longint register_model(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word == 0) return longint'(model_control & 32'h1);
    if (word == 1) return longint'(model_age_limit & 32'h1FFF);
    if (word == 2) return longint'(model_score_shift & 32'h001F_1F1F);
    if (word >= 4 && word <= 7) return longint'(model_weights[32 * (word - 4) +: 32]);
    if (word >= 'h40 && word < 'h80 && (word - 'h40) % 16 < 6)
      return longint'(model_counter[(word - 'h40) / 16][(word - 'h40) % 16]);
    if (word >= 'h80 && word < 'h84) return longint'(model_drops[word - 'h80]);
    if (word >= 'h84 && word < 'h88) return longint'(model_reports[word - 'h84]);
    if (word == 'hC0) return 0;
    return -1;
  endfunction

  function automatic void register_write_model(logic [11:0] address, logic [31:0] data);
    int word;
    word = int'(address[11:2]);
    if (word == 0) model_control = data & 32'h1;
    else if (word == 1) model_age_limit = data & 32'h1FFF;
    else if (word == 2) model_score_shift = data & 32'h001F_1F1F;
    else if (word >= 4 && word <= 7) model_weights[32 * (word - 4) +: 32] = data;
    else if (word >= 'h40 && word < 'h80 && (word - 'h40) % 16 < 6)
      model_counter[(word - 'h40) / 16][(word - 'h40) % 16] = data;
    else if (word >= 'h80 && word < 'h84) model_drops[word - 'h80] = data;
    else if (word >= 'h84 && word < 'h88) model_reports[word - 'h84] = data;
  endfunction

  function automatic void judge_write(logic [11:0] address, logic [31:0] data, bit error, bit aborted);
    if (aborted) fail($sformatf("write to %h aborted", address));
    else if (error != (register_model(address) < 0))
      fail($sformatf("write to %h: pslverr %0d, expected %0d", address, error, register_model(address) < 0));
    else if (!error) register_write_model(address, data);
  endfunction

  function automatic void judge_read(logic [11:0] address, logic [31:0] value, bit error, bit aborted, string where);
    longint expected;
    expected = register_model(address);
    if (aborted) fail($sformatf("%s read of %h aborted", where, address));
    else if (expected < 0) begin
      if (!error || value != 0) fail($sformatf("%s read of unmapped %h: pslverr %0d prdata %h, expected 1 and 0",
                                               where, address, error, value));
    end else if (error) fail($sformatf("%s read of %h: pslverr", where, address));
    else if (value != expected[31:0])
      fail($sformatf("%s read of %h gave %h, expected %h", where, address, value, expected[31:0]));
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    judge_write(address, data, error, aborted);
  endtask

  task automatic apb_check(input logic [11:0] address, input string where = "");
    logic [31:0] value;
    bit          error;
    bit          aborted;
    apb_transfer(1'b0, address, 32'h0, value, error, aborted);
    judge_read(address, value, error, aborted, where);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, value, error, aborted);
    if (error || aborted) fail($sformatf("read of %h: pslverr %0d aborted %0d", address, error, aborted));
  endtask

  function automatic logic [11:0] counter_address(int index);
    if (index < 24) return ADDR_COUNTERS + 12'(64 * (index / 6) + 4 * (index % 6));
    if (index < 28) return ADDR_DROPS + 12'(4 * (index - 24));
    return ADDR_REPORTS + 12'(4 * (index - 28));
  endfunction

  function automatic logic [11:0] configuration_address(int index);
    return (index < 3) ? 12'(4 * index) : ADDR_WEIGHT0 + 12'(4 * (index - 3));
  endfunction

  task automatic check_counters(input string where);
    for (int i = 0; i < 32; i++) apb_check(counter_address(i), where);
  endtask

  task automatic check_configuration(input string where);
    for (int i = 0; i < 7; i++) apb_check(configuration_address(i), where);
  endtask

  task automatic write_weights(input weight_table_t weights);
    for (int i = 0; i < 4; i++) apb_write(ADDR_WEIGHT0 + 12'(4 * i), weights[32 * i +: 32]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  always @(negedge rst_n) begin
    core_ready     = 1'b0;
    ignore_reports = 1'b1;
    repeat (16) @(posedge clk);
    model_core_reset();
    if (!rst_n) ignore_reports = 1'b0;
  end

  always @(posedge rst_n) rise_cycle = cycle;

  task automatic wait_ready(input int limit = 3000);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    for (int i = 0; i < limit; i++) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, value, error, aborted);
      if (!error && !aborted && value[0] == 1'b0) begin
        core_ready = 1'b1;
        return;
      end
    end
    fail("STATUS never showed the core ready");
  endtask

  // both resets for the minimum of 8 pclk cycles
  task automatic start_run();
    for (int p = 0; p < 4; p++) begin
      pipe_valid[p]  = 1'b0;
      pipe_last[p]   = 1'b0;
      pipe_data[p]   = '0;
      pipe_offset[p] = '0;
      pipe_hops[p]   = '0;
      pipe_bitmap[p] = '0;
      pipe_dest[p]   = '0;
      pipe_path[p]   = '0;
      pipe_time[p]   = '0;
      beat1_due[p]   = 1'b0;
      last_start[p]  = -100;
      generator_interval[p] = 0;
    end
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    ignore_reports = 1'b1;
    latency_seen[0] = 0;
    latency_seen[1] = 0;
    model_core_reset();
    @(posedge pclk);
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    ignore_reports = 1'b0;
    wait_ready();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("reports with more than one explanation: %0d, age-out notices: %0d", ambiguous_matches, notices_seen);
    $display("updates of stale entries: %0d blended, %0d after an age-out without notice", stale_blends,
             silent_ageouts);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Waiting helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit pipes_idle();
    for (int p = 0; p < 4; p++) if (queue_of_pipe[p].size() > 0 || beat1_due[p]) return 0;
    return 1;
  endfunction

  function automatic void count_leftovers();
    int left;
    for (int d = 0; d < 4; d++) begin
      for (int s = 0; s < 4; s++) begin
        left = pending[d][s].size();
        if (left > 0 && trace_dest >= 0)
          $display("trace: %0d records of pipe %0d to partition %0d never reported, first %0d dest %0d started %0d",
                   left, s, d, pending[d][s][0].id, pending[d][s][0].record.dest, pending[d][s][0].start);
        if (left > 0) begin
          model_drops[d] += 32'(left);
          model_dropped_total += left;
          release_pending(d, s, left);
        end
      end
    end
  endfunction

  // waits for every record to be reported; what is left was dropped by the crossbar
  task automatic drain(input int quiet = 200);
    generator_on = 1'b0;
    while (!pipes_idle()) @(negedge clk);
    repeat (24) @(negedge clk);
    while (pending_total() > 0 && cycle - last_report_cycle < quiet) @(negedge clk);
    repeat (8) @(negedge clk);
    count_leftovers();
  endtask

  task automatic expect_no_drops(input string where);
    if (model_dropped_total != 0) fail($sformatf("%s: %0d records were not reported", where, model_dropped_total));
  endtask

  task automatic send_and_wait(input int pipe, input stack_t s, input int wait_after = 30);
    post_stack(pipe, s, cycle + 1);
    while (queue_of_pipe[pipe].size() > 0) @(negedge clk);
    wait_cycles(wait_after);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  localparam int WORKLOAD_WINDOW = 12000;
  localparam int AGEOUT_BOUND    = 8192;
  localparam int SWEEP_PASS      = 4400;
  localparam int NOTICE_WAIT     = 16;
  localparam int FORCED_WINDOW   = 4000;
  localparam int FORCED_AGEOUTS  = 4;

  function automatic logic [8:0] dest_of(int partition, int local_dest);
    return {2'(partition), 7'(local_dest)};
  endfunction

  function automatic logic [31:0] ingress_at(int tick);
    return {7'h2B, 15'(tick), 10'(random_below(1024))};
  endfunction

  function automatic logic [15:0] mask_bitmap(int mask);
    logic [15:0] bitmap;
    int          extra [10] = '{15, 14, 11, 10, 9, 7, 5, 3, 1, 0};
    bitmap = '0;
    bitmap[BIT_UTIL]    = mask[0];
    bitmap[BIT_QUEUE]   = mask[1];
    bitmap[BIT_LATENCY] = mask[2];
    if (mask == 0 || random_below(2) == 1) bitmap[extra[random_below(10)]] = 1'b1;
    return bitmap;
  endfunction

  function automatic stack_t sample_stack(logic [8:0] dest, logic [2:0] path, int tick, int mask,
                                          logic [31:0] util, logic [31:0] occ, logic [31:0] lat);
    logic [15:0] bitmap;
    bitmap = mask_bitmap(mask);
    return exact_stack(dest, path, ingress_at(tick), bitmap, 1 + random_below(4), util, occ, lat);
  endfunction

  task automatic pulse_resets(input bit core, input bit apb, input realtime length = 80.0);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(length - 20.0);
    generator_hold = 1'b1;
    #20.0;
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  // The model takes the new setting first, because the core acts on it before the APB transfer ends.
  task automatic configure_ageout(input int limit);
    register_write_model(ADDR_AGE_LIMIT, 32'(limit));
    register_write_model(ADDR_CONTROL, 32'h1);
    apb_write(ADDR_AGE_LIMIT, 32'(limit));
    apb_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic wait_reports(input int quiet = 60);
    while (!pipes_idle()) @(negedge clk);
    repeat (24) @(negedge clk);
    while (pending_total() > 0 && cycle - last_report_cycle < quiet) @(negedge clk);
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    weight_table_t weights;
    logic [31:0]   value;
    int            dropped;
    real           ratio;

    for (int k = 0; k < 16; k++) weights[8 * k +: 8] = 8'(8 + 15 * k + random_below(8));
    write_weights(weights);

    // start just below the wrap of the 15-bit tick field
    timestamp      = 32'h5A00_0000 | (32'h7FF0 << 10);
    timestamp_step = 1;
    ingress_jitter = 3000;
    generator_uniform(4);
    @(negedge clk);
    window_start = cycle + 400;
    window_end   = window_start + WORKLOAD_WINDOW;
    generator_on = 1'b1;
    while (cycle < window_end) @(negedge clk);
    drain();

    dropped = 0;
    for (int d = 0; d < 4; d++) begin
      apb_read(ADDR_DROPS + 12'(4 * d), value);
      dropped += int'(value);
    end
    ratio = real'(window_delivered) / real'(window_end - window_start);
    $display("FIGURE records_per_cycle %0.4f", ratio);
    $display("FIGURE dropped_records %0d", dropped);
    if (window_offered != window_end - window_start)
      fail($sformatf("bench offered %0d records in a window of %0d cycles", window_offered, window_end - window_start));
    if (ratio < 0.99) fail($sformatf("records per cycle %0.4f below 0.99", ratio));
    if (dropped > 0) fail($sformatf("%0d records dropped under the workload", dropped));
    check_counters("after the workload");
  endtask

  // ==========================================================================
  // Latency with the bank idle
  // ==========================================================================

  task automatic test_latency();
    stack_t s;
    int     pipe;
    int     partition;
    int     parity;

    latency_limit  = 18;
    timestamp_step = 1;
    for (int i = 0; i < 64; i++) begin
      pipe      = i % 4;
      partition = (i / 4) % 4;
      parity    = (i / 16) % 2;
      while ((cycle + 1) % 2 != parity) @(negedge clk);
      s = random_stack(dest_of(partition, random_below(128)), 3'(random_below(8)), timestamp);
      post_stack(pipe, s, cycle + 1);
      wait_cycles(40);
    end
    drain();
    expect_no_drops("latency");
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_seen[0] == 0 || latency_seen[1] == 0) fail("latency run did not cover both slot parities");
    check_counters("after the latency run");
  endtask

  // ==========================================================================
  // Two banks at exactly 0.5 updates per cycle while paths go stale
  // ==========================================================================

  task automatic test_rate();
    logic [8:0] target_dest [4];
    logic [2:0] target_path [4];
    longint     stale_at    [4];
    longint     seen_at     [4];
    int         tick;

    configure_ageout(40);
    timestamp_step = 16;
    ingress_jitter = 256;

    target_dest[0] = dest_of(2, 5);
    target_path[0] = 3'd3;
    target_dest[1] = dest_of(2, 90);
    target_path[1] = 3'd4;
    target_dest[2] = dest_of(3, 77);
    target_path[2] = 3'd6;
    target_dest[3] = dest_of(3, 12);
    target_path[3] = 3'd1;
    for (int t = 0; t < 4; t++) begin
      post_stack(t, random_stack(target_dest[t], target_path[t], timestamp), cycle + 1);
      stale_at[t] = -1;
      seen_at[t]  = -1;
    end
    wait_reports();

    // pipes 0 and 1 feed partition 2 and pipes 2 and 3 feed partition 3, each on its own entries
    for (int p = 0; p < 4; p++) begin
      generator_interval[p] = 4;
      generator_percent[p]  = 100;
      generator_entries[p].delete();
      for (int i = 0; i < 16; i++)
        generator_entries[p].push_back(8 * int'(dest_of(2 + p / 2, 20 + 20 * (p % 2) + i)) + random_below(8));
    end
    generator_phase[0] = 0;
    generator_phase[1] = 2;
    generator_phase[2] = 1;
    generator_phase[3] = 3;
    generator_on = 1'b1;

    for (int c = 0; c < 11000; c++) begin
      @(negedge clk);
      for (int t = 0; t < 4; t++) begin
        if (stale_at[t] < 0 && stale_possible(bank_entry[target_dest[t]][target_path[t]])) stale_at[t] = cycle;
        if (stale_at[t] >= 0 && seen_at[t] < 0 && !bank_entry[target_dest[t]][target_path[t]][63]) seen_at[t] = cycle;
      end
    end
    drain();
    expect_no_drops("two banks at 0.5 updates per cycle");

    for (int t = 0; t < 4; t++) begin
      if (seen_at[t] < 0) fail($sformatf("stale entry dest %0d path %0d was never aged out", target_dest[t], target_path[t]));
      else begin
        $display("dest %0d path %0d: stale at cycle %0d, age-out reported at %0d", target_dest[t], target_path[t],
                 stale_at[t], seen_at[t]);
        if (seen_at[t] - stale_at[t] > AGEOUT_BOUND)
          fail($sformatf("age-out of dest %0d took %0d cycles", target_dest[t], seen_at[t] - stale_at[t]));
      end
    end
    check_counters("after the rate run");
  endtask

  // ==========================================================================
  // Field masks, elapsed-time weights, reversed times, score limits
  // ==========================================================================

  task automatic ladder(input logic [8:0] dest, input logic [2:0] path, input int first_tick);
    int deltas [28] = '{0, 1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255, 256, 511, 512, 1023,
                        1024, 2047, 2048, 4095, 4096, 8191, 8192, 16383};
    int tick;
    stack_t s;
    tick = first_tick;
    for (int i = 0; i < 28; i++) begin
      tick = (tick + deltas[i]) % 32768;
      s = sample_stack(dest, path, tick, 7, (i % 2) ? 32'h0000_FFFE : 32'h0000_0000,
                       (i % 2) ? 32'h0000_0000 : 32'h0000_C000, (i % 2) ? 32'h0000_8000 : 32'h0000_0100);
      timestamp = s.ingress;
      send_and_wait(i % 4, s);
    end
  endtask

  task automatic test_fields();
    weight_table_t weights;
    logic [31:0]   shifts [5] = '{32'h0000_0000, 32'h0010_0300, 32'h001F_1F1F, 32'h0005_0A01, 32'h0001_0002};
    int            clamp_ticks [2] = '{16'h0400 + 10000, 16'h0400 + 17000};
    logic [31:0]   util [8];
    logic [31:0]   occ  [8];
    logic [31:0]   lat  [8];
    stack_t        s;
    logic [8:0]    dest;
    int            base_tick;

    timestamp_step = 0;
    base_tick = 16'h0200;
    timestamp = ingress_at(base_tick);
    for (int k = 0; k < 16; k++) weights[8 * k +: 8] = 8'(8 + 16 * k);
    write_weights(weights);

    // every field mask, then the complementary mask, then all fields
    for (int m = 0; m < 8; m++) begin
      dest = dest_of(m % 4, 16 + m);
      send_and_wait(m % 4, sample_stack(dest, 3'(m), base_tick, m, 32'h3000, 32'h00AB_2000, 32'h0800));
      send_and_wait((m + 1) % 4, sample_stack(dest, 3'(m), base_tick + 3, 7 - m, 32'h9000, 32'h0000_5000, 32'h1000));
      send_and_wait((m + 2) % 4, sample_stack(dest, 3'(m), base_tick + 10, 7, 32'h1000, 32'h0000_0400, 32'h0200));
    end

    // a score that computes to 0 reports 1, and a lone valid path is reported as such
    send_and_wait(0, sample_stack(dest_of(0, 40), 3'd6, base_tick, 1, 32'hFFFF_FFFF, 0, 0));
    send_and_wait(1, sample_stack(dest_of(1, 41), 3'd2, base_tick, 0, 0, 0, 0));
    send_and_wait(2, sample_stack(dest_of(2, 42), 3'd7, base_tick, 7, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF));

    // every weight index
    ladder(dest_of(2, 50), 3'd5, base_tick);

    // reversed ingress times on two pipes, also across the wrap of the tick field
    timestamp = ingress_at(16'h1001);
    send_and_wait(0, sample_stack(dest_of(3, 60), 3'd2, 16'h1000, 7, 32'h8000, 32'h8000, 32'h8000));
    send_and_wait(1, sample_stack(dest_of(3, 60), 3'd2, 16'h0FFE, 7, 32'h0000, 32'h0000, 32'h0000));
    send_and_wait(2, sample_stack(dest_of(3, 60), 3'd2, 16'h1001, 7, 32'hFFFE, 32'hFFFE, 32'hFFFE));
    send_and_wait(3, sample_stack(dest_of(3, 60), 3'd2, 16'h1001, 7, 32'h0000, 32'h0000, 32'h0000));
    timestamp = ingress_at(16'h0001);
    send_and_wait(0, sample_stack(dest_of(3, 61), 3'd3, 16'h7FFE, 7, 32'h8000, 32'h8000, 32'h8000));
    send_and_wait(1, sample_stack(dest_of(3, 61), 3'd3, 16'h0001, 7, 32'h0000, 32'h0000, 32'h0000));
    send_and_wait(2, sample_stack(dest_of(3, 61), 3'd3, 16'h7FFF, 7, 32'hFFFE, 32'hFFFE, 32'hFFFE));
    send_and_wait(3, sample_stack(dest_of(3, 61), 3'd3, 16'h0002, 7, 32'h0000, 32'h0000, 32'h0000));

    // a new weight table takes effect
    for (int k = 0; k < 16; k++) weights[8 * k +: 8] = 8'(250 - 15 * k);
    write_weights(weights);
    ladder(dest_of(1, 51), 3'd1, 16'h3000);

    // score shifts
    timestamp = ingress_at(16'h0400);
    for (int i = 0; i < 5; i++) begin
      apb_write(ADDR_SCORE_SHIFT, shifts[i]);
      for (int j = 0; j < 6; j++)
        send_and_wait(j % 4, random_stack(dest_of(j % 4, 60 + 6 * i + j), 3'(j), timestamp), 20);
    end
    apb_write(ADDR_SCORE_SHIFT, RESET_SCORE_SHIFT);

    // saturation of each field and of the latency sum
    for (int h = 0; h < 8; h++) begin
      util[h] = (h == 3) ? 32'h0001_0000 : 32'h0000_0100;
      occ[h]  = (h == 5) ? 32'hAB00_FFFF : 32'hCD00_1234;
      lat[h]  = 32'h0000_3000;
    end
    s = fill_fields(new_stack(dest_of(0, 90), 3'd4, timestamp, 16'h3100, 8, 2, 32), util, occ, lat);
    send_and_wait(0, s);
    for (int h = 0; h < 8; h++) begin
      util[h] = 32'h0000_FFFF;
      occ[h]  = (h == 2) ? 32'hCD00_1234 : 32'hFF00_0034;
      lat[h]  = (h == 0) ? 32'h0000_FFFF : 32'h0;
    end
    s = fill_fields(new_stack(dest_of(1, 90), 3'd4, timestamp, 16'hB110, 3, 2, 30), util, occ, lat);
    send_and_wait(1, s);

    // hop count 0 is malformed
    send_and_wait(2, new_stack(dest_of(2, 91), 3'd0, timestamp, 16'h3100, 0, 1, 0));

    // Idle entries are clamped by the sweep, so an update more than half the wrap after the last one still
    // takes the longest-interval weight. Each time step is followed by a whole idle pass.
    for (int p = 0; p < 4; p++)
      send_and_wait(p, sample_stack(dest_of(p, 120 + p), 3'(p + 4), 16'h0400, 7, 32'h1000, 32'h1000, 32'h0100), 0);
    wait_reports();
    foreach (clamp_ticks[i]) begin
      timestamp = ingress_at(clamp_ticks[i]);
      wait_cycles(SWEEP_PASS);
      clamp_ages();
    end
    for (int p = 0; p < 4; p++)
      send_and_wait(p, sample_stack(dest_of(p, 120 + p), 3'(p + 4), clamp_ticks[1], 7, 32'hF000, 32'hF000, 32'h3000), 0);
    wait_reports();

    // random stacks at a low rate
    timestamp_step = 1;
    for (int i = 0; i < 150; i++) begin
      post_stack(i % 4, random_stack(9'(random_below(512)), 3'(random_below(8)), timestamp - random_below(2048)),
                 cycle + 1);
      wait_cycles(6);
    end
    drain();
    expect_no_drops("fields");
    check_counters("after the field cases");
    check_configuration("after the field cases");
  endtask

  // ==========================================================================
  // Every hop lane at every record length
  // ==========================================================================

  // With every score shift 0 the score shows the sum of the three averages divided by 256. A first stack
  // makes a new entry whose other two fields hold the complement of the sample under test, and a second
  // stack carries the sample in one hop, with zeros in the others. The sum then lands on a multiple of 256
  // when the sample's low byte is FF and one below it when the low byte is 00, so a bit of the sample lost
  // or gained in its lane moves the score.

  function automatic logic [15:0] lane_bitmap(int field_bit, int words, int excluded_bit);
    logic [15:0] bitmap;
    int          position;
    bitmap = '0;
    bitmap[field_bit] = 1'b1;
    while (popcount16(bitmap) < words) begin
      position = random_below(16);
      if (position != excluded_bit) bitmap[position] = 1'b1;
    end
    return bitmap;
  endfunction

  task automatic test_lanes();
    int          field_bit [3] = '{BIT_UTIL, BIT_QUEUE, BIT_LATENCY};
    stack_t      carriers [$];
    stack_t      samples  [$];
    logic [31:0] word [3];
    logic [15:0] bitmap;
    logic [7:0]  high;
    int          carrier_field;
    int          zero_field;
    logic [8:0]  dest;
    logic [2:0]  path;

    timestamp_step = 0;
    timestamp = ingress_at(16'h0400);
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (pipe > 0) restart_core();
      apb_write(ADDR_SCORE_SHIFT, 32'h0);
      carriers.delete();
      samples.delete();

      for (int hop = 0; hop < MAX_HOPS; hop++) begin
        for (int words = 1; words <= 16 && (hop + 1) * words <= 32; words++) begin
          for (int f = 0; f < 3; f++) begin
            high = 8'(3 + random_below(250));
            for (int low = 0; low < 2; low++) begin
              carrier_field = (f == 2) ? 0 : 2;
              zero_field    = 3 - f - carrier_field;
              word[f]             = low ? {16'h0, ~high, 8'h00} : {16'h0, high, 8'hFF};
              word[carrier_field] = low ? 32'd255 : 32'd1;
              word[zero_field]    = 32'd0;
              // queue id
              word[1]             = word[1] | (random32() & 32'hFF00_0000);
              dest = dest_of(carriers.size() % 4, carriers.size() / 4);
              path = 3'(random_below(8));
              bitmap = lane_bitmap(field_bit[carrier_field], 1 + random_below(4), field_bit[f]);
              bitmap[field_bit[zero_field]] = 1'b1;
              carriers.push_back(one_hop_stack(random_state, next_id++, dest, path, timestamp, bitmap, 1, 0,
                                               word[0], word[1], word[2]));
              samples.push_back(one_hop_stack(random_state, next_id++, dest, path, timestamp,
                                              lane_bitmap(field_bit[f], words, -1), hop + 1, hop,
                                              word[0], word[1], word[2]));
            end
          end
        end
      end

      // each pipe makes the entries of one partition, then the pipe under test samples them all
      foreach (carriers[i]) post_stack(i % 4, carriers[i], cycle + 1 + i);
      drain();
      foreach (samples[i]) post_stack(pipe, samples[i], cycle + 1);
      drain();
      expect_no_drops($sformatf("lanes of pipe %0d", pipe));
    end
    check_counters("after the lanes");
  endtask

  // ==========================================================================
  // Malformed stacks
  // ==========================================================================

  task automatic test_malformed();
    stack_t s;
    stack_t cases [$];
    int     tick;

    timestamp_step = 1;
    // hop count 0, above the maximum, empty bitmap
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 0, 1, 0));
    cases.push_back(new_stack(0, 0, 0, 16'h0100, MAX_HOPS + 1, 1, 0));
    cases.push_back(new_stack(0, 0, 0, 16'h0100, 15, 2, 0));
    cases.push_back(new_stack(0, 0, 0, 16'h0000, 2, 1, 0));
    // stack end against beat count
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 5, 1, 8));
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 2, 2, 0));
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 5, 2, 4));
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 8, 2, 40));
    cases.push_back(new_stack(0, 0, 0, 16'hF00F, 5, 2, 63));
    // beat protocol
    s = new_stack(0, 0, 0, 16'h3100, 6, 2, 10);
    s.protocol = PROTOCOL_NO_BEAT1;
    cases.push_back(s);
    s = new_stack(0, 0, 0, 16'h3100, 6, 2, 10);
    s.protocol = PROTOCOL_BEAT1_NOLAST;
    cases.push_back(s);
    // well-formed limits
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 5, 1, 4));
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 5, 2, 5));
    cases.push_back(new_stack(0, 0, 0, 16'h3100, 8, 2, 32));
    cases.push_back(new_stack(0, 0, 0, 16'h3101, 8, 2, 0));
    cases.push_back(new_stack(0, 0, 0, 16'h0100, 1, 2, 63));
    cases.push_back(new_stack(0, 0, 0, 16'h0100, 1, 1, 60));

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < cases.size(); i++) begin
        for (int p = 0; p < 4; p++) begin
          s = cases[i];
          s.id      = next_id++;
          s.dest    = dest_of((p + i + round) % 4, (8 * i + p) % 128);
          s.path    = 3'(i + p);
          s.ingress = timestamp;
          for (int w = 0; w < 32; w++) s.window[32 * w +: 32] = random32();
          post_stack(p, s, cycle + 1 + p);
          // a good stack right behind every case checks that the extractor is back in step
          post_stack(p, random_stack(dest_of((p + 1) % 4, (8 * i + p) % 128), 3'(i), timestamp), cycle + 5 + p);
        end
        wait_cycles(10 + round * 20);
      end
    end
    drain();
    expect_no_drops("malformed");
    check_counters("after the malformed stacks");
  endtask

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  // Stamps far ahead of the current time never age out, which keeps these records out of the age-out cases.
  localparam logic [31:0] STAMP_LEAD = 32'(4096 * 1024);

  task automatic known_sequence();
    for (int i = 0; i < 5; i++) post_stack(0, random_stack(dest_of(2, 3 + i), 3'(i), timestamp + STAMP_LEAD), cycle + 1 + 4 * i);
    post_stack(1, new_stack(dest_of(0, 1), 0, timestamp + STAMP_LEAD, 16'h3100, 0, 1, 0), cycle + 1);
    post_stack(1, new_stack(dest_of(0, 1), 0, timestamp + STAMP_LEAD, 16'h0000, 2, 1, 0), cycle + 5);
    post_stack(1, new_stack(dest_of(0, 1), 0, timestamp + STAMP_LEAD, 16'h3100, 8, 2, 40), cycle + 9);
    post_stack(1, random_stack(dest_of(0, 7), 3'd1, timestamp + STAMP_LEAD), cycle + 13);
    post_stack(1, random_stack(dest_of(0, 8), 3'd2, timestamp + STAMP_LEAD), cycle + 17);
    for (int i = 0; i < 4; i++) post_stack(2, random_stack(dest_of(2 + i % 2, 30 + i), 3'(i), timestamp + STAMP_LEAD), cycle + 2 + 4 * i);
    post_stack(3, random_stack(dest_of(1, 100), 3'd7, timestamp + STAMP_LEAD), cycle + 3);
    drain();
  endtask

  task automatic one_ageout(input logic [8:0] dest, input logic [2:0] path);
    int waited;
    configure_ageout(2);
    send_and_wait(dest[8:7], random_stack(dest, path, timestamp));
    timestamp = timestamp + 32'(4 * 1024);
    waited = 0;
    while (bank_entry[dest][path][63] && waited < 12000) begin
      @(negedge clk);
      waited++;
    end
    if (bank_entry[dest][path][63]) fail($sformatf("entry dest %0d path %0d did not age out", dest, path));
    while (count_stale() > 0 && waited < 20000) begin
      wait_cycles(16);
      waited += 16;
    end
    if (count_stale() > 0) fail($sformatf("%0d stale entries left after an age-out case", count_stale()));
    apb_write(ADDR_CONTROL, 32'h0);
    apb_write(ADDR_AGE_LIMIT, RESET_AGE_LIMIT);
  endtask

  task automatic overflow(input int partition, input int rounds, input bit aligned);
    longint first;
    first = cycle + 2;
    for (int i = 0; i < rounds; i++)
      for (int s = 0; s < 4; s++)
        post_stack(s, random_stack(dest_of(partition, 32 * s + i % 32), 3'(random_below(8)), timestamp + STAMP_LEAD),
                   first + 4 * i + (aligned ? 0 : s));
    drain(300);
  endtask

  task automatic test_registers();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] unmapped [18] = '{12'h00C, 12'h020, 12'h024, 12'h0FC, 12'h118, 12'h13C, 12'h158, 12'h1BC, 12'h1FC,
                                   12'h220, 12'h224, 12'h2FC, 12'h304, 12'h400, 12'h800, 12'hFFC, 12'h0F0, 12'h17C};
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          dropped_before;

    timestamp_step = 1;

    // reset values
    check_configuration("after reset");
    check_counters("after reset");
    apb_check(ADDR_STATUS, "after reset");

    // every writable field
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDR_CONTROL, patterns[i]);
      apb_write(ADDR_AGE_LIMIT, patterns[i]);
      apb_write(ADDR_SCORE_SHIFT, patterns[i]);
      for (int w = 0; w < 4; w++) apb_write(ADDR_WEIGHT0 + 12'(4 * w), patterns[i] ^ 32'(w * 32'h0101_0101));
      check_configuration($sformatf("pattern %h", patterns[i]));
    end
    apb_write(ADDR_CONTROL, 32'h0);
    apb_write(ADDR_AGE_LIMIT, RESET_AGE_LIMIT);
    apb_write(ADDR_SCORE_SHIFT, RESET_SCORE_SHIFT);
    write_weights({4{RESET_WEIGHTS}});

    // byte address bits 1:0 are ignored
    apb_write(12'h006, 32'h0000_0ABC);
    apb_check(12'h005, "low address bits");
    apb_check(12'h007, "low address bits");
    apb_write(12'h013, 32'h1122_3344);
    apb_check(ADDR_WEIGHT0, "low address bits");
    apb_write(ADDR_AGE_LIMIT, RESET_AGE_LIMIT);
    write_weights({4{RESET_WEIGHTS}});

    // unmapped words answer pslverr with zero data and change nothing
    for (int i = 0; i < 18; i++) begin
      apb_check(unmapped[i], "unmapped");
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error, aborted);
      if (!error || aborted) fail($sformatf("write to unmapped %h: pslverr %0d aborted %0d", unmapped[i], error, aborted));
    end
    apb_transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, value, error, aborted);
    if (error || aborted) fail("write to STATUS was not ignored without error");
    apb_check(ADDR_STATUS, "after a STATUS write");
    check_configuration("after unmapped writes");
    check_counters("after unmapped writes");

    // every counter after a known sequence
    known_sequence();
    one_ageout(dest_of(1, 3), 3'd1);
    overflow(1, 120, 1'b1);
    if (model_drops[1] == 0) fail("the overflow burst dropped nothing");
    check_counters("after the known sequence");

    // wrap from values written near 2^32
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++) apb_write(ADDR_COUNTERS + 12'(64 * p + 4 * k), 32'hFFFF_FFFF - 32'(k % 3));
    for (int d = 0; d < 4; d++) begin
      apb_write(ADDR_DROPS + 12'(4 * d), 32'hFFFF_FFF0 + 32'(d));
      apb_write(ADDR_REPORTS + 12'(4 * d), 32'hFFFF_FFFE - 32'(d));
    end
    known_sequence();
    one_ageout(dest_of(3, 9), 3'd6);
    overflow(3, 120, 1'b0);
    overflow(0, 80, 1'b1);
    check_counters("after the wrap");

    // clear by writing zero
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++) apb_write(ADDR_COUNTERS + 12'(64 * p + 4 * k), 32'h0);
    for (int d = 0; d < 4; d++) begin
      apb_write(ADDR_DROPS + 12'(4 * d), 32'h0);
      apb_write(ADDR_REPORTS + 12'(4 * d), 32'h0);
    end
    check_counters("after clearing");

    // counters work while the banks clear: discarded stacks wrap a written value
    @(negedge clk);
    pulse_resets(1'b1, 1'b0);
    generator_hold = 1'b0;
    for (int i = 0; i < 40; i++) begin
      apb_transfer(1'b1, ADDR_COUNTERS + 12'(COUNTER_DISCARDED * 4), 32'hFFFF_FFFF, value, error, aborted);
      if (!error && !aborted) begin
        register_write_model(ADDR_COUNTERS + 12'(COUNTER_DISCARDED * 4), 32'hFFFF_FFFF);
        break;
      end
    end
    @(negedge clk);
    if (cycle - rise_cycle < 180) begin
      post_stack(0, random_stack(dest_of(1, 1), 3'd1, timestamp), cycle + 1);
      post_stack(2, random_stack(dest_of(0, 1), 3'd1, timestamp), cycle + 1);
      post_stack(0, random_stack(dest_of(2, 1), 3'd1, timestamp), cycle + 5);
    end else $display("note: the counter write after reset ended %0d cycles after reset, no discard case",
                      cycle - rise_cycle);
    wait_ready();
    check_counters("after stacks discarded while clearing");
    known_sequence();
    check_counters("after reset and a known sequence");
  endtask

  // ==========================================================================
  // Forwarding between updates, and between an update and the sweep
  // ==========================================================================

  // The samples lie far from the stored average, so that a blend and a fresh start after an age-out
  // report different scores.
  function automatic stack_t race_stack(logic [8:0] dest, int tick);
    stack_t      s;
    logic [63:0] stale;
    s = sample_stack(dest, 3'd0, tick, 7, 32'hF000, 32'hF000, 32'h3000);
    stale = bank_entry[dest][0];
    stale[63] = 1'b0;
    if (score_entry(update_entry(bank_entry[dest][0], reduce_stack(s), model_weights), model_score_shift) ==
        score_entry(update_entry(stale, reduce_stack(s), model_weights), model_score_shift))
      s = sample_stack(dest, 3'd0, tick, 7, 32'h0100, 32'h0100, 32'h0010);
    return s;
  endfunction

  task automatic race_batch(input int tick, input bit loaded);
    notice_t notice;
    int      handled;
    longint  limit;
    int      stale_left;

    timestamp_step = 0;
    timestamp = ingress_at(tick);
    configure_ageout(8);
    for (int i = 0; i < 96; i++)
      post_stack(i % 4, sample_stack(dest_of(1, i), 3'd0, tick, 7, 32'h1000, 32'h1000, 32'h0100), cycle + 2 + 2 * i);
    drain();
    tick = tick + 9;
    timestamp = ingress_at(tick);

    // other destinations keep the bank busy, so that notices wait for a slot
    if (loaded) begin
      for (int p = 0; p < 4; p++) begin
        generator_interval[p] = (p < 2) ? 4 : 0;
        generator_phase[p]    = 2 * p;
        generator_percent[p]  = 80;
        generator_entries[p].delete();
        for (int i = 0; i < 16; i++)
          for (int q = 0; q < 8; q++) generator_entries[p].push_back(8 * int'(dest_of(1, 96 + 16 * p + i)) + q);
      end
      ingress_jitter = 0;
      generator_on = 1'b1;
    end

    notice_log.delete();
    handled = 0;
    limit = cycle + 16000;
    stale_left = 96;
    while (cycle < limit && stale_left > 0) begin
      @(negedge clk);
      while (notice_log.size() > 0) begin
        notice = notice_log.pop_front();
        if (notice.shard == 1 && notice.path == 0 && notice.dest[6:0] < 95 &&
            stale_possible(bank_entry[notice.dest + 1][0])) begin
          post_stack(loaded ? 2 + handled % 2 : handled % 4, race_stack(notice.dest + 1, tick),
                     cycle + 1 + handled % 26);
          handled++;
        end
      end
      stale_left = 0;
      for (int i = 0; i < 96; i++) if (stale_possible(bank_entry[dest_of(1, i)][0])) stale_left++;
    end
    drain();
    if (stale_left > 0) fail($sformatf("%0d stale entries were neither aged out nor updated", stale_left));
    $display("sweep race: %0d updates sent behind age-outs", handled);
    expect_no_drops("sweep race");
    apb_write(ADDR_CONTROL, 32'h0);
  endtask

  task automatic test_forwarding();
    logic [31:0] samples [4] = '{32'h0000, 32'hFFF0, 32'h5500, 32'hAA00};
    logic [8:0]  dest;
    logic [2:0]  path;
    int          tick;
    int          count;
    int          paths [4] = '{1, 5, 2, 7};

    timestamp_step = 0;
    tick = 16'h0400;
    timestamp = ingress_at(tick);
    write_weights({16{8'h80}});
    apb_write(ADDR_SCORE_SHIFT, 32'h0003_0201);

    // the same entry from two to four pipes in one cycle: updates two cycles apart
    for (int t = 0; t < 12; t++) begin
      dest = dest_of(t % 4, 10 + t);
      path = 3'(t % 8);
      send_and_wait(t % 4, sample_stack(dest, path, tick, 7, 32'h8000, 32'h8000, 32'h8000));
      count = 2 + t % 3;
      for (int p = 0; p < count; p++)
        post_stack(p, sample_stack(dest, path, tick + p * (t % 2), 7, samples[p], samples[(p + 1) % 4],
                                   samples[(p + 2) % 4]), cycle + 2);
      wait_cycles(50);
    end

    // neighbours that must not forward: the other row of the macro, and another destination
    for (int t = 0; t < 8; t++) begin
      dest = dest_of(t % 4, 40 + 2 * t);
      path = 3'(t % 4);
      post_stack(0, sample_stack(dest, path, tick, 7, 32'h1000, 32'h2000, 32'h0300), cycle + 2);
      post_stack(1, sample_stack(dest, path ^ 3'd4, tick, 7, 32'hE000, 32'hC000, 32'h3000), cycle + 2);
      post_stack(2, sample_stack(dest ^ 9'd1, path, tick, 7, 32'h7000, 32'h0100, 32'h0000), cycle + 2);
      wait_cycles(40);
      post_stack(0, sample_stack(dest, path, tick + 1, 7, 32'hF000, 32'hF000, 32'hF000), cycle + 2);
      post_stack(1, sample_stack(dest, path ^ 3'd4, tick + 1, 7, 32'h0000, 32'h0000, 32'h0000), cycle + 2);
      post_stack(2, sample_stack(dest ^ 9'd1, path, tick + 1, 7, 32'hFF00, 32'h0000, 32'h1000), cycle + 2);
      post_stack(3, sample_stack(dest, path, tick + 2, 7, 32'h0000, 32'h0100, 32'h0000), cycle + 4);
      wait_cycles(40);
    end

    // back-to-back updates of one score row
    for (int t = 0; t < 8; t++) begin
      dest = dest_of(t % 4, 100 + t);
      for (int p = 0; p < 4; p++)
        post_stack(p, sample_stack(dest, 3'(paths[p]), tick, 1, 32'(16'h1000 + 16'h3000 * ((p + t) % 4)), 0, 0),
                   cycle + 2);
      wait_cycles(40);
    end

    // two pipes streaming into one entry and one row at the full bank rate
    for (int i = 0; i < 60; i++) begin
      post_stack(0, sample_stack(dest_of(2, 70), 3'd3, tick + i, 7, 32'(random_below(16'h1000)), 32'h100, 32'h10),
                 cycle + 2 + 4 * i);
      post_stack(1, sample_stack(dest_of(2, 70), 3'd3, tick + i, 7, 32'(16'hF000 + random_below(16'h0FFE)),
                                 32'hF000, 32'h3000), cycle + 4 + 4 * i);
      post_stack(2, sample_stack(dest_of(1, 71), 3'd0, tick + i, 1, (i % 2) ? 32'h3000 : 32'h0000, 0, 0),
                 cycle + 3 + 4 * i);
      post_stack(3, sample_stack(dest_of(1, 71), 3'd1, tick + i, 1, 32'(16'hF000 + random_below(16'h0FFE)), 0, 0),
                 cycle + 5 + 4 * i);
    end
    drain();
    expect_no_drops("forwarding between updates");

    check_counters("after forwarding between updates");

    // updates racing the sweep on entries that are about to age out, first in an idle bank, then under load
    restart_core();
    race_batch(tick + 100, 1'b0);
    race_batch(tick + 200, 1'b1);
    check_counters("after the forwarding cases");
  endtask

  // ==========================================================================
  // Mass expiry, latency during expiry, one hot macro
  // ==========================================================================

  task automatic fill_stale_path(input int path, input int tick);
    for (int i = 0; i < 512; i++)
      post_stack(i % 4, sample_stack(dest_of(i % 4, i / 4), 3'(path), tick, 7, 32'(random_below(16'hFFFF)),
                                     32'(random_below(16'hFFFF)), 32'(random_below(16'h0FFF))), cycle + 2 + i);
    drain();
  endtask

  task automatic restart_core();
    @(negedge clk);
    pulse_resets(1'b1, 1'b0);
    wait_ready();
    generator_hold = 1'b0;
  endtask

  function automatic int count_stale();
    int total;
    total = 0;
    for (int d = 0; d < 512; d++) for (int p = 0; p < 8; p++) if (stale_possible(bank_entry[d][p])) total++;
    return total;
  endfunction

  task automatic test_expiry();
    int     tick;
    longint limit;
    int     left;
    int     hot_left;
    stack_t s;

    // mass expiry of 512 entries under the uniform workload
    timestamp_step = 0;
    tick = 16'h0100;
    timestamp = ingress_at(tick);
    configure_ageout(200);
    fill_stale_path(7, tick);
    tick = tick + 202;
    timestamp = ingress_at(tick);
    timestamp_step = 1;
    ingress_jitter = 500;
    generator_uniform(4);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++) generator_entries[p].push_back(8 * random_below(512) + random_below(7));
    generator_on = 1'b1;
    limit = cycle + 14000;
    while (cycle < limit && count_stale() > 0) wait_cycles(64);
    wait_cycles(200);
    drain();
    left = count_stale();
    if (left > 0) fail($sformatf("%0d of 512 stale entries not aged out under load", left));
    expect_no_drops("mass expiry under load");
    check_counters("after mass expiry under load");

    // records to idle banks while 512 entries expire keep the latency bound
    restart_core();
    timestamp_step = 0;
    configure_ageout(200);
    fill_stale_path(6, tick);
    tick = tick + 202;
    timestamp = ingress_at(tick);
    latency_limit = 18;
    latency_worst = 0;
    limit = cycle + 14000;
    for (int i = 0; cycle < limit && count_stale() > 0; i++) begin
      s = random_stack(dest_of(i % 4, random_below(128)), 3'(random_below(6)), timestamp);
      post_stack((i / 4) % 4, s, cycle + 1);
      wait_cycles(23);
    end
    drain();
    latency_limit = 0;
    left = count_stale();
    if (left > 0) fail($sformatf("%0d of 512 stale entries not aged out with probes", left));
    $display("worst latency of a record during mass expiry: %0d cycles", latency_worst);
    expect_no_drops("probes during mass expiry");
    check_counters("after probes during mass expiry");

    // one hot macro: the other three macros still age out
    restart_core();
    timestamp_step = 0;
    configure_ageout(100);
    for (int p = 0; p < 8; p++)
      send_and_wait(p % 4, sample_stack(dest_of(0, p), 3'(p), tick, 7, 32'h2000, 32'h2000, 32'h0200), 0);
    wait_reports();
    tick = tick + 101;
    timestamp = ingress_at(tick);
    for (int p = 0; p < 4; p++) begin
      generator_interval[p] = (p < 2) ? 4 : 0;
      generator_phase[p]    = 2 * p;
      generator_percent[p]  = 88;
      generator_entries[p].delete();
      for (int i = 0; i < 32; i++)
        generator_entries[p].push_back(8 * int'(dest_of(0, 64 + 32 * p + i)) + ((i % 2) ? 5 : 1));
    end
    generator_on = 1'b1;
    limit = cycle + 12000;
    hot_left = 8;
    while (cycle < limit && hot_left > 2) begin
      wait_cycles(32);
      hot_left = 0;
      for (int p = 0; p < 8; p++) if (bank_entry[dest_of(0, p)][p][63]) hot_left++;
    end
    drain();
    for (int p = 0; p < 8; p++)
      if (p % 4 != 1 && bank_entry[dest_of(0, p)][p][63])
        fail($sformatf("entry dest %0d path %0d outside the hot macro did not age out", dest_of(0, p), p));
    expect_no_drops("hot macro");
    check_counters("after the hot macro");

    notice_spacing(1, 2, tick);
    notice_spacing(3, 0, tick);
    forced_sweep(0, 2, tick);
  endtask

  // Two banks take a record in every slot, from two pipes each, while paths 0 and 1 of their lower 64
  // destinations are stale. The sweep meets such a pair one operation after the other, and the row's best
  // path tells which of the two a notice took out. A notice waits NOTICE_WAIT full slots once raised, and
  // the operation that raises the next one reads no earlier than the slot after the notice is sent and
  // raises it two slots later, so consecutive notices lie at least NOTICE_WAIT + 3 updates apart.
  task automatic notice_spacing(input int first_partition, input int second_partition, input int tick);
    int     partitions [2];
    longint first;
    longint limit;

    partitions[0] = first_partition;
    partitions[1] = second_partition;
    restart_core();
    timestamp_step = 0;
    timestamp = ingress_at(tick);
    configure_ageout(100);
    for (int i = 0; i < 128; i++)
      for (int n = 0; n < 2; n++)
        post_stack(2 * n + i % 2, sample_stack(dest_of(partitions[n], i / 2), 3'(i % 2), tick, 7,
                                               (i % 2) ? 32'h6000 : 32'h1000, 32'h1000, 32'h0100), cycle + 2 + 4 * i);
    drain();
    tick = tick + 101;
    timestamp = ingress_at(tick);

    first = cycle + 2;
    for (int i = 0; i < 2500; i++)
      for (int n = 0; n < 2; n++)
        for (int k = 0; k < 2; k++)
          post_stack(2 * n + k, random_stack(dest_of(partitions[n], 64 + 32 * k + i % 32), 3'(random_below(8)),
                                             timestamp), first + 4 * i + 2 * k);
    wait_cycles(300);
    foreach (partitions[n]) begin
      notice_gap_watch[partitions[n]] = 1'b1;
      notice_gap_count[partitions[n]] = -1;
      notice_gap_min[partitions[n]]   = 1000;
      notice_gap_pairs[partitions[n]] = 0;
    end
    while (queue_of_pipe[0].size() > 8) @(negedge clk);
    foreach (partitions[n]) begin
      notice_gap_watch[partitions[n]] = 1'b0;
      notice_gap_count[partitions[n]] = -1;
    end
    drain(300);

    limit = cycle + 12000;
    while (cycle < limit && count_stale() > 0) wait_cycles(64);
    wait_reports();
    if (count_stale() > 0) fail($sformatf("%0d stale entries left after the saturated banks", count_stale()));
    foreach (partitions[n]) begin
      $display("partition %0d: %0d notice pairs at full load, at least %0d updates apart", partitions[n],
               notice_gap_pairs[partitions[n]], notice_gap_min[partitions[n]]);
      if (notice_gap_pairs[partitions[n]] == 0)
        fail($sformatf("bench: no two notices of partition %0d at full load", partitions[n]));
      else if (notice_gap_min[partitions[n]] < NOTICE_WAIT + 3)
        fail($sformatf("partition %0d sent notices %0d updates apart at full load", partitions[n],
                       notice_gap_min[partitions[n]]));
    end
    check_counters("after notices at full load");
  endtask

  // Two banks take an update in every slot, all on one macro, while three rows in four of that macro hold
  // stale entries. The sweep then reaches the macro only in the slots that SWEEP_WAIT skips in a row force
  // idle, about once in 250 cycles here, so the window sees several age-outs. Forced slots leave the
  // queues short and records are dropped, so each pipe cycles through 16 destinations of its own that no
  // stale entry shares, which keeps the record behind every report unambiguous. Age-out is enabled only
  // once the updates fill every slot.
  task automatic forced_sweep(input int first_partition, input int second_partition, input int tick);
    int          partitions [2];
    int          macros     [2];
    int          stale      [2][$];
    int          aged       [2];
    int          code;
    int          local_dest;
    longint      first;
    longint      limit;

    partitions[0] = first_partition;
    partitions[1] = second_partition;
    macros[0]     = 1;
    macros[1]     = 2;
    restart_core();
    timestamp_step = 0;
    timestamp = ingress_at(tick);

    // both rows of three destinations in four
    for (int n = 0; n < 2; n++) stale[n].delete();
    for (int i = 0; i < 256; i++) begin
      if ((i / 2) % 4 == 3) continue;
      for (int n = 0; n < 2; n++) begin
        code = 8 * int'(dest_of(partitions[n], i / 2)) + macros[n] + 4 * (i % 2);
        stale[n].push_back(code);
        post_stack(2 * n + i % 2, sample_stack(9'(code / 8), 3'(code % 8), tick, 7, 32'h2000, 32'h2000, 32'h0200),
                   cycle + 2 + 3 * i);
      end
    end
    drain();
    tick = tick + 101;
    timestamp = ingress_at(tick);

    // the other rows, from two pipes for each bank
    first = cycle + 2;
    for (int i = 0; i < (FORCED_WINDOW + 600) / 4; i++)
      for (int n = 0; n < 2; n++)
        for (int k = 0; k < 2; k++) begin
          local_dest = 8 * (i % 16) + 4 * k + 3;
          post_stack(2 * n + k, random_stack(dest_of(partitions[n], local_dest), 3'(macros[n] + 4 * ((i / 16) % 2)),
                                             timestamp), first + 4 * i + 2 * k + n);
        end
    wait_cycles(200);
    configure_ageout(100);
    wait_cycles(FORCED_WINDOW);
    for (int n = 0; n < 2; n++) begin
      aged[n] = 0;
      foreach (stale[n][j]) if (!bank_entry[stale[n][j] / 8][stale[n][j] % 8][63]) aged[n]++;
    end
    drain(300);

    limit = cycle + 16000;
    while (cycle < limit && count_stale() > 0) wait_cycles(64);
    wait_reports();
    if (count_stale() > 0) fail($sformatf("%0d stale entries left after the forced sweeps", count_stale()));
    for (int n = 0; n < 2; n++) begin
      $display("partition %0d: %0d of %0d entries of macro %0d aged out in %0d cycles of updates to it in every slot",
               partitions[n], aged[n], stale[n].size(), macros[n], FORCED_WINDOW);
      if (aged[n] < FORCED_AGEOUTS)
        fail($sformatf("partition %0d swept its busy macro %0d only %0d times in %0d cycles", partitions[n],
                       macros[n], aged[n], FORCED_WINDOW));
    end
    check_counters("after the forced sweeps");
  endtask

  // ==========================================================================
  // Each reset alone and both together in mid-traffic
  // ==========================================================================

  task automatic first_access_after_core_reset(input int pipe, input logic [31:0] age_limit);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    generator_on = 1'b0;
    // a stack and an APB write in the first cycle after the release
    fork
      begin
        @(negedge clk);
        post_stack(pipe, random_stack(dest_of(pipe, 9), 3'd2, timestamp), cycle);
      end
      begin
        apb_transfer(1'b1, ADDR_AGE_LIMIT, age_limit, value, error, aborted);
        if (aborted) fail("first write after the core reset aborted");
        else if (!error) register_write_model(ADDR_AGE_LIMIT, age_limit);
      end
    join
    wait_cycles(100 - int'(cycle - rise_cycle) > 0 ? 100 - int'(cycle - rise_cycle) : 0);
    if (cycle - rise_cycle < 200) post_stack((pipe + 1) % 4, random_stack(dest_of(pipe, 10), 3'd3, timestamp), cycle + 1);
    wait_ready();
    generator_hold = 1'b0;
    check_counters("after a core reset");
    check_configuration("after a core reset");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit          error;
    bit          aborted;

    timestamp_step = 1;
    ingress_jitter = 1000;
    generator_uniform(8);
    generator_on = 1'b1;
    wait_cycles(1500);

    // core reset alone, with a write during the reset
    @(negedge clk);
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        #40.0;
        apb_transfer(1'b1, ADDR_SCORE_SHIFT, 32'h0003_0303, value, error, aborted);
        if (!error || aborted) fail($sformatf("write during a core reset: pslverr %0d aborted %0d", error, aborted));
      end
    join
    first_access_after_core_reset(2, 32'h0000_0321);
    generator_on = 1'b1;
    wait_cycles(1500);
    drain();
    expect_no_drops("after the core reset");
    check_counters("traffic after the core reset");

    // APB reset alone, in the middle of a transfer, with traffic running
    generator_on = 1'b1;
    wait_cycles(500);
    fork
      begin
        apb_transfer(1'b1, ADDR_AGE_LIMIT, 32'h0000_0777, value, error, aborted);
        if (!aborted && !error) register_write_model(ADDR_AGE_LIMIT, 32'h0000_0777);
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        #2.0;
        pulse_resets(1'b0, 1'b1);
        generator_hold = 1'b0;
      end
    join
    apb_transfer(1'b0, ADDR_AGE_LIMIT, 32'h0, value, error, aborted);
    if (error || aborted) fail("read in the first cycle after the APB reset failed");
    else if (value != 32'h0777 && value != model_age_limit)
      fail($sformatf("AGE_LIMIT %h after an APB reset during its write", value));
    else model_age_limit = value;
    apb_write(ADDR_AGE_LIMIT, 32'h0000_0456);
    apb_check(ADDR_AGE_LIMIT, "after the APB reset");
    wait_cycles(1000);
    drain();
    expect_no_drops("across the APB reset");
    check_counters("after the APB reset");

    // both resets together at their minimum length
    generator_on = 1'b1;
    wait_cycles(700);
    @(negedge clk);
    pulse_resets(1'b1, 1'b1);
    first_access_after_core_reset(1, 32'h0000_0654);
    generator_on = 1'b1;
    wait_cycles(1200);
    drain();
    expect_no_drops("after both resets");
    check_counters("after both resets");
  endtask

  // ==========================================================================
  // A reset in each cycle of an APB transfer
  // ==========================================================================

  task automatic test_transfer_resets();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          length;
    logic [31:0] written;

    // length of a plain transfer to a core register
    apb_transfer(1'b1, ADDR_AGE_LIMIT, 32'h0000_0123, value, error, aborted);
    register_write_model(ADDR_AGE_LIMIT, 32'h0000_0123);
    length = apb_transfer_cycles;
    $display("a core register write takes %0d pclk cycles", length);

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= length + 1; k++) begin
        written = 32'h0000_0A00 + 32'(16 * kind + k);
        @(negedge pclk);
        fork
          apb_transfer(1'b1, ADDR_AGE_LIMIT, written, value, error, aborted);
          begin
            @(negedge pclk);
            repeat (k) @(negedge pclk);
            #(0.7 * k);
            pulse_resets(kind != 1, kind != 0);
          end
        join
        if (kind == 1) begin
          // APB reset alone: the write happened once or not at all, and the next access works
          generator_hold = 1'b0;
          apb_transfer(1'b0, ADDR_AGE_LIMIT, 32'h0, value, error, aborted);
          if (error || aborted) fail($sformatf("read after an APB reset in cycle %0d failed", k));
          else if (value != written && value != model_age_limit)
            fail($sformatf("AGE_LIMIT %h after an APB reset in cycle %0d of its write", value, k));
          else model_age_limit = value;
        end else begin
          // a core reset leaves the reset value: a write performed after the reset would show here
          wait_ready();
          generator_hold = 1'b0;
          apb_check(ADDR_AGE_LIMIT, $sformatf("core reset in cycle %0d of a write", k));
        end
        apb_write(ADDR_AGE_LIMIT, 32'h0000_0123);
        apb_check(ADDR_AGE_LIMIT, "after a reset in a transfer");
        if (k == length) check_counters("after a reset in a transfer");
      end
    end

    // a read that meets a core reset returns its old value or an error
    for (int k = 0; k <= length + 1; k++) begin
      apb_write(ADDR_COUNTERS + 12'(4 * COUNTER_UPDATES), 32'h1234_0000 + 32'(k));
      @(negedge pclk);
      fork
        apb_transfer(1'b0, ADDR_COUNTERS + 12'(4 * COUNTER_UPDATES), 32'h0, value, error, aborted);
        begin
          @(negedge pclk);
          repeat (k) @(negedge pclk);
          pulse_resets(1'b1, 1'b0);
        end
      join
      if (aborted) fail("read aborted by a core reset alone");
      else if (!error && value != 32'h1234_0000 + 32'(k))
        fail($sformatf("read meeting a core reset in cycle %0d returned %h", k, value));
      wait_ready();
      generator_hold = 1'b0;
      apb_check(ADDR_COUNTERS + 12'(4 * COUNTER_UPDATES), "after a core reset during a read");
    end

    // stacks still flow
    timestamp_step = 1;
    for (int i = 0; i < 40; i++) post_stack(i % 4, random_stack(9'(random_below(512)), 3'(random_below(8)), timestamp),
                                            cycle + 1 + 2 * i);
    drain();
    expect_no_drops("after the transfer resets");
    check_counters("at the end");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":        test_workload();
      "latency":         test_latency();
      "rate":            test_rate();
      "fields":          test_fields();
      "lanes":           test_lanes();
      "malformed":       test_malformed();
      "registers":       test_registers();
      "forwarding":      test_forwarding();
      "expiry":          test_expiry();
      "resets":          test_resets();
      "transfer_resets": test_transfer_resets();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  longint watchdog_ns = 200_000;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ {32'h0, seed};
    void'($value$plusargs("trace_dest=%d", trace_dest));
    timestamp = 32'h0100_0000;
    start_run();
    run_test(test_name);
    finish_run();
  end

  initial begin
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run %s did not finish in %0d ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
