// ============================================================================
// proof_clock.sv
// Clock and first step of the sweep-row proof
// ============================================================================

// One solver step is half a clk cycle, so that the clock gates' latches
// open and close as in the kit cell.
module proof_clock (
  output logic clk,
  output logic first_step
);

  (* gclk *) logic step;

  initial clk        = 1'b0;
  initial first_step = 1'b1;

  always_ff @(posedge step) begin
    clk        <= ~clk;
    first_step <= 1'b0;
  end

endmodule
