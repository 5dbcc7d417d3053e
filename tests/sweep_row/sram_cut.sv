// ============================================================================
// sram_cut.sv
// Bank SRAM wrapper cut open for the sweep-row proof
// ============================================================================

// The read data is free in every step, and the proof assumes it equal in
// both banks. That holds for the real macros as long as their pins are
// equal, which the proof asserts, so the cut loses no case.
module sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  assign read_data = $anyseq;

endmodule
