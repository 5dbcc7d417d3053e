// ============================================================================
// record_queue.sv
// Four-entry record queue with gated storage
// ============================================================================

module record_queue #(
  parameter int RECORD_WIDTH = 78
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [RECORD_WIDTH-1:0] push_record,
  input  logic                    pop,
  output logic [RECORD_WIDTH-1:0] head_record,
  output logic                    full,
  output logic                    empty
);

  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0]                   write_select;
  logic [QUEUE_DEPTH-1:0]                   read_select;
  logic [2:0]                               count;
  logic [2:0]                               count_next;
  logic                                     write_enable;
  logic [QUEUE_DEPTH-1:0]                   entry_clk;
  logic [RECORD_WIDTH-1:0]                  entry_record [QUEUE_DEPTH];

  // Pointers are one-hot so the head mux and the gate enables need no decode
  assign write_enable = push & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 4'b0001;
    end else if (write_enable) begin
      write_select <= {write_select[2:0], write_select[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 4'b0001;
    end else if (pop) begin
      read_select <= {read_select[2:0], read_select[3]};
    end
  end

  // Occupancy and flags
  always_comb begin
    count_next = count;
    if (write_enable && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !write_enable) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      full <= (count_next == 3'd4);
      empty <= (count_next == 3'd0);
    end
  end

  // Storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    clock_gate entry_gate (
      .clk         (clk),
      .enable      (write_enable & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [RECORD_WIDTH-1:0] storage;

    always_ff @(posedge entry_clk[i]) begin
      storage <= push_record;
    end

    assign entry_record[i] = storage;
  end

  // Head
  always_comb begin
    head_record = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_record = head_record | ({RECORD_WIDTH{read_select[i]}} & entry_record[i]);
    end
  end

endmodule
