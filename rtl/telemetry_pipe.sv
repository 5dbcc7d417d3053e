// ============================================================================
// telemetry_pipe.sv
// Hardened partition: extractor, reducer, metric bank, configuration
// ============================================================================

module telemetry_pipe #(
  parameter int MAX_HOPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         pipe_valid,
  input  logic         pipe_last,
  input  logic [511:0] pipe_data,
  input  logic [5:0]   pipe_offset,
  input  logic [3:0]   pipe_hops,
  input  logic [15:0]  pipe_bitmap,
  input  logic [8:0]   pipe_dest,
  input  logic [2:0]   pipe_path,
  input  logic [31:0]  pipe_time,

  input  logic [14:0]  timestamp,

  output logic         record_out_valid,
  output logic [8:0]   record_out_dest,
  output logic [2:0]   record_out_path,
  output logic [2:0]   record_out_mask,
  output logic [15:0]  record_out_util,
  output logic [15:0]  record_out_occ,
  output logic [15:0]  record_out_lat,
  output logic [14:0]  record_out_time,

  input  logic         record_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   record_in_dest,
  /* verilator lint_on UNUSEDSIGNAL */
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

  input  logic         config_valid,
  input  logic         config_write,
  input  logic [5:0]   config_addr,
  input  logic [31:0]  config_wdata,
  output logic [31:0]  config_rdata,

  output logic         busy
);

  // Chains are stitched in layout
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset and time registers
  // ==========================================================================

  logic        reset_n;
  logic [14:0] timestamp_q;

  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    timestamp_q <= timestamp;
  end

  // ==========================================================================
  // Extraction and reduction
  // ==========================================================================

  logic                   lanes_valid;
  logic [MAX_HOPS-1:0]    hop_enable;
  logic [MAX_HOPS*16-1:0] hop_util;
  logic [MAX_HOPS*16-1:0] hop_occ;
  logic [MAX_HOPS*16-1:0] hop_lat;
  logic [2:0]             field_mask;
  logic [8:0]             dest;
  logic [2:0]             path;
  logic [14:0]            sample_time;
  logic                   stack_seen;
  logic                   stack_malformed;
  logic                   stack_discarded;
  logic                   record_sent;

  stack_extractor #(.MAX_HOPS(MAX_HOPS)) u_extractor (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .pipe_valid      (pipe_valid),
    .pipe_last       (pipe_last),
    .pipe_data       (pipe_data),
    .pipe_offset     (pipe_offset),
    .pipe_hops       (pipe_hops),
    .pipe_bitmap     (pipe_bitmap),
    .pipe_dest       (pipe_dest),
    .pipe_path       (pipe_path),
    .pipe_time       (pipe_time),
    .lanes_valid     (lanes_valid),
    .hop_enable      (hop_enable),
    .hop_util        (hop_util),
    .hop_occ         (hop_occ),
    .hop_lat         (hop_lat),
    .field_mask      (field_mask),
    .dest            (dest),
    .path            (path),
    .sample_time     (sample_time),
    .stack_seen      (stack_seen),
    .stack_malformed (stack_malformed),
    .stack_discarded (stack_discarded)
  );

  hop_reducer #(.MAX_HOPS(MAX_HOPS)) u_reducer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .lanes_valid      (lanes_valid),
    .hop_enable       (hop_enable),
    .hop_util         (hop_util),
    .hop_occ          (hop_occ),
    .hop_lat          (hop_lat),
    .field_mask       (field_mask),
    .dest             (dest),
    .path             (path),
    .sample_time      (sample_time),
    .record_out_valid (record_out_valid),
    .record_out_dest  (record_out_dest),
    .record_out_path  (record_out_path),
    .record_out_mask  (record_out_mask),
    .record_out_util  (record_out_util),
    .record_out_occ   (record_out_occ),
    .record_out_lat   (record_out_lat),
    .record_out_time  (record_out_time),
    .record_sent      (record_sent)
  );

  // ==========================================================================
  // Metric bank
  // ==========================================================================

  logic         ageout_enable;
  logic [12:0]  age_limit;
  logic [4:0]   shift_util;
  logic [4:0]   shift_occ;
  logic [4:0]   shift_lat;
  logic [127:0] weights;
  logic         update_event;
  logic         ageout_event;

  // The top routes only this partition's destinations here, so the
  // partition bits of record_in_dest are not used.
  metric_bank u_bank (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .timestamp       (timestamp_q),
    .record_in_valid (record_in_valid),
    .record_in_dest  (record_in_dest[6:0]),
    .record_in_path  (record_in_path),
    .record_in_mask  (record_in_mask),
    .record_in_util  (record_in_util),
    .record_in_occ   (record_in_occ),
    .record_in_lat   (record_in_lat),
    .record_in_time  (record_in_time),
    .record_in_ready (record_in_ready),
    .score_valid     (score_valid),
    .score_dest      (score_dest),
    .score_path      (score_path),
    .score_value     (score_value),
    .ageout_enable   (ageout_enable),
    .age_limit       (age_limit),
    .shift_util      (shift_util),
    .shift_occ       (shift_occ),
    .shift_lat       (shift_lat),
    .weights         (weights),
    .busy            (busy),
    .update_event    (update_event),
    .ageout_event    (ageout_event)
  );

  // ==========================================================================
  // Configuration and counters
  // ==========================================================================

  pipe_config u_config (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .config_write    (config_write),
    .config_addr     (config_addr),
    .config_wdata    (config_wdata),
    .config_rdata    (config_rdata),
    .stack_event     (stack_seen),
    .record_event    (record_sent),
    .malformed_event (stack_malformed),
    .discarded_event (stack_discarded),
    .update_event    (update_event),
    .ageout_event    (ageout_event),
    .ageout_enable   (ageout_enable),
    .age_limit       (age_limit),
    .shift_util      (shift_util),
    .shift_occ       (shift_occ),
    .shift_lat       (shift_lat),
    .weights         (weights)
  );

endmodule
