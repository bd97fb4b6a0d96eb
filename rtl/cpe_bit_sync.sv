// ============================================================================
// cpe_bit_sync.sv : two-flop single-bit synchronizer
// ============================================================================

module cpe_bit_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= data_in;
    stage1 <= stage0;
  end

  assign data_out = stage1;

endmodule
