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
  input  logic [3:0][15:0]       dm_select,
  input  logic [3:0][4:0]        dm_fraction,
  input  logic                   tap_transposed,
  input  logic [3:0][5:0]        planar_row_weight,
  input  logic signed [4:0]      lm_slope,

  // Final stage
  input  logic [1:0]             final_mode,
  input  logic [3:0][16:0]       planar_row_term,
  input  logic [3:0][13:0]       planar_row_step,
  input  logic [3:0]             lm_shift,
  input  logic signed [15:0]     clip_offset,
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

  // Every mode except LM is brought to 5 fraction bits, so that the final
  // stage needs no variable shift:
  //   DM, DC  32 a + 16 + f (b - a)
  //   planar  32 T + w1 (L(h) - T)  plus the row term 32 (L + 1) + w2 (T(w) - L)
  // with w1 = (y + 1) 32 / h and w2 = (x + 1) 32 / w, which both fit 6 bits.
  // The row term is formed once per block row outside the lanes, and each
  // lane adds its column's share of it. The weight, operand and base of the
  // product are chosen here, so that the product stage sees no mode.
  logic [11:0]        tap_select;
  logic [9:0]         dm_first;
  logic [9:0]         dm_second;
  logic [9:0]         next_first;
  logic [9:0]         next_second;
  logic signed [6:0]  next_weight;
  logic signed [10:0] next_operand;
  logic [9:0]         next_base;
  logic               next_round;

  // The DM offsets come one-hot, so the lane's tap is the offset of its row
  // (or column, when transposed) shifted by its column (or row).
  always_comb begin
    tap_select = '0;
    for (int k = 0; k < 12; k++) begin
      if (tap_transposed && k >= ROW)
        tap_select[k] = dm_select[COLUMN][k - ROW];
      else if (!tap_transposed && k >= COLUMN)
        tap_select[k] = dm_select[ROW][k - COLUMN];
    end
  end

  always_comb begin
    dm_first  = '0;
    dm_second = '0;
    for (int k = 0; k < 12; k++) begin
      dm_first = dm_first | (tap_select[k] ? window[k] : '0);
      if (k < 11)
        dm_second = dm_second | (tap_select[k] ? window[k + 1] : '0);
    end
  end

  always_comb begin
    next_first   = window[0];
    next_second  = window[0];
    next_weight  = '0;
    next_round   = 1'b1;
    case (tap_mode)
      MODE_PLANAR: begin
        next_first  = window[COLUMN];
        next_second = window[9];
        next_weight = $signed({1'b0, planar_row_weight[ROW]});
        next_round  = 1'b0;
      end
      MODE_DM: begin
        next_first  = dm_first;
        next_second = dm_second;
        next_weight = $signed({2'b0, dm_fraction[tap_transposed ? COLUMN : ROW]});
      end
      MODE_LM: begin
        next_weight = 7'(lm_slope);
        next_round  = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign next_operand = (tap_mode == MODE_LM) ? $signed({1'b0, luma_sample})
                                              : $signed({1'b0, next_second}) - $signed({1'b0, next_first});
  assign next_base    = (tap_mode == MODE_LM) ? '0 : next_first;

  logic signed [6:0]  tap_weight;
  logic signed [10:0] tap_operand;
  logic [9:0]         tap_base;
  logic               tap_round;

  always_ff @(posedge clk) begin
    tap_weight  <= next_weight;
    tap_operand <= next_operand;
    tap_base    <= next_base;
    tap_round   <= next_round;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic signed [17:0] first_sum;

  always_ff @(posedge clk) begin
    first_sum <= 18'(tap_weight * tap_operand) + 18'($signed({2'b0, tap_base, tap_round, 4'b0}));
  end

  // --------------------------------------------------------------------------
  // Rounding, then clipping a stage later
  // --------------------------------------------------------------------------

  logic signed [15:0] column_share;
  logic signed [18:0] planar_sum;
  logic signed [18:0] next_value;

  assign column_share = 16'(COLUMN) * 16'($signed(planar_row_step[ROW]));
  assign planar_sum   = 19'(first_sum) + 19'($signed(planar_row_term[ROW])) + 19'(column_share);

  always_comb begin
    case (final_mode)
      MODE_PLANAR: next_value = planar_sum >>> 6;
      MODE_LM:     next_value = 19'(first_sum >>> lm_shift);
      default:     next_value = 19'(first_sum >>> 5);
    endcase
  end

  // The LM offset b is added in the clip stage, and is 0 for the other modes
  logic signed [18:0] value;
  logic signed [18:0] offset_value;

  assign offset_value = value + 19'(clip_offset);

  always_ff @(posedge clk) begin
    value <= next_value;
  end

  always_ff @(posedge clk) begin
    if (offset_value < 0)
      prediction <= '0;
    else if (offset_value > 19'sd1023)
      prediction <= 10'd1023;
    else
      prediction <= offset_value[9:0];
  end

endmodule
