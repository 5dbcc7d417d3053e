// ============================================================================
// apb_slave.sv
// APB slave and pclk half of the register bridge
// ============================================================================

module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_reset_n
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT_ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic        transfer_open;
  logic        transfer_served;
  logic        acknowledge_synced;
  logic        core_reset_n_synced;
  logic        core_reset_synced;
  logic        hold_clk;
  logic        load_request;

  // Input registers
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= psel;
      enable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= pwrite;
    address_q <= paddr[11:2];
    wdata_q <= pwdata;
  end

  // The registered copy of an access phase outlives its pready by one cycle,
  // so a served transfer is marked until the bus leaves it. A transfer whose
  // setup phase fell in the APB reset is still taken in its access phase.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      transfer_served <= 1'b0;
    end else if (pready) begin
      transfer_served <= 1'b1;
    end else if (!select_q || !enable_q) begin
      transfer_served <= 1'b0;
    end
  end

  assign transfer_open = select_q & ~pready & (~enable_q | ~transfer_served);

  // Crossing controls
  sync_2ff acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  sync_2ff core_reset_sync (
    .clk      (pclk),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_synced)
  );

  assign core_reset_synced = ~core_reset_n_synced;

  // Held request fields, stable while the request is open
  assign load_request = (state == IDLE) & transfer_open;

  clock_gate hold_gate (
    .clk         (pclk),
    .enable      (load_request),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_address <= address_q;
    request_write <= write_q;
    request_wdata <= wdata_q;
  end

  // Transfer control
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (transfer_open && core_reset_synced) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (transfer_open) begin
            state <= START;
          end
        end

        START: begin
          if (core_reset_synced) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (!acknowledge_synced) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (core_reset_synced) begin
            state <= IDLE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (acknowledge_synced) begin
            state <= IDLE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_rdata;
          end
        end

        default: begin
          state <= IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

endmodule
