// ============================================================================
// dargaville.sv
// Telemetry aggregator top level
// ============================================================================

module dargaville (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           pipe0_valid,
  input  logic           pipe0_last,
  input  logic [511:0]   pipe0_data,
  input  logic [5:0]     pipe0_offset,
  input  logic [3:0]     pipe0_hops,
  input  logic [15:0]    pipe0_bitmap,
  input  logic [8:0]     pipe0_dest,
  input  logic [2:0]     pipe0_path,
  input  logic [31:0]    pipe0_time,
  input  logic           pipe1_valid,
  input  logic           pipe1_last,
  input  logic [511:0]   pipe1_data,
  input  logic [5:0]     pipe1_offset,
  input  logic [3:0]     pipe1_hops,
  input  logic [15:0]    pipe1_bitmap,
  input  logic [8:0]     pipe1_dest,
  input  logic [2:0]     pipe1_path,
  input  logic [31:0]    pipe1_time,
  input  logic           pipe2_valid,
  input  logic           pipe2_last,
  input  logic [511:0]   pipe2_data,
  input  logic [5:0]     pipe2_offset,
  input  logic [3:0]     pipe2_hops,
  input  logic [15:0]    pipe2_bitmap,
  input  logic [8:0]     pipe2_dest,
  input  logic [2:0]     pipe2_path,
  input  logic [31:0]    pipe2_time,
  input  logic           pipe3_valid,
  input  logic           pipe3_last,
  input  logic [511:0]   pipe3_data,
  input  logic [5:0]     pipe3_offset,
  input  logic [3:0]     pipe3_hops,
  input  logic [15:0]    pipe3_bitmap,
  input  logic [8:0]     pipe3_dest,
  input  logic [2:0]     pipe3_path,
  input  logic [31:0]    pipe3_time,
  // Only the tick bits of the time are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    timestamp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           report0_valid,
  output logic [8:0]     report0_dest,
  output logic [2:0]     report0_path,
  output logic [7:0]     report0_score,
  output logic           report1_valid,
  output logic [8:0]     report1_dest,
  output logic [2:0]     report1_path,
  output logic [7:0]     report1_score,
  output logic           report2_valid,
  output logic [8:0]     report2_dest,
  output logic [2:0]     report2_path,
  output logic [7:0]     report2_score,
  output logic           report3_valid,
  output logic [8:0]     report3_dest,
  output logic [2:0]     report3_path,
  output logic [7:0]     report3_score,
  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [11:0]    paddr,
  input  logic [31:0]    pwdata,
  output logic [31:0]    prdata,
  output logic           pready,
  output logic           pslverr,
  input  logic           scan_en,
  input  logic           test_mode,
  // The top chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]    scan_out
);

  localparam int RECORD_WIDTH = 78;

  logic                         core_reset_synced_n;
  logic                         apb_reset_n;
  logic [3:0]                   partition_reset_n;
  logic                         core_reset_n;
  logic [14:0]                  timestamp_ticks;

  logic [3:0]                   record_out_valid;
  logic [3:0][RECORD_WIDTH-1:0] record_out;
  logic [3:0]                   record_in_valid;
  logic [3:0][RECORD_WIDTH-1:0] record_in;
  logic [3:0]                   record_in_ready;
  logic [3:0][2:0]              drop_count;

  logic [3:0]                   score_valid;
  logic [3:0][6:0]              score_dest;
  logic [3:0][2:0]              score_path;
  logic [3:0][7:0]              score_value;
  logic [3:0]                   partition_busy;
  logic [3:0]                   shard_busy;
  logic [3:0]                   report_valid;
  logic [3:0][8:0]              report_dest;
  logic [3:0][2:0]              report_path;
  logic [3:0][7:0]              report_score;

  logic [3:0]                   config_valid;
  logic [3:0]                   config_write;
  logic [3:0][5:0]              config_addr;
  logic [3:0][31:0]             config_wdata;
  logic [3:0][31:0]             config_rdata;

  logic                         request;
  logic [9:0]                   request_address;
  logic                         request_write;
  logic [31:0]                  request_wdata;
  logic                         acknowledge;
  logic [31:0]                  response_rdata;
  logic                         response_error;
  logic                         access_valid;
  logic                         access_write;
  logic [9:0]                   access_address;
  logic [31:0]                  access_wdata;
  logic                         access_done;
  logic [31:0]                  access_rdata;
  logic                         access_error;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_synced_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  reset_pipeline u_reset_pipeline (
    .clk               (clk),
    .reset_n_in        (core_reset_synced_n),
    .partition_reset_n (partition_reset_n),
    .core_reset_n      (core_reset_n)
  );

  // ==========================================================================
  // Time
  // ==========================================================================

  always_ff @(posedge clk) begin
    timestamp_ticks <= timestamp[24:10];
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  telemetry_pipe u_pipe0 (
    .clk              (clk),
    .rst_n            (partition_reset_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .pipe_valid       (pipe0_valid),
    .pipe_last        (pipe0_last),
    .pipe_data        (pipe0_data),
    .pipe_offset      (pipe0_offset),
    .pipe_hops        (pipe0_hops),
    .pipe_bitmap      (pipe0_bitmap),
    .pipe_dest        (pipe0_dest),
    .pipe_path        (pipe0_path),
    .pipe_time        (pipe0_time),
    .timestamp        (timestamp_ticks),
    .record_out_valid (record_out_valid[0]),
    .record_out_dest  (record_out[0][77:69]),
    .record_out_path  (record_out[0][68:66]),
    .record_out_mask  (record_out[0][65:63]),
    .record_out_util  (record_out[0][62:47]),
    .record_out_occ   (record_out[0][46:31]),
    .record_out_lat   (record_out[0][30:15]),
    .record_out_time  (record_out[0][14:0]),
    .record_in_valid  (record_in_valid[0]),
    .record_in_dest   (record_in[0][77:69]),
    .record_in_path   (record_in[0][68:66]),
    .record_in_mask   (record_in[0][65:63]),
    .record_in_util   (record_in[0][62:47]),
    .record_in_occ    (record_in[0][46:31]),
    .record_in_lat    (record_in[0][30:15]),
    .record_in_time   (record_in[0][14:0]),
    .record_in_ready  (record_in_ready[0]),
    .score_valid      (score_valid[0]),
    .score_dest       (score_dest[0]),
    .score_path       (score_path[0]),
    .score_value      (score_value[0]),
    .config_valid     (config_valid[0]),
    .config_write     (config_write[0]),
    .config_addr      (config_addr[0]),
    .config_wdata     (config_wdata[0]),
    .config_rdata     (config_rdata[0]),
    .busy             (partition_busy[0])
  );

  telemetry_pipe u_pipe1 (
    .clk              (clk),
    .rst_n            (partition_reset_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .pipe_valid       (pipe1_valid),
    .pipe_last        (pipe1_last),
    .pipe_data        (pipe1_data),
    .pipe_offset      (pipe1_offset),
    .pipe_hops        (pipe1_hops),
    .pipe_bitmap      (pipe1_bitmap),
    .pipe_dest        (pipe1_dest),
    .pipe_path        (pipe1_path),
    .pipe_time        (pipe1_time),
    .timestamp        (timestamp_ticks),
    .record_out_valid (record_out_valid[1]),
    .record_out_dest  (record_out[1][77:69]),
    .record_out_path  (record_out[1][68:66]),
    .record_out_mask  (record_out[1][65:63]),
    .record_out_util  (record_out[1][62:47]),
    .record_out_occ   (record_out[1][46:31]),
    .record_out_lat   (record_out[1][30:15]),
    .record_out_time  (record_out[1][14:0]),
    .record_in_valid  (record_in_valid[1]),
    .record_in_dest   (record_in[1][77:69]),
    .record_in_path   (record_in[1][68:66]),
    .record_in_mask   (record_in[1][65:63]),
    .record_in_util   (record_in[1][62:47]),
    .record_in_occ    (record_in[1][46:31]),
    .record_in_lat    (record_in[1][30:15]),
    .record_in_time   (record_in[1][14:0]),
    .record_in_ready  (record_in_ready[1]),
    .score_valid      (score_valid[1]),
    .score_dest       (score_dest[1]),
    .score_path       (score_path[1]),
    .score_value      (score_value[1]),
    .config_valid     (config_valid[1]),
    .config_write     (config_write[1]),
    .config_addr      (config_addr[1]),
    .config_wdata     (config_wdata[1]),
    .config_rdata     (config_rdata[1]),
    .busy             (partition_busy[1])
  );

  telemetry_pipe u_pipe2 (
    .clk              (clk),
    .rst_n            (partition_reset_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .pipe_valid       (pipe2_valid),
    .pipe_last        (pipe2_last),
    .pipe_data        (pipe2_data),
    .pipe_offset      (pipe2_offset),
    .pipe_hops        (pipe2_hops),
    .pipe_bitmap      (pipe2_bitmap),
    .pipe_dest        (pipe2_dest),
    .pipe_path        (pipe2_path),
    .pipe_time        (pipe2_time),
    .timestamp        (timestamp_ticks),
    .record_out_valid (record_out_valid[2]),
    .record_out_dest  (record_out[2][77:69]),
    .record_out_path  (record_out[2][68:66]),
    .record_out_mask  (record_out[2][65:63]),
    .record_out_util  (record_out[2][62:47]),
    .record_out_occ   (record_out[2][46:31]),
    .record_out_lat   (record_out[2][30:15]),
    .record_out_time  (record_out[2][14:0]),
    .record_in_valid  (record_in_valid[2]),
    .record_in_dest   (record_in[2][77:69]),
    .record_in_path   (record_in[2][68:66]),
    .record_in_mask   (record_in[2][65:63]),
    .record_in_util   (record_in[2][62:47]),
    .record_in_occ    (record_in[2][46:31]),
    .record_in_lat    (record_in[2][30:15]),
    .record_in_time   (record_in[2][14:0]),
    .record_in_ready  (record_in_ready[2]),
    .score_valid      (score_valid[2]),
    .score_dest       (score_dest[2]),
    .score_path       (score_path[2]),
    .score_value      (score_value[2]),
    .config_valid     (config_valid[2]),
    .config_write     (config_write[2]),
    .config_addr      (config_addr[2]),
    .config_wdata     (config_wdata[2]),
    .config_rdata     (config_rdata[2]),
    .busy             (partition_busy[2])
  );

  telemetry_pipe u_pipe3 (
    .clk              (clk),
    .rst_n            (partition_reset_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .pipe_valid       (pipe3_valid),
    .pipe_last        (pipe3_last),
    .pipe_data        (pipe3_data),
    .pipe_offset      (pipe3_offset),
    .pipe_hops        (pipe3_hops),
    .pipe_bitmap      (pipe3_bitmap),
    .pipe_dest        (pipe3_dest),
    .pipe_path        (pipe3_path),
    .pipe_time        (pipe3_time),
    .timestamp        (timestamp_ticks),
    .record_out_valid (record_out_valid[3]),
    .record_out_dest  (record_out[3][77:69]),
    .record_out_path  (record_out[3][68:66]),
    .record_out_mask  (record_out[3][65:63]),
    .record_out_util  (record_out[3][62:47]),
    .record_out_occ   (record_out[3][46:31]),
    .record_out_lat   (record_out[3][30:15]),
    .record_out_time  (record_out[3][14:0]),
    .record_in_valid  (record_in_valid[3]),
    .record_in_dest   (record_in[3][77:69]),
    .record_in_path   (record_in[3][68:66]),
    .record_in_mask   (record_in[3][65:63]),
    .record_in_util   (record_in[3][62:47]),
    .record_in_occ    (record_in[3][46:31]),
    .record_in_lat    (record_in[3][30:15]),
    .record_in_time   (record_in[3][14:0]),
    .record_in_ready  (record_in_ready[3]),
    .score_valid      (score_valid[3]),
    .score_dest       (score_dest[3]),
    .score_path       (score_path[3]),
    .score_value      (score_value[3]),
    .config_valid     (config_valid[3]),
    .config_write     (config_write[3]),
    .config_addr      (config_addr[3]),
    .config_wdata     (config_wdata[3]),
    .config_rdata     (config_rdata[3]),
    .busy             (partition_busy[3])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  record_crossbar #(
    .RECORD_WIDTH (RECORD_WIDTH)
  ) u_crossbar (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .source_valid       (record_out_valid),
    .source_record      (record_out),
    .destination_valid  (record_in_valid),
    .destination_record (record_in),
    .destination_ready  (record_in_ready),
    .drop_count         (drop_count)
  );

  // ==========================================================================
  // Score shards
  // ==========================================================================

  score_shard #(
    .SHARD_INDEX (2'd0)
  ) u_shard0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .score_valid  (score_valid[0]),
    .score_dest   (score_dest[0]),
    .score_path   (score_path[0]),
    .score_value  (score_value[0]),
    .report_valid (report_valid[0]),
    .report_dest  (report_dest[0]),
    .report_path  (report_path[0]),
    .report_score (report_score[0]),
    .busy         (shard_busy[0])
  );

  score_shard #(
    .SHARD_INDEX (2'd1)
  ) u_shard1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .score_valid  (score_valid[1]),
    .score_dest   (score_dest[1]),
    .score_path   (score_path[1]),
    .score_value  (score_value[1]),
    .report_valid (report_valid[1]),
    .report_dest  (report_dest[1]),
    .report_path  (report_path[1]),
    .report_score (report_score[1]),
    .busy         (shard_busy[1])
  );

  score_shard #(
    .SHARD_INDEX (2'd2)
  ) u_shard2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .score_valid  (score_valid[2]),
    .score_dest   (score_dest[2]),
    .score_path   (score_path[2]),
    .score_value  (score_value[2]),
    .report_valid (report_valid[2]),
    .report_dest  (report_dest[2]),
    .report_path  (report_path[2]),
    .report_score (report_score[2]),
    .busy         (shard_busy[2])
  );

  score_shard #(
    .SHARD_INDEX (2'd3)
  ) u_shard3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .score_valid  (score_valid[3]),
    .score_dest   (score_dest[3]),
    .score_path   (score_path[3]),
    .score_value  (score_value[3]),
    .report_valid (report_valid[3]),
    .report_dest  (report_dest[3]),
    .report_path  (report_path[3]),
    .report_score (report_score[3]),
    .busy         (shard_busy[3])
  );

  assign report0_valid = report_valid[0];
  assign report0_dest = report_dest[0];
  assign report0_path = report_path[0];
  assign report0_score = report_score[0];

  assign report1_valid = report_valid[1];
  assign report1_dest = report_dest[1];
  assign report1_path = report_path[1];
  assign report1_score = report_score[1];

  assign report2_valid = report_valid[2];
  assign report2_dest = report_dest[2];
  assign report2_path = report_path[2];
  assign report2_score = report_score[2];

  assign report3_valid = report_valid[3];
  assign report3_dest = report_dest[3];
  assign report3_path = report_path[3];
  assign report3_score = report_score[3];

  // ==========================================================================
  // Register access
  // ==========================================================================

  apb_slave u_apb_slave (
    .pclk            (pclk),
    .presetn         (apb_reset_n),
    .scan_en         (scan_en),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_reset_n    (core_reset_n)
  );

  apb_core_bridge u_bridge (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  register_file u_registers (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .drop_count     (drop_count),
    .report_valid   (report_valid),
    .partition_busy (partition_busy),
    .shard_busy     (shard_busy),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_rdata   (config_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top chains are stitched in layout
  assign scan_out[20:16] = 5'd0;

endmodule
