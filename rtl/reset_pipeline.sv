// ============================================================================
// reset_pipeline.sv
// Equal-depth core reset distribution
// ============================================================================

module reset_pipeline (
  input  logic       clk,
  input  logic       reset_n_in,
  output logic [3:0] partition_reset_n,
  output logic       core_reset_n
);

  logic       first_stage;
  logic [3:0] partition_stage;
  logic       core_stage;
  logic       core_local;

  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
  end

  // One register per partition keeps each copy local to its partition
  always_ff @(posedge clk) begin
    partition_stage <= {4{first_stage}};
    core_stage <= first_stage;
  end

  // Each partition registers its reset once more, so the top logic takes one
  // more stage here to leave reset on the same edge
  always_ff @(posedge clk) begin
    core_local <= core_stage;
  end

  assign partition_reset_n = partition_stage;
  assign core_reset_n = core_local;

endmodule
