// ============================================================================
// hop_reducer.sv
// Bottleneck and latency reduction over hop lanes
// ============================================================================

module hop_reducer #(
  parameter int MAX_HOPS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     lanes_valid,
  input  logic [MAX_HOPS-1:0]      hop_enable,
  input  logic [MAX_HOPS*16-1:0]   hop_util,
  input  logic [MAX_HOPS*16-1:0]   hop_occ,
  input  logic [MAX_HOPS*16-1:0]   hop_lat,
  input  logic [2:0]               field_mask,
  input  logic [8:0]               dest,
  input  logic [2:0]               path,
  input  logic [14:0]              sample_time,

  output logic                     record_out_valid,
  output logic [8:0]               record_out_dest,
  output logic [2:0]               record_out_path,
  output logic [2:0]               record_out_mask,
  output logic [15:0]              record_out_util,
  output logic [15:0]              record_out_occ,
  output logic [15:0]              record_out_lat,
  output logic [14:0]              record_out_time,
  output logic                     record_sent
);

  // The trees are built for eight lanes, and lanes above MAX_HOPS are tied to
  // zero, which leaves both the maximum and the sum unchanged.
  localparam int TREE_LANES = 8;

  localparam logic [15:0] NO_SAMPLE = 16'hFFFF;
  localparam logic [15:0] SAMPLE_LIMIT = 16'hFFFE;

  // ==========================================================================
  // Edge 7: first two tree levels
  // ==========================================================================

  // Disabled lanes to zero
  logic [TREE_LANES-1:0][15:0] util_lane;
  logic [TREE_LANES-1:0][15:0] occ_lane;
  logic [TREE_LANES-1:0][15:0] lat_lane;

  always_comb begin
    for (int h = 0; h < TREE_LANES; h++) begin
      if (h < MAX_HOPS) begin
        util_lane[h] = hop_enable[h] ? hop_util[16 * h +: 16] : 16'd0;
        occ_lane[h] = hop_enable[h] ? hop_occ[16 * h +: 16] : 16'd0;
        lat_lane[h] = hop_enable[h] ? hop_lat[16 * h +: 16] : 16'd0;
      end else begin
        util_lane[h] = 16'd0;
        occ_lane[h] = 16'd0;
        lat_lane[h] = 16'd0;
      end
    end
  end

  // Pairwise maximum and sum
  logic [3:0][15:0] util_pair;
  logic [3:0][15:0] occ_pair;
  logic [3:0][16:0] lat_pair;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      util_pair[p] = (util_lane[2 * p] > util_lane[2 * p + 1]) ? util_lane[2 * p] : util_lane[2 * p + 1];
      occ_pair[p] = (occ_lane[2 * p] > occ_lane[2 * p + 1]) ? occ_lane[2 * p] : occ_lane[2 * p + 1];
      lat_pair[p] = 17'(lat_lane[2 * p]) + 17'(lat_lane[2 * p + 1]);
    end
  end

  // Quad maximum and sum
  logic [1:0][15:0] util_quad_next;
  logic [1:0][15:0] occ_quad_next;
  logic [1:0][17:0] lat_quad_next;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      util_quad_next[q] = (util_pair[2 * q] > util_pair[2 * q + 1]) ? util_pair[2 * q] : util_pair[2 * q + 1];
      occ_quad_next[q] = (occ_pair[2 * q] > occ_pair[2 * q + 1]) ? occ_pair[2 * q] : occ_pair[2 * q + 1];
      lat_quad_next[q] = 18'(lat_pair[2 * q]) + 18'(lat_pair[2 * q + 1]);
    end
  end

  // Control
  logic reduce_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= lanes_valid;
    end
  end

  // Datapath
  logic reduce_clk;

  clock_gate reduce_gate (
    .clk         (clk),
    .enable      (lanes_valid),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  logic [1:0][15:0] util_quad;
  logic [1:0][15:0] occ_quad;
  logic [1:0][17:0] lat_quad;
  logic [2:0]       reduce_mask;
  logic [8:0]       reduce_dest;
  logic [2:0]       reduce_path;
  logic [14:0]      reduce_time;

  always_ff @(posedge reduce_clk) begin
    util_quad <= util_quad_next;
    occ_quad <= occ_quad_next;
    lat_quad <= lat_quad_next;
    reduce_mask <= field_mask;
    reduce_dest <= dest;
    reduce_path <= path;
    reduce_time <= sample_time;
  end

  // ==========================================================================
  // Edge 8: last tree level and record output
  // ==========================================================================

  logic [15:0] util_max;
  logic [15:0] occ_max;
  logic [18:0] lat_total;
  logic [15:0] lat_sum;

  assign util_max = (util_quad[0] > util_quad[1]) ? util_quad[0] : util_quad[1];
  assign occ_max = (occ_quad[0] > occ_quad[1]) ? occ_quad[0] : occ_quad[1];
  assign lat_total = 19'(lat_quad[0]) + 19'(lat_quad[1]);
  assign lat_sum = (lat_total >= 19'(SAMPLE_LIMIT)) ? SAMPLE_LIMIT : lat_total[15:0];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_out_valid <= 1'b0;
    end else begin
      record_out_valid <= reduce_valid;
    end
  end

  assign record_sent = record_out_valid;

  // Datapath
  logic record_clk;

  clock_gate record_gate (
    .clk         (clk),
    .enable      (reduce_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_out_dest <= reduce_dest;
    record_out_path <= reduce_path;
    record_out_mask <= reduce_mask;
    record_out_util <= reduce_mask[0] ? util_max : NO_SAMPLE;
    record_out_occ <= reduce_mask[1] ? occ_max : NO_SAMPLE;
    record_out_lat <= reduce_mask[2] ? lat_sum : NO_SAMPLE;
    record_out_time <= reduce_time;
  end

endmodule
