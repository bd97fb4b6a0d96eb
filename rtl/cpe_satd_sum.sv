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

  localparam int TREE_STAGES = 4;

  // --------------------------------------------------------------------------
  // Control alignment
  // --------------------------------------------------------------------------

  // One stage per level of the sum tree. Mode and first flag stop a stage
  // short, where they become the accumulator selects.
  logic [TREE_STAGES-1:0]      tree_valid;
  logic [TREE_STAGES-1:0]      tree_last;
  logic [TREE_STAGES-2:0][1:0] tree_mode;
  logic [TREE_STAGES-2:0]      tree_first;

  always_ff @(posedge clk) begin
    if (reset)
      tree_valid <= '0;
    else
      tree_valid <= {tree_valid[TREE_STAGES-2:0], block_valid};
  end

  always_ff @(posedge clk) begin
    tree_last  <= {tree_last[TREE_STAGES-2:0], block_last};
    tree_mode  <= {tree_mode[TREE_STAGES-3:0], block_mode};
    tree_first <= {tree_first[TREE_STAGES-3:0], block_first};
  end

  // --------------------------------------------------------------------------
  // Sum tree, two terms per level
  // --------------------------------------------------------------------------

  logic [7:0][14:0] pair_sum;
  logic [3:0][15:0] quarter_sum;
  logic [1:0][16:0] half_sum;
  logic [16:0]      block_satd;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      pair_sum[p] <= 15'(magnitude[2 * p]) + 15'(magnitude[2 * p + 1]);
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      quarter_sum[q] <= 16'(pair_sum[2 * q]) + 16'(pair_sum[2 * q + 1]);
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      half_sum[h] <= 17'(quarter_sum[2 * h]) + 17'(quarter_sum[2 * h + 1]);
  end

  logic [17:0] total;

  assign total = 18'(half_sum[0]) + 18'(half_sum[1]) + 18'd1;

  always_ff @(posedge clk) begin
    block_satd <= total[17:1];
  end

  // --------------------------------------------------------------------------
  // Accumulation per mode
  // --------------------------------------------------------------------------

  logic       sum_valid;
  logic       sum_last;
  logic [3:0] sum_select;
  logic [3:0] sum_write;

  assign sum_valid = tree_valid[TREE_STAGES-1];
  assign sum_last  = tree_last[TREE_STAGES-1];

  // The select is decoded a stage ahead, and is empty for the first block of
  // a node so that the base is zero.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++)
      sum_select[m] <= !tree_first[TREE_STAGES-2] && tree_mode[TREE_STAGES-2] == 2'(m);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_write <= '0;
    end else begin
      for (int m = 0; m < 4; m++)
        sum_write[m] <= tree_valid[TREE_STAGES-2] && tree_mode[TREE_STAGES-2] == 2'(m);
    end
  end

  logic [3:0][COST_BITS-1:0] accumulator;
  logic [COST_BITS-1:0]      base;
  logic [COST_BITS:0]        sum;
  logic [COST_BITS-1:0]      saturated;

  always_comb begin
    base = '0;
    for (int m = 0; m < 4; m++)
      base = base | (sum_select[m] ? accumulator[m] : '0);
  end

  assign sum       = (COST_BITS + 1)'(base) + (COST_BITS + 1)'(block_satd);
  assign saturated = sum[COST_BITS] ? COST_MAX : sum[COST_BITS-1:0];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (sum_write[m])
        accumulator[m] <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= sum_valid && sum_last;
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      result_satd[2:0] <= accumulator[2:0];
      result_satd[3]   <= saturated;
    end
  end

endmodule
