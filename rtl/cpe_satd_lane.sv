// ============================================================================
// cpe_satd_lane.sv : one SATD lane, residual to absolute value
// ============================================================================

module cpe_satd_lane
  import cpe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] source,
  input  logic [SAMPLE_BITS-1:0] prediction,
  input  logic [3:0][10:0]       row_residuals,
  input  logic [3:0][12:0]       column_terms,
  output logic [10:0]            residual,
  output logic [12:0]            row_term,
  output logic [13:0]            magnitude
);

  localparam int ROW    = LANE / 4;
  localparam int COLUMN = LANE % 4;

  // Sign of H[i][k] for the Hadamard matrix used by both stages
  function automatic logic negative(input int i, input int k);
    logic [3:0][3:0] pattern;
    pattern = {4'b1010, 4'b0110, 4'b1100, 4'b0000};
    return pattern[i][k];
  endfunction

  // --------------------------------------------------------------------------
  // Residual
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    residual <= 11'({1'b0, source}) - 11'({1'b0, prediction});
  end

  // --------------------------------------------------------------------------
  // Row transform
  // --------------------------------------------------------------------------

  logic signed [12:0] row_sum;

  always_comb begin
    row_sum = '0;
    for (int k = 0; k < 4; k++) begin
      if (negative(COLUMN, k))
        row_sum = row_sum - 13'($signed(row_residuals[k]));
      else
        row_sum = row_sum + 13'($signed(row_residuals[k]));
    end
  end

  always_ff @(posedge clk) begin
    row_term <= row_sum;
  end

  // --------------------------------------------------------------------------
  // Column transform
  // --------------------------------------------------------------------------

  logic signed [14:0] column_sum;
  logic signed [14:0] transform;

  always_comb begin
    column_sum = '0;
    for (int k = 0; k < 4; k++) begin
      if (negative(ROW, k))
        column_sum = column_sum - 15'($signed(column_terms[k]));
      else
        column_sum = column_sum + 15'($signed(column_terms[k]));
    end
  end

  always_ff @(posedge clk) begin
    transform <= column_sum;
  end

  // --------------------------------------------------------------------------
  // Absolute value
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    magnitude <= transform[14] ? 14'(-transform) : 14'(transform);
  end

endmodule
