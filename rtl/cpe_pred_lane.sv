// ============================================================================
// cpe_pred_lane.sv : one prediction lane with its north registers
// ============================================================================

module cpe_pred_lane
  import cpe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,

  // North capture
  input  logic [SAMPLE_BITS-1:0] chroma_port,
  input  logic [SAMPLE_BITS-1:0] luma_port,
  output logic [SAMPLE_BITS-1:0] chroma_sample,
  output logic [SAMPLE_BITS-1:0] luma_sample,

  // Tap selection stage
  input  logic [1:0]             tap_mode,
  input  logic [11:0][9:0]       window,
  input  logic [3:0][3:0]        dm_offset,
  input  logic                   tap_transposed,

  // Product stage
  input  logic [1:0]             product_mode,
  input  logic [3:0][4:0]        dm_fraction,
  input  logic                   product_transposed,
  input  logic [3:0][5:0]        planar_row_weight,
  input  logic signed [4:0]      lm_slope,

  // Final stage
  input  logic [1:0]             final_mode,
  input  logic [3:0][16:0]       planar_row_term,
  input  logic [3:0][13:0]       planar_row_step,
  input  logic [3:0]             lm_shift,
  input  logic signed [15:0]     lm_offset,
  output logic [SAMPLE_BITS-1:0] prediction
);

  localparam int ROW    = LANE / 4;
  localparam int COLUMN = LANE % 4;

  // --------------------------------------------------------------------------
  // North capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    chroma_sample <= chroma_port;
    luma_sample   <= luma_port;
  end

  // --------------------------------------------------------------------------
  // Tap selection
  // --------------------------------------------------------------------------

  // DM takes ref[i] and ref[i + 1], planar takes T(x) and L(h). Only the
  // first tap and the difference of the two are kept.
  logic [3:0]         tap_index;
  logic [9:0]         next_first;
  logic [9:0]         next_second;
  logic signed [10:0] next_difference;

  assign tap_index = dm_offset[tap_transposed ? COLUMN : ROW] + 4'(tap_transposed ? ROW : COLUMN);

  always_comb begin
    case (tap_mode)
      MODE_PLANAR: begin
        next_first  = window[COLUMN];
        next_second = window[9];
      end
      MODE_DM: begin
        next_first  = window[tap_index];
        next_second = window[tap_index + 4'd1];
      end
      default: begin
        next_first  = window[0];
        next_second = window[0];
      end
    endcase
  end

  assign next_difference = $signed({1'b0, next_second}) - $signed({1'b0, next_first});

  logic [9:0]         first_tap;
  logic signed [10:0] tap_difference;

  always_ff @(posedge clk) begin
    first_tap      <= next_first;
    tap_difference <= next_difference;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Every mode except LM is brought to 5 fraction bits here, so the final
  // stage needs no variable shift:
  //   DM, DC  32 a + 16 + f (b - a)
  //   planar  32 T + w1 (L(h) - T)  plus the row term 32 (L + 1) + w2 (T(w) - L)
  // with w1 = (y + 1) 32 / h and w2 = (x + 1) 32 / w, which both fit 6 bits.
  // The row term is formed once per block row outside the lanes, and each
  // lane adds its column's share of it.
  logic signed [6:0]  first_weight;
  logic signed [10:0] first_operand;
  logic [15:0]        first_base;
  always_comb begin
    case (product_mode)
      MODE_PLANAR: begin
        first_weight  = $signed({1'b0, planar_row_weight[ROW]});
        first_operand = tap_difference;
        first_base    = {1'b0, first_tap, 5'd0};
      end
      MODE_DM: begin
        first_weight  = $signed({2'b0, dm_fraction[product_transposed ? COLUMN : ROW]});
        first_operand = tap_difference;
        first_base    = {1'b0, first_tap, 5'd16};
      end
      MODE_LM: begin
        first_weight  = 7'(lm_slope);
        first_operand = $signed({1'b0, luma_sample});
        first_base    = '0;
      end
      default: begin
        first_weight  = '0;
        first_operand = '0;
        first_base    = {1'b0, first_tap, 5'd16};
      end
    endcase
  end

  logic signed [17:0] first_sum;

  always_ff @(posedge clk) begin
    first_sum <= 18'(first_weight * first_operand) + 18'($signed({1'b0, first_base}));
  end

  // --------------------------------------------------------------------------
  // Rounding and clipping
  // --------------------------------------------------------------------------

  logic signed [15:0] column_share;
  logic signed [18:0] planar_sum;
  logic signed [17:0] lm_product;
  logic signed [18:0] lm_value;
  logic [9:0]         next_prediction;

  assign column_share = 16'(COLUMN) * 16'($signed(planar_row_step[ROW]));
  assign planar_sum   = 19'(first_sum) + 19'($signed(planar_row_term[ROW])) + 19'(column_share);
  assign lm_product = first_sum >>> lm_shift;
  assign lm_value   = 19'(lm_product) + 19'(lm_offset);

  always_comb begin
    case (final_mode)
      MODE_PLANAR: next_prediction = planar_sum[15:6];
      MODE_LM: begin
        if (lm_value < 0)
          next_prediction = '0;
        else if (lm_value > 19'sd1023)
          next_prediction = 10'd1023;
        else
          next_prediction = lm_value[9:0];
      end
      default:     next_prediction = first_sum[14:5];
    endcase
  end

  always_ff @(posedge clk) begin
    prediction <= next_prediction;
  end

endmodule
