// ============================================================================
// counter_top_tb.sv
// Counter writes over APB that meet an increment
// ============================================================================

module counter_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CONTROL   = 12'h000;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h004;
  localparam logic [11:0] ADDR_COUNTERS  = 12'h100;
  localparam logic [11:0] ADDR_DROPS     = 12'h200;
  localparam logic [11:0] ADDR_REPORTS   = 12'h210;

  localparam int STACKS    = 0;
  localparam int RECORDS   = 1;
  localparam int MALFORMED = 2;
  localparam int DISCARDED = 3;
  localparam int UPDATES   = 4;
  localparam int AGEOUTS   = 5;

  localparam logic [31:0] AGE_LIMIT_DATA = 32'h0000_1000;

  function automatic logic [11:0] counter_address(int partition, int index);
    return ADDR_COUNTERS + 12'(64 * partition + 4 * index);
  endfunction

  function automatic logic [11:0] drops_address(int partition);
    return ADDR_DROPS + 12'(4 * partition);
  endfunction

  function automatic logic [11:0] reports_address(int shard);
    return ADDR_REPORTS + 12'(4 * shard);
  endfunction

  function automatic string register_name(logic [11:0] address);
    string names [6] = '{"STACKS", "RECORDS", "MALFORMED", "DISCARDED", "UPDATES", "AGEOUTS"};
    if (address >= ADDR_REPORTS) return $sformatf("REPORTS[%0d]", (address - ADDR_REPORTS) / 4);
    if (address >= ADDR_DROPS) return $sformatf("DROPS[%0d]", (address - ADDR_DROPS) / 4);
    return $sformatf("%s[%0d]", names[(address % 64) / 4], (address - ADDR_COUNTERS) / 64);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk is 10 ns within 0.5%, chosen as M periods in exactly N clk periods
  // with N odd. Every trial starts on a pclk edge of the same phase, so the
  // crossing of each APB access lands on the same clk edge in every trial,
  // and a shift of the core's timeline by one clk cycle moves every core
  // event by one edge against that access.
  longint   clk_ps;
  longint   clk_high_ps;
  int       ratio_clk;
  int       ratio_pclk;
  longint   pclk_offset_ps;
  logic     clk  = 1'b0;
  logic     pclk = 1'b0;
  longint   pclk_count = 0;

  function automatic longint pclk_edge_ps(longint half_periods);
    return pclk_offset_ps + (half_periods * ratio_clk * clk_ps) / (2 * ratio_pclk);
  endfunction

  // distance from a time to the nearest clk edge
  function automatic longint clear_of_clk(longint time_ps);
    longint phase;
    longint best;
    phase = time_ps % clk_ps;
    best  = (phase < clk_ps - phase) ? phase : clk_ps - phase;
    phase = (time_ps - (clk_ps - clk_high_ps) + clk_ps) % clk_ps;
    if (phase < best) best = phase;
    if (clk_ps - phase < best) best = clk_ps - phase;
    return best;
  endfunction

  task automatic choose_clocks(input real period_ns);
    longint best_margin;
    longint best_offset;
    longint margin;
    clk_ps      = longint'($rtoi(period_ns * 1000.0 + 0.5));
    clk_high_ps = (clk_ps + 1) / 2;
    ratio_pclk  = 0;
    // An even nearest N gives way to the odd count beside it on the side of
    // the exact ratio, as at 833 ps, where the nearest N is 12M for every M
    // up to 104. N clk periods then stay within one clk period of M pclk
    // periods, so 32 periods fit every clk up to 1.6 ns.
    for (int m = 1; m <= 32 && ratio_pclk == 0; m++) begin
      int n;
      n = int'((10_000 * m + clk_ps / 2) / clk_ps);
      if (n % 2 == 0) n = (n * clk_ps < 10_000 * m) ? n + 1 : n - 1;
      if ((n * clk_ps - 10_000 * m) * 200 <= 10_000 * m &&
          (10_000 * m - n * clk_ps) * 200 <= 10_000 * m) begin
        ratio_pclk = m;
        ratio_clk  = n;
      end
    end
    if (ratio_pclk == 0) $fatal(1, "no pclk within 0.5%% of 10 ns fits clk %0d ps", clk_ps);
    best_margin = -1;
    best_offset = 0;
    for (longint offset = 2000; offset < 2000 + clk_ps; offset++) begin
      pclk_offset_ps = offset;
      margin = clk_ps;
      for (int k = 0; k < 2 * ratio_pclk; k++)
        if (clear_of_clk(pclk_edge_ps(k)) < margin) margin = clear_of_clk(pclk_edge_ps(k));
      if (margin > best_margin) begin
        best_margin = margin;
        best_offset = offset;
      end
    end
    pclk_offset_ps = best_offset;
    $display("clk %0d ps, pclk %0d periods in %0d clk periods (%.4f ns), edges %0d ps clear of clk", clk_ps,
             ratio_pclk, ratio_clk, real'(ratio_clk * clk_ps) / real'(1000 * ratio_pclk), best_margin);
  endtask

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9259;
    choose_clocks(period_ns);
    fork
      forever begin
        #((clk_ps - clk_high_ps) * 1ps);
        clk = 1'b1;
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end
      begin
        longint now_ps;
        longint next_ps;
        now_ps = 0;
        for (longint half = 0; ; half++) begin
          next_ps = pclk_edge_ps(half);
          #((next_ps - now_ps) * 1ps);
          now_ps = next_ps;
          if (half % 2 == 0) pclk_count++;
          pclk = (half % 2 == 0);
        end
      end
    join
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

  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [11:0]  paddr   = '0;
  logic [31:0]  pwdata  = '0;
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

  bit keep_increment = 1'b0;
  int errors = 0;
  int trials = 0;
  int meetings = 0;

  // Some simulators stop at the first $error, so the verdict is printed ahead of it
  function automatic void fail(string message);
    errors++;
    if (errors == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Core cycle 0 is the first cycle in which the bench holds rst_n high. The
  // release falls at a clk falling edge about RELEASE_NS into the trial, moved
  // by the trial's shift in clk cycles. APB accesses are placed by pclk index
  // from the trial's first pclk edge.
  localparam int          RELEASE_NS   = 200;
  localparam int          SHIFT_LIMIT  = 64;
  localparam int          EVENT_CYCLE  = 320;
  localparam int          SETUP_INDEX  = 32;
  localparam int          PRESET_INDEX = 10;
  localparam logic [14:0] TICK_START   = 15'h0400;

  localparam int SCENARIO_QUIET         = 0;
  localparam int SCENARIO_REPORT        = 1;
  localparam int SCENARIO_STACK         = 2;
  localparam int SCENARIO_MALFORMED     = 3;
  localparam int SCENARIO_CLEARING      = 4;
  localparam int SCENARIO_AGEOUT        = 5;
  localparam int SCENARIO_DROPS_THREE   = 6;
  localparam int SCENARIO_DROPS_FOUR    = 7;
  localparam int SCENARIO_DROPS_HEAVY   = 8;
  localparam int SCENARIO_APB_RESET     = 9;
  localparam int SCENARIO_RESET_BETWEEN = 10;

  // Within the pipe rate at most two drops meet in a cycle (interface
  // specification, section 8): three aligned pipes towards one partition
  // give one drop a round and four give two. Three and four drops need the
  // heavy load, a stack on every pipe every two cycles, the closest spacing
  // that the extractor takes (section 3.1). The bank then pops one record
  // between arrivals, so three queues are full, and a slot that the bank
  // leaves idle makes it four. Every record of that load goes to one macro
  // (path[1:0] = 0), so the sweep is skipped there until it forces a slot
  // idle.
  localparam int RATE_ROUNDS  = 40;
  localparam int HEAVY_CYCLES = 360;

  typedef struct {
    int          scenario;
    int          target;
    int          shift;
    int          probe_index;
    bit          probe_write;
    logic [11:0] address;
    logic [31:0] value;
    int          readback_index;
    int          event_cycle;
  } trial_t;

  function automatic bit stack_due(input trial_t t, input int pipe, input int c, output logic [8:0] dest,
                                   output logic [2:0] path, output logic [3:0] hops);
    dest = {2'(t.target), 7'(c % 128)};
    path = 3'(pipe);
    hops = 4'd1;
    case (t.scenario)
      SCENARIO_REPORT, SCENARIO_APB_RESET, SCENARIO_RESET_BETWEEN:
        return pipe == (t.target + 1) % 4 && c == t.event_cycle;
      SCENARIO_STACK: begin
        dest = {2'((t.target + 1) % 4), 7'd21};
        return pipe == t.target && c == t.event_cycle;
      end
      SCENARIO_MALFORMED: begin
        hops = 4'd0;
        return pipe == t.target && c == t.event_cycle;
      end
      SCENARIO_CLEARING:
        return pipe == t.target && c >= 8 && c < 248 && c % 4 == 0;
      SCENARIO_AGEOUT: begin
        dest = {2'(t.target), 7'd20};
        path = 3'd1;
        return pipe == (t.target + 2) % 4 && c == EVENT_CYCLE;
      end
      SCENARIO_DROPS_THREE, SCENARIO_DROPS_FOUR: begin
        dest = {2'(t.target), 7'(32 * pipe + (c / 4) % 32)};
        return (pipe < 3 || t.scenario == SCENARIO_DROPS_FOUR) && c >= t.event_cycle &&
               c < t.event_cycle + 4 * RATE_ROUNDS && (c - t.event_cycle) % 4 == 0;
      end
      SCENARIO_DROPS_HEAVY: begin
        dest = {2'(t.target), 7'(32 * pipe + (c / 2) % 32)};
        path = {1'((c / 64) % 2), 2'b00};
        return c >= t.event_cycle && c < t.event_cycle + HEAVY_CYCLES && (c - t.event_cycle) % 2 == 0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Timestamp in ticks; the age-out scenario moves it past the age limit once
  // the stack's update is written.
  function automatic logic [14:0] scenario_tick(input trial_t t, input int c);
    if (t.scenario == SCENARIO_AGEOUT && c >= EVENT_CYCLE + 60) return TICK_START + 15'd100;
    return TICK_START;
  endfunction

  // ==========================================================================
  // Core timeline
  // ==========================================================================

  int     release_edge;
  int     core_cycle;
  bit     trial_active = 1'b0;
  int     report_count [4];
  int     report_first [4];
  int     report_gap   [4];
  int     report_latest [4];
  int     stacks_sent  [4];
  int     second_reset_from = -1;
  int     second_reset_to   = -1;

  // A one-beat stack of one hop with a utilization word, offset 0
  task automatic present_stack(input int p, input logic [8:0] dest, input logic [2:0] path, input logic [3:0] hops,
                               input logic [14:0] tick);
    pipe_valid[p]  = 1'b1;
    pipe_last[p]   = 1'b1;
    pipe_data[p]   = {16'h0000, 16'h1000 + 16'(dest), 480'(0)};
    pipe_offset[p] = 6'd0;
    pipe_hops[p]   = hops;
    pipe_bitmap[p] = 16'h0100;
    pipe_dest[p]   = dest;
    pipe_path[p]   = path;
    pipe_time[p]   = {7'h2B, tick, 10'h155};
  endtask

  task automatic core_timeline(input trial_t t);
    logic [8:0] dest;
    logic [2:0] path;
    logic [3:0] hops;
    int         last_report [4];

    for (int n = 0; n < 4; n++) begin
      report_count[n] = 0;
      report_first[n] = -1;
      report_gap[n]   = -1;
      stacks_sent[n]  = 0;
      last_report[n]  = -1;
    end
    for (int edge_index = 0; trial_active; edge_index++) begin
      core_cycle = edge_index - release_edge;
      for (int n = 0; n < 4; n++) begin
        if (rst_n && report_valid[n] === 1'b1) begin
          report_count[n]++;
          if (report_first[n] < 0) report_first[n] = core_cycle;
          report_latest[n] = core_cycle;
          if (report_gap[n] < 0 && last_report[n] >= 0 && core_cycle - last_report[n] == 4 &&
              core_cycle > t.event_cycle + 60)
            report_gap[n] = last_report[n] + 2;
          last_report[n] = core_cycle;
        end
      end
      rst_n = core_cycle >= 0 && !(core_cycle >= second_reset_from && core_cycle < second_reset_to);
      timestamp = {7'h2B, scenario_tick(t, core_cycle), 10'h000};
      for (int p = 0; p < 4; p++) begin
        pipe_valid[p] = 1'b0;
        pipe_last[p]  = 1'b0;
        if (stack_due(t, p, core_cycle, dest, path, hops)) begin
          present_stack(p, dest, path, hops, scenario_tick(t, core_cycle));
          if (rst_n && hops != 0) stacks_sent[dest[8:7]]++;
        end
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    int          index;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  access_t     plan [$];
  logic [31:0] result_data  [$];
  bit          result_error [$];
  longint      trial_base;

  // Each access starts its setup phase at a pclk falling edge a fixed number
  // of pclk cycles into the trial, so its crossing is the same in every trial.
  task automatic apb_plan();
    int waits;
    result_data.delete();
    result_error.delete();
    foreach (plan[i]) begin
      @(negedge pclk);
      if (pclk_count - trial_base > longint'(plan[i].index))
        fail($sformatf("bench: access %0d to %h starts late", i, plan[i].address));
      while (pclk_count - trial_base < longint'(plan[i].index)) @(negedge pclk);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = plan[i].write;
      paddr   = plan[i].address;
      pwdata  = plan[i].data;
      @(negedge pclk);
      penable = 1'b1;
      waits   = 0;
      forever begin
        #4.0;
        if ($isunknown(pready)) fail("pready is unknown");
        if (pready === 1'b1) begin
          if ($isunknown(pslverr) || (!plan[i].write && $isunknown(prdata)))
            fail($sformatf("unknown response to an access of %h", plan[i].address));
          result_data.push_back(prdata);
          result_error.push_back(pslverr);
          break;
        end
        if (++waits > 60) begin
          fail($sformatf("access of %h never completed", plan[i].address));
          result_data.push_back('x);
          result_error.push_back(1'b1);
          break;
        end
        @(negedge pclk);
      end
      @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int apb_reset_index = -1;

  // Both resets open every trial, so every trial of a scenario sees the same
  // increments at the same core edges. The access's crossing is fixed to pclk,
  // and the shift moves the whole core timeline against it.
  task automatic run_trial(input trial_t t);
    trials++;
    while ((pclk_count % ratio_pclk) != 0) @(posedge pclk);
    @(posedge pclk);
    while ((pclk_count % ratio_pclk) != 0) @(posedge pclk);
    trial_base = pclk_count;
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    release_edge = RELEASE_NS * 1000 / int'(clk_ps) + t.shift;
    trial_active = 1'b1;
    fork
      core_timeline(t);
      begin
        while (pclk_count - trial_base < PRESET_INDEX) @(negedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        if (apb_reset_index >= 0) begin
          while (pclk_count - trial_base < apb_reset_index) @(negedge pclk);
          presetn = 1'b0;
          repeat (9) @(negedge pclk);
          presetn = 1'b1;
        end
      end
      begin
        apb_plan();
        trial_active = 1'b0;
      end
    join
  endtask

  // Accesses of one trial: a configuration write before the counter access
  // (the last case of the interface specification, section 8), the access
  // under test, and a read-back.
  task automatic plan_trial(input trial_t t, input bit setup);
    plan.delete();
    if (t.scenario == SCENARIO_AGEOUT) begin
      plan.push_back('{SETUP_INDEX, 1'b1, ADDR_CONTROL, 32'h1});
      plan.push_back('{SETUP_INDEX + 8, 1'b1, ADDR_AGE_LIMIT, 32'h2});
    end else if (setup) begin
      plan.push_back('{t.probe_index - 9, 1'b1, ADDR_AGE_LIMIT, AGE_LIMIT_DATA});
    end
    if (t.probe_index >= 0) plan.push_back('{t.probe_index, t.probe_write, t.address, t.value});
    plan.push_back('{t.readback_index, 1'b0, t.address, 32'h0});
  endtask

  // ==========================================================================
  // Reads and writes against one scenario
  // ==========================================================================

  // A top counter write takes effect, and a top register read samples, at
  // the first clk edge after the access pulse; for a partition counter both
  // fall on the third (interface specification, section 4). DROPS and
  // REPORTS count one cycle after the drop or report (section 5.3). The ports
  // do not show the access pulse's clk cycle, so the bench finds it: a read
  // timed exactly as the write shows which increments came before that
  // edge, and the shift at which it first misses one is the meeting.

  trial_t      base_trial;
  bit          base_setup;
  logic [31:0] read_at [int];
  logic [31:0] total;
  bit          total_known;

  // A read at shift k returns the counter before the access's edge, with the
  // core's increments moved k cycles later. It falls as k grows.
  task automatic read_shift(input int k);
    trial_t t;
    if (read_at.exists(k)) return;
    t = base_trial;
    t.shift = k;
    t.probe_write = 1'b0;
    plan_trial(t, base_setup);
    run_trial(t);
    if (result_error[plan.size() - 2] || result_error[plan.size() - 1]) begin
      fail($sformatf("read of %s at shift %0d ended with pslverr", register_name(t.address), k));
      read_at[k] = 'x;
      return;
    end
    read_at[k] = result_data[plan.size() - 2];
    if (!total_known) begin
      total = result_data[plan.size() - 1];
      total_known = 1'b1;
    end else if (result_data[plan.size() - 1] !== total)
      fail($sformatf("%s ended at %h at shift %0d and at %h before", register_name(t.address),
                     result_data[plan.size() - 1], k, total));
  endtask

  task automatic begin_scenario(input trial_t t, input bit setup);
    base_trial = t;
    base_setup = setup;
    read_at.delete();
    total_known = 1'b0;
  endtask

  // The smallest shift whose read shows at most `count` above the base, so
  // that the access's edge meets the increment that passes it
  task automatic find_meeting(input logic [31:0] count, output int found);
    int low;
    int high;
    int middle;
    found = SHIFT_LIMIT + 1;
    read_shift(-SHIFT_LIMIT);
    read_shift(SHIFT_LIMIT);
    if (!(read_at[-SHIFT_LIMIT] - read_at[SHIFT_LIMIT] > count)) begin
      fail($sformatf("bench: %s does not pass %0d increments within shifts of %0d (%h to %h)",
                     register_name(base_trial.address), count, SHIFT_LIMIT, read_at[-SHIFT_LIMIT],
                     read_at[SHIFT_LIMIT]));
      return;
    end
    low  = -SHIFT_LIMIT;
    high = SHIFT_LIMIT;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      read_shift(middle);
      if (read_at[middle] - read_at[SHIFT_LIMIT] > count) low = middle;
      else high = middle;
    end
    found = high;
  endtask

  // With reads at shifts k-1 and k, a write at shift k loads V at the edge
  // that the read at k samples; the increments of that edge are
  // read(k-1) - read(k), and those of later edges total - read(k-1).
  task automatic write_shift(input int k, input logic [31:0] value, input string label);
    trial_t      t;
    logic [31:0] kept;
    logic [31:0] expected;
    logic [31:0] seen;

    read_shift(k - 1);
    read_shift(k);
    t = base_trial;
    t.shift = k;
    t.probe_write = 1'b1;
    t.value = value;
    plan_trial(t, base_setup);
    run_trial(t);
    kept = keep_increment ? read_at[k - 1] - read_at[k] : 32'd0;
    expected = value + kept + (total - read_at[k - 1]);
    seen = result_data[plan.size() - 1];
    if (read_at[k - 1] != read_at[k]) meetings++;
    if (result_error[plan.size() - 2]) fail($sformatf("%s: write of %s ended with pslverr", label,
                                                       register_name(t.address)));
    else if (seen !== expected)
      fail($sformatf("%s: %s ends at %h after a write of %h meeting %0d increments, expected %h", label,
                     register_name(t.address), seen, value, read_at[k - 1] - read_at[k], expected));
  endtask

  // A write to another counter at the same shift lands on the edge of the
  // increment, which must not reach it: that counter has no increment of its
  // own in the scenario.
  task automatic cross_write(input int k, input logic [11:0] address, input logic [31:0] value);
    trial_t t;
    t = base_trial;
    t.shift = k;
    t.probe_write = 1'b1;
    t.address = address;
    t.value = value;
    plan_trial(t, base_setup);
    run_trial(t);
    if (result_error[plan.size() - 2] || result_data[plan.size() - 1] !== value)
      fail($sformatf("%s ends at %h after a write of %h on the edge of an increment of %s", register_name(address),
                     result_data[plan.size() - 1], value, register_name(base_trial.address)));
  endtask

  // Time from the trial's first pclk edge to the clk falling edge at which
  // core cycle c is driven, with no shift
  function automatic longint core_time_ps(input int c);
    longint start_ps;
    longint first_fall_ps;
    start_ps      = pclk_edge_ps(0);
    first_fall_ps = ((start_ps + clk_ps - 1) / clk_ps) * clk_ps;
    return first_fall_ps + (longint'(RELEASE_NS) * 1000 / clk_ps + c) * clk_ps - start_ps;
  endfunction

  // First pclk index whose falling edge comes after a time of the trial
  function automatic int index_after(input longint time_ps);
    int j;
    j = 0;
    while (pclk_edge_ps(2 * j + 1) - pclk_edge_ps(0) <= time_ps) j++;
    return j;
  endfunction

  // Probe index for an access whose edge meets, at shift 0, the count of an
  // event in core cycle `at`. The APB half and the bridge take about four
  // pclk cycles from the setup phase to the access's edge. Once a report has
  // been met, its probe index and cycle anchor the estimate.
  int anchor_index = -1;
  int anchor_cycle = 0;

  function automatic int probe_near(input int at);
    if (anchor_index >= 0)
      return anchor_index + int'(real'(at - anchor_cycle) * real'(ratio_pclk) / real'(ratio_clk));
    return index_after(core_time_ps(at + 2)) - 4;
  endfunction

  // ==========================================================================
  // Cases: top counters
  // ==========================================================================

  task automatic report_case(input int shard, input bit full);
    trial_t t;
    int     k;
    t = '{SCENARIO_REPORT, shard, 0, probe_near(EVENT_CYCLE + 17), 1'b0, reports_address(shard), 0, 0, EVENT_CYCLE};
    t.readback_index = t.probe_index + 14;
    begin_scenario(t, 1'b1);
    find_meeting(0, k);
    if (k > SHIFT_LIMIT) return;
    if (total - read_at[SHIFT_LIMIT] != 32'd1 || report_count[shard] != 1)
      fail($sformatf("REPORTS[%0d] counted %0d for %0d reports", shard, total - read_at[SHIFT_LIMIT],
                     report_count[shard]));
    write_shift(k, 32'h5A5A_0F00 + 32'(shard), $sformatf("REPORTS[%0d] write meeting a report", shard));
    if (!full) return;
    anchor_index = t.probe_index;
    anchor_cycle = report_first[shard] + k;
    write_shift(k, 32'h0000_0000, "REPORTS write of 0 after an AGE_LIMIT write of 0x1000");
    write_shift(k, 32'h0000_0007, "REPORTS carry out of bit 2");
    write_shift(k, 32'hFFFF_FFFF, "REPORTS wrap");
    write_shift(k - 1, 32'h0000_1000, "REPORTS write one cycle after the increment");
    write_shift(k + 1, 32'h1234_5678, "REPORTS write one cycle before the increment");
    cross_write(k, reports_address(1), 32'h0000_0011);
    cross_write(k, drops_address(0), 32'h0000_0022);
  endtask

  // Drops within the pipe rate: the first drop and the rounds that follow
  task automatic drops_rate_case(input int partition, input int pipes);
    trial_t t;
    int     k;
    int     amount [int];
    t = '{(pipes == 3) ? SCENARIO_DROPS_THREE : SCENARIO_DROPS_FOUR, partition, 0, probe_near(EVENT_CYCLE + 40), 1'b0, drops_address(partition), 0, 0,
          EVENT_CYCLE};
    t.readback_index = probe_near(EVENT_CYCLE + 4 * RATE_ROUNDS + 80);
    begin_scenario(t, 1'b1);
    find_meeting(0, k);
    if (k > SHIFT_LIMIT) return;
    for (int j = k - 12; j <= k; j++) read_shift(j);
    for (int j = k - 11; j <= k; j++) begin
      if (read_at[j - 1] != read_at[j] && !amount.exists(int'(read_at[j - 1] - read_at[j]))) begin
        amount[int'(read_at[j - 1] - read_at[j])] = j;
        write_shift(j, 32'h7FFF_FFFC + 32'(partition), $sformatf("DROPS[%0d] write meeting %0d drops", partition,
                                                              read_at[j - 1] - read_at[j]));
        $display("DROPS[%0d]: a write meets %0d drops at shift %0d", partition, read_at[j - 1] - read_at[j], j);
      end
    end
    if (!amount.exists(pipes - 2))
      fail($sformatf("bench: DROPS[%0d] met no round of %0d drops", partition, pipes - 2));
    else if (pipes == 3) write_shift(amount[1], 32'h0000_0007, "DROPS carry out of bit 2");
    else write_shift(amount[2], 32'hFFFF_FFFF, "DROPS wrap with two drops");
    drops_total_check(partition, t);
  endtask

  // Three drops in every round of the heavy load, and four after the slot
  // that the sweep forces idle. The slot shows as a gap of two cycles in the
  // partition's reports, which places the search.
  task automatic drops_heavy_case(input int partition);
    trial_t t;
    int     k;
    int     gap;
    int     amount [int];
    t = '{SCENARIO_DROPS_HEAVY, partition, 0, -1, 1'b0, drops_address(partition), 0, 0, EVENT_CYCLE};
    t.readback_index = probe_near(EVENT_CYCLE + HEAVY_CYCLES + 80);
    begin_scenario(t, 1'b1);
    plan_trial(t, 1'b0);
    run_trial(t);
    gap = report_gap[partition];
    if (gap < 0) begin
      fail($sformatf("bench: the heavy load left no idle slot in the reports of partition %0d", partition));
      return;
    end
    $display("DROPS[%0d]: idle slot in the reports at core cycle %0d", partition, gap);
    t.probe_index = probe_near(gap - 4);
    begin_scenario(t, 1'b1);
    for (int j = -12; j <= 12; j++) read_shift(j);
    for (int j = -11; j <= 12; j++) begin
      if (read_at[j - 1] != read_at[j] && !amount.exists(int'(read_at[j - 1] - read_at[j]))) begin
        amount[int'(read_at[j - 1] - read_at[j])] = j;
        write_shift(j, 32'h8000_0000 + 32'(partition), $sformatf("DROPS[%0d] write meeting %0d drops", partition,
                                                              read_at[j - 1] - read_at[j]));
        $display("DROPS[%0d]: a write meets %0d drops at shift %0d", partition, read_at[j - 1] - read_at[j], j);
      end
    end
    if (!amount.exists(3) || !amount.exists(4))
      fail($sformatf("bench: DROPS[%0d] met no round of three and of four drops", partition));
    if (amount.exists(4)) begin
      write_shift(amount[4], 32'hFFFF_FFFF, "DROPS wrap with four drops");
      write_shift(amount[4], 32'hFFFF_FFFC, "DROPS four drops to exactly 2^32");
    end
    if (amount.exists(3)) write_shift(amount[3], 32'h0000_0007, "DROPS carry with three drops");
    if (amount.exists(4)) begin
      cross_write(amount[4], drops_address(3), 32'h0000_0033);
      cross_write(amount[4], reports_address(1), 32'h0000_0044);
    end
    drops_total_check(partition, t);
  endtask

  // Every well-formed stack towards the partition is either an update or a drop
  task automatic drops_total_check(input int partition, input trial_t t);
    logic [31:0] updates;
    t.shift = 0;
    t.probe_index = -1;
    t.address = counter_address(partition, UPDATES);
    plan_trial(t, 1'b0);
    run_trial(t);
    updates = result_data[0];
    if (updates + total != 32'(stacks_sent[partition]) || report_count[partition] != int'(updates))
      fail($sformatf("partition %0d: %0d stacks, %0d updates, %0d drops, %0d reports", partition,
                     stacks_sent[partition], updates, total, report_count[partition]));
  endtask

  task automatic quiet_case();
    trial_t t;
    for (int i = 0; i < 8; i++) begin
      t = '{SCENARIO_QUIET, 0, 0, 40, 1'b1, (i < 4) ? drops_address(i) : reports_address(i - 4),
            32'h0001_0000 << i, 50, EVENT_CYCLE};
      plan_trial(t, 1'b1);
      run_trial(t);
      if (result_error[1] || result_data[2] !== t.value)
        fail($sformatf("%s reads %h after a write of %h with no increment", register_name(t.address),
                       result_data[2], t.value));
    end
  endtask

  // The first access after the APB reset alone is a REPORTS write that meets
  // a report; its setup phase starts in the first pclk cycle after presetn
  // rises.
  task automatic apb_reset_case();
    trial_t t;
    int     k;
    t = '{SCENARIO_APB_RESET, 1, 0, 0, 1'b0, reports_address(1), 0, 0, EVENT_CYCLE};
    t.probe_index = probe_near(EVENT_CYCLE + 17) + 2;
    t.readback_index = t.probe_index + 16;
    apb_reset_index = t.probe_index - 9;
    begin_scenario(t, 1'b0);
    find_meeting(0, k);
    if (k <= SHIFT_LIMIT) begin
      write_shift(k, 32'h0000_0007, "first access after an APB reset, meeting a report");
      write_shift(k, 32'hFFFF_FFFF, "first access after an APB reset, wrap");
    end
    apb_reset_index = -1;
  endtask

  // A write, then a core reset alone, then a report: the reset clears the
  // written value. The first access after that reset starts in the first
  // pclk cycle after rst_n rises, and either ends with pslverr and no effect
  // or completes (interface specification, section 7).
  task automatic reset_between_case();
    trial_t t;
    int     first_index;
    t = '{SCENARIO_RESET_BETWEEN, 2, 0, 40, 1'b1, reports_address(2), 32'h7777_7777, 0, 0};
    second_reset_from = EVENT_CYCLE;
    second_reset_to   = EVENT_CYCLE + 100;
    first_index = index_after(core_time_ps(second_reset_to));
    t.event_cycle = second_reset_to + 300;
    plan.delete();
    plan.push_back('{t.probe_index, 1'b1, t.address, t.value});
    plan.push_back('{first_index, 1'b1, t.address, 32'h0000_0100});
    plan.push_back('{probe_near(t.event_cycle + 40), 1'b0, t.address, 32'h0});
    run_trial(t);
    second_reset_from = -1;
    second_reset_to   = -1;
    if (report_count[2] != 1) fail($sformatf("%0d reports after the second reset, expected 1", report_count[2]));
    if (result_error[0]) fail("REPORTS write before the core reset ended with pslverr");
    if (result_error[1] ? result_data[2] !== 32'd1 : result_data[2] !== 32'h0000_0101)
      fail($sformatf("REPORTS[2] reads %h after a write, a core reset, a %s first write and a report",
                     result_data[2], result_error[1] ? "refused" : "performed"));
    $display("first access after the core reset alone %s", result_error[1] ? "ended with pslverr" : "completed");
  endtask

  // The first access after both resets, in the first pclk cycle after rst_n
  // rises, writes DROPS[3], which no event moves.
  task automatic first_cycle_case();
    trial_t t;
    int     first_index;
    first_index = index_after(core_time_ps(0));
    t = '{SCENARIO_QUIET, 3, 0, first_index, 1'b1, drops_address(3), 32'h0000_0033, first_index + 20, 0};
    plan_trial(t, 1'b0);
    run_trial(t);
    if (result_error[0] ? result_data[1] !== 32'd0 : result_data[1] !== 32'h0000_0033)
      fail($sformatf("DROPS[3] reads %h after a %s first write", result_data[1],
                     result_error[0] ? "refused" : "performed"));
    $display("first access after both resets %s", result_error[0] ? "ended with pslverr" : "completed");
  endtask

  // ==========================================================================
  // Cases: partition counters through the configuration bus
  // ==========================================================================

  task automatic partition_case(input int scenario, input int partition, input int index, input int at);
    trial_t t;
    int     k;
    string  name;
    name = register_name(counter_address(partition, index));
    t = '{scenario, partition, 0, probe_near(at), 1'b0, counter_address(partition, index), 0, 0, EVENT_CYCLE};
    t.readback_index = t.probe_index + 14;
    begin_scenario(t, 1'b1);
    find_meeting(0, k);
    if (k > SHIFT_LIMIT) return;
    if (total - read_at[SHIFT_LIMIT] != 32'd1)
      fail($sformatf("%s counted %0d for one event", name, total - read_at[SHIFT_LIMIT]));
    write_shift(k, 32'hA5A5_0000 + 32'(16 * partition + index), {name, " write meeting the increment"});
    write_shift(k, 32'h0000_0000, {name, " cleared by a write of 0"});
    write_shift(k, 32'hFFFF_FFFF, {name, " wrap"});
    write_shift(k - 1, 32'h0000_0007, {name, " write one cycle after the increment"});
  endtask

  // The first access after both resets writes DISCARDED while the banks
  // clear, meeting the discard of a stack.
  task automatic discard_case(input int partition);
    trial_t t;
    int     k;
    t = '{SCENARIO_CLEARING, partition, 0, SETUP_INDEX, 1'b0, counter_address(partition, DISCARDED), 0, 0, 0};
    t.readback_index = t.probe_index + 30;
    begin_scenario(t, 1'b0);
    find_meeting(20, k);
    if (k > SHIFT_LIMIT) return;
    write_shift(k, 32'h0000_0007, "first access after reset, DISCARDED meeting a discard");
    write_shift(k, 32'hFFFF_FFFF, "first access after reset, DISCARDED wrap");
    write_shift(k + 1, 32'h0000_1234, "first access after reset, DISCARDED before a discard");
  endtask

  task automatic ageout_case(input int partition);
    trial_t t;
    int     k;
    t = '{SCENARIO_AGEOUT, partition, 0, -1, 1'b0, counter_address(partition, AGEOUTS), 0, 0, EVENT_CYCLE};
    t.readback_index = probe_near(6000);
    plan_trial(t, 1'b0);
    run_trial(t);
    if (report_count[partition] != 2 || result_data[result_data.size() - 1] !== 32'd1) begin
      fail($sformatf("AGEOUTS[%0d] reads %h with %0d reports, expected 1 and 2", partition,
                     result_data[result_data.size() - 1], report_count[partition]));
      return;
    end
    $display("AGEOUTS[%0d]: notice reported at core cycle %0d", partition, report_latest[partition]);
    t.probe_index = probe_near(report_latest[partition] - 8);
    t.readback_index = t.probe_index + 14;
    begin_scenario(t, 1'b0);
    find_meeting(0, k);
    if (k > SHIFT_LIMIT) return;
    write_shift(k, 32'h5A5A_5A5A, "AGEOUTS write meeting an age-out");
    write_shift(k, 32'hFFFF_FFFF, "AGEOUTS wrap");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint watchdog_ns = 600_000;

  initial begin
    string outcome;
    string group;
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
    end
    timestamp = '0;
    if (!$value$plusargs("outcome=%s", outcome)) outcome = "write_wins";
    if (outcome == "keep_increment") keep_increment = 1'b1;
    else if (outcome != "write_wins") fail($sformatf("unknown outcome %s", outcome));
    if (!$value$plusargs("group=%s", group)) group = "top";
    $display("outcome: %s, group %s", keep_increment ? "the write keeps the increment" : "the write wins", group);
    @(posedge pclk);

    if (group == "top") begin
      first_cycle_case();
      quiet_case();
      report_case(0, 1'b1);
      for (int s = 1; s < 4; s++) report_case(s, 1'b0);
      apb_reset_case();
      reset_between_case();
      drops_rate_case(1, 3);
      drops_rate_case(0, 4);
      drops_heavy_case(2);
      drops_rate_case(3, 3);
    end else if (group == "partition") begin
      partition_case(SCENARIO_STACK, 0, STACKS, EVENT_CYCLE + 2);
      partition_case(SCENARIO_STACK, 1, RECORDS, EVENT_CYCLE + 9);
      partition_case(SCENARIO_MALFORMED, 2, MALFORMED, EVENT_CYCLE + 5);
      partition_case(SCENARIO_STACK, 3, STACKS, EVENT_CYCLE + 2);
      partition_case(SCENARIO_REPORT, 3, UPDATES, EVENT_CYCLE + 13);
      discard_case(1);
      ageout_case(2);
    end else fail($sformatf("unknown group %s", group));

    $display("trials %0d, writes meeting an increment %0d", trials, meetings);
    if (meetings < 4) fail($sformatf("bench: only %0d writes met an increment", meetings));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(watchdog_ns * 1ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
