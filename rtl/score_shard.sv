// ============================================================================
// score_shard.sv
// Per-destination path scores and best-path report
// ============================================================================

module score_shard #(
  parameter logic [1:0] SHARD_INDEX = 2'd0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       score_valid,
  input  logic [6:0] score_dest,
  input  logic [2:0] score_path,
  input  logic [7:0] score_value,
  output logic       report_valid,
  output logic [8:0] report_dest,
  output logic [2:0] report_path,
  output logic [7:0] report_score,
  output logic       busy
);

  logic        clearing;
  logic [6:0]  clear_row;
  logic        stage_valid;
  logic [6:0]  stage_dest;
  logic [2:0]  stage_path;
  logic [7:0]  stage_value;
  logic        stage_clk;
  logic        report_clk;
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_read_data;
  logic [63:0] row_data;
  logic [7:0]  score [8];
  logic [7:0]  wins;
  logic [2:0]  best_path;
  logic [7:0]  best_score;

  // Row clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign busy = clearing;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= score_valid & ~clearing;
    end
  end

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (score_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_dest <= score_dest;
    stage_path <= score_path;
    stage_value <= score_value;
  end

  // Score memory
  assign sram_enable = clearing | score_valid | stage_valid;
  assign sram_write = clearing | stage_valid;
  assign sram_address = clearing ? clear_row : (stage_valid ? stage_dest : score_dest);

  sram_128x64 score_memory (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (row_data),
    .read_data    (sram_read_data)
  );

  // Byte replace
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      score[i] = (stage_path == 3'(i)) ? stage_value : sram_read_data[8*i +: 8];
    end
  end

  always_comb begin
    row_data = '0;
    if (!clearing) begin
      for (int i = 0; i < 8; i++) begin
        row_data[8*i +: 8] = score[i];
      end
    end
  end

  // Best path by flat compare of all pairs, lower path on a tie
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (score[i] > score[j]);
        end else if (j > i) begin
          wins[i] = wins[i] & (score[i] >= score[j]);
        end
      end
    end
  end

  always_comb begin
    best_path = 3'd0;
    best_score = 8'd0;
    for (int i = 0; i < 8; i++) begin
      best_path = best_path | ({3{wins[i]}} & 3'(i));
      best_score = best_score | ({8{wins[i]}} & score[i]);
    end
  end

  // Report register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= stage_valid;
    end
  end

  clock_gate report_gate (
    .clk         (clk),
    .enable      (stage_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      report_dest <= 9'd0;
      report_path <= 3'd0;
      report_score <= 8'd0;
    end else begin
      report_dest <= {SHARD_INDEX, stage_dest};
      report_path <= best_path;
      report_score <= best_score;
    end
  end

endmodule
