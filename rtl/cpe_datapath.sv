// ============================================================================
// cpe_datapath.sv : datapath top, block issue and north addresses
// ============================================================================

module cpe_datapath
  import cpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Node stream
  input  logic                      node_valid,
  output logic                      node_ready,
  input  logic                      node_ctu_first,
  input  logic [4:0]                node_ctu_x,
  input  logic                      node_ctu_top,
  input  logic                      node_slot,
  input  logic [3:0]                node_x,
  input  logic [3:0]                node_y,
  input  logic [1:0]                node_width,
  input  logic [1:0]                node_height,
  input  logic [6:0]                node_dm_mode,
  input  logic [15:0]               node_avail_top,
  input  logic [15:0]               node_avail_left,
  input  logic                      node_lm_above,
  input  logic                      node_lm_left,
  input  logic                      node_item_start,
  input  logic                      node_item_root,

  // Results
  output logic                      result_valid,
  output logic [3:0][COST_BITS-1:0] result_satd,

  // Above line banks
  output logic [1:0]                above_ce,
  output logic [1:0]                above_we,
  output logic [1:0][7:0]           above_addr,
  output logic [1:0][127:0]         above_wdata,
  input  logic [1:0][127:0]         above_rdata,

  // North read ports
  output logic                      src_c_re,
  output logic [9:0]                src_c_addr,
  input  logic [BLOCK_BITS-1:0]     src_c_rdata,
  output logic                      src_y_re,
  output logic [8:0]                src_y_addr,
  input  logic [BLOCK_BITS-1:0]     src_y_rdata
);

  typedef struct packed {
    logic              component;
    logic [1:0]        mode;
    logic [2:0]        column;
    logic [2:0]        row;
    logic [3:0]        x;
    logic [3:0]        y;
    logic [1:0]        width;
    logic [1:0]        height;
    logic              slot;
    logic              writer;
    logic              interior;
    logic signed [6:0] angle;
    logic              transposed;
    logic              pass_first;
    logic              pass_last;
    logic              node_last;
  } block_t;

  // ==========================================================================
  // Reference preparation
  // ==========================================================================

  logic                   writes_pending;
  logic [4:0]             top_column;
  logic [23:0]            top_row_select;
  logic [15:0]            top_block_select;
  logic [3:0]             left_row;
  logic [15:0]            left_row_select;
  logic [15:0]            left_block_select;
  logic [15:0]            left_luma_select;
  logic [1:0][39:0]       top_group;
  logic [2:0][39:0]       left_group;
  logic                   commit_top;
  logic                   commit_left;
  logic                   line_start;
  logic                   line_store;
  logic                   line_load;
  logic [4:0]             line_previous_x;
  logic [4:0]             line_x;
  logic                   line_busy;
  logic                   lm_start;
  logic                   lm_usable;
  logic [3:0][9:0]        lm_luma;
  logic [1:0][3:0][9:0]   lm_chroma;
  logic                   lm_busy;
  logic                   luma_request;
  logic [8:0]             luma_address;
  logic                   luma_grant;
  logic [LANES-1:0][9:0]  luma_sample;
  logic                   staged_valid;
  logic [1:0]             staged_take;
  logic [3:0]             staged_x;
  logic [3:0]             staged_y;
  logic [1:0]             staged_width;
  logic [1:0]             staged_height;
  logic                   staged_slot;
  logic                   staged_writer;
  logic                   staged_interior;
  logic signed [6:0]      staged_angle;
  logic                   staged_transposed;
  logic [1:0][15:0][39:0] staged_top;
  logic [1:0][15:0][39:0] staged_left;
  logic [1:0][9:0]        staged_corner;
  logic [1:0][31:0][9:0]  staged_projection;
  logic [1:0][9:0]        staged_dc;

  cpe_ref_prep u_prep (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .node_ctu_first    (node_ctu_first),
    .node_ctu_x        (node_ctu_x),
    .node_ctu_top      (node_ctu_top),
    .node_slot         (node_slot),
    .node_x            (node_x),
    .node_y            (node_y),
    .node_width        (node_width),
    .node_height       (node_height),
    .node_dm_mode      (node_dm_mode),
    .node_avail_top    (node_avail_top),
    .node_avail_left   (node_avail_left),
    .node_lm_above     (node_lm_above),
    .node_lm_left      (node_lm_left),
    .node_item_start   (node_item_start),
    .node_item_root    (node_item_root),
    .writes_pending    (writes_pending),
    .top_column        (top_column),
    .top_row_select    (top_row_select),
    .top_block_select  (top_block_select),
    .left_row          (left_row),
    .left_row_select   (left_row_select),
    .left_block_select (left_block_select),
    .left_luma_select  (left_luma_select),
    .top_group         (top_group),
    .left_group        (left_group),
    .commit_top        (commit_top),
    .commit_left       (commit_left),
    .line_start        (line_start),
    .line_store        (line_store),
    .line_load         (line_load),
    .line_previous_x   (line_previous_x),
    .line_x            (line_x),
    .line_busy         (line_busy),
    .lm_start          (lm_start),
    .lm_usable         (lm_usable),
    .lm_luma           (lm_luma),
    .lm_chroma         (lm_chroma),
    .lm_busy           (lm_busy),
    .luma_request      (luma_request),
    .luma_address      (luma_address),
    .luma_grant        (luma_grant),
    .luma_block        (luma_sample),
    .staged_valid      (staged_valid),
    .staged_take       (staged_take),
    .staged_x          (staged_x),
    .staged_y          (staged_y),
    .staged_width      (staged_width),
    .staged_height     (staged_height),
    .staged_slot       (staged_slot),
    .staged_writer     (staged_writer),
    .staged_interior   (staged_interior),
    .staged_angle      (staged_angle),
    .staged_transposed (staged_transposed),
    .staged_top        (staged_top),
    .staged_left       (staged_left),
    .staged_corner     (staged_corner),
    .staged_projection (staged_projection),
    .staged_dc         (staged_dc)
  );

  // ==========================================================================
  // Reference store
  // ==========================================================================

  logic        chroma_write;
  logic        chroma_plane;
  logic [3:0]  chroma_x;
  logic [3:0]  chroma_y;
  logic        chroma_interior;
  logic [3:0]  chroma_block;
  logic [39:0] chroma_bottom;
  logic [39:0] chroma_right;
  logic        luma_write;
  logic [3:0]  luma_y;
  logic [39:0] luma_right;

  cpe_ref_store u_store (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .top_column        (top_column),
    .top_row_select    (top_row_select),
    .top_block_select  (top_block_select),
    .left_row          (left_row),
    .left_row_select   (left_row_select),
    .left_block_select (left_block_select),
    .left_luma_select  (left_luma_select),
    .top_group         (top_group),
    .left_group        (left_group),
    .commit_top        (commit_top),
    .commit_left       (commit_left),
    .chroma_write      (chroma_write),
    .chroma_plane      (chroma_plane),
    .chroma_x          (chroma_x),
    .chroma_y          (chroma_y),
    .chroma_interior   (chroma_interior),
    .chroma_block      (chroma_block),
    .chroma_bottom     (chroma_bottom),
    .chroma_right      (chroma_right),
    .luma_write        (luma_write),
    .luma_y            (luma_y),
    .luma_right        (luma_right),
    .line_start        (line_start),
    .line_store        (line_store),
    .line_load         (line_load),
    .line_previous_x   (line_previous_x),
    .line_x            (line_x),
    .line_busy         (line_busy),
    .above_ce          (above_ce),
    .above_we          (above_we),
    .above_addr        (above_addr),
    .above_wdata       (above_wdata),
    .above_rdata       (above_rdata)
  );

  // ==========================================================================
  // LM derivation
  // ==========================================================================

  logic [1:0]      lm_take;
  logic [1:0]      lm_ready;
  logic [1:0][7:0] lm_slope_out;
  logic [1:0][3:0] lm_shift_out;
  logic [1:0][15:0] lm_offset_out;

  cpe_lm_derive u_lm (
    .clk       (clk),
    .reset     (reset),
    .start     (lm_start),
    .usable    (lm_usable),
    .luma      (lm_luma),
    .chroma    (lm_chroma),
    .take      (lm_take),
    .busy      (lm_busy),
    .out_valid (lm_ready),
    .slope     (lm_slope_out),
    .shift     (lm_shift_out),
    .offset    (lm_offset_out)
  );

  // ==========================================================================
  // Component reference sets
  // ==========================================================================

  typedef struct packed {
    logic [3:0]        x;
    logic [3:0]        y;
    logic [1:0]        width;
    logic [1:0]        height;
    logic              slot;
    logic              writer;
    logic              interior;
    logic signed [6:0] angle;
    logic              transposed;
    logic [15:0][39:0] top;
    logic [15:0][39:0] left;
    logic [9:0]        corner;
    logic [31:0][9:0]  projection;
    logic [9:0]        dc;
  } reference_set_t;

  typedef struct packed {
    logic [7:0]  slope;
    logic [3:0]  shift;
    logic [15:0] offset;
  } lm_set_t;

  logic [1:0]                 set_loaded;
  logic [1:0]                 lm_loaded;
  logic [1:0]                 taken;
  logic [1:0]                 set_busy;
  logic [1:0]                 set_clock;
  reference_set_t [1:0]       reference_set;
  lm_set_t [1:0]              lm_set;

  logic   stage_1_valid;
  block_t stage_1;
  logic   stage_2_valid;
  block_t stage_2;

  for (genvar c = 0; c < 2; c++) begin : g_set
    reference_set_t staged;
    reference_set_t contents;
    lm_set_t        lm_contents;

    assign set_busy[c]    = (stage_1_valid && stage_1.component == 1'(c))
                         || (stage_2_valid && stage_2.component == 1'(c));
    assign staged_take[c] = staged_valid && !taken[c] && !set_loaded[c] && !set_busy[c];
    assign lm_take[c]     = lm_ready[c] && set_loaded[c] && !lm_loaded[c];

    assign staged.x          = staged_x;
    assign staged.y          = staged_y;
    assign staged.width      = staged_width;
    assign staged.height     = staged_height;
    assign staged.slot       = staged_slot;
    assign staged.writer     = staged_writer;
    assign staged.interior   = staged_interior;
    assign staged.angle      = staged_angle;
    assign staged.transposed = staged_transposed;
    assign staged.top        = staged_top[c];
    assign staged.left       = staged_left[c];
    assign staged.corner     = staged_corner[c];
    assign staged.projection = staged_projection[c];
    assign staged.dc         = staged_dc[c];

    cpe_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (staged_take[c]),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (set_clock[c])
    );

    always_ff @(posedge set_clock[c]) begin
      contents <= staged;
    end

    always_ff @(posedge clk) begin
      if (lm_take[c]) begin
        lm_contents.slope  <= lm_slope_out[c];
        lm_contents.shift  <= lm_shift_out[c];
        lm_contents.offset <= lm_offset_out[c];
      end
    end

    assign reference_set[c] = contents;
    assign lm_set[c]        = lm_contents;
  end

  always_ff @(posedge clk) begin
    if (reset)
      taken <= '0;
    else if (!staged_valid)
      taken <= '0;
    else
      taken <= taken | staged_take;
  end

  // ==========================================================================
  // Block issue
  // ==========================================================================

  logic       issue_component;
  logic [1:0] issue_mode;
  logic [2:0] issue_column;
  logic [2:0] issue_row;
  logic       issue;
  logic       column_end;
  logic       row_end;
  logic       pass_end;
  logic       component_end;

  assign issue         = set_loaded[issue_component]
                      && (issue_mode != MODE_LM || lm_loaded[issue_component] || lm_take[issue_component]);
  assign column_end    = issue_column == 3'((4'd1 << reference_set[issue_component].width) - 4'd1);
  assign row_end       = issue_row == 3'((4'd1 << reference_set[issue_component].height) - 4'd1);
  assign pass_end      = column_end && row_end;
  assign component_end = pass_end && issue_mode == MODE_LM;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_component <= 1'b0;
      issue_mode      <= MODE_PLANAR;
      issue_column    <= '0;
      issue_row       <= '0;
      set_loaded      <= '0;
      lm_loaded       <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (staged_take[c])
          set_loaded[c] <= 1'b1;
        if (lm_take[c])
          lm_loaded[c] <= 1'b1;
      end
      if (issue) begin
        issue_column <= column_end ? 3'd0 : issue_column + 3'd1;
        if (column_end)
          issue_row <= row_end ? 3'd0 : issue_row + 3'd1;
        if (pass_end)
          issue_mode <= issue_mode + 2'd1;
        if (component_end) begin
          issue_component             <= !issue_component;
          set_loaded[issue_component] <= 1'b0;
          lm_loaded[issue_component]  <= 1'b0;
        end
      end
    end
  end

  // Store writes of writer nodes still to come
  logic [1:0] writers_in_flight;
  logic       writer_taken;
  logic       writer_finished;
  logic   stage_8_valid;
  block_t stage_8;

  assign writer_taken    = staged_take[0] && staged_writer;
  assign writer_finished = stage_8_valid && stage_8.writer && stage_8.component
                        && stage_8.mode == MODE_PLANAR && stage_8.pass_last;
  assign writes_pending  = writers_in_flight != '0 || writer_taken;

  always_ff @(posedge clk) begin
    if (reset)
      writers_in_flight <= '0;
    else if (writer_taken && !writer_finished)
      writers_in_flight <= writers_in_flight + 2'd1;
    else if (!writer_taken && writer_finished)
      writers_in_flight <= writers_in_flight - 2'd1;
  end

  // ==========================================================================
  // Block pipeline
  // ==========================================================================

  logic   stage_3_valid;
  block_t stage_3;
  logic   stage_4_valid;
  block_t stage_4;
  logic   stage_5_valid;
  block_t stage_5;
  logic   stage_6_valid;
  block_t stage_6;
  logic   stage_7_valid;
  block_t stage_7;
  logic   stage_9_valid;
  block_t stage_9;
  logic   stage_10_valid;
  block_t stage_10;
  logic   stage_11_valid;
  block_t stage_11;
  logic   stage_12_valid;
  block_t stage_12;

  block_t issued;

  always_comb begin
    issued.component  = issue_component;
    issued.mode       = issue_mode;
    issued.column     = issue_column;
    issued.row        = issue_row;
    issued.x          = reference_set[issue_component].x;
    issued.y          = reference_set[issue_component].y;
    issued.width      = reference_set[issue_component].width;
    issued.height     = reference_set[issue_component].height;
    issued.slot       = reference_set[issue_component].slot;
    issued.writer     = reference_set[issue_component].writer;
    issued.interior   = reference_set[issue_component].interior;
    issued.angle      = reference_set[issue_component].angle;
    issued.transposed = reference_set[issue_component].transposed;
    issued.pass_first = issue_column == '0 && issue_row == '0;
    issued.pass_last  = pass_end;
    issued.node_last  = component_end && issue_component;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_1_valid  <= 1'b0;
      stage_2_valid  <= 1'b0;
      stage_3_valid  <= 1'b0;
      stage_4_valid  <= 1'b0;
      stage_5_valid  <= 1'b0;
      stage_6_valid  <= 1'b0;
      stage_7_valid  <= 1'b0;
      stage_8_valid  <= 1'b0;
      stage_9_valid  <= 1'b0;
      stage_10_valid <= 1'b0;
      stage_11_valid <= 1'b0;
      stage_12_valid <= 1'b0;
    end else begin
      stage_1_valid  <= issue;
      stage_2_valid  <= stage_1_valid;
      stage_3_valid  <= stage_2_valid;
      stage_4_valid  <= stage_3_valid;
      stage_5_valid  <= stage_4_valid;
      stage_6_valid  <= stage_5_valid;
      stage_7_valid  <= stage_6_valid;
      stage_8_valid  <= stage_7_valid;
      stage_9_valid  <= stage_8_valid;
      stage_10_valid <= stage_9_valid;
      stage_11_valid <= stage_10_valid;
      stage_12_valid <= stage_11_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_1  <= issued;
    stage_2  <= stage_1;
    stage_3  <= stage_2;
    stage_4  <= stage_3;
    stage_5  <= stage_4;
    stage_6  <= stage_5;
    stage_7  <= stage_6;
    stage_8  <= stage_7;
    stage_9  <= stage_8;
    stage_10 <= stage_9;
    stage_11 <= stage_10;
    stage_12 <= stage_11;
  end

  // --------------------------------------------------------------------------
  // Angle positions
  // --------------------------------------------------------------------------

  logic [3:0][11:0] angle_position;
  logic [5:0]       main_start;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      logic signed [6:0] sample_row;
      sample_row        = $signed({2'b0, (stage_1.transposed ? stage_1.column : stage_1.row), 2'(r)}) + 7'sd1;
      angle_position[r] <= 12'(sample_row * stage_1.angle);
    end
    main_start <= {1'b0, stage_1.transposed ? stage_1.row : stage_1.column, 2'b00};
  end

  // --------------------------------------------------------------------------
  // Window position
  // --------------------------------------------------------------------------

  logic [31:0]       line_select;
  logic [3:0][3:0]   tap_offset;
  logic [3:0][4:0]   tap_fraction;

  always_ff @(posedge clk) begin
    logic signed [7:0] nearest;
    logic signed [7:0] base;
    nearest = 8'($signed(stage_2.angle < 0 ? angle_position[3] : angle_position[0]) >>> 5);
    base    = (8'($signed({2'b0, main_start})) + nearest + 8'sd1) & ~8'sd3;
    // Reference line group of the DM window, one-hot for the selection
    for (int g = 0; g < 32; g++)
      line_select[g] <= 5'((base + 8'sd32) >>> 2) == 5'(g);
    for (int r = 0; r < 4; r++) begin
      tap_offset[r]   <= 4'(8'($signed({2'b0, main_start})) + 8'($signed(angle_position[r]) >>> 5) + 8'sd1 - base);
      tap_fraction[r] <= angle_position[r][4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Window selection
  // --------------------------------------------------------------------------

  logic [15:0][39:0] window_top;
  logic [15:0][39:0] window_left;
  logic [63:0][9:0]  window_main;
  logic [111:0][9:0] reference_line;
  logic [11:0][9:0]  next_window;

  assign window_top  = reference_set[stage_3.component].top;
  assign window_left = reference_set[stage_3.component].left;
  assign window_main = stage_3.transposed ? window_left : window_top;

  always_comb begin
    for (int i = 0; i < 112; i++) begin
      if (i < 32)
        reference_line[i] = reference_set[stage_3.component].projection[31 - i];
      else if (i == 32)
        reference_line[i] = reference_set[stage_3.component].corner;
      else if (i < 97)
        reference_line[i] = window_main[i - 33];
      else
        reference_line[i] = window_main[63];
    end
  end

  always_comb begin
    next_window = '0;
    case (stage_3.mode)
      MODE_PLANAR: begin
        next_window[3:0] = window_top[stage_3.column];
        next_window[7:4] = window_left[stage_3.row];
        next_window[8]   = window_top[4'd1 << stage_3.width][9:0];
        next_window[9]   = window_left[4'd1 << stage_3.height][9:0];
      end
      MODE_DC: begin
        next_window[0] = reference_set[stage_3.component].dc;
      end
      MODE_DM: begin
        for (int g = 0; g < 32; g++) begin
          for (int e = 0; e < 12; e++) begin
            if (4 * g + e < 112)
              next_window[e] = next_window[e] | (line_select[g] ? reference_line[4 * g + e] : '0);
          end
        end
      end
      default: begin
      end
    endcase
  end

  logic [11:0][9:0] window;
  logic [3:0][15:0] lane_select;
  logic [3:0][4:0]  lane_fraction;
  logic [4:0]       lane_slope;
  logic [3:0]       lane_shift;
  logic [3:0]       product_shift;
  logic [3:0]       final_shift;
  logic [15:0]      lane_offset_value;
  logic [15:0]      product_offset;
  logic [15:0]      final_offset;
  logic [15:0]      clip_offset;
  logic [3:0][5:0]  planar_row_weight;
  logic [3:0][13:0] planar_row_step;
  logic [3:0][9:0]  planar_row_left;
  logic [3:0][13:0] final_row_step;
  logic [3:0][16:0] planar_row_term;

  // Planar weights (y + 1) 32 / h of the block's rows
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      planar_row_weight[k] <= (6'({stage_3.row, 2'(k)}) + 6'd1) << (2'd3 - stage_3.height);
  end

  // Planar row terms 32 (L + 1) + (x + 1) 32 / w (T(w) - L) at the block's first column
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      planar_row_step[k] <= 14'($signed(11'({1'b0, window[8]}) - 11'({1'b0, window[4 + k]})))
                            <<< (2'd3 - stage_4.width);
      planar_row_left[k] <= window[4 + k];
    end
  end

  // (x + 1) 32 / w (T(w) - L) is (4 column + 1) times the row step, which is
  // added as shifted copies rather than through a multiplier.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic signed [16:0] step;
      step                = 17'($signed(planar_row_step[k]));
      planar_row_term[k] <= step
                          + (stage_5.column[0] ? step <<< 2 : '0)
                          + (stage_5.column[1] ? step <<< 3 : '0)
                          + (stage_5.column[2] ? step <<< 4 : '0)
                          + 17'({11'({1'b0, planar_row_left[k]}) + 11'd1, 5'd0});
      final_row_step[k]  <= planar_row_step[k];
    end
  end

  always_ff @(posedge clk) begin
    window            <= next_window;
    lane_fraction     <= tap_fraction;
    lane_slope        <= 5'(lm_set[stage_3.component].slope);
    lane_shift        <= lm_set[stage_3.component].shift;
    lane_offset_value <= lm_set[stage_3.component].offset;
    product_shift     <= lane_shift;
    product_offset    <= lane_offset_value;
    final_shift       <= product_shift;
    final_offset      <= product_offset;
    clip_offset       <= (stage_6.mode == MODE_LM) ? final_offset : '0;
  end

  // DM tap offsets, one-hot for the lanes
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 16; i++)
        lane_select[r][i] <= tap_offset[r] == 4'(i);
    end
  end

  // ==========================================================================
  // North addresses
  // ==========================================================================

  logic [3:0] luma_row;
  logic [3:0] luma_column;
  logic       luma_edge_read;
  logic       luma_edge_block;

  // Writer blocks in the CTU's right column also feed the luma column frontier
  assign luma_edge_read  = stage_1.writer && !stage_1.component && stage_1.mode == MODE_PLANAR
                        && stage_1.x + 4'(stage_1.column) == 4'd15;
  assign luma_edge_block = stage_4.writer && !stage_4.component && stage_4.mode == MODE_PLANAR
                        && stage_4.x + 4'(stage_4.column) == 4'd15;
  logic [3:0] chroma_row;
  logic [3:0] chroma_column;

  // The luma port also serves the LM neighbour reads of the prepared node in
  // the cycles that the blocks leave free.
  logic luma_block_read;

  assign luma_row        = stage_1.y + 4'(stage_1.row);
  assign luma_column     = stage_1.x + 4'(stage_1.column);
  assign chroma_row      = stage_5.y + 4'(stage_5.row);
  assign chroma_column   = stage_5.x + 4'(stage_5.column);
  assign luma_block_read = stage_1_valid && (stage_1.mode == MODE_LM || luma_edge_read);
  assign luma_grant      = luma_request && !luma_block_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      src_y_re <= 1'b0;
      src_c_re <= 1'b0;
    end else begin
      src_y_re <= luma_block_read || luma_request;
      src_c_re <= stage_5_valid;
    end
  end

  always_ff @(posedge clk) begin
    src_y_addr <= luma_block_read ? {stage_1.slot, luma_row, luma_column} : luma_address;
    src_c_addr <= {stage_5.slot, stage_5.component, chroma_row, chroma_column};
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0][9:0]  chroma_sample;
  logic [LANES-1:0][9:0]  prediction;
  logic [LANES-1:0][10:0] residual;
  logic [LANES-1:0][12:0] row_term;
  logic [LANES-1:0][13:0] magnitude;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [3:0][10:0] row_residuals;
    logic [3:0][12:0] column_terms;

    for (genvar k = 0; k < 4; k++) begin : g_tap
      assign row_residuals[k] = residual[4 * (i / 4) + k];
      assign column_terms[k]  = row_term[4 * k + i % 4];
    end

    cpe_pred_lane #(.LANE(i)) u_pred_lane (
      .clk                  (clk),
      .chroma_port          (src_c_rdata[10 * i +: 10]),
      .luma_port            (src_y_rdata[10 * i +: 10]),
      .chroma_sample        (chroma_sample[i]),
      .luma_sample          (luma_sample[i]),
      .tap_mode             (stage_4.mode),
      .window               (window),
      .dm_select            (lane_select),
      .dm_fraction          (lane_fraction),
      .tap_transposed       (stage_4.transposed),
      .planar_row_weight    (planar_row_weight),
      .lm_slope             (lane_slope),
      .final_mode           (stage_6.mode),
      .planar_row_term      (planar_row_term),
      .planar_row_step      (final_row_step),
      .lm_shift             (final_shift),
      .clip_offset          (clip_offset),
      .prediction           (prediction[i])
    );

    cpe_satd_lane #(.LANE(i)) u_satd_lane (
      .clk           (clk),
      .source        (chroma_sample[i]),
      .prediction    (prediction[i]),
      .row_residuals (row_residuals),
      .column_terms  (column_terms),
      .residual      (residual[i]),
      .row_term      (row_term[i]),
      .magnitude     (magnitude[i])
    );
  end

  // ==========================================================================
  // Store writes
  // ==========================================================================

  assign chroma_write    = stage_8_valid && stage_8.writer && stage_8.mode == MODE_PLANAR;
  assign chroma_plane    = stage_8.component;
  assign chroma_x        = stage_8.x + 4'(stage_8.column);
  assign chroma_y        = stage_8.y + 4'(stage_8.row);
  assign chroma_interior = stage_8.interior;
  assign chroma_block    = (4'(stage_8.row) << stage_8.width) + 4'(stage_8.column);
  assign chroma_bottom   = {chroma_sample[15], chroma_sample[14], chroma_sample[13], chroma_sample[12]};
  assign chroma_right    = {chroma_sample[15], chroma_sample[11], chroma_sample[7], chroma_sample[3]};

  assign luma_write      = stage_4_valid && luma_edge_block;
  assign luma_y          = stage_4.y + 4'(stage_4.row);
  assign luma_right      = {luma_sample[15], luma_sample[11], luma_sample[7], luma_sample[3]};

  // ==========================================================================
  // SATD sum
  // ==========================================================================

  cpe_satd_sum u_satd_sum (
    .clk          (clk),
    .reset        (reset),
    .magnitude    (magnitude),
    .block_valid  (stage_12_valid),
    .block_mode   (stage_12.mode),
    .block_first  (stage_12.pass_first && !stage_12.component),
    .block_last   (stage_12.node_last),
    .result_valid (result_valid),
    .result_satd  (result_satd)
  );

endmodule
