// ============================================================================
// cpe_reset_sync.sv : reset synchronizer, async assert, sync release
// ============================================================================

module cpe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,
  output logic reset
);

  logic stage0_n;
  logic stage0;
  logic stage1_n;

  // Both stages clear asynchronously through RESETN
  DFFASRHQNx1_ASAP7_75t_L u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (stage0_n)
  );

  assign stage0 = ~stage0_n;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (stage0),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  // Scan bypass: the pin drives the reset directly while shifting
  assign reset = scan_enable ? ~reset_n : stage1_n;

endmodule
