// ============================================================================
// metric_bank.sv
// Per-destination moving averages, sweep and score
// ============================================================================

module metric_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [14:0]  timestamp,

  input  logic         record_in_valid,
  input  logic [6:0]   record_in_dest,
  input  logic [2:0]   record_in_path,
  input  logic [2:0]   record_in_mask,
  input  logic [15:0]  record_in_util,
  input  logic [15:0]  record_in_occ,
  input  logic [15:0]  record_in_lat,
  input  logic [14:0]  record_in_time,
  output logic         record_in_ready,

  output logic         score_valid,
  output logic [6:0]   score_dest,
  output logic [2:0]   score_path,
  output logic [7:0]   score_value,

  input  logic         ageout_enable,
  input  logic [12:0]  age_limit,
  input  logic [4:0]   shift_util,
  input  logic [4:0]   shift_occ,
  input  logic [4:0]   shift_lat,
  input  logic [127:0] weights,

  output logic         busy,
  output logic         update_event,
  output logic         ageout_event
);

  localparam int          NOTICE_WAIT = 16;
  localparam int          SWEEP_WAIT  = 16;
  localparam logic [15:0] NO_SAMPLE   = 16'hFFFF;

  // ==========================================================================
  // Slot phase and clear
  // ==========================================================================

  // read_phase is 1 in the cycle that ends on a read edge
  logic       read_phase;
  logic [7:0] clear_row;
  logic       clear_last;
  logic       busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b1;
    end else begin
      read_phase <= ~read_phase;
    end
  end

  assign clear_last = busy & (clear_row == 8'hFF);
  assign busy_next  = busy & ~clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b1;
      clear_row <= 8'd0;
    end else if (busy) begin
      busy      <= ~clear_last;
      clear_row <= clear_row + 8'd1;
    end
  end

  // ==========================================================================
  // Pipeline state declarations
  // ==========================================================================

  // read stage (loaded at the read edge)
  logic         op0_update_valid;
  logic [9:0]   op0_update_index;
  logic [2:0]   op0_update_mask;
  logic [15:0]  op0_update_sample [3];
  logic [14:0]  op0_update_time;
  logic         op0_sweep_attempt;
  logic         op0_sweep_valid;
  logic [1:0]   op0_sweep_macro;
  logic [7:0]   op0_sweep_row;
  logic [9:0]   op0_sweep_index;

  // read data stage (loaded at the write edge)
  logic [63:0]  update_read_data;
  logic [63:0]  sweep_read_data;
  logic         update_forward;
  logic         sweep_forward;

  // stage 1 (loaded at the read edge)
  logic         s1_update_valid;
  logic [9:0]   s1_update_index;
  logic [15:0]  s1_base [3];
  logic [16:0]  s1_diff [3];
  logic [7:0]   s1_weight;
  logic [14:0]  s1_time;
  logic         s1_sweep_valid;
  logic [9:0]   s1_sweep_index;
  logic         s1_sweep_write;
  logic         s1_sweep_ageout;
  logic [63:0]  s1_sweep_data;

  // forwarding copy (loaded at the write edge)
  logic         forward_valid;
  logic [9:0]   forward_index;
  logic [63:0]  forward_entry;

  // age-out notice
  logic         notice_pending;
  logic [9:0]   notice_index;
  logic [4:0]   notice_wait;

  // sweep control
  logic         sweep_issue;
  logic [1:0]   sweep_macro;
  logic [7:0]   sweep_row;
  logic [7:0]   sweep_pointer [4];
  logic [4:0]   sweep_skips [4];

  // SRAM controls for the next cycle
  logic [3:0]   control_enable;
  logic [3:0]   control_write;
  logic [3:0]   control_update;
  logic [3:0]   control_sweep;
  logic [7:0]   control_row [4];

  // ==========================================================================
  // Sweep choice and record_in_ready
  // ==========================================================================

  // The sweep target is registered at the write edge, so the record_in path
  // to the SRAM pins only sees a macro decode and the address mux.
  logic sweep_allow;
  logic sweep_force;
  logic notice_force;

  assign sweep_allow  = ~busy_next & ~notice_pending & ~op0_sweep_valid
                      & ~(s1_sweep_valid & s1_sweep_ageout);
  assign sweep_force  = sweep_allow & (sweep_skips[sweep_macro] == 5'(SWEEP_WAIT));
  assign notice_force = notice_pending & (notice_wait == 5'(NOTICE_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_issue     <= 1'b0;
      sweep_macro     <= 2'd0;
      record_in_ready <= 1'b0;
    end else if (read_phase) begin
      sweep_issue     <= 1'b0;
      record_in_ready <= 1'b0;
      if (sweep_issue) begin
        sweep_macro <= sweep_macro + 2'd1;
      end
    end else begin
      sweep_issue     <= sweep_allow;
      record_in_ready <= ~busy_next & ~sweep_force & ~notice_force;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_phase) begin
      sweep_row <= sweep_pointer[sweep_macro];
    end
  end

  // Pointer and skip count follow the op once it is in the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        sweep_pointer[m] <= 8'd0;
        sweep_skips[m]   <= 5'd0;
      end
    end else if (!read_phase && op0_sweep_attempt) begin
      if (op0_sweep_valid) begin
        sweep_pointer[op0_sweep_macro] <= sweep_pointer[op0_sweep_macro] + 8'd1;
        sweep_skips[op0_sweep_macro]   <= 5'd0;
      end else if (sweep_skips[op0_sweep_macro] != 5'(SWEEP_WAIT)) begin
        sweep_skips[op0_sweep_macro]   <= sweep_skips[op0_sweep_macro] + 5'd1;
      end
    end
  end

  // ==========================================================================
  // SRAM controls
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 4'hF;
      control_write  <= 4'hF;
      control_update <= 4'h0;
      control_sweep  <= 4'h0;
      for (int m = 0; m < 4; m++) begin
        control_row[m] <= 8'd0;
      end
    end else if (busy_next) begin
      control_enable <= 4'hF;
      control_write  <= 4'hF;
      control_update <= 4'h0;
      control_sweep  <= 4'h0;
      for (int m = 0; m < 4; m++) begin
        control_row[m] <= clear_row + 8'd1;
      end
    end else if (read_phase) begin
      for (int m = 0; m < 4; m++) begin
        control_enable[m] <= op0_update_valid & (op0_update_index[1:0] == 2'(m));
        control_write[m]  <= op0_update_valid & (op0_update_index[1:0] == 2'(m));
        control_update[m] <= op0_update_valid & (op0_update_index[1:0] == 2'(m));
        control_sweep[m]  <= op0_sweep_valid & (op0_sweep_macro == 2'(m));
        control_row[m]    <= (op0_update_valid & (op0_update_index[1:0] == 2'(m)))
                           ? op0_update_index[9:2] : op0_sweep_row;
      end
    end else begin
      control_write  <= 4'h0;
      control_update <= 4'h0;
      control_sweep  <= 4'h0;
      for (int m = 0; m < 4; m++) begin
        control_enable[m] <= sweep_allow & (sweep_macro == 2'(m));
        control_row[m]    <= sweep_pointer[sweep_macro];
      end
    end
  end

  // ==========================================================================
  // SRAM macros
  // ==========================================================================

  logic        update_fire;
  logic [3:0]  update_select;
  logic        sweep_cancel;
  logic        sweep_commit;
  logic [63:0] update_entry;
  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [7:0]  sram_address [4];
  logic [63:0] sram_write_data [4];
  logic [63:0] sram_read_data [4];

  assign update_fire = record_in_valid & record_in_ready;

  // An update read one slot after a sweep op on the same entry wins, and the
  // sweep write-back is dropped.
  assign sweep_cancel = op0_update_valid & (op0_update_index == s1_sweep_index);
  assign sweep_commit = s1_sweep_valid & s1_sweep_write & ~sweep_cancel;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign update_select[m]   = update_fire & (record_in_path[1:0] == 2'(m));
    assign sram_enable[m]     = update_select[m] | control_enable[m] | (control_sweep[m] & sweep_commit);
    assign sram_write[m]      = control_write[m] | (control_sweep[m] & sweep_commit);
    assign sram_address[m]    = update_select[m] ? {record_in_dest, record_in_path[2]} : control_row[m];
    assign sram_write_data[m] = control_update[m] ? update_entry : s1_sweep_data;

    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (sram_enable[m]),
      .write_enable (sram_write[m]),
      .address      (sram_address[m]),
      .write_data   (sram_write_data[m]),
      .read_data    (sram_read_data[m])
    );
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic record_clock;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_in_ready),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    op0_update_index     <= {record_in_dest, record_in_path};
    op0_update_mask      <= record_in_mask;
    op0_update_sample[0] <= record_in_util;
    op0_update_sample[1] <= record_in_occ;
    op0_update_sample[2] <= record_in_lat;
    op0_update_time      <= record_in_time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op0_update_valid  <= 1'b0;
      op0_sweep_attempt <= 1'b0;
      op0_sweep_valid   <= 1'b0;
    end else if (read_phase) begin
      op0_update_valid  <= update_fire;
      op0_sweep_attempt <= sweep_issue;
      op0_sweep_valid   <= sweep_issue & ~(update_fire & (record_in_path[1:0] == sweep_macro));
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase) begin
      op0_sweep_macro <= sweep_macro;
      op0_sweep_row   <= sweep_row;
    end
  end

  assign op0_sweep_index = {op0_sweep_row, op0_sweep_macro};

  // ==========================================================================
  // Read data stage
  // ==========================================================================

  logic update_read_clock;
  logic sweep_read_clock;

  clock_gate u_update_read_gate (
    .clk         (clk),
    .enable      (~read_phase & op0_update_valid),
    .test_enable (scan_en),
    .gated_clk   (update_read_clock)
  );

  clock_gate u_sweep_read_gate (
    .clk         (clk),
    .enable      (~read_phase & op0_sweep_valid),
    .test_enable (scan_en),
    .gated_clk   (sweep_read_clock)
  );

  always_ff @(posedge update_read_clock) begin
    update_read_data <= sram_read_data[op0_update_index[1:0]];
  end

  always_ff @(posedge sweep_read_clock) begin
    sweep_read_data <= sram_read_data[op0_sweep_macro];
  end

  // Forwarding matches against the op of the previous slot, now in stage 2.
  // A sweep op never needs a sweep source, because sweep ops are two slots
  // apart, and an update that meets a sweep write cancels it instead.
  always_ff @(posedge clk) begin
    if (!read_phase) begin
      update_forward <= s1_update_valid & (op0_update_index == s1_update_index);
      sweep_forward  <= s1_update_valid & (op0_sweep_index == s1_update_index);
    end
  end

  // ==========================================================================
  // Stage 1: update
  // ==========================================================================

  logic [63:0] update_old;
  logic        old_valid;
  logic [14:0] old_time;
  logic [15:0] old_field [3];
  logic [14:0] elapsed_raw;
  logic        out_of_order;
  logic [13:0] elapsed;
  logic [13:0] elapsed_at_least;
  logic [14:0] weight_select;
  logic [7:0]  weight;
  logic [14:0] new_time;
  logic [15:0] base_next [3];
  logic [16:0] diff_next [3];

  assign update_old   = update_forward ? forward_entry : update_read_data;
  assign old_valid    = update_old[63];
  assign old_time     = update_old[62:48];
  assign old_field[0] = update_old[15:0];
  assign old_field[1] = update_old[31:16];
  assign old_field[2] = update_old[47:32];

  // elapsed time, out of order counts as 0
  assign elapsed_raw  = op0_update_time - old_time;
  assign out_of_order = elapsed_raw[14];
  assign elapsed      = out_of_order ? 14'd0 : elapsed_raw[13:0];
  assign new_time     = (old_valid & out_of_order) ? old_time : op0_update_time;

  // weight index by compares against powers of two
  always_comb begin
    for (int j = 0; j < 14; j++) begin
      elapsed_at_least[j] = |(elapsed >> j);
    end
    weight_select[0] = ~elapsed_at_least[0];
    for (int j = 1; j < 14; j++) begin
      weight_select[j] = elapsed_at_least[j-1] & ~elapsed_at_least[j];
    end
    weight_select[14] = elapsed_at_least[13];
    weight = 8'd0;
    for (int j = 0; j < 15; j++) begin
      weight = weight | ({8{weight_select[j]}} & weights[8*j +: 8]);
    end
  end

  // base value and difference per field
  always_comb begin
    for (int f = 0; f < 3; f++) begin
      if (op0_update_mask[f] && (!old_valid || old_field[f] == NO_SAMPLE)) begin
        base_next[f] = op0_update_sample[f];
        diff_next[f] = 17'd0;
      end else if (op0_update_mask[f]) begin
        base_next[f] = old_field[f];
        diff_next[f] = {1'b0, op0_update_sample[f]} - {1'b0, old_field[f]};
      end else begin
        base_next[f] = old_valid ? old_field[f] : NO_SAMPLE;
        diff_next[f] = 17'd0;
      end
    end
  end

  logic stage1_update_clock;

  clock_gate u_stage1_update_gate (
    .clk         (clk),
    .enable      (read_phase & op0_update_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_update_clock)
  );

  always_ff @(posedge stage1_update_clock) begin
    s1_update_index <= op0_update_index;
    s1_weight       <= weight;
    s1_time         <= new_time;
    for (int f = 0; f < 3; f++) begin
      s1_base[f] <= base_next[f];
      s1_diff[f] <= diff_next[f];
    end
  end

  // ==========================================================================
  // Stage 1: sweep
  // ==========================================================================

  logic [63:0] sweep_old;
  logic [14:0] age;
  logic        age_in_range;
  logic        too_old;
  logic        needs_clamp;
  logic [14:0] clamp_time;
  logic [63:0] sweep_data_next;

  assign sweep_old    = sweep_forward ? forward_entry : sweep_read_data;
  assign age          = timestamp - sweep_old[62:48];
  assign age_in_range = ~age[14];
  assign too_old      = sweep_old[63] & ageout_enable & age_in_range & (age[13:0] > {1'b0, age_limit});
  assign needs_clamp  = sweep_old[63] & age_in_range & age[13];
  assign clamp_time   = {timestamp[14:13] - 2'd1, timestamp[12:0]};

  always_comb begin
    if (too_old) begin
      sweep_data_next = {1'b0, sweep_old[62:0]};
    end else begin
      sweep_data_next = {sweep_old[63], clamp_time, sweep_old[47:0]};
    end
  end

  logic stage1_sweep_clock;

  // The clear writes this register's zeros, so it also loads while busy
  clock_gate u_stage1_sweep_gate (
    .clk         (clk),
    .enable      (busy | (read_phase & op0_sweep_valid)),
    .test_enable (scan_en),
    .gated_clk   (stage1_sweep_clock)
  );

  always_ff @(posedge stage1_sweep_clock) begin
    if (busy) begin
      s1_sweep_data <= 64'd0;
    end else begin
      s1_sweep_data <= sweep_data_next;
    end
    s1_sweep_index  <= op0_sweep_index;
    s1_sweep_write  <= too_old | needs_clamp;
    s1_sweep_ageout <= too_old;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_update_valid <= 1'b0;
      s1_sweep_valid  <= 1'b0;
    end else if (read_phase) begin
      s1_update_valid <= op0_update_valid;
      s1_sweep_valid  <= op0_sweep_valid;
    end
  end

  // ==========================================================================
  // Stage 2: new averages, written at the write edge
  // ==========================================================================

  // The base is added below the binary point, before the shift, so that the
  // product and the sum share one adder tree. The floor is unchanged because
  // the base has no fraction bits.
  logic signed [25:0] accumulate [3];
  logic        [15:0] new_field [3];

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      accumulate[f] = $signed({1'b0, s1_weight}) * $signed(s1_diff[f]) + $signed({2'b00, s1_base[f], 8'd0});
      new_field[f]  = accumulate[f][23:8];
    end
  end

  assign update_entry = {1'b1, s1_time, new_field[2], new_field[1], new_field[0]};

  logic forward_clock;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (~read_phase & s1_update_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_entry <= update_entry;
    forward_index <= s1_update_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (!read_phase) begin
      forward_valid <= s1_update_valid;
    end
  end

  assign update_event = ~read_phase & s1_update_valid;
  assign ageout_event = ~read_phase & sweep_commit & s1_sweep_ageout;

  // ==========================================================================
  // Age-out notice
  // ==========================================================================

  logic notice_cancel;
  logic notice_emit;

  assign notice_cancel = ~read_phase & op0_update_valid & (op0_update_index == notice_index);
  assign notice_emit   = read_phase & notice_pending & ~forward_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_pending <= 1'b0;
      notice_wait    <= 5'd0;
    end else if (ageout_event) begin
      notice_pending <= 1'b1;
      notice_wait    <= 5'd0;
    end else if (notice_cancel || notice_emit) begin
      notice_pending <= 1'b0;
    end else if (read_phase && notice_pending && notice_wait != 5'(NOTICE_WAIT + 1)) begin
      notice_wait    <= notice_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ageout_event) begin
      notice_index <= s1_sweep_index;
    end
  end

  // ==========================================================================
  // Score
  // ==========================================================================

  logic [15:0] util_term;
  logic [15:0] occ_term;
  logic [15:0] lat_term;
  logic [17:0] penalty;
  logic [9:0]  penalty_scaled;
  logic [7:0]  penalty_level;
  logic [7:0]  score_raw;
  logic [7:0]  score_next;

  assign util_term      = shift_util[4] ? 16'd0 : forward_entry[15:0] >> shift_util[3:0];
  assign occ_term       = shift_occ[4] ? 16'd0 : forward_entry[31:16] >> shift_occ[3:0];
  assign lat_term       = shift_lat[4] ? 16'd0 : forward_entry[47:32] >> shift_lat[3:0];
  assign penalty        = {2'b00, util_term} + {2'b00, occ_term} + {2'b00, lat_term};
  assign penalty_scaled = 10'(penalty >> 8);
  assign penalty_level  = (penalty_scaled[9:8] != 2'b00) ? 8'hFF : penalty_scaled[7:0];
  assign score_raw      = ~penalty_level;
  assign score_next     = (score_raw == 8'd0) ? 8'd1 : score_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= read_phase & (forward_valid | notice_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_dest  <= 7'd0;
      score_path  <= 3'd0;
      score_value <= 8'd0;
    end else if (read_phase && forward_valid) begin
      score_dest  <= forward_index[9:3];
      score_path  <= forward_index[2:0];
      score_value <= score_next;
    end else if (notice_emit) begin
      score_dest  <= notice_index[9:3];
      score_path  <= notice_index[2:0];
      score_value <= 8'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start after the first reset, because a random start state can
  // hold any combination before reset has acted.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      // one op per macro and edge, and reads never meet writes
      assert (!(op0_update_valid && op0_sweep_valid && op0_update_index[1:0] == op0_sweep_macro));
      assert ((update_select & sram_write) == 4'h0);
      assert ((control_update & control_sweep) == 4'h0);

      // sweep ops are two slots apart, so no sweep forwards from a sweep
      assert (!(op0_sweep_valid && s1_sweep_valid));

      // two-cycle forwarding: stage 1 takes the copy of the entry just written
      if (read_phase && op0_update_valid) begin
        assert (update_forward == (forward_valid && forward_index == op0_update_index));
      end

      // a notice is raised only when none is pending
      assert (!(ageout_event && notice_pending));
    end
  end

endmodule
