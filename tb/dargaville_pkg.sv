// ============================================================================
// dargaville_pkg.sv
// Reference model of records, bank entries and scores
// ============================================================================

package dargaville_pkg;

  // Functions stay out of line, which keeps the bench's C++ build to a few minutes.

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int        MAX_HOPS    = 8;
  localparam int        QUEUE_DEPTH = 4;
  localparam int        AGE_CLAMP   = 8192;
  localparam bit [15:0] NO_SAMPLE   = 16'hFFFF;
  localparam bit [15:0] SAMPLE_MAX  = 16'hFFFE;

  localparam int BIT_LATENCY = 13;
  localparam int BIT_QUEUE   = 12;
  localparam int BIT_UTIL    = 8;

  // beat protocol of a stack as presented
  localparam int PROTOCOL_CLEAN        = 0;
  localparam int PROTOCOL_NO_BEAT1     = 1;
  localparam int PROTOCOL_BEAT1_NOLAST = 2;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [8:0]  dest;
    logic [2:0]  path;
    logic [2:0]  mask;
    logic [15:0] util;
    logic [15:0] occ;
    logic [15:0] lat;
    logic [14:0] stamp;
  } record_t;

  typedef struct {
    int            id;
    int            beats;
    int            protocol;
    logic [1023:0] window;
    logic [5:0]    offset;
    logic [3:0]    hops;
    logic [15:0]   bitmap;
    logic [8:0]    dest;
    logic [2:0]    path;
    logic [31:0]   ingress;
    longint        start;
  } stack_t;

  typedef struct packed {
    logic [7:0] weight15, weight14, weight13, weight12, weight11, weight10, weight9, weight8;
    logic [7:0] weight7, weight6, weight5, weight4, weight3, weight2, weight1, weight0;
  } weight_table_t;

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // xorshift64, so that the stimulus does not depend on the simulator's generator
  function automatic logic [63:0] next_random(logic [63:0] state);
    /* verilator no_inline_task */
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // ==========================================================================
  // Stack window helpers
  // ==========================================================================

  function automatic int popcount16(logic [15:0] value);
    /* verilator no_inline_task */
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [7:0] window_byte(logic [1023:0] window, int index);
    /* verilator no_inline_task */
    return window[1023 - 8 * index -: 8];
  endfunction

  function automatic logic [31:0] window_word(logic [1023:0] window, int index);
    /* verilator no_inline_task */
    return {window_byte(window, index), window_byte(window, index + 1),
            window_byte(window, index + 2), window_byte(window, index + 3)};
  endfunction

  function automatic logic [1023:0] put_word(logic [1023:0] window, int index, logic [31:0] word);
    /* verilator no_inline_task */
    logic [1023:0] result;
    result = window;
    for (int i = 0; i < 4; i++) result[1023 - 8 * (index + i) -: 8] = word[31 - 8 * i -: 8];
    return result;
  endfunction

  // word index of a field inside one hop record
  function automatic int field_index(logic [15:0] bitmap, int field_bit);
    /* verilator no_inline_task */
    int index;
    index = 0;
    for (int i = 15; i > field_bit; i--) index += int'(bitmap[i]);
    return index;
  endfunction

  function automatic int stack_end(stack_t s);
    /* verilator no_inline_task */
    return int'(s.offset) + int'(s.hops) * 4 * popcount16(s.bitmap);
  endfunction

  // ==========================================================================
  // Extraction and reduction
  // ==========================================================================

  function automatic bit well_formed(stack_t s);
    /* verilator no_inline_task */
    int last_byte;
    last_byte = stack_end(s);
    if (s.protocol != PROTOCOL_CLEAN) return 0;
    if (s.hops == 0 || int'(s.hops) > MAX_HOPS || s.bitmap == 0) return 0;
    if (s.beats == 1 && last_byte > 64) return 0;
    if (s.beats == 2 && last_byte <= 64) return 0;
    if (last_byte > 128) return 0;
    return 1;
  endfunction

  function automatic logic [15:0] saturate(logic [31:0] word);
    /* verilator no_inline_task */
    return (word >= 32'h0000_FFFF) ? SAMPLE_MAX : word[15:0];
  endfunction

  function automatic record_t reduce_stack(stack_t s);
    /* verilator no_inline_task */
    record_t record;
    int      span;
    int      base;
    int      latency_sum;
    logic [15:0] sample;

    span = 4 * popcount16(s.bitmap);
    record.dest  = s.dest;
    record.path  = s.path;
    record.mask  = {s.bitmap[BIT_LATENCY], s.bitmap[BIT_QUEUE], s.bitmap[BIT_UTIL]};
    record.stamp = s.ingress[24:10];
    record.util  = 16'h0000;
    record.occ   = 16'h0000;
    latency_sum  = 0;

    for (int hop = 0; hop < int'(s.hops); hop++) begin
      base = int'(s.offset) + hop * span;
      if (record.mask[0]) begin
        sample = saturate(window_word(s.window, base + 4 * field_index(s.bitmap, BIT_UTIL)));
        if (sample > record.util) record.util = sample;
      end
      if (record.mask[1]) begin
        sample = saturate(window_word(s.window, base + 4 * field_index(s.bitmap, BIT_QUEUE)) & 32'h00FF_FFFF);
        if (sample > record.occ) record.occ = sample;
      end
      if (record.mask[2]) begin
        sample = saturate(window_word(s.window, base + 4 * field_index(s.bitmap, BIT_LATENCY)));
        latency_sum += int'(sample);
      end
    end

    record.lat = (latency_sum >= int'(SAMPLE_MAX)) ? SAMPLE_MAX : latency_sum[15:0];
    if (!record.mask[0]) record.util = NO_SAMPLE;
    if (!record.mask[1]) record.occ  = NO_SAMPLE;
    if (!record.mask[2]) record.lat  = NO_SAMPLE;
    return record;
  endfunction

  // ==========================================================================
  // Bank entry update
  // ==========================================================================

  function automatic int weight_index(int elapsed);
    /* verilator no_inline_task */
    int index;
    index = 0;
    for (int i = 0; i < 15; i++) if (elapsed >= (1 << i)) index = i + 1;
    return index;
  endfunction

  function automatic logic [15:0] blend(logic [15:0] old_value, logic [15:0] sample, logic [7:0] weight);
    /* verilator no_inline_task */
    longint difference;
    longint product;
    difference = longint'(sample) - longint'(old_value);
    product    = longint'(weight) * difference;
    return 16'(longint'(old_value) + (product >>> 8));
  endfunction

  function automatic logic [63:0] update_entry(logic [63:0] old_entry, record_t record,
                                              weight_table_t weights);
    /* verilator no_inline_task */
    logic        old_valid;
    logic [14:0] old_stamp;
    logic [14:0] difference;
    logic [14:0] new_stamp;
    logic [15:0] old_field [3];
    logic [15:0] sample [3];
    logic [15:0] new_field [3];
    logic [7:0]  weight;
    int          elapsed;

    old_valid    = old_entry[63];
    old_stamp    = old_entry[62:48];
    old_field[0] = old_entry[15:0];
    old_field[1] = old_entry[31:16];
    old_field[2] = old_entry[47:32];
    sample[0]    = record.util;
    sample[1]    = record.occ;
    sample[2]    = record.lat;

    difference = record.stamp - old_stamp;
    if (!old_valid) begin
      elapsed   = 0;
      new_stamp = record.stamp;
    end else if (difference >= 15'h4000) begin
      elapsed   = 0;
      new_stamp = old_stamp;
    end else begin
      elapsed   = int'(difference);
      new_stamp = record.stamp;
    end
    weight = weights[8 * weight_index(elapsed) +: 8];

    for (int f = 0; f < 3; f++) begin
      if (record.mask[f]) begin
        if (!old_valid || old_field[f] == NO_SAMPLE) new_field[f] = sample[f];
        else new_field[f] = blend(old_field[f], sample[f], weight);
      end else begin
        new_field[f] = old_valid ? old_field[f] : NO_SAMPLE;
      end
    end

    return {1'b1, new_stamp, new_field[2], new_field[1], new_field[0]};
  endfunction

  // ==========================================================================
  // Score and best path
  // ==========================================================================

  function automatic logic [7:0] score_entry(logic [63:0] entry, logic [31:0] score_shift);
    /* verilator no_inline_task */
    int penalty;
    int raw;
    penalty = int'(entry[15:0] >> score_shift[4:0]) + int'(entry[31:16] >> score_shift[12:8])
            + int'(entry[47:32] >> score_shift[20:16]);
    raw = 255 - (((penalty >> 8) > 255) ? 255 : (penalty >> 8));
    return (raw < 1) ? 8'd1 : 8'(raw);
  endfunction

  // {best path, best score}: highest score, lowest path on a tie, path 0 score 0 when none
  function automatic logic [10:0] best_path(logic [63:0] row);
    /* verilator no_inline_task */
    logic [2:0] path;
    logic [7:0] score;
    path  = 3'd0;
    score = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (row[8 * p +: 8] > score) begin
        score = row[8 * p +: 8];
        path  = 3'(p);
      end
    end
    return {path, score};
  endfunction

  function automatic int entry_age(logic [14:0] now, logic [14:0] stamp);
    /* verilator no_inline_task */
    logic [14:0] age;
    age = now - stamp;
    return (age >= 15'h4000) ? 0 : int'(age);
  endfunction

  // ==========================================================================
  // Stimulus builders
  // ==========================================================================

  function automatic logic [31:0] random_word(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = next_random(state);
    return state[63:32];
  endfunction

  function automatic int unsigned random_index(inout logic [63:0] state, input int unsigned limit);
    /* verilator no_inline_task */
    return (limit == 0) ? 0 : random_word(state) % limit;
  endfunction

  function automatic logic [31:0] field_value(inout logic [63:0] state, input int kind);
    /* verilator no_inline_task */
    int choice;
    choice = random_index(state, 100);
    case (kind)
      0: begin
        if (choice < 8) return 32'h0;
        if (choice < 16) return 32'h0001_0000 | random_word(state);
        if (choice < 20) return 32'h0000_FFFF;
        return random_word(state) & 32'h0000_FFFF;
      end
      1: begin
        if (choice < 8) return {random_word(state)} & 32'hFF00_0000;
        if (choice < 16) return {random_word(state)} | 32'h0001_0000;
        return {random_word(state)} & 32'hFF00_FFFF;
      end
      default: begin
        if (choice < 10) return 32'h0;
        if (choice < 15) return random_word(state);
        return random_word(state) & 32'h0000_1FFF;
      end
    endcase
  endfunction

  function automatic stack_t blank_stack(inout logic [63:0] state, input int id, input logic [8:0] dest, logic [2:0] path, logic [31:0] ingress,
                                       logic [15:0] bitmap, int hops, int beats, int offset);
    /* verilator no_inline_task */
    stack_t s;
    s.id       = id;
    s.beats    = beats;
    s.protocol = PROTOCOL_CLEAN;
    for (int i = 0; i < 32; i++) s.window[32 * i +: 32] = random_word(state);
    s.offset   = 6'(offset);
    s.hops     = 4'(hops);
    s.bitmap   = bitmap;
    s.dest     = dest;
    s.path     = path;
    s.ingress  = ingress;
    s.start    = 0;
    return s;
  endfunction

  // writes the three fields of every hop that the window holds
  function automatic stack_t fill_fields(stack_t s, logic [31:0] util [8], logic [31:0] occ [8],
                                         logic [31:0] lat [8]);
    /* verilator no_inline_task */
    int span;
    int base;
    span = 4 * popcount16(s.bitmap);
    for (int hop = 0; hop < int'(s.hops) && hop < 8; hop++) begin
      base = int'(s.offset) + hop * span;
      if (s.bitmap[BIT_UTIL] && base + 4 * field_index(s.bitmap, BIT_UTIL) + 4 <= 128)
        s.window = put_word(s.window, base + 4 * field_index(s.bitmap, BIT_UTIL), util[hop]);
      if (s.bitmap[BIT_QUEUE] && base + 4 * field_index(s.bitmap, BIT_QUEUE) + 4 <= 128)
        s.window = put_word(s.window, base + 4 * field_index(s.bitmap, BIT_QUEUE), occ[hop]);
      if (s.bitmap[BIT_LATENCY] && base + 4 * field_index(s.bitmap, BIT_LATENCY) + 4 <= 128)
        s.window = put_word(s.window, base + 4 * field_index(s.bitmap, BIT_LATENCY), lat[hop]);
    end
    return s;
  endfunction

  function automatic logic [15:0] random_bitmap(inout logic [63:0] state, input int words);
    /* verilator no_inline_task */
    logic [15:0] bitmap;
    int          position;
    bitmap = '0;
    if (random_index(state, 4) != 0) bitmap[BIT_UTIL] = 1'b1;
    if (random_index(state, 4) != 0) bitmap[BIT_QUEUE] = 1'b1;
    if (random_index(state, 4) != 0) bitmap[BIT_LATENCY] = 1'b1;
    while (popcount16(bitmap) < words) begin
      position = random_index(state, 16);
      bitmap[position] = 1'b1;
    end
    return bitmap;
  endfunction

  // well-formed stack with random layout and samples
  function automatic stack_t layout_stack(inout logic [63:0] state, input int id, input logic [8:0] dest,
                                          input logic [2:0] path, input logic [31:0] ingress);
    /* verilator no_inline_task */
    logic [15:0] bitmap;
    logic [31:0] util [8];
    logic [31:0] occ  [8];
    logic [31:0] lat  [8];
    int          words;
    int          span;
    int          beats;
    int          hops;
    int          offset;
    int          low;
    int          high;

    words  = (random_index(state, 10) == 0) ? 5 + random_index(state, 4) : 1 + random_index(state, 4);
    bitmap = random_bitmap(state, words);
    span   = 4 * popcount16(bitmap);
    beats  = 1 + random_index(state, 2);
    if (beats == 1) begin
      high   = 64 / span;
      if (high > MAX_HOPS) high = MAX_HOPS;
      hops   = 1 + random_index(state, high);
      offset = random_index(state, 64 - hops * span + 1);
    end else begin
      high   = 128 / span;
      if (high > MAX_HOPS) high = MAX_HOPS;
      hops   = 1 + random_index(state, high);
      low    = (65 - hops * span > 0) ? 65 - hops * span : 0;
      high   = (128 - hops * span < 63) ? 128 - hops * span : 63;
      offset = low + random_index(state, high - low + 1);
    end
    for (int h = 0; h < 8; h++) begin
      util[h] = field_value(state, 0);
      occ[h]  = field_value(state, 1);
      lat[h]  = field_value(state, 2);
    end
    return fill_fields(blank_stack(state, id, dest, path, ingress, bitmap, hops, beats, offset), util, occ, lat);
  endfunction

  // stack whose record is exactly these samples
  function automatic stack_t peak_stack(inout logic [63:0] state, input int id, input logic [8:0] dest, logic [2:0] path, logic [31:0] ingress,
                                         logic [15:0] bitmap, int hops, logic [31:0] util_word,
                                         logic [31:0] occ_word, logic [31:0] lat_word);
    /* verilator no_inline_task */
    logic [31:0] util [8];
    logic [31:0] occ  [8];
    logic [31:0] lat  [8];
    int          span;
    int          beats;
    int          offset;
    int          peak;

    span  = 4 * popcount16(bitmap);
    beats = (hops * span > 64) ? 2 : 1 + random_index(state, 2);
    if (beats == 1) offset = random_index(state, 64 - hops * span + 1);
    else begin
      offset = (65 - hops * span > 0) ? 65 - hops * span : 0;
      offset = offset + random_index(state, ((128 - hops * span < 63) ? 128 - hops * span : 63) - offset + 1);
    end
    peak = random_index(state, hops);
    for (int h = 0; h < 8; h++) begin
      util[h] = (h == peak) ? util_word : ((util_word[31:16] != 0) ? 32'h0000_7FFF & random_word(state) : util_word >> 1);
      occ[h]  = (h == peak) ? occ_word : ({random_word(state)} & 32'hFF00_0000) | ((occ_word & 32'h00FF_FFFF) >> 1);
      lat[h]  = (h == peak) ? lat_word : 32'h0;
    end
    return fill_fields(blank_stack(state, id, dest, path, ingress, bitmap, hops, beats, offset), util, occ, lat);
  endfunction

  // stack whose samples all come from one hop, every other hop sampling zero
  function automatic stack_t one_hop_stack(inout logic [63:0] state, input int id, input logic [8:0] dest,
                                           logic [2:0] path, logic [31:0] ingress, logic [15:0] bitmap, int hops,
                                           int hop, logic [31:0] util_word, logic [31:0] occ_word,
                                           logic [31:0] lat_word);
    /* verilator no_inline_task */
    logic [31:0] util [8];
    logic [31:0] occ  [8];
    logic [31:0] lat  [8];
    int          length;
    int          beats;
    int          offset;
    int          low;
    int          high;

    length = 4 * hops * popcount16(bitmap);
    beats  = (length > 64 || random_index(state, 2) == 1) ? 2 : 1;
    if (beats == 1) offset = random_index(state, 64 - length + 1);
    else begin
      low    = (65 - length > 0) ? 65 - length : 0;
      high   = (128 - length < 63) ? 128 - length : 63;
      offset = low + random_index(state, high - low + 1);
    end
    for (int h = 0; h < 8; h++) begin
      util[h] = (h == hop) ? util_word : 32'h0;
      occ[h]  = (h == hop) ? occ_word : random_word(state) & 32'hFF00_0000;
      lat[h]  = (h == hop) ? lat_word : 32'h0;
    end
    return fill_fields(blank_stack(state, id, dest, path, ingress, bitmap, hops, beats, offset), util, occ, lat);
  endfunction

endpackage
