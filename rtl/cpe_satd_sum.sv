// ============================================================================
// cpe_satd_sum.sv : block SATD sum and per-mode accumulation
// ============================================================================

module cpe_satd_sum
  import cpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [LANES-1:0][13:0]    magnitude,
  input  logic                      block_valid,
  input  logic [1:0]                block_mode,
  input  logic                      block_first,
  input  logic                      block_last,
  output logic                      result_valid,
  output logic [3:0][COST_BITS-1:0] result_satd
);

  // --------------------------------------------------------------------------
  // Control alignment
  // --------------------------------------------------------------------------

  logic       quarter_valid;
  logic [1:0] quarter_mode;
  logic       quarter_first;
  logic       quarter_last;
  logic       block_sum_valid;
  logic [1:0] block_sum_mode;
  logic       block_sum_first;
  logic       block_sum_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      quarter_valid   <= 1'b0;
      block_sum_valid <= 1'b0;
    end else begin
      quarter_valid   <= block_valid;
      block_sum_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    quarter_mode    <= block_mode;
    quarter_first   <= block_first;
    quarter_last    <= block_last;
    block_sum_mode  <= quarter_mode;
    block_sum_first <= quarter_first;
    block_sum_last  <= quarter_last;
  end

  // --------------------------------------------------------------------------
  // Sum tree, one row of lanes per quarter
  // --------------------------------------------------------------------------

  logic [3:0][15:0] quarter_sum;
  logic [16:0]      block_satd;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] <= 16'(magnitude[4 * q]) + 16'(magnitude[4 * q + 1])
                      + 16'(magnitude[4 * q + 2]) + 16'(magnitude[4 * q + 3]);
    end
  end

  logic [17:0] total;

  assign total = 18'(quarter_sum[0]) + 18'(quarter_sum[1]) + 18'(quarter_sum[2])
               + 18'(quarter_sum[3]) + 18'd1;

  always_ff @(posedge clk) begin
    block_satd <= total[17:1];
  end

  // --------------------------------------------------------------------------
  // Accumulation per mode
  // --------------------------------------------------------------------------

  logic [3:0][COST_BITS-1:0] accumulator;
  logic [COST_BITS-1:0]      base;
  logic [COST_BITS:0]        sum;
  logic [COST_BITS-1:0]      saturated;

  assign base      = block_sum_first ? '0 : accumulator[block_sum_mode];
  assign sum       = (COST_BITS + 1)'(base) + (COST_BITS + 1)'(block_satd);
  assign saturated = sum[COST_BITS] ? COST_MAX : sum[COST_BITS-1:0];

  always_ff @(posedge clk) begin
    if (block_sum_valid)
      accumulator[block_sum_mode] <= saturated;
  end

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= block_sum_valid && block_sum_last;
  end

  always_ff @(posedge clk) begin
    if (block_sum_valid && block_sum_last) begin
      result_satd[2:0] <= accumulator[2:0];
      result_satd[3]   <= saturated;
    end
  end

endmodule
