// ============================================================================
// counter_pipe_tb.sv
// Partition counter writes that meet an increment
// ============================================================================

module counter_pipe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Configuration words and counters
  // ==========================================================================

  localparam logic [5:0] WORD_CONTROL   = 6'h00;
  localparam logic [5:0] WORD_AGE_LIMIT = 6'h01;
  localparam logic [5:0] WORD_COUNTER   = 6'h10;

  localparam int STACKS    = 0;
  localparam int RECORDS   = 1;
  localparam int MALFORMED = 2;
  localparam int DISCARDED = 3;
  localparam int UPDATES   = 4;
  localparam int AGEOUTS   = 5;

  localparam string COUNTER_NAME [6] = '{"STACKS", "RECORDS", "MALFORMED", "DISCARDED", "UPDATES", "AGEOUTS"};

  // ==========================================================================
  // Scenarios and their timing
  // ==========================================================================

  // Cycle 0 is the first cycle with rst_n high at the port. The partition
  // registers rst_n once more, so its logic leaves reset one cycle later.
  localparam int RESET_CYCLES   = 16;
  localparam int FIRST_ACCEPTED = 1;
  localparam int CLEAR_CYCLES   = 256;

  localparam int SCENARIO_QUIET        = 0;
  localparam int SCENARIO_GOOD         = 1;
  localparam int SCENARIO_MALFORMED    = 2;
  localparam int SCENARIO_CLEARING     = 3;
  localparam int SCENARIO_AGEOUT       = 4;
  localparam int SCENARIO_SECOND_RESET = 5;

  localparam int STACK_CYCLE        = 300;
  localparam int SETUP_CYCLE        = 290;
  localparam int AGEOUT_ENTRIES     = 8;
  localparam int AGEOUT_TIME_JUMP   = 420;
  localparam int AGEOUT_LAST_CYCLE  = 5200;
  localparam int SECOND_RESET_CYCLE = 330;

  localparam logic [14:0] TICK_START     = 15'h0400;
  localparam logic [31:0] AGE_LIMIT_DATA = 32'h0000_1000;

  // Between requests the bus shows a write of the last configuration data,
  // so a counter that loads config_wdata without config_valid is seen.
  localparam logic [31:0] IDLE_WDATA = 32'h0000_1000;

  localparam int NO_WRITE = -1000;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real      period_ns;
  realtime  clk_high;
  realtime  clk_low;
  logic     clk = 1'b0;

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

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n = 1'b0;
  logic         pipe_valid = 1'b0;
  logic         pipe_last = 1'b0;
  logic [511:0] pipe_data = '0;
  logic [5:0]   pipe_offset = '0;
  logic [3:0]   pipe_hops = '0;
  logic [15:0]  pipe_bitmap = '0;
  logic [8:0]   pipe_dest = '0;
  logic [2:0]   pipe_path = '0;
  logic [31:0]  pipe_time = '0;
  logic [14:0]  timestamp = TICK_START;

  logic         record_out_valid;
  logic [8:0]   record_out_dest;
  logic [2:0]   record_out_path;
  logic [2:0]   record_out_mask;
  logic [15:0]  record_out_util;
  logic [15:0]  record_out_occ;
  logic [15:0]  record_out_lat;
  logic [14:0]  record_out_time;

  logic         record_in_valid = 1'b0;
  logic [77:0]  record_in = '0;
  logic         record_in_ready;

  logic         score_valid;
  logic [6:0]   score_dest;
  logic [2:0]   score_path;
  logic [7:0]   score_value;

  logic         config_valid = 1'b0;
  logic         config_write = 1'b1;
  logic [5:0]   config_addr = WORD_COUNTER;
  logic [31:0]  config_wdata = IDLE_WDATA;
  logic [31:0]  config_rdata;

  logic [3:0]   scan_out;
  logic         busy;

  telemetry_pipe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .pipe_valid       (pipe_valid),
    .pipe_last        (pipe_last),
    .pipe_data        (pipe_data),
    .pipe_offset      (pipe_offset),
    .pipe_hops        (pipe_hops),
    .pipe_bitmap      (pipe_bitmap),
    .pipe_dest        (pipe_dest),
    .pipe_path        (pipe_path),
    .pipe_time        (pipe_time),
    .timestamp        (timestamp),
    .record_out_valid (record_out_valid),
    .record_out_dest  (record_out_dest),
    .record_out_path  (record_out_path),
    .record_out_mask  (record_out_mask),
    .record_out_util  (record_out_util),
    .record_out_occ   (record_out_occ),
    .record_out_lat   (record_out_lat),
    .record_out_time  (record_out_time),
    .record_in_valid  (record_in_valid),
    .record_in_dest   (record_in[77:69]),
    .record_in_path   (record_in[68:66]),
    .record_in_mask   (record_in[65:63]),
    .record_in_util   (record_in[62:47]),
    .record_in_occ    (record_in[46:31]),
    .record_in_lat    (record_in[30:15]),
    .record_in_time   (record_in[14:0]),
    .record_in_ready  (record_in_ready),
    .score_valid      (score_valid),
    .score_dest       (score_dest),
    .score_path       (score_path),
    .score_value      (score_value),
    .config_valid     (config_valid),
    .config_write     (config_write),
    .config_addr      (config_addr),
    .config_wdata     (config_wdata),
    .config_rdata     (config_rdata),
    .busy             (busy)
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
  // Record loop standing in for the top's crossbar queue
  // ==========================================================================

  // A record seen on record_out in cycle c is written at edge c+1 and offered
  // on record_in from cycle c+1, as the top's queue does (specification,
  // section 6). It leaves at the edge that ends a cycle with valid and ready.
  logic [77:0] loop_queue [$];
  bit          offered_taken = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      loop_queue.delete();
      offered_taken = 1'b0;
    end else if (offered_taken) begin
      void'(loop_queue.pop_front());
    end
    record_in_valid = (loop_queue.size() > 0);
    record_in       = record_in_valid ? loop_queue[0] : '0;
    offered_taken   = record_in_valid && record_in_ready;
    if (rst_n && record_out_valid)
      loop_queue.push_back({record_out_dest, record_out_path, record_out_mask, record_out_util, record_out_occ,
                            record_out_lat, record_out_time});
  end

  // ==========================================================================
  // Stimulus of each scenario
  // ==========================================================================

  // A one-beat stack of one hop with a utilization word, offset 0
  task automatic present_stack(input logic [8:0] dest, input logic [2:0] path, input logic [3:0] hops,
                               input logic [15:0] util);
    pipe_valid  = 1'b1;
    pipe_last   = 1'b1;
    pipe_data   = {16'h0000, util, 480'(0)};
    pipe_offset = 6'd0;
    pipe_hops   = hops;
    pipe_bitmap = 16'h0100;
    pipe_dest   = dest;
    pipe_path   = path;
    pipe_time   = {7'h15, TICK_START, 10'h155};
  endtask

  task automatic drive_pipe(input int scenario, input int c);
    pipe_valid = 1'b0;
    pipe_last  = 1'b0;
    case (scenario)
      SCENARIO_GOOD:
        if (c == STACK_CYCLE) present_stack(9'd37, 3'd2, 4'd1, 16'h1234);
      SCENARIO_MALFORMED:
        if (c == STACK_CYCLE) present_stack(9'd37, 3'd2, 4'd0, 16'h1234);
      SCENARIO_CLEARING:
        if (c >= FIRST_ACCEPTED && c < FIRST_ACCEPTED + 12 && (c - FIRST_ACCEPTED) % 4 == 0)
          present_stack(9'd9, 3'(c), 4'd1, 16'h0100);
      SCENARIO_AGEOUT:
        if (c >= STACK_CYCLE && c < STACK_CYCLE + 4 * AGEOUT_ENTRIES && (c - STACK_CYCLE) % 4 == 0)
          present_stack(9'd20 + 9'((c - STACK_CYCLE) / 16), 3'((c - STACK_CYCLE) / 4), 4'd1, 16'h2000);
      SCENARIO_SECOND_RESET:
        if (c == SECOND_RESET_CYCLE + RESET_CYCLES + FIRST_ACCEPTED) present_stack(9'd9, 3'd1, 4'd1, 16'h0100);
      default: ;
    endcase
  endtask

  // Timestamp in ticks; the age-out scenario moves it past the age limit once
  // the stacks' updates are written.
  function automatic logic [14:0] scenario_time(input int scenario, input int c);
    if (scenario == SCENARIO_AGEOUT && c >= AGEOUT_TIME_JUMP) return TICK_START + 15'd100;
    return TICK_START;
  endfunction

  function automatic bit in_reset(input int scenario, input int c);
    if (c < 0) return 1'b1;
    if (scenario == SCENARIO_SECOND_RESET) return c >= SECOND_RESET_CYCLE && c < SECOND_RESET_CYCLE + RESET_CYCLES;
    return 1'b0;
  endfunction

  // The logic behind the port stays in reset one cycle longer than rst_n
  function automatic bit logic_in_reset(input int scenario, input int c);
    return in_reset(scenario, c) || in_reset(scenario, c - 1);
  endfunction

  // Configuration writes that come before the counter write. The age-out
  // scenario enables age-out with a limit of 2 ticks.
  function automatic bit setup_access(input int scenario, input int c, output logic [5:0] word,
                                      output logic [31:0] data);
    word = WORD_AGE_LIMIT;
    data = AGE_LIMIT_DATA;
    if (scenario == SCENARIO_AGEOUT) begin
      if (c == SETUP_CYCLE) begin
        word = WORD_CONTROL;
        data = 32'h0000_0001;
        return 1'b1;
      end
      if (c == SETUP_CYCLE + 1) begin
        data = 32'h0000_0002;
        return 1'b1;
      end
      return 1'b0;
    end
    return (scenario == SCENARIO_GOOD || scenario == SCENARIO_MALFORMED) && c == SETUP_CYCLE;
  endfunction

  // ==========================================================================
  // Trials
  // ==========================================================================

  typedef struct {
    int          scenario;
    int          counter;
    int          write_cycle;
    logic [31:0] write_value;
    int          read_first;
    int          read_last;
    int          last_cycle;
  } trial_t;

  // Each trial starts from a reset, so every trial of a scenario sees the same
  // increments at the same edges. A request in cycle c takes effect, or loads
  // config_rdata with the value held in cycle c, at the edge that ends cycle
  // c (interface specification, section 6), so a read and a write in cycle c
  // refer to the same edge.
  logic [31:0] seen [int];
  logic [31:0] final_value;

  task automatic run_trial(input trial_t t);
    bit          read_issued;
    int          read_cycle;
    logic [5:0]  word;
    logic [31:0] data;

    seen.delete();
    final_value = 'x;
    read_issued = 1'b0;
    read_cycle  = 0;
    trials++;
    for (int c = -RESET_CYCLES; c <= t.last_cycle + 1; c++) begin
      @(negedge clk);
      if (read_issued) begin
        if (read_cycle == t.last_cycle) final_value = config_rdata;
        else seen[read_cycle] = config_rdata;
        read_issued = 1'b0;
      end
      rst_n = !in_reset(t.scenario, c);
      drive_pipe(t.scenario, c);
      timestamp = scenario_time(t.scenario, c);

      config_valid = 1'b0;
      config_write = 1'b1;
      config_addr  = WORD_COUNTER + 6'(t.counter);
      config_wdata = IDLE_WDATA;
      if (c > t.last_cycle) begin
      end else if (setup_access(t.scenario, c, word, data)) begin
        config_valid = 1'b1;
        config_addr  = word;
        config_wdata = data;
      end else if (c == t.write_cycle) begin
        config_valid = 1'b1;
        config_wdata = t.write_value;
      end else if (c == t.last_cycle || (c >= t.read_first && c <= t.read_last && !logic_in_reset(t.scenario, c))) begin
        config_valid = 1'b1;
        config_write = 1'b0;
        read_issued  = 1'b1;
        read_cycle   = c;
      end
    end
  endtask

  // ==========================================================================
  // Expected values
  // ==========================================================================

  logic [31:0] reference [int];
  logic [31:0] total;

  // With the increments of the reference trial, a write of V in cycle w loads
  // V at edge w+1 (and the increment of that edge in C1); every later
  // increment adds to it.
  function automatic logic [31:0] expected_value(input int w, input logic [31:0] value, input logic [31:0] later);
    logic [31:0] kept;
    kept = keep_increment ? reference[w + 1] - reference[w] : 32'd0;
    return value + kept + (later - reference[w + 1]);
  endfunction

  // A partition counter takes its increment at the event's own edge
  // (specification, section 18.2), which the ports do not show. The reference
  // trial runs the scenario without a write and reads the counter in every
  // cycle of the window, which gives those edges.
  task automatic calibrate(input int scenario, input int counter, input int first, input int last, input int end_cycle);
    trial_t t;
    t = '{scenario, counter, NO_WRITE, 32'd0, first, last, end_cycle};
    run_trial(t);
    reference = seen;
    total     = final_value;
    for (int c = first + 1; c <= last; c++) begin
      if (reference.exists(c) && reference.exists(c - 1) && reference[c] - reference[c - 1] > 32'd1)
        fail($sformatf("%s rose by %0d at edge %0d with no write, expected at most 1", COUNTER_NAME[counter],
                       reference[c] - reference[c - 1], c));
    end
  endtask

  // One write trial, checked in every cycle read and at the end
  task automatic write_trial(input int scenario, input int counter, input int last, input int end_cycle, input int w,
                             input logic [31:0] value, input string label);
    trial_t      t;
    logic [31:0] expected;

    if (!reference.exists(w) || !reference.exists(w + 1)) begin
      fail($sformatf("bench: %s write in cycle %0d lies outside the reference window", label, w));
      return;
    end
    t = '{scenario, counter, w, value, w + 1, last, end_cycle};
    run_trial(t);
    if (reference[w + 1] != reference[w]) meetings++;
    foreach (seen[c]) begin
      expected = expected_value(w, value, reference[c]);
      if (seen[c] !== expected)
        fail($sformatf("%s: %s read %h in cycle %0d after a write of %h in cycle %0d, expected %h", label,
                       COUNTER_NAME[counter], seen[c], c, value, w, expected));
    end
    expected = expected_value(w, value, total);
    if (final_value !== expected)
      fail($sformatf("%s: %s ends at %h after a write of %h in cycle %0d, expected %h", label, COUNTER_NAME[counter],
                     final_value, value, w, expected));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  function automatic int first_increment(input int first, input int last);
    for (int c = first + 1; c <= last; c++)
      if (reference.exists(c) && reference.exists(c - 1) && reference[c] != reference[c - 1]) return c;
    return -1;
  endfunction

  // The write sweeps every cycle of the window, so it meets the counter's own
  // increment once and the other counters' increments of the scenario at
  // other cycles. At its own increment it also carries into bit 3 and wraps.
  task automatic sweep_case(input int scenario, input int counter, input int first, input int last,
                            input int end_cycle, input logic [31:0] count_expected);
    int    edge_at;
    string name;

    name = COUNTER_NAME[counter];
    calibrate(scenario, counter, first, last, end_cycle);
    if (total - reference[first] != count_expected)
      fail($sformatf("%s counted %0d without a write, expected %0d", name, total - reference[first], count_expected));
    edge_at = first_increment(first, last);
    if (count_expected != 0 && edge_at < 0) begin
      fail($sformatf("%s did not increment within cycles %0d to %0d", name, first, last));
      return;
    end
    if (edge_at >= 0) $display("%s increments at edge %0d", name, edge_at);
    for (int w = first; w < last; w++)
      write_trial(scenario, counter, last, end_cycle, w, 32'h5A5A_0000 + 32'(w),
                  $sformatf("%s write in cycle %0d", name, w));
    if (edge_at < 0) return;
    write_trial(scenario, counter, last, end_cycle, edge_at - 1, 32'h0000_0000, {name, " cleared by a write of 0"});
    write_trial(scenario, counter, last, end_cycle, edge_at - 1, 32'h0000_0007, {name, " carry out of bit 2"});
    write_trial(scenario, counter, last, end_cycle, edge_at - 1, 32'hFFFF_FFFF, {name, " wrap"});
  endtask

  task automatic quiet_case();
    for (int k = 0; k < 6; k++) begin
      calibrate(SCENARIO_QUIET, k, STACK_CYCLE - 10, STACK_CYCLE + 10, STACK_CYCLE + 12);
      if (total != 32'd0) fail($sformatf("%s reads %h with no event, expected 0", COUNTER_NAME[k], total));
      write_trial(SCENARIO_QUIET, k, STACK_CYCLE + 10, STACK_CYCLE + 12, STACK_CYCLE - 5, 32'h8000_0000 >> k,
                  {COUNTER_NAME[k], " write with no increment"});
    end
  endtask

  // The first access after reset: a request in cycle 0 meets logic still in
  // reset and has no effect, and one in cycle 1 is the first that counts.
  // Stacks arriving in the clear are discarded and counted.
  task automatic first_access_case();
    trial_t      t;
    int          edge_at;
    int          first;
    int          last;
    int          end_cycle;

    first     = FIRST_ACCEPTED;
    last      = 40;
    end_cycle = CLEAR_CYCLES + 20;
    calibrate(SCENARIO_CLEARING, DISCARDED, first, last, end_cycle);
    if (total != 32'd3) fail($sformatf("DISCARDED counted %0d stacks in the clear, expected 3", total));
    edge_at = first_increment(first, last);
    if (edge_at < 0) begin
      fail("DISCARDED did not increment in the clear");
      return;
    end
    $display("DISCARDED first increments at edge %0d", edge_at);
    write_trial(SCENARIO_CLEARING, DISCARDED, last, end_cycle, FIRST_ACCEPTED,
                32'h0000_0007, "first access after reset");
    if (edge_at - 1 != FIRST_ACCEPTED)
      write_trial(SCENARIO_CLEARING, DISCARDED, last, end_cycle, edge_at - 1,
                  32'hFFFF_FFFF, "first access after reset meeting the first discard");

    t = '{SCENARIO_CLEARING, DISCARDED, FIRST_ACCEPTED - 1, 32'h1111_1111, first, last, end_cycle};
    run_trial(t);
    foreach (seen[c])
      if (seen[c] !== reference[c])
        fail($sformatf("a write in the last cycle of reset: DISCARDED read %h in cycle %0d, expected %h", seen[c], c,
                       reference[c]));
    if (final_value !== total)
      fail($sformatf("a write in the last cycle of reset left DISCARDED at %h, expected %h", final_value, total));
  endtask

  // A write, then a core reset, then an increment: the reset clears the
  // written value and the counter starts from 0.
  task automatic reset_between_case();
    trial_t      t;
    int          resumed;

    resumed = SECOND_RESET_CYCLE + RESET_CYCLES;
    calibrate(SCENARIO_SECOND_RESET, DISCARDED, resumed + FIRST_ACCEPTED, resumed + 30, resumed + 60);
    if (total != 32'd1) fail($sformatf("DISCARDED counted %0d after the second reset, expected 1", total));
    t = '{SCENARIO_SECOND_RESET, DISCARDED, SECOND_RESET_CYCLE - 4, 32'h7777_7777, SECOND_RESET_CYCLE - 3,
          resumed + 30, resumed + 60};
    run_trial(t);
    foreach (seen[c]) begin
      if (c < SECOND_RESET_CYCLE && seen[c] !== 32'h7777_7777)
        fail($sformatf("DISCARDED read %h in cycle %0d before the reset, expected the written 77777777", seen[c], c));
      if (c >= resumed && seen[c] !== reference[c])
        fail($sformatf("DISCARDED read %h in cycle %0d after the reset, expected %h", seen[c], c, reference[c]));
    end
    if (final_value !== total)
      fail($sformatf("DISCARDED ends at %h after a write, a reset and a discard, expected %h", final_value, total));
  endtask

  task automatic ageout_case();
    int          edge_at;
    int          last;

    calibrate(SCENARIO_AGEOUT, AGEOUTS, AGEOUT_TIME_JUMP, AGEOUT_LAST_CYCLE, AGEOUT_LAST_CYCLE + 2);
    if (total != 32'(AGEOUT_ENTRIES))
      fail($sformatf("AGEOUTS counted %0d, expected %0d", total, AGEOUT_ENTRIES));
    edge_at = first_increment(AGEOUT_TIME_JUMP, AGEOUT_LAST_CYCLE);
    if (edge_at < 0) begin
      fail("AGEOUTS did not increment");
      return;
    end
    $display("AGEOUTS first increments at edge %0d", edge_at);
    last = edge_at + 8;
    write_trial(SCENARIO_AGEOUT, AGEOUTS, last, AGEOUT_LAST_CYCLE + 2, edge_at - 1,
                32'h5A5A_0F05, "AGEOUTS write meeting the increment");
    write_trial(SCENARIO_AGEOUT, AGEOUTS, last, AGEOUT_LAST_CYCLE + 2, edge_at - 1,
                32'hFFFF_FFFF, "AGEOUTS wrap");
    write_trial(SCENARIO_AGEOUT, AGEOUTS, last, AGEOUT_LAST_CYCLE + 2, edge_at,
                32'h0000_0007, "AGEOUTS write one cycle after the increment");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint watchdog_ns = 400_000;

  initial begin
    string outcome;
    if (!$value$plusargs("outcome=%s", outcome)) outcome = "write_wins";
    if (outcome == "keep_increment") keep_increment = 1'b1;
    else if (outcome != "write_wins") fail($sformatf("unknown outcome %s", outcome));
    $display("outcome: %s", keep_increment ? "the write keeps the increment" : "the write wins");

    quiet_case();
    for (int k = 0; k < 6; k++) sweep_case(SCENARIO_GOOD, k, STACK_CYCLE - 2, STACK_CYCLE + 16, STACK_CYCLE + 30,
                                           (k == STACKS || k == RECORDS || k == UPDATES) ? 32'd1 : 32'd0);
    sweep_case(SCENARIO_MALFORMED, MALFORMED, STACK_CYCLE - 2, STACK_CYCLE + 10, STACK_CYCLE + 20, 32'd1);
    sweep_case(SCENARIO_MALFORMED, STACKS, STACK_CYCLE - 2, STACK_CYCLE + 10, STACK_CYCLE + 20, 32'd1);
    sweep_case(SCENARIO_CLEARING, DISCARDED, FIRST_ACCEPTED, 14, 60, 32'd3);
    sweep_case(SCENARIO_CLEARING, STACKS, FIRST_ACCEPTED, 14, 60, 32'd3);
    first_access_case();
    reset_between_case();
    ageout_case();

    if (meetings < 8) fail($sformatf("bench: only %0d writes met an increment", meetings));
    $display("trials %0d, writes meeting an increment %0d", trials, meetings);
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
