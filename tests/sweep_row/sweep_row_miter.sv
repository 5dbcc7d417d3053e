// ============================================================================
// sweep_row_miter.sv
// Released and mutated metric bank from equal inputs
// ============================================================================

`define SAME(name) (released.name == mutated.name)

module sweep_row_miter (
  input  logic         rst_n,
  input  logic [14:0]  timestamp,

  input  logic         record_in_valid,
  input  logic [6:0]   record_in_dest,
  input  logic [2:0]   record_in_path,
  input  logic [2:0]   record_in_mask,
  input  logic [15:0]  record_in_util,
  input  logic [15:0]  record_in_occ,
  input  logic [15:0]  record_in_lat,
  input  logic [14:0]  record_in_time,

  input  logic         ageout_enable,
  input  logic [12:0]  age_limit,
  input  logic [4:0]   shift_util,
  input  logic [4:0]   shift_occ,
  input  logic [4:0]   shift_lat,
  input  logic [127:0] weights
);

  // ==========================================================================
  // Clock and start
  // ==========================================================================

  logic       clk;
  logic       first_step;
  logic       reset_taken = 1'b0;
  logic [1:0] edges_since_reset;
  logic       settled;

  proof_clock u_clock (
    .clk        (clk),
    .first_step (first_step)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_taken       <= 1'b1;
      edges_since_reset <= 2'd0;
    end else if (edges_since_reset != 2'd2) begin
      edges_since_reset <= edges_since_reset + 2'd1;
    end
  end

  assign settled = reset_taken & (edges_since_reset == 2'd2);

  // ==========================================================================
  // Both banks
  // ==========================================================================

  logic         released_ready;
  logic         released_score_valid;
  logic [6:0]   released_score_dest;
  logic [2:0]   released_score_path;
  logic [7:0]   released_score_value;
  logic         released_busy;
  logic         released_update_event;
  logic         released_ageout_event;

  logic         mutated_ready;
  logic         mutated_score_valid;
  logic [6:0]   mutated_score_dest;
  logic [2:0]   mutated_score_path;
  logic [7:0]   mutated_score_value;
  logic         mutated_busy;
  logic         mutated_update_event;
  logic         mutated_ageout_event;

  // Both banks run in functional mode, which holds scan_en at 0. Shift mode
  // moves the scan chains, which the RTL does not hold.
  metric_bank_released released (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .timestamp       (timestamp),
    .record_in_valid (record_in_valid),
    .record_in_dest  (record_in_dest),
    .record_in_path  (record_in_path),
    .record_in_mask  (record_in_mask),
    .record_in_util  (record_in_util),
    .record_in_occ   (record_in_occ),
    .record_in_lat   (record_in_lat),
    .record_in_time  (record_in_time),
    .record_in_ready (released_ready),
    .score_valid     (released_score_valid),
    .score_dest      (released_score_dest),
    .score_path      (released_score_path),
    .score_value     (released_score_value),
    .ageout_enable   (ageout_enable),
    .age_limit       (age_limit),
    .shift_util      (shift_util),
    .shift_occ       (shift_occ),
    .shift_lat       (shift_lat),
    .weights         (weights),
    .busy            (released_busy),
    .update_event    (released_update_event),
    .ageout_event    (released_ageout_event)
  );

  metric_bank_mutated mutated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .timestamp       (timestamp),
    .record_in_valid (record_in_valid),
    .record_in_dest  (record_in_dest),
    .record_in_path  (record_in_path),
    .record_in_mask  (record_in_mask),
    .record_in_util  (record_in_util),
    .record_in_occ   (record_in_occ),
    .record_in_lat   (record_in_lat),
    .record_in_time  (record_in_time),
    .record_in_ready (mutated_ready),
    .score_valid     (mutated_score_valid),
    .score_dest      (mutated_score_dest),
    .score_path      (mutated_score_path),
    .score_value     (mutated_score_value),
    .ageout_enable   (ageout_enable),
    .age_limit       (age_limit),
    .shift_util      (shift_util),
    .shift_occ       (shift_occ),
    .shift_lat       (shift_lat),
    .weights         (weights),
    .busy            (mutated_busy),
    .update_event    (mutated_update_event),
    .ageout_event    (mutated_ageout_event)
  );

  // ==========================================================================
  // Equal start, reset first, equal SRAM data
  // ==========================================================================

  logic state_equal;
  logic sweep_state_equal;

  assign state_equal = `SAME(read_phase) && `SAME(clear_row) && `SAME(busy)
                    && `SAME(op0_update_valid) && `SAME(op0_update_index) && `SAME(op0_update_mask)
                    && `SAME(op0_update_sample[0]) && `SAME(op0_update_sample[1]) && `SAME(op0_update_sample[2])
                    && `SAME(op0_update_time) && `SAME(op0_sweep_attempt) && `SAME(op0_sweep_valid)
                    && `SAME(op0_sweep_macro)
                    && `SAME(update_read_data) && `SAME(sweep_read_data) && `SAME(update_forward)
                    && `SAME(s1_update_valid) && `SAME(s1_update_index)
                    && `SAME(s1_base[0]) && `SAME(s1_base[1]) && `SAME(s1_base[2])
                    && `SAME(s1_diff[0]) && `SAME(s1_diff[1]) && `SAME(s1_diff[2])
                    && `SAME(s1_weight) && `SAME(s1_time) && `SAME(s1_sweep_valid) && `SAME(s1_sweep_data)
                    && `SAME(forward_valid) && `SAME(forward_index) && `SAME(forward_entry)
                    && `SAME(notice_pending) && `SAME(notice_index) && `SAME(notice_wait)
                    && `SAME(sweep_issue) && `SAME(sweep_macro) && `SAME(sweep_row)
                    && `SAME(sweep_pointer[0]) && `SAME(sweep_pointer[1])
                    && `SAME(sweep_pointer[2]) && `SAME(sweep_pointer[3])
                    && `SAME(sweep_skips[0]) && `SAME(sweep_skips[1])
                    && `SAME(sweep_skips[2]) && `SAME(sweep_skips[3])
                    && `SAME(control_enable) && `SAME(control_write) && `SAME(control_update)
                    && `SAME(control_sweep)
                    && `SAME(control_row[0]) && `SAME(control_row[1])
                    && `SAME(control_row[2]) && `SAME(control_row[3])
                    && `SAME(record_in_ready) && `SAME(score_valid) && `SAME(score_dest)
                    && `SAME(score_path) && `SAME(score_value)
                    && `SAME(u_record_gate.enable_latched) && `SAME(u_update_read_gate.enable_latched)
                    && `SAME(u_sweep_read_gate.enable_latched) && `SAME(u_stage1_update_gate.enable_latched)
                    && `SAME(u_stage1_sweep_gate.enable_latched) && `SAME(u_forward_gate.enable_latched);

  assign sweep_state_equal = `SAME(op0_sweep_row) && `SAME(sweep_forward) && `SAME(s1_sweep_index)
                          && `SAME(s1_sweep_write) && `SAME(s1_sweep_ageout);

  always_comb begin
    if (first_step) begin
      assume (state_equal && sweep_state_equal);
    end
    if (!reset_taken) begin
      assume (!rst_n);
    end
    assume (`SAME(sram_read_data[0]));
    assume (`SAME(sram_read_data[1]));
    assume (`SAME(sram_read_data[2]));
    assume (`SAME(sram_read_data[3]));
  end

  // The proof script cuts both banks' stage-2 averages open, because a
  // solver compares two multipliers only bit by bit. The cut keeps what the
  // proof needs: equal operands give equal averages.
  always_comb begin
    for (int f = 0; f < 3; f++) begin
      if (`SAME(s1_weight) && `SAME(s1_diff[f]) && `SAME(s1_base[f])) begin
        assume (`SAME(new_field[f]));
      end
    end
  end

  // ==========================================================================
  // Outputs and SRAM pins
  // ==========================================================================

  always_comb begin
    assert (released_ready == mutated_ready);
    assert (released_score_valid == mutated_score_valid);
    assert (released_score_dest == mutated_score_dest);
    assert (released_score_path == mutated_score_path);
    assert (released_score_value == mutated_score_value);
    assert (released_busy == mutated_busy);
    assert (released_update_event == mutated_update_event);
    assert (released_ageout_event == mutated_ageout_event);
    for (int m = 0; m < 4; m++) begin
      assert (`SAME(sram_enable[m]));
      assert (`SAME(sram_write[m]));
      assert (`SAME(sram_address[m]));
      assert (`SAME(sram_write_data[m]));
    end
  end

  // ==========================================================================
  // Invariants that make the proof inductive
  // ==========================================================================

  // The round-robin moves on at a read edge with a sweep attempt, except
  // where a bank holds it on a macro that an update skips at its wait
  logic sweep_advanced;

  always_ff @(posedge clk) begin
    if (released.read_phase) begin
      sweep_advanced <= released.sweep_issue
                      & ~((released.sweep_skips[released.sweep_macro] == 5'd16)
                          & record_in_valid & released_ready
                          & (record_in_path[1:0] == released.sweep_macro));
    end
  end

  // Only the sweep row and what it feeds may differ between the banks. The
  // mutated row is loaded at the write edge, so it equals the released row
  // in a read-phase cycle and lags it by one sweep choice in a write-phase
  // cycle. The lag shows only after a cancelled sweep, whose update went to
  // the macro before the one swept next, so no forwarding compare matches.
  always_comb begin
    assert (state_equal);
    if (!reset_taken) begin
      assert (sweep_state_equal);
    end

    // reset and the two edges after it
    if (reset_taken && !settled) begin
      assert (released.busy && released.clear_row == 8'(edges_since_reset));
      assert (released.read_phase == (edges_since_reset == 2'd0));
      assert (!released.sweep_issue && !released.op0_sweep_attempt && released.sweep_macro == 2'd0);
      assert (released.sweep_pointer[0] == 8'd0 && released.sweep_pointer[1] == 8'd0);
      assert (released.sweep_pointer[2] == 8'd0 && released.sweep_pointer[3] == 8'd0);
    end
    if (reset_taken && edges_since_reset == 2'd1) begin
      assert (released.op0_sweep_macro == 2'd0);
    end
    if (reset_taken && released.busy) begin
      assert (!released.sweep_issue && !released.op0_sweep_valid && !released.s1_sweep_valid);
    end

    // sweep choice and cancellation
    if (reset_taken) begin
      assert (!released.op0_sweep_valid || released.op0_sweep_attempt);
      if (released.op0_sweep_attempt && !released.op0_sweep_valid) begin
        assert (released.op0_update_valid && released.op0_update_index[1:0] == released.op0_sweep_macro);
      end
    end
    if (settled) begin
      assert (released.sweep_macro == released.op0_sweep_macro + 2'(sweep_advanced));
      assert (!sweep_advanced || released.op0_sweep_attempt);
    end

    // read-phase cycle
    if (settled && released.read_phase) begin
      assert (released.sweep_pointer[released.sweep_macro] == released.sweep_row);
      assert (`SAME(op0_sweep_row));
      if (released.sweep_issue && released.op0_sweep_row != released.sweep_row) begin
        assert (released.op0_sweep_attempt && !released.op0_sweep_valid);
      end
      if (released.op0_sweep_valid) begin
        assert (`SAME(sweep_forward));
      end
    end

    // write-phase cycle
    if (settled && !released.read_phase) begin
      assert (released.op0_sweep_row == released.sweep_row);
      if (released.sweep_pointer[released.sweep_macro] != released.sweep_row) begin
        assert (released.op0_sweep_attempt);
      end
      if (released.op0_sweep_valid && !`SAME(op0_sweep_row)) begin
        assert (released.s1_update_valid);
        assert (released.s1_update_index[1:0] == released.op0_sweep_macro - 2'd1);
      end
    end

    // sweep stage 1
    if (reset_taken && released.s1_sweep_valid) begin
      assert (`SAME(s1_sweep_index));
      assert (`SAME(s1_sweep_write));
      assert (`SAME(s1_sweep_ageout));
    end
  end

endmodule

`undef SAME
