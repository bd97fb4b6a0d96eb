// ============================================================================
// cpe_ref_prep.sv : reference gather, substitution, DC and projection
// ============================================================================

module cpe_ref_prep
  import cpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Node stream
  input  logic                    node_valid,
  output logic                    node_ready,
  input  logic                    node_ctu_first,
  input  logic [4:0]              node_ctu_x,
  input  logic                    node_ctu_top,
  input  logic                    node_slot,
  input  logic [3:0]              node_x,
  input  logic [3:0]              node_y,
  input  logic [1:0]              node_width,
  input  logic [1:0]              node_height,
  input  logic [6:0]              node_dm_mode,
  input  logic [15:0]             node_avail_top,
  input  logic [15:0]             node_avail_left,
  input  logic                    node_lm_above,
  input  logic                    node_lm_left,
  input  logic                    node_item_start,
  input  logic                    node_item_root,

  // Store writes still in flight
  input  logic                    writes_pending,

  // Store access
  output logic [4:0]              top_column,
  output logic [23:0]             top_row_select,
  output logic [15:0]             top_block_select,
  output logic [3:0]              left_row,
  output logic [15:0]             left_row_select,
  output logic [15:0]             left_block_select,
  output logic [15:0]             left_luma_select,
  input  logic [1:0][39:0]        top_group,
  input  logic [2:0][39:0]        left_group,
  output logic                    commit_top,
  output logic                    commit_left,
  output logic                    line_start,
  output logic                    line_store,
  output logic                    line_load,
  output logic [4:0]              line_previous_x,
  output logic [4:0]              line_x,
  input  logic                    line_busy,

  // LM derivation
  output logic                    lm_start,
  output logic                    lm_usable,
  output logic [3:0][9:0]         lm_luma,
  output logic [1:0][3:0][9:0]    lm_chroma,
  input  logic                    lm_busy,

  // Luma port reads of the LM neighbours
  output logic                    luma_request,
  output logic [8:0]              luma_address,
  input  logic                    luma_grant,
  input  logic [15:0][9:0]        luma_block,

  // Staged node
  output logic                    staged_valid,
  input  logic [1:0]              staged_take,
  output logic [3:0]              staged_x,
  output logic [3:0]              staged_y,
  output logic [1:0]              staged_width,
  output logic [1:0]              staged_height,
  output logic                    staged_slot,
  output logic                    staged_writer,
  output logic                    staged_interior,
  output logic signed [6:0]       staged_angle,
  output logic                    staged_transposed,
  output logic [1:0][15:0][39:0]  staged_top,
  output logic [1:0][15:0][39:0]  staged_left,
  output logic [1:0][9:0]         staged_corner,
  output logic [1:0][31:0][9:0]   staged_projection,
  output logic [1:0][9:0]         staged_dc
);

  // --------------------------------------------------------------------------
  // Angle tables
  // --------------------------------------------------------------------------

  function automatic logic signed [6:0] angle_of(input logic [6:0] mode);
    logic [15:0][5:0] positive;
    positive = {6'd32, 6'd29, 6'd26, 6'd23, 6'd20, 6'd18, 6'd16, 6'd14,
                6'd12, 6'd10, 6'd8, 6'd6, 6'd4, 6'd3, 6'd2, 6'd1};
    if (mode < 7'd18)
      return 7'(positive[5'(7'd17 - mode)]);
    else if (mode == 7'd18)
      return 7'sd0;
    else if (mode < 7'd35)
      return -7'(positive[5'(mode - 7'd19)]);
    else if (mode < 7'd50)
      return -7'(positive[5'(7'd49 - mode)]);
    else if (mode == 7'd50)
      return 7'sd0;
    else
      return 7'(positive[5'(mode - 7'd51)]);
  endfunction

  function automatic logic [14:0] inverse_of(input logic [5:0] magnitude);
    case (magnitude)
      6'd1:    return 15'd16384;
      6'd2:    return 15'd8192;
      6'd3:    return 15'd5461;
      6'd4:    return 15'd4096;
      6'd6:    return 15'd2731;
      6'd8:    return 15'd2048;
      6'd10:   return 15'd1638;
      6'd12:   return 15'd1365;
      6'd14:   return 15'd1170;
      6'd16:   return 15'd1024;
      6'd18:   return 15'd910;
      6'd20:   return 15'd819;
      6'd23:   return 15'd712;
      6'd26:   return 15'd630;
      6'd29:   return 15'd565;
      default: return 15'd512;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_LINE_WAIT,
    PREP_LINE,
    PREP_WAIT,
    PREP_SCAN,
    PREP_FIX,
    PREP_FINISH,
    PREP_DONE
  } prep_state_t;

  prep_state_t state;
  logic        accept;
  logic        release_stage;
  logic        scan_begin;
  logic [3:0]  step;
  logic [3:0]  last_step;
  logic [1:0]  taken;
  logic        previous_valid;
  logic [4:0]  previous_x;
  logic        ctu_top;
  logic        projection_done;
  logic        lm_started;
  logic [3:0]  projection_steps;
  logic        commit_needed;
  logic        commit_start;
  logic        commit_active;
  logic [3:0]  commit_step;
  logic [3:0]  commit_last;
  logic        fetch_complete;
  logic [3:0]  left_step;
  logic        top_end_fill;
  logic [1:0][39:0] top_data;
  logic [1:0][39:0] left_data;
  logic        root_open;
  logic [3:0]  root_x;
  logic [3:0]  root_y;
  logic [1:0]  root_width;
  logic [1:0]  root_height;
  logic [4:0]  root_columns;
  logic [4:0]  root_rows;

  // A node is taken only once the root before it is committed and its LM
  // neighbour luma has arrived.
  assign release_stage = state == PREP_DONE && (taken | staged_take) == 2'b11;
  assign commit_needed = node_valid && node_item_start && root_open;
  assign node_ready    = (state == PREP_IDLE || release_stage) && !commit_needed && !commit_active
                      && fetch_complete;
  assign accept        = node_ready && node_valid;
  assign staged_valid  = state == PREP_DONE;
  assign scan_begin    = (accept && !node_ctu_first && !writes_pending)
                      || (state == PREP_WAIT && !writes_pending);

  // Node fields
  logic [15:0] avail_top;
  logic [15:0] avail_left;
  logic        any_top;
  logic        any_left;
  logic        dc_use_top;
  logic        dc_use_left;
  logic [2:0]  dc_shift;
  logic [6:0]  dc_round;
  logic [15:0] leading_top;
  logic [15:0] leading_left;
  logic [4:0]  top_count;
  logic [4:0]  left_count;
  logic [14:0] inverse;
  logic [3:0][4:0] pair_offset;
  logic [3:0]  pair_top;
  logic [3:0]  pair_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= PREP_IDLE;
      step           <= '0;
      taken          <= '0;
      previous_valid <= 1'b0;
      root_open      <= 1'b0;
      line_start     <= 1'b0;
    end else begin
      line_start <= 1'b0;
      if (accept) begin
        if (node_ctu_first || node_item_start)
          root_open <= node_item_start && node_item_root;
      end
      if (commit_active && commit_step == commit_last)
        root_open <= 1'b0;
      case (state)
        PREP_IDLE: begin
          taken <= '0;
          step  <= '0;
          if (accept)
            state <= node_ctu_first ? PREP_LINE_WAIT : (writes_pending ? PREP_WAIT : PREP_SCAN);
        end
        PREP_LINE_WAIT: begin
          if (!writes_pending) begin
            line_start <= 1'b1;
            state      <= PREP_LINE;
          end
        end
        PREP_LINE: begin
          if (!line_start && !line_busy) begin
            previous_valid <= 1'b1;
            state          <= PREP_WAIT;
          end
        end
        PREP_WAIT: begin
          step <= '0;
          if (!writes_pending)
            state <= PREP_SCAN;
        end
        PREP_SCAN: begin
          step <= step + 4'd1;
          if (step == last_step)
            state <= PREP_FIX;
        end
        PREP_FIX: begin
          step  <= '0;
          state <= PREP_FINISH;
        end
        PREP_FINISH: begin
          step <= step + 4'd1;
          if ((projection_done || step == projection_steps) && (lm_started || lm_start))
            state <= PREP_DONE;
        end
        default: begin
          taken <= taken | staged_take;
          step  <= '0;
          if (release_stage) begin
            taken <= '0;
            if (accept)
              state <= node_ctu_first ? PREP_LINE_WAIT : (writes_pending ? PREP_WAIT : PREP_SCAN);
            else
              state <= PREP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      staged_x          <= node_x;
      staged_y          <= node_y;
      staged_width      <= node_width;
      staged_height     <= node_height;
      staged_slot       <= node_slot;
      staged_writer     <= node_item_start;
      staged_interior   <= node_item_start && node_item_root;
      staged_angle      <= angle_of(node_dm_mode);
      staged_transposed <= node_dm_mode < 7'd34;
      inverse           <= inverse_of(6'(angle_of(node_dm_mode) < 0 ? -angle_of(node_dm_mode) : angle_of(node_dm_mode)));
      avail_top         <= node_avail_top;
      avail_left        <= node_avail_left;
      any_top           <= node_avail_top != '0;
      any_left          <= node_avail_left != '0;
      top_count         <= 5'd2 << node_width;
      left_count        <= 5'd2 << node_height;
      last_step         <= 4'((5'd2 << ((node_width > node_height) ? node_width : node_height)) - 5'd1);
      ctu_top           <= node_ctu_top;
      line_x            <= node_ctu_x;
      lm_usable         <= node_lm_above || node_lm_left;
      if (node_item_start && node_item_root) begin
        root_x      <= node_x;
        root_y      <= node_y;
        root_width  <= node_width;
        root_height <= node_height;
      end
      for (int g = 0; g < 16; g++) begin
        leading_top[g]  <= !node_avail_top[g] && (node_avail_top & ((16'd1 << g) - 16'd1)) == '0;
        leading_left[g] <= !node_avail_left[g] && (node_avail_left & ~((16'd2 << g) - 16'd1)) == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREP_LINE && !line_start && !line_busy)
      previous_x <= line_x;
  end

  assign line_previous_x = previous_x;
  assign line_store      = previous_valid;
  assign line_load       = !ctu_top;

  // --------------------------------------------------------------------------
  // LM neighbour luma
  // --------------------------------------------------------------------------

  // The luma of a neighbour inside the CTU is read over the luma port while
  // the node is still offered, so that the pairs are complete when it is
  // taken. Neighbours left of the CTU come from the luma column frontier
  // during the scan. Pairs that share a block share its read.
  logic [4:0]      quarter_width;
  logic [4:0]      quarter_height;
  logic [3:0]      offer_top;
  logic [3:0][4:0] offer_offset;
  logic [3:0]      offer_port;
  logic [3:0][7:0] offer_block;
  logic [3:0][3:0] offer_lane;

  assign quarter_width  = 5'd1 << node_width;
  assign quarter_height = 5'd1 << node_height;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (node_lm_above && node_lm_left) begin
        offer_top[p]    = p < 2;
        offer_offset[p] = (p < 2) ? quarter_width : quarter_height;
        if (p % 2 == 1)
          offer_offset[p] = 5'(3 * offer_offset[p]);
      end else if (node_lm_above) begin
        offer_top[p]    = 1'b1;
        offer_offset[p] = (quarter_width >> 1) + 5'(p) * quarter_width;
      end else begin
        offer_top[p]    = 1'b0;
        offer_offset[p] = (quarter_height >> 1) + 5'(p) * quarter_height;
      end
      offer_port[p]  = (node_lm_above || node_lm_left) && (offer_top[p] || node_x != '0);
      offer_block[p] = offer_top[p] ? {node_y - 4'd1, node_x + 4'(offer_offset[p][4:2])}
                                    : {node_y + 4'(offer_offset[p][4:2]), node_x - 4'd1};
      offer_lane[p]  = offer_top[p] ? {2'b11, offer_offset[p][1:0]} : {offer_offset[p][1:0], 2'b11};
    end
  end

  logic [3:0]      fetch_requested;
  logic [3:0]      fetch_done;
  logic [3:0][9:0] fetch_luma;
  logic [2:0]      flight_valid;
  logic [2:0][7:0] flight_block;
  logic [1:0]      fetch_pick;
  logic [3:0]      fetch_open;

  logic [3:0]      fetch_arrival;

  assign fetch_open     = offer_port & ~fetch_requested;
  assign luma_request   = node_valid && fetch_open != '0;
  assign luma_address   = {node_slot, offer_block[fetch_pick]};

  always_comb begin
    fetch_pick = '0;
    for (int p = 3; p >= 0; p--) begin
      if (fetch_open[p])
        fetch_pick = 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], luma_grant};
    end
  end

  always_ff @(posedge clk) begin
    flight_block <= {flight_block[1:0], offer_block[fetch_pick]};
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      fetch_arrival[p] = flight_valid[2] && offer_block[p] == flight_block[2];
  end

  // Registered, so that node_ready does not wait on the offered fields
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      fetch_requested <= '0;
      fetch_done      <= '0;
      fetch_complete  <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (luma_grant && offer_block[p] == offer_block[fetch_pick])
          fetch_requested[p] <= 1'b1;
      end
      fetch_done     <= fetch_done | fetch_arrival;
      fetch_complete <= (offer_port & ~(fetch_done | fetch_arrival)) == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fetch_arrival[p])
        fetch_luma[p] <= luma_block[offer_lane[p]];
    end
  end

  // LM pair positions of the taken node, in list order
  always_ff @(posedge clk) begin
    if (accept) begin
      pair_top    <= offer_top;
      pair_offset <= offer_offset;
      pair_port   <= offer_port;
    end
  end

  // The left scan runs down from group 2h/4 - 1 on a counter of its own
  logic [3:0] next_left_step;

  always_comb begin
    if (accept)
      next_left_step = 4'((5'd2 << node_height) - 5'd1);
    else if (state == PREP_SCAN)
      next_left_step = left_step - 4'd1;
    else
      next_left_step = 4'(left_count - 5'd1);
  end

  always_ff @(posedge clk) begin
    left_step <= next_left_step;
  end

  // --------------------------------------------------------------------------
  // Root commit
  // --------------------------------------------------------------------------

  // The bottom row and right column of a search root go from the interior
  // store to the frontier once the next item is offered, before it is taken,
  // and once the root's own writes are done. writes_pending counts a writer
  // node only from the cycle that the datapath takes it for Cb, so the commit
  // also waits while a staged writer node (the first node of an item, such as
  // a 4x4 root) has not been taken.
  logic writer_staged;

  assign writer_staged = state == PREP_DONE && staged_writer && !taken[0];
  assign root_columns = 5'd1 << root_width;
  assign root_rows    = 5'd1 << root_height;
  assign commit_last  = 4'((root_width > root_height ? root_columns : root_rows) - 5'd1);
  assign commit_top   = commit_active && 5'(commit_step) < root_columns;
  assign commit_left  = commit_active && 5'(commit_step) < root_rows;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_active <= 1'b0;
      commit_step   <= '0;
    end else if (commit_active) begin
      commit_step <= commit_step + 4'd1;
      if (commit_step == commit_last)
        commit_active <= 1'b0;
    end else if (commit_start) begin
      commit_active <= 1'b1;
      commit_step   <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Store addressing
  // --------------------------------------------------------------------------

  // The source of each group (frontier or interior, and which entry) is
  // reduced to bounds and bases when a node is taken or a commit starts. The
  // read of the next cycle is formed from the next bases and index and
  // registered as one-hot selects, so that the store read starts at the
  // clock edge.
  logic              next_root_open;
  logic [3:0]        next_root_x;
  logic [3:0]        next_root_y;
  logic [1:0]        next_root_width;
  logic [1:0]        next_root_height;
  logic [3:0]        column_base;
  logic              top_root_ok;
  logic signed [5:0] top_low;
  logic signed [5:0] top_high;
  logic [3:0]        top_block_base;
  logic [3:0]        row_base;
  logic              left_root_ok;
  logic signed [5:0] left_low;
  logic signed [5:0] left_high;
  logic [3:0]        left_block_base;
  logic [1:0]        left_block_shift;
  logic [3:0]        next_column_base;
  logic              next_top_root_ok;
  logic signed [5:0] next_top_low;
  logic signed [5:0] next_top_high;
  logic [3:0]        next_top_block_base;
  logic [3:0]        next_row_base;
  logic              next_left_root_ok;
  logic signed [5:0] next_left_low;
  logic signed [5:0] next_left_high;
  logic [3:0]        next_left_block_base;
  logic [1:0]        next_left_block_shift;
  logic              next_commit_active;
  logic [3:0]        next_commit_step;
  logic [3:0]        next_top_index;
  logic [3:0]        next_left_index;

  assign commit_start     = (state == PREP_IDLE || state == PREP_DONE) && commit_needed
                         && !commit_active && !writes_pending && !writer_staged;
  assign next_root_open   = (node_ctu_first || node_item_start) ? node_item_start && node_item_root
                                                                : root_open;
  assign next_root_x      = (node_item_start && node_item_root) ? node_x : root_x;
  assign next_root_y      = (node_item_start && node_item_root) ? node_y : root_y;
  assign next_root_width  = (node_item_start && node_item_root) ? node_width : root_width;
  assign next_root_height = (node_item_start && node_item_root) ? node_height : root_height;

  always_comb begin
    next_column_base      = column_base;
    next_top_root_ok      = top_root_ok;
    next_top_low          = top_low;
    next_top_high         = top_high;
    next_top_block_base   = top_block_base;
    next_row_base         = row_base;
    next_left_root_ok     = left_root_ok;
    next_left_low         = left_low;
    next_left_high        = left_high;
    next_left_block_base  = left_block_base;
    next_left_block_shift = left_block_shift;
    if (commit_start) begin
      next_column_base      = root_x;
      next_top_root_ok      = 1'b1;
      next_top_low          = '0;
      next_top_high         = 6'(root_columns);
      next_top_block_base   = 4'((root_rows - 5'd1) << root_width);
      next_row_base         = root_y;
      next_left_root_ok     = 1'b1;
      next_left_low         = '0;
      next_left_high        = 6'(root_rows);
      next_left_block_base  = 4'(root_columns - 5'd1);
      next_left_block_shift = root_width;
    end else if (accept) begin
      next_column_base      = node_x;
      next_top_root_ok      = next_root_open && node_y != next_root_y;
      next_top_low          = 6'(next_root_x) - 6'(node_x);
      next_top_high         = 6'(next_root_x) + (6'd1 << next_root_width) - 6'(node_x);
      next_top_block_base   = ((node_y - next_root_y - 4'd1) << next_root_width) + node_x - next_root_x;
      next_row_base         = node_y;
      next_left_root_ok     = next_root_open && node_x != next_root_x;
      next_left_low         = 6'(next_root_y) - 6'(node_y);
      next_left_high        = 6'(next_root_y) + (6'd1 << next_root_height) - 6'(node_y);
      next_left_block_base  = ((node_y - next_root_y) << next_root_width) + node_x - next_root_x - 4'd1;
      next_left_block_shift = next_root_width;
    end
  end

  always_ff @(posedge clk) begin
    column_base      <= next_column_base;
    top_root_ok      <= next_top_root_ok;
    top_low          <= next_top_low;
    top_high         <= next_top_high;
    top_block_base   <= next_top_block_base;
    row_base         <= next_row_base;
    left_root_ok     <= next_left_root_ok;
    left_low         <= next_left_low;
    left_high        <= next_left_high;
    left_block_base  <= next_left_block_base;
    left_block_shift <= next_left_block_shift;
  end

  // Index of the next cycle. The address only matters in a commit or a scan
  // cycle, and a scan always enters at step 0.
  assign next_commit_active = commit_active ? commit_step != commit_last : commit_start;
  assign next_commit_step   = commit_active ? commit_step + 4'd1 : '0;
  assign next_top_index     = next_commit_active ? next_commit_step
                                                 : (state == PREP_SCAN ? step + 4'd1 : '0);
  assign next_left_index    = next_commit_active ? next_commit_step : next_left_step;

  logic [4:0] next_top_column;
  logic       next_top_interior;
  logic [3:0] next_top_block;
  logic [3:0] next_left_row;
  logic       next_left_interior;
  logic [3:0] next_left_block;

  // A taken node or a starting commit reads its first top group at index 0,
  // so those bases go to the selects without the index addition.
  always_comb begin
    if (accept || commit_start) begin
      next_top_column   = 5'(next_column_base);
      next_top_interior = next_top_root_ok && next_top_low <= 0 && next_top_high > 0;
      next_top_block    = next_top_block_base;
    end else begin
      next_top_column   = 5'(column_base) + 5'(next_top_index);
      next_top_interior = top_root_ok && $signed({2'b0, next_top_index}) >= top_low
                       && $signed({2'b0, next_top_index}) < top_high;
      next_top_block    = top_block_base + next_top_index;
    end
  end

  assign next_left_row      = next_row_base + next_left_index;
  assign next_left_interior = next_left_root_ok && $signed({2'b0, next_left_index}) >= next_left_low
                           && $signed({2'b0, next_left_index}) < next_left_high;
  assign next_left_block    = next_left_block_base + (next_left_index << next_left_block_shift);

  // Columns past the row frontier select nothing and read as zero
  always_ff @(posedge clk) begin
    top_column <= next_top_column;
    left_row   <= next_left_row;
    for (int g = 0; g < 24; g++)
      top_row_select[g] <= !next_top_interior && next_top_column == 5'(g);
    for (int g = 0; g < 16; g++) begin
      top_block_select[g]  <= next_top_interior && next_top_block == 4'(g);
      left_row_select[g]   <= !next_left_interior && next_left_row == 4'(g);
      left_block_select[g] <= next_left_interior && next_left_block == 4'(g);
      left_luma_select[g]  <= next_left_row == 4'(g);
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  logic       scanning;
  logic       top_active;
  logic       left_active;

  assign scanning    = state == PREP_SCAN;
  assign top_active  = scanning && 5'(step) < top_count;
  assign left_active = scanning && 5'(step) < left_count;

  logic [1:0][9:0]  top_carry;
  logic [1:0][9:0]  left_carry;
  logic [1:0][9:0]  top_first;
  logic [1:0][9:0]  left_first;
  logic             top_seen;
  logic             left_seen;
  logic [1:0][14:0] top_sum;
  logic [1:0][14:0] left_sum;
  logic [3:0]       top_leading_count;
  logic [3:0]       left_leading_count;

  logic top_available;
  logic left_available;
  logic top_in_dc;
  logic left_in_dc;

  assign top_available  = avail_top[step];
  assign left_available = avail_left[left_step];
  assign top_in_dc      = 5'(step) < (top_count >> 1);
  assign left_in_dc     = 5'(left_step) < (left_count >> 1);

  // The running sum and the four samples are added in one carry-save tree
  function automatic logic [14:0] add_group(input logic [14:0] sum, input logic [39:0] group);
    return sum + 15'(group[9:0]) + 15'(group[19:10]) + 15'(group[29:20]) + 15'(group[39:30]);
  endfunction

  always_ff @(posedge clk) begin
    if (scan_begin) begin
      top_seen           <= 1'b0;
      left_seen          <= 1'b0;
      top_leading_count  <= '0;
      left_leading_count <= '0;
    end
    if (top_active) begin
      if (top_available) begin
        top_seen <= 1'b1;
        for (int c = 0; c < 2; c++) begin
          top_carry[c] <= top_group[c][39:30];
          if (!top_seen)
            top_first[c] <= top_group[c][9:0];
        end
      end else if (leading_top[step] && top_in_dc) begin
        top_leading_count <= top_leading_count + 4'd1;
      end
    end
    if (left_active) begin
      if (left_available) begin
        left_seen <= 1'b1;
        for (int c = 0; c < 2; c++) begin
          left_carry[c] <= left_group[c][9:0];
          if (!left_seen)
            left_first[c] <= left_group[c][39:30];
        end
      end else if (leading_left[left_step] && left_in_dc) begin
        left_leading_count <= left_leading_count + 4'd1;
      end
    end
  end

  // DC sums take each written group one cycle later, away from the store read
  logic             dc_top_valid;
  logic             dc_left_valid;
  logic [1:0][39:0] dc_top_group;
  logic [1:0][39:0] dc_left_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      dc_top_valid  <= 1'b0;
      dc_left_valid <= 1'b0;
    end else begin
      dc_top_valid  <= top_active && top_in_dc && !leading_top[step];
      dc_left_valid <= left_active && left_in_dc && !leading_left[left_step];
    end
  end

  always_ff @(posedge clk) begin
    dc_top_group  <= top_data;
    dc_left_group <= left_data;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (scan_begin)
        top_sum[c] <= '0;
      else if (dc_top_valid && dc_use_top)
        top_sum[c] <= add_group(top_sum[c], dc_top_group[c]);
      if (scan_begin)
        left_sum[c] <= '0;
      else if (dc_left_valid && dc_use_left)
        left_sum[c] <= add_group(left_sum[c], dc_left_group[c]);
    end
  end

  // LM pairs
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (accept)
        lm_luma[p] <= fetch_luma[p];
      if ((pair_top[p] && top_active && 4'(pair_offset[p][4:2]) == step)
          || (!pair_top[p] && left_active && 4'(pair_offset[p][4:2]) == left_step)) begin
        if (!pair_port[p])
          lm_luma[p] <= left_group[2][10 * pair_offset[p][1:0] +: 10];
        for (int c = 0; c < 2; c++)
          lm_chroma[c][p] <= pair_top[p] ? top_group[c][10 * pair_offset[p][1:0] +: 10]
                                         : left_group[c][10 * pair_offset[p][1:0] +: 10];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill values
  // --------------------------------------------------------------------------

  logic [1:0][9:0] left_fill;
  logic [1:0][9:0] corner_fill;
  logic [1:0][9:0] top_end;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (any_left)
        left_fill[c] = left_first[c];
      else if (any_top)
        left_fill[c] = top_first[c];
      else
        left_fill[c] = 10'd512;
      corner_fill[c] = any_left ? left_carry[c] : left_fill[c];
      top_end[c]     = any_top ? top_carry[c] : corner_fill[c];
    end
  end

  // --------------------------------------------------------------------------
  // Reference arrays
  // --------------------------------------------------------------------------

  logic fixing;

  assign fixing = state == PREP_FIX;

  // One write value per cycle is shared by every group. The top groups past
  // 2w take top'[2w-1] in the first finishing cycle, for the DM line clamp.

  assign top_end_fill = state == PREP_FINISH && step == 4'd0;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (scanning)
        top_data[c] = top_available ? top_group[c] : {4{top_carry[c]}};
      else if (fixing)
        top_data[c] = {4{corner_fill[c]}};
      else
        top_data[c] = {4{top_end[c]}};
      if (scanning)
        left_data[c] = left_available ? left_group[c] : {4{left_carry[c]}};
      else
        left_data[c] = {4{left_fill[c]}};
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic             top_enable;
    logic             top_clock;
    logic [1:0][39:0] top_value;
    logic             left_enable;
    logic             left_clock;
    logic [1:0][39:0] left_value;

    assign top_enable  = (top_active && step == 4'(g) && !leading_top[g])
                      || (fixing && leading_top[g])
                      || (top_end_fill && 5'(g) >= top_count);
    assign left_enable = (left_active && left_step == 4'(g) && !leading_left[g])
                      || (fixing && (5'(g) >= left_count || leading_left[g]));

    cpe_clock_gate u_top_gate (
      .clk         (clk),
      .enable      (top_enable),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (top_clock)
    );

    cpe_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (left_enable),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (left_clock)
    );

    always_ff @(posedge top_clock) begin
      top_value <= top_data;
    end

    always_ff @(posedge left_clock) begin
      left_value <= left_data;
    end

    assign staged_top[0][g]  = top_value[0];
    assign staged_top[1][g]  = top_value[1];
    assign staged_left[0][g] = left_value[0];
    assign staged_left[1][g] = left_value[1];
  end

  always_ff @(posedge clk) begin
    if (fixing)
      staged_corner <= corner_fill;
  end

  // --------------------------------------------------------------------------
  // DC
  // --------------------------------------------------------------------------

  // The running sums hold every written DC group by the first finishing
  // cycle, and the leading fill is added there, so the fixing cycle only
  // forms the fill products. A side that the block shape leaves out of the
  // DC keeps a zero sum and product. The shift and rounding of the division
  // are set when the node is taken.
  logic [1:0][15:0] top_fill_product;
  logic [1:0][15:0] left_fill_product;

  always_ff @(posedge clk) begin
    logic [2:0] shift;
    if (accept) begin
      if (node_width == node_height)
        shift = 3'(node_width) + 3'd3;
      else if (node_width > node_height)
        shift = 3'(node_width) + 3'd2;
      else
        shift = 3'(node_height) + 3'd2;
      dc_use_top  <= node_width >= node_height;
      dc_use_left <= node_width <= node_height;
      dc_shift    <= shift;
      dc_round    <= 7'd1 << (shift - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (fixing) begin
      for (int c = 0; c < 2; c++) begin
        top_fill_product[c]  <= dc_use_top ? 16'({top_leading_count, 2'b00} * corner_fill[c]) : '0;
        left_fill_product[c] <= dc_use_left ? 16'({left_leading_count, 2'b00} * left_fill[c]) : '0;
      end
    end
  end

  // Every total holds at most w or h samples, so the 17-bit sum never wraps
  always_ff @(posedge clk) begin
    if (state == PREP_FINISH && step == 4'd0) begin
      for (int c = 0; c < 2; c++) begin
        staged_dc[c] <= 10'((17'(top_sum[c]) + 17'(top_fill_product[c]) + 17'(left_sum[c])
                           + 17'(left_fill_product[c]) + 17'(dc_round)) >> dc_shift);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Projected side references
  // --------------------------------------------------------------------------

  // A projected index that DM reaches lies below H <= 32, so only the first
  // 32 side references are kept in reach; farther entries are never read.
  logic [1:0][31:0][9:0] side;
  logic [19:0]           projection_product;
  logic [19:0]           projection_second;
  logic [1:0][31:0]      projection_select;
  logic [1:0]            projection_corner;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      side[c] = staged_transposed ? staged_top[c][7:0] : staged_left[c][7:0];
    end
  end

  assign projection_steps = staged_transposed ? 4'((5'd2 << staged_width) - 5'd1)
                                              : 4'((5'd2 << staged_height) - 5'd1);

  // Side index ((j iA + 256) >> 9) - 1 of entry j, -1 for the corner
  function automatic logic [5:0] side_index(input logic [19:0] product);
    logic [10:0] index;
    index = 11'((product + 20'd256) >> 9);
    return {index == 11'd0, 5'(index - 11'd1)};
  endfunction

  // The indices of a step are formed a cycle ahead, so that a finishing
  // cycle only selects. projection_product and projection_second hold j |iA|
  // of the next step's two entries.
  always_ff @(posedge clk) begin
    logic [5:0] first;
    logic [5:0] second;
    if (state == PREP_FIX) begin
      first              = side_index(20'(inverse));
      second             = side_index(20'({inverse, 1'b0}));
      projection_product <= 20'(inverse) + 20'({inverse, 1'b0});
      projection_second  <= 20'({inverse, 2'b00});
    end else begin
      first              = side_index(projection_product);
      second             = side_index(projection_second);
      projection_product <= projection_product + 20'({inverse, 1'b0});
      projection_second  <= projection_second + 20'({inverse, 1'b0});
    end
    projection_corner <= {second[5], first[5]};
    for (int i = 0; i < 32; i++) begin
      projection_select[0][i] <= !first[5] && first[4:0] == 5'(i);
      projection_select[1][i] <= !second[5] && second[4:0] == 5'(i);
    end
  end

  logic [1:0][1:0][9:0] projection_entry;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < 2; e++) begin
        projection_entry[c][e] = projection_corner[e] ? staged_corner[c] : '0;
        for (int i = 0; i < 32; i++)
          projection_entry[c][e] = projection_entry[c][e] | (projection_select[e][i] ? side[c][i] : '0);
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_projection
    logic                 projection_enable;
    logic                 projection_clock;
    logic [1:0][1:0][9:0] projection_value;

    assign projection_enable = state == PREP_FINISH && !projection_done && step == 4'(j);

    cpe_clock_gate u_projection_gate (
      .clk         (clk),
      .enable      (projection_enable),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (projection_clock)
    );

    always_ff @(posedge projection_clock) begin
      projection_value <= projection_entry;
    end

    for (genvar c = 0; c < 2; c++) begin : g_component
      assign staged_projection[c][2 * j]     = projection_value[c][0];
      assign staged_projection[c][2 * j + 1] = projection_value[c][1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      projection_done <= 1'b0;
    else if (state == PREP_FIX)
      projection_done <= staged_angle >= 0;
    else if (state == PREP_FINISH && step == projection_steps)
      projection_done <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // LM start
  // --------------------------------------------------------------------------

  assign lm_start = (state == PREP_FIX || state == PREP_FINISH) && !lm_started && !lm_busy;

  always_ff @(posedge clk) begin
    if (reset)
      lm_started <= 1'b0;
    else if (scan_begin)
      lm_started <= 1'b0;
    else if (lm_start)
      lm_started <= 1'b1;
  end

endmodule
