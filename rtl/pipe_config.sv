// ============================================================================
// pipe_config.sv
// Partition configuration registers and event counters
// ============================================================================

module pipe_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         config_valid,
  input  logic         config_write,
  input  logic [5:0]   config_addr,
  input  logic [31:0]  config_wdata,
  output logic [31:0]  config_rdata,

  input  logic         stack_event,
  input  logic         record_event,
  input  logic         malformed_event,
  input  logic         discarded_event,
  input  logic         update_event,
  input  logic         ageout_event,

  output logic         ageout_enable,
  output logic [12:0]  age_limit,
  output logic [4:0]   shift_util,
  output logic [4:0]   shift_occ,
  output logic [4:0]   shift_lat,
  output logic [127:0] weights
);

  localparam logic [5:0] ADDR_CONTROL     = 6'h00;
  localparam logic [5:0] ADDR_AGE_LIMIT   = 6'h01;
  localparam logic [5:0] ADDR_SCORE_SHIFT = 6'h02;
  localparam logic [5:0] ADDR_WEIGHT      = 6'h04;
  localparam logic [5:0] ADDR_COUNTER     = 6'h10;

  localparam logic [31:0] WEIGHT_RESET    = 32'h2020_2020;

  logic write_request;
  logic read_request;

  assign write_request = config_valid & config_write;
  assign read_request  = config_valid & ~config_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ageout_enable <= 1'b0;
      age_limit     <= 13'h1FFF;
      shift_util    <= 5'd0;
      shift_occ     <= 5'd1;
      shift_lat     <= 5'd2;
    end else if (write_request) begin
      if (config_addr == ADDR_CONTROL) begin
        ageout_enable <= config_wdata[0];
      end
      if (config_addr == ADDR_AGE_LIMIT) begin
        age_limit <= config_wdata[12:0];
      end
      if (config_addr == ADDR_SCORE_SHIFT) begin
        shift_util <= config_wdata[4:0];
        shift_occ  <= config_wdata[12:8];
        shift_lat  <= config_wdata[20:16];
      end
    end
  end

  // weight table, one gated word each
  for (genvar i = 0; i < 4; i++) begin : g_weight
    logic        weight_write;
    logic        weight_clock;
    logic [31:0] weight_word;

    assign weight_write = write_request & (config_addr == ADDR_WEIGHT + 6'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clock)
    );

    always_ff @(posedge weight_clock) begin
      if (!rst_n) begin
        weight_word <= WEIGHT_RESET;
      end else begin
        weight_word <= config_wdata;
      end
    end

    assign weights[32*i +: 32] = weight_word;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write loads the counter and drops an increment of the same cycle
  logic [5:0]  counter_event;
  logic [31:0] counter [6];

  assign counter_event = {ageout_event, update_event, discarded_event,
                          malformed_event, record_event, stack_event};

  for (genvar k = 0; k < 6; k++) begin : g_counter
    logic        counter_write;
    logic        counter_clock;
    logic [31:0] count;

    assign counter_write = write_request & (config_addr == ADDR_COUNTER + 6'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_write | counter_event[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (counter_write) begin
        count <= config_wdata;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[k] = count;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (config_addr)
      ADDR_CONTROL:     read_value = {31'd0, ageout_enable};
      ADDR_AGE_LIMIT:   read_value = {19'd0, age_limit};
      ADDR_SCORE_SHIFT: read_value = {11'd0, shift_lat, 3'd0, shift_occ, 3'd0, shift_util};
      6'h04:            read_value = weights[31:0];
      6'h05:            read_value = weights[63:32];
      6'h06:            read_value = weights[95:64];
      6'h07:            read_value = weights[127:96];
      6'h10:            read_value = counter[0];
      6'h11:            read_value = counter[1];
      6'h12:            read_value = counter[2];
      6'h13:            read_value = counter[3];
      6'h14:            read_value = counter[4];
      6'h15:            read_value = counter[5];
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_rdata <= 32'd0;
    end else if (read_request) begin
      config_rdata <= read_value;
    end
  end

endmodule
