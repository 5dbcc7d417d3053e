// ============================================================================
// apb_core_bridge.sv
// Core clock half of the register bridge
// ============================================================================

module apb_core_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_synced;
  logic   request_seen_low;
  logic   start_access;
  logic   access_clk;
  logic   response_clk;

  sync_2ff request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // A request still high from before a core reset may already have been
  // performed, so one is taken only after it has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_synced) begin
      request_seen_low <= 1'b1;
    end
  end

  assign start_access = (state == IDLE) & request_synced & request_seen_low;

  // Qualified request fields
  clock_gate access_gate (
    .clk         (clk),
    .enable      (start_access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_wdata <= request_wdata;
  end

  // Response held for the pclk half. It has no reset, so a core reset cannot
  // change it while the pclk half may still be sampling it.
  clock_gate response_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start_access) begin
            state <= ACCESS;
            access_valid <= 1'b1;
          end
        end

        ACCESS: begin
          if (access_done) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

endmodule
