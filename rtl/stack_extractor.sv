// ============================================================================
// stack_extractor.sv
// Beat capture, byte aligner and hop lanes
// ============================================================================

module stack_extractor #(
  parameter int MAX_HOPS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     busy,

  input  logic                     pipe_valid,
  input  logic                     pipe_last,
  input  logic [511:0]             pipe_data,
  input  logic [5:0]               pipe_offset,
  input  logic [3:0]               pipe_hops,
  input  logic [15:0]              pipe_bitmap,
  input  logic [8:0]               pipe_dest,
  input  logic [2:0]               pipe_path,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the tick field [24:10] of the ingress time is kept
  input  logic [31:0]              pipe_time,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                     lanes_valid,
  output logic [MAX_HOPS-1:0]      hop_enable,
  output logic [MAX_HOPS*16-1:0]   hop_util,
  output logic [MAX_HOPS*16-1:0]   hop_occ,
  output logic [MAX_HOPS*16-1:0]   hop_lat,
  output logic [2:0]               field_mask,
  output logic [8:0]               dest,
  output logic [2:0]               path,
  output logic [14:0]              sample_time,

  output logic                     stack_seen,
  output logic                     stack_malformed,
  output logic                     stack_discarded
);

  localparam int WORDS = 32;
  localparam logic [15:0] SAMPLE_LIMIT = 16'hFFFE;

  // ==========================================================================
  // Beat framing
  // ==========================================================================

  logic beat_open;
  logic stack_start;
  logic second_beat;

  assign stack_start = pipe_valid & ~beat_open;
  assign second_beat = pipe_valid & beat_open;

  // Framing also runs in reset, so the second beat of a stack that began in
  // reset is consumed as its second beat and never starts a stack of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_open <= pipe_valid & ~pipe_last;
    end else begin
      beat_open <= stack_start & ~pipe_last;
    end
  end

  // ==========================================================================
  // Edge 1: beat 0 and header capture
  // ==========================================================================

  logic capture_valid;
  logic capture_discard;
  logic capture_two_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_discard <= 1'b0;
      capture_two_beat <= 1'b0;
    end else begin
      capture_valid <= stack_start & ~busy;
      capture_discard <= stack_start & busy;
      capture_two_beat <= stack_start & ~pipe_last;
    end
  end

  logic capture_clk;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (stack_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  logic [511:0] beat0_data;
  logic [5:0]   capture_offset;
  logic [3:0]   capture_hops;
  logic [15:0]  capture_bitmap;
  logic [8:0]   capture_dest;
  logic [2:0]   capture_path;
  logic [14:0]  capture_time;

  always_ff @(posedge capture_clk) begin
    beat0_data <= pipe_data;
    capture_offset <= pipe_offset;
    capture_hops <= pipe_hops;
    capture_bitmap <= pipe_bitmap;
    capture_dest <= pipe_dest;
    capture_path <= pipe_path;
    capture_time <= pipe_time[24:10];
  end

  // ==========================================================================
  // Edge 2: beat 1 capture and header decode
  // ==========================================================================

  logic second_clk;

  clock_gate second_gate (
    .clk         (clk),
    .enable      (second_beat),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  logic [511:0] beat1_data;

  always_ff @(posedge second_clk) begin
    beat1_data <= pipe_data;
  end

  // Control
  logic decode_valid;
  logic decode_protocol_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_protocol_error <= 1'b0;
    end else begin
      decode_valid <= capture_valid;
      decode_protocol_error <= capture_two_beat & ~(pipe_valid & pipe_last);
    end
  end

  // Record length and field positions
  logic [4:0] bitmap_count;
  logic [2:0] util_position;
  logic [1:0] occ_position;
  logic [1:0] lat_position;

  always_comb begin
    bitmap_count = '0;
    for (int b = 0; b < 16; b++) begin
      bitmap_count = bitmap_count + 5'(capture_bitmap[b]);
    end
  end

  always_comb begin
    util_position = '0;
    for (int b = 9; b < 16; b++) begin
      util_position = util_position + 3'(capture_bitmap[b]);
    end
  end

  assign occ_position = 2'(capture_bitmap[15]) + 2'(capture_bitmap[14]) + 2'(capture_bitmap[13]);
  assign lat_position = 2'(capture_bitmap[15]) + 2'(capture_bitmap[14]);

  // Lanes below the hop count
  logic [MAX_HOPS-1:0] hop_below_count;

  always_comb begin
    for (int h = 0; h < MAX_HOPS; h++) begin
      hop_below_count[h] = 4'(h) < capture_hops;
    end
  end

  // Decoded header
  logic decode_clk;

  clock_gate decode_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  logic                decode_two_beat;
  logic                decode_hops_bad;
  logic                decode_bitmap_empty;
  logic [5:0]          decode_offset;
  logic [3:0]          decode_hops;
  logic [4:0]          decode_count;
  logic [2:0]          decode_util_position;
  logic [1:0]          decode_occ_position;
  logic [1:0]          decode_lat_position;
  logic [2:0]          decode_mask;
  logic [MAX_HOPS-1:0] decode_hop_enable;
  logic [8:0]          decode_dest;
  logic [2:0]          decode_path;
  logic [14:0]         decode_time;

  always_ff @(posedge decode_clk) begin
    decode_two_beat <= capture_two_beat;
    decode_hops_bad <= (capture_hops == 4'd0) | (capture_hops > 4'(MAX_HOPS));
    decode_bitmap_empty <= capture_bitmap == 16'd0;
    decode_offset <= capture_offset;
    decode_hops <= capture_hops;
    decode_count <= bitmap_count;
    decode_util_position <= util_position;
    decode_occ_position <= occ_position;
    decode_lat_position <= lat_position;
    decode_mask <= {capture_bitmap[13], capture_bitmap[12], capture_bitmap[8]};
    decode_hop_enable <= hop_below_count;
    decode_dest <= capture_dest;
    decode_path <= capture_path;
    decode_time <= capture_time;
  end

  // ==========================================================================
  // Edge 3: byte shift and word flags
  // ==========================================================================

  logic [1023:0] window;
  logic [1023:0] byte_shifted;

  // Shift left by 0 to 3 bytes to align the stack words
  assign window = {beat0_data, beat1_data};
  assign byte_shifted = window << {decode_offset[1:0], 3'd0};

  // Each word is kept as its low half and two overflow flags, word 0 in the
  // low bits. A 32-bit sample saturates when the word is 16'hFFFF or more, and
  // an occupancy sample when its 24-bit field is.
  logic [WORDS-1:0][17:0] flagged_next;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] word;
      logic        full_over;
      logic        occ_over;
      word = byte_shifted[1023 - 32 * w -: 32];
      full_over = (|word[31:16]) | (&word[15:0]);
      occ_over = (|word[23:16]) | (&word[15:0]);
      flagged_next[w] = {occ_over, full_over, word[15:0]};
    end
  end

  // Stack end in bytes
  logic [7:0] stack_words;
  logic [9:0] stack_end_next;

  assign stack_words = 8'(decode_hops) * 8'(decode_count);
  assign stack_end_next = 10'(decode_offset) + {stack_words, 2'b00};

  // Control
  logic shift_valid;
  logic shift_early_malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_early_malformed <= 1'b0;
    end else begin
      shift_valid <= decode_valid;
      shift_early_malformed <= decode_protocol_error | decode_hops_bad | decode_bitmap_empty;
    end
  end

  // Datapath
  logic shift_clk;

  clock_gate shift_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  logic [WORDS-1:0][17:0] flagged_word;
  logic [3:0]             shift_word_offset;
  logic [9:0]             shift_stack_end;
  logic                   shift_two_beat;
  logic [4:0]             shift_count;
  logic [2:0]             shift_util_position;
  logic [1:0]             shift_occ_position;
  logic [1:0]             shift_lat_position;
  logic [2:0]             shift_mask;
  logic [MAX_HOPS-1:0]    shift_hop_enable;
  logic [8:0]             shift_dest;
  logic [2:0]             shift_path;
  logic [14:0]            shift_time;

  always_ff @(posedge shift_clk) begin
    flagged_word <= flagged_next;
    shift_word_offset <= decode_offset[5:2];
    shift_stack_end <= stack_end_next;
    shift_two_beat <= decode_two_beat;
    shift_count <= decode_count;
    shift_util_position <= decode_util_position;
    shift_occ_position <= decode_occ_position;
    shift_lat_position <= decode_lat_position;
    shift_mask <= decode_mask;
    shift_hop_enable <= decode_hop_enable;
    shift_dest <= decode_dest;
    shift_path <= decode_path;
    shift_time <= decode_time;
  end

  // ==========================================================================
  // Edge 4: word shift and verdict
  // ==========================================================================

  // Stack word 0 moved to word 0, one shift stage per offset bit
  logic [WORDS-1:0][17:0] stack_word_next;

  always_comb begin
    stack_word_next = flagged_word;
    for (int b = 0; b < 4; b++) begin
      if (shift_word_offset[b]) begin
        stack_word_next = stack_word_next >> (18 * (2 ** b));
      end
    end
  end

  // Header checks
  logic size_malformed;
  logic malformed;

  always_comb begin
    if (shift_two_beat) begin
      size_malformed = (shift_stack_end <= 10'd64) | (shift_stack_end > 10'd128);
    end else begin
      size_malformed = shift_stack_end > 10'd64;
    end
  end

  assign malformed = shift_early_malformed | size_malformed;

  // Control
  logic select_valid;
  logic malformed_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      select_valid <= shift_valid & ~malformed;
      malformed_pulse <= shift_valid & malformed;
    end
  end

  // Datapath
  logic stack_clk;

  clock_gate stack_gate (
    .clk         (clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  logic [WORDS-1:0][17:0] stack_word;
  logic [3:0]             select_stride;
  logic [2:0]             select_util_position;
  logic [1:0]             select_occ_position;
  logic [1:0]             select_lat_position;
  logic [2:0]             select_mask;
  logic [MAX_HOPS-1:0]    select_hop_enable;
  logic [8:0]             select_dest;
  logic [2:0]             select_path;
  logic [14:0]            select_time;

  // The stride is kept as record words minus one, so 16 words fit in four bits
  always_ff @(posedge stack_clk) begin
    stack_word <= stack_word_next;
    select_stride <= 4'(shift_count - 5'd1);
    select_util_position <= shift_util_position;
    select_occ_position <= shift_occ_position;
    select_lat_position <= shift_lat_position;
    select_mask <= shift_mask;
    select_hop_enable <= shift_hop_enable;
    select_dest <= shift_dest;
    select_path <= shift_path;
    select_time <= shift_time;
  end

  // ==========================================================================
  // Edge 5: field and hop record select
  // ==========================================================================

  // Low half with the overflow flag of its field
  logic [WORDS-1:0][16:0] full_word;
  logic [WORDS-1:0][16:0] occ_word;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      full_word[w] = stack_word[w][16:0];
      occ_word[w] = {stack_word[w][17], stack_word[w][15:0]};
    end
  end

  // Field word of hop 0 moved to word 0
  logic [WORDS-1:0][16:0] util_field;
  logic [WORDS-1:0][16:0] occ_field;
  logic [WORDS-1:0][16:0] lat_field;

  always_comb begin
    util_field = full_word;
    for (int b = 0; b < 3; b++) begin
      if (select_util_position[b]) begin
        util_field = util_field >> (17 * (2 ** b));
      end
    end
  end

  always_comb begin
    occ_field = occ_word;
    lat_field = full_word;
    for (int b = 0; b < 2; b++) begin
      if (select_occ_position[b]) begin
        occ_field = occ_field >> (17 * (2 ** b));
      end
      if (select_lat_position[b]) begin
        lat_field = lat_field >> (17 * (2 ** b));
      end
    end
  end

  // Hop h takes word h * stride. A well-formed stack has (h + 1) * stride <= 32,
  // so a lane only needs the strides that fit, and other strides select a
  // don't-care word for a lane that is disabled or a stack that is malformed.
  logic [MAX_HOPS-1:0][16:0] util_select;
  logic [MAX_HOPS-1:0][16:0] occ_select;
  logic [MAX_HOPS-1:0][16:0] lat_select;

  assign util_select[0] = util_field[0];
  assign occ_select[0] = occ_field[0];
  assign lat_select[0] = lat_field[0];

  for (genvar h = 1; h < MAX_HOPS; h++) begin : gen_lane
    localparam int STRIDES = (WORDS / (h + 1) < 16) ? WORDS / (h + 1) : 16;
    localparam int STRIDE_BITS = $clog2(STRIDES);
    localparam int CHOICES = 2 ** STRIDE_BITS;

    logic [CHOICES-1:0][16:0] util_choice;
    logic [CHOICES-1:0][16:0] occ_choice;
    logic [CHOICES-1:0][16:0] lat_choice;

    always_comb begin
      for (int k = 0; k < CHOICES; k++) begin
        if (k < STRIDES) begin
          util_choice[k] = util_field[((k + 1) * h) % WORDS];
          occ_choice[k] = occ_field[((k + 1) * h) % WORDS];
          lat_choice[k] = lat_field[((k + 1) * h) % WORDS];
        end else begin
          util_choice[k] = 17'd0;
          occ_choice[k] = 17'd0;
          lat_choice[k] = 17'd0;
        end
      end
    end

    assign util_select[h] = util_choice[select_stride[STRIDE_BITS-1:0]];
    assign occ_select[h] = occ_choice[select_stride[STRIDE_BITS-1:0]];
    assign lat_select[h] = lat_choice[select_stride[STRIDE_BITS-1:0]];
  end

  // Control
  logic lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= select_valid;
    end
  end

  // Datapath
  logic lane_clk;

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  logic [MAX_HOPS-1:0][16:0] lane_util;
  logic [MAX_HOPS-1:0][16:0] lane_occ;
  logic [MAX_HOPS-1:0][16:0] lane_lat;
  logic [2:0]                lane_mask;
  logic [MAX_HOPS-1:0]       lane_hop_enable;
  logic [8:0]                lane_dest;
  logic [2:0]                lane_path;
  logic [14:0]               lane_time;

  always_ff @(posedge lane_clk) begin
    lane_util <= util_select;
    lane_occ <= occ_select;
    lane_lat <= lat_select;
    lane_mask <= select_mask;
    lane_hop_enable <= select_hop_enable;
    lane_dest <= select_dest;
    lane_path <= select_path;
    lane_time <= select_time;
  end

  // ==========================================================================
  // Edge 6: saturation and lane outputs
  // ==========================================================================

  logic [MAX_HOPS*16-1:0] util_next;
  logic [MAX_HOPS*16-1:0] occ_next;
  logic [MAX_HOPS*16-1:0] lat_next;

  always_comb begin
    for (int h = 0; h < MAX_HOPS; h++) begin
      util_next[16 * h +: 16] = lane_util[h][16] ? SAMPLE_LIMIT : lane_util[h][15:0];
      occ_next[16 * h +: 16] = lane_occ[h][16] ? SAMPLE_LIMIT : lane_occ[h][15:0];
      lat_next[16 * h +: 16] = lane_lat[h][16] ? SAMPLE_LIMIT : lane_lat[h][15:0];
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
    end else begin
      lanes_valid <= lane_valid;
    end
  end

  // Datapath
  logic output_clk;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    hop_util <= util_next;
    hop_occ <= occ_next;
    hop_lat <= lat_next;
    hop_enable <= lane_hop_enable;
    field_mask <= lane_mask;
    dest <= lane_dest;
    path <= lane_path;
    sample_time <= lane_time;
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  assign stack_seen = capture_valid | capture_discard;
  assign stack_discarded = capture_discard;
  assign stack_malformed = malformed_pulse;

endmodule
