// ============================================================================
// cpe_lm_derive.sv : LM neighbour pairs to slope, shift and offset
// ============================================================================

module cpe_lm_derive
  import cpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   start,
  input  logic                   usable,
  input  logic [3:0][9:0]        luma,
  input  logic [1:0][3:0][9:0]   chroma,
  input  logic [1:0]             take,
  output logic                   busy,
  output logic [1:0]             out_valid,
  output logic [1:0][7:0]        slope,
  output logic [1:0][3:0]        shift,
  output logic [1:0][15:0]       offset
);

  localparam int STAGES = 5;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic [STAGES-1:0] stage_valid;
  logic              finish;

  assign finish = stage_valid[STAGES-1];
  assign busy   = (|stage_valid) || (|out_valid);

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], start};
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= '0;
    else if (finish)
      out_valid <= 2'b11;
    else
      out_valid <= out_valid & ~take;
  end

  // --------------------------------------------------------------------------
  // Ranks and group averages
  // --------------------------------------------------------------------------

  // The pairs are read from the caller's registers in the start cycle only.

  logic [3:0] in_low_group;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] rank;
      rank = '0;
      for (int j = 0; j < 4; j++) begin
        if (j < i && luma[j] <= luma[i])
          rank = rank + 2'd1;
        if (j > i && luma[j] < luma[i])
          rank = rank + 2'd1;
      end
      in_low_group[i] = !rank[1];
    end
  end

  logic [10:0]      low_luma_sum;
  logic [10:0]      high_luma_sum;
  logic [1:0][10:0] low_chroma_sum;
  logic [1:0][10:0] high_chroma_sum;

  // The ranks are a permutation, so each group holds exactly two of the four
  // neighbours. The six two-term sums are formed beside the comparisons and
  // then selected, which keeps the rank logic out of the adders.
  function automatic logic [5:0][10:0] pair_sums(input logic [3:0][9:0] values);
    logic [5:0][10:0] sums;
    sums[0] = 11'd1 + 11'(values[0]) + 11'(values[1]);
    sums[1] = 11'd1 + 11'(values[0]) + 11'(values[2]);
    sums[2] = 11'd1 + 11'(values[0]) + 11'(values[3]);
    sums[3] = 11'd1 + 11'(values[1]) + 11'(values[2]);
    sums[4] = 11'd1 + 11'(values[1]) + 11'(values[3]);
    sums[5] = 11'd1 + 11'(values[2]) + 11'(values[3]);
    return sums;
  endfunction

  // Pair index of the low group, the high group takes 5 minus it
  logic [2:0] low_pair;
  logic [2:0] high_pair;

  always_comb begin
    case (in_low_group)
      4'b0011: low_pair = 3'd0;
      4'b0101: low_pair = 3'd1;
      4'b1001: low_pair = 3'd2;
      4'b0110: low_pair = 3'd3;
      4'b1010: low_pair = 3'd4;
      default: low_pair = 3'd5;
    endcase
  end

  assign high_pair = 3'd5 - low_pair;

  logic [5:0][10:0]      luma_pairs;
  logic [1:0][5:0][10:0] chroma_pairs;

  assign luma_pairs      = pair_sums(luma);
  assign chroma_pairs[0] = pair_sums(chroma[0]);
  assign chroma_pairs[1] = pair_sums(chroma[1]);

  assign low_luma_sum       = luma_pairs[low_pair];
  assign high_luma_sum      = luma_pairs[high_pair];
  assign low_chroma_sum[0]  = chroma_pairs[0][low_pair];
  assign high_chroma_sum[0] = chroma_pairs[0][high_pair];
  assign low_chroma_sum[1]  = chroma_pairs[1][low_pair];
  assign high_chroma_sum[1] = chroma_pairs[1][high_pair];

  logic [9:0]      min_luma;
  logic [9:0]      max_luma;
  logic [1:0][9:0] min_chroma;
  logic [1:0][9:0] max_chroma;
  logic            average_usable;

  always_ff @(posedge clk) begin
    min_luma       <= low_luma_sum[10:1];
    max_luma       <= high_luma_sum[10:1];
    min_chroma[0]  <= low_chroma_sum[0][10:1];
    min_chroma[1]  <= low_chroma_sum[1][10:1];
    max_chroma[0]  <= high_chroma_sum[0][10:1];
    max_chroma[1]  <= high_chroma_sum[1][10:1];
    average_usable <= usable;
  end

  // --------------------------------------------------------------------------
  // Normalisation
  // --------------------------------------------------------------------------

  logic [9:0]              luma_range;
  logic [1:0][10:0]        chroma_range;
  logic [3:0]              range_log;
  logic [3:0]              range_fraction;
  logic [1:0][3:0]         chroma_bits;

  assign luma_range = max_luma - min_luma;

  always_comb begin
    range_log = '0;
    for (int b = 0; b < 10; b++) begin
      if (luma_range[b])
        range_log = 4'(b);
    end
  end

  assign range_fraction = 4'((14'(luma_range) << 4) >> range_log);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [10:0] size;
      chroma_range[c] = 11'(max_chroma[c]) - 11'(min_chroma[c]);
      size            = chroma_range[c][10] ? 11'(-chroma_range[c]) : chroma_range[c];
      chroma_bits[c]  = '0;
      for (int b = 0; b < 11; b++) begin
        if (size[b])
          chroma_bits[c] = 4'(b + 1);
      end
    end
  end

  function automatic logic [3:0] divisor(input logic [3:0] fraction);
    logic [15:0][2:0] table_values;
    table_values = {3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd3,
                    3'd3, 3'd4, 3'd4, 3'd5, 3'd5, 3'd6, 3'd7, 3'd0};
    return {1'b1, table_values[fraction]};
  endfunction

  logic                    norm_flat;
  logic                    norm_usable;
  logic [3:0]              norm_log;
  logic [3:0]              norm_divisor;
  logic [1:0][3:0]         norm_chroma_bits;
  logic [1:0][10:0]        norm_chroma_range;
  logic [9:0]              norm_min_luma;
  logic [1:0][9:0]         norm_min_chroma;

  always_ff @(posedge clk) begin
    norm_flat         <= luma_range == '0;
    norm_usable       <= average_usable;
    norm_log          <= range_log + 4'(range_fraction != '0);
    norm_divisor      <= divisor(range_fraction);
    norm_chroma_bits  <= chroma_bits;
    norm_chroma_range <= chroma_range;
    norm_min_luma     <= min_luma;
    norm_min_chroma   <= min_chroma;
  end

  // --------------------------------------------------------------------------
  // Slope product
  // --------------------------------------------------------------------------

  logic                    product_flat;
  logic                    product_usable;
  logic [3:0]              product_log;
  logic [1:0][15:0]        slope_product;
  logic [1:0][3:0]         product_chroma_bits;
  logic [9:0]              product_min_luma;
  logic [1:0][9:0]         product_min_chroma;

  always_ff @(posedge clk) begin
    product_flat        <= norm_flat;
    product_usable      <= norm_usable;
    product_log         <= norm_log;
    product_chroma_bits <= norm_chroma_bits;
    product_min_luma    <= norm_min_luma;
    product_min_chroma  <= norm_min_chroma;
    for (int c = 0; c < 2; c++)
      slope_product[c] <= 16'($signed(norm_chroma_range[c]) * $signed({1'b0, norm_divisor}));
  end

  // --------------------------------------------------------------------------
  // Slope and shift
  // --------------------------------------------------------------------------

  logic [1:0][7:0]  next_slope;
  logic [1:0][3:0]  next_shift;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [16:0] rounded;
      logic signed [16:0] scaled;
      logic signed [5:0]  exponent;
      rounded  = 17'($signed(slope_product[c])) + 17'((17'd1 << product_chroma_bits[c]) >> 1);
      scaled   = rounded >>> product_chroma_bits[c];
      exponent = 6'sd3 + 6'($signed({2'b0, product_log})) - 6'($signed({2'b0, product_chroma_bits[c]}));
      if (!product_usable || product_flat) begin
        next_slope[c] = '0;
        next_shift[c] = '0;
      end else if (exponent < 6'sd1) begin
        next_shift[c] = 4'd1;
        if (scaled > 0)
          next_slope[c] = 8'sd15;
        else if (scaled < 0)
          next_slope[c] = -8'sd15;
        else
          next_slope[c] = '0;
      end else begin
        next_shift[c] = 4'(exponent);
        next_slope[c] = 8'(scaled);
      end
    end
  end

  logic [1:0][7:0]  fit_slope;
  logic [1:0][3:0]  fit_shift;
  logic             fit_usable;
  logic [9:0]       fit_min_luma;
  logic [1:0][9:0]  fit_min_chroma;

  always_ff @(posedge clk) begin
    fit_slope      <= next_slope;
    fit_shift      <= next_shift;
    fit_usable     <= product_usable;
    fit_min_luma   <= product_min_luma;
    fit_min_chroma <= product_min_chroma;
  end

  // --------------------------------------------------------------------------
  // Offset
  // --------------------------------------------------------------------------

  logic [1:0][15:0] offset_product;
  logic [1:0][7:0]  offset_slope;
  logic [1:0][3:0]  offset_shift;
  logic             offset_usable;
  logic [1:0][9:0]  offset_min_chroma;

  always_ff @(posedge clk) begin
    offset_slope      <= fit_slope;
    offset_shift      <= fit_shift;
    offset_usable     <= fit_usable;
    offset_min_chroma <= fit_min_chroma;
    for (int c = 0; c < 2; c++)
      offset_product[c] <= 16'($signed(fit_slope[c]) * $signed({1'b0, fit_min_luma}));
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int c = 0; c < 2; c++) begin
        slope[c] <= offset_slope[c];
        shift[c] <= offset_shift[c];
        if (offset_usable)
          offset[c] <= 16'($signed({6'b0, offset_min_chroma[c]}) - ($signed(offset_product[c]) >>> offset_shift[c]));
        else
          offset[c] <= 16'd512;
      end
    end
  end

endmodule
