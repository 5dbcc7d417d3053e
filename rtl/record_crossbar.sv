// ============================================================================
// record_crossbar.sv
// Four-by-four record crossbar with per-source queues
// ============================================================================

module record_crossbar #(
  parameter int RECORD_WIDTH = 78
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    source_valid,
  input  logic [3:0][RECORD_WIDTH-1:0]  source_record,
  output logic [3:0]                    destination_valid,
  output logic [3:0][RECORD_WIDTH-1:0]  destination_record,
  input  logic [3:0]                    destination_ready,
  output logic [3:0][2:0]               drop_count
);

  logic [3:0][3:0]                   push;
  logic [3:0][3:0]                   pop;
  logic [3:0][3:0]                   full;
  logic [3:0][3:0]                   empty;
  logic [3:0][3:0][RECORD_WIDTH-1:0] head_record;
  logic [3:0][3:0]                   grant;
  logic [3:0][3:0]                   priority_select;

  for (genvar d = 0; d < 4; d++) begin : g_destination

    // Routing on dest[8:7]
    for (genvar p = 0; p < 4; p++) begin : g_source
      assign push[d][p] = source_valid[p] & (source_record[p][RECORD_WIDTH-1 -: 2] == 2'(d));

      record_queue #(
        .RECORD_WIDTH (RECORD_WIDTH)
      ) queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (push[d][p]),
        .push_record (source_record[p]),
        .pop         (pop[d][p]),
        .head_record (head_record[d][p]),
        .full        (full[d][p]),
        .empty       (empty[d][p])
      );
    end

    // Drops at a full queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count[d] <= 3'd0;
      end else begin
        drop_count[d] <= 3'(push[d][0] & full[d][0])
                       + 3'(push[d][1] & full[d][1])
                       + 3'(push[d][2] & full[d][2])
                       + 3'(push[d][3] & full[d][3]);
      end
    end

    // Round-robin grant, first non-empty queue at or after the priority source
    always_comb begin
      grant[d] = 4'b0000;
      for (int offset = 3; offset >= 0; offset--) begin
        for (int start = 0; start < 4; start++) begin
          if (priority_select[d][start] && !empty[d][(start + offset) % 4]) begin
            grant[d] = 4'b0000;
            grant[d][(start + offset) % 4] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_select[d] <= 4'b0001;
      end else if (destination_ready[d] && destination_valid[d]) begin
        priority_select[d] <= {grant[d][2:0], grant[d][3]};
      end
    end

    assign pop[d] = grant[d] & {4{destination_ready[d]}};
    assign destination_valid[d] = |grant[d];

    // Selected head to the partition
    always_comb begin
      destination_record[d] = '0;
      for (int p = 0; p < 4; p++) begin
        destination_record[d] = destination_record[d] | ({RECORD_WIDTH{grant[d][p]}} & head_record[d][p]);
      end
    end
  end

endmodule
