// ============================================================================
// cpe_clock_gate.sv : kit integrated clock gate wrapper
// ============================================================================

module cpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_enable,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
