// ============================================================================
// cpe_resolver.sv : tree walk, search expansion, node stream
// ============================================================================

module cpe_resolver (
  input  logic         clk,
  input  logic         reset,

  // CTU context, stable from walk_start to the end of the walk
  input  logic         walk_start,
  input  logic [3:0]   bound,
  input  logic [4:0]   edge_columns,
  input  logic [4:0]   edge_rows,
  input  logic [5:0]   above_columns,
  input  logic         ctu_has_left,
  input  logic         ctu_has_above,

  // Luma state read
  output logic [15:0]  read_row,
  output logic [15:0]  read_column,
  input  logic [11:0]  read_word,

  // DM mode reads
  output logic         dm_read_en,
  output logic [7:0]   dm_read_addr,
  input  logic [31:0]  map_read_data,

  // Node stream
  output logic         node_valid,
  input  logic         node_ready,
  output logic         node_ctu_first,
  output logic [3:0]   node_x,
  output logic [3:0]   node_y,
  output logic [1:0]   node_width,
  output logic [1:0]   node_height,
  output logic [6:0]   node_dm_mode,
  output logic [15:0]  node_avail_top,
  output logic [15:0]  node_avail_left,
  output logic         node_lm_above,
  output logic         node_lm_left,
  output logic         node_item_start,
  output logic         node_item_root,

  // Side queue to the cost compare
  output logic         side_valid,
  output logic [29:0]  side_entry,
  input  logic         side_pop,

  // Copied split flags
  output logic         copy_valid,
  output logic [1:0]   copy_choice,
  output logic         walk_end,

  output logic         map_error,
  output logic         map_release
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [2:0] CHOICE_NONE  = 3'd0;
  localparam logic [2:0] CHOICE_QUAD  = 3'd1;
  localparam logic [2:0] CHOICE_HOR   = 3'd2;
  localparam logic [2:0] CHOICE_VER   = 3'd3;
  localparam logic [2:0] CHOICE_BELOW = 3'd4;

  localparam logic [1:0] ROLE_WALK     = 2'd0;
  localparam logic [1:0] ROLE_SEARCH   = 2'd1;
  localparam logic [1:0] ROLE_HALF     = 2'd2;
  localparam logic [1:0] ROLE_FINISHED = 2'd3;

  // Frame kinds use the split codes, with 0 for a search node
  localparam logic [1:0] KIND_SEARCH = 2'd0;
  localparam logic [1:0] KIND_QUAD   = 2'd1;
  localparam logic [1:0] KIND_HOR    = 2'd2;
  localparam logic [1:0] KIND_VER    = 2'd3;

  // Side entry roles
  localparam logic [1:0] SIDE_LEAF   = 2'd0;
  localparam logic [1:0] SIDE_SEARCH = 2'd1;
  localparam logic [1:0] SIDE_HALF   = 2'd2;
  localparam logic [1:0] SIDE_END    = 2'd3;

  localparam int STACK_DEPTH = 7;
  localparam int WALK_DEPTH  = 16;
  localparam int NODE_DEPTH  = 2;
  localparam int SIDE_DEPTH  = 16;

  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [1:0] log_width;
    logic [1:0] log_height;
    logic [2:0] q;
    logic [2:0] b;
  } geometry_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] index;
    geometry_t  node;
    logic       in_luma;
    logic [2:0] choice;
    logic [1:0] level;
  } frame_t;

  typedef struct packed {
    geometry_t  node;
    logic       in_luma;
    logic [1:0] role;
    logic       second;
    logic       vertical;
    logic [1:0] level;
    logic       search;
  } visit_t;

  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [1:0] log_width;
    logic [1:0] log_height;
  } place_t;

  typedef struct packed {
    logic outside;
    logic crosses_right;
    logic crosses_bottom;
    logic below_bound;
  } fit_t;

  typedef struct packed {
    logic       first;
    logic       has_node;
    logic       mark;
    logic       last;
    logic       item_start;
    logic       item_root;
    logic [1:0] side_role;
    logic [1:0] level;
    logic       second;
    logic       vertical;
    logic       in_luma;
    logic [2:0] choice;
    logic       b_zero;
    place_t     node;
  } entry_t;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // {malformed, choice} from the word of the top-left unit
  function automatic logic [3:0] luma_choice(input logic [11:0] word, input logic [2:0] q_node,
                                             input logic [2:0] b_node);
    logic [2:0] q_word;
    logic [2:0] b_word;
    logic [7:0] direction;
    logic [4:0] area_depth;
    q_word     = {1'b0, word[1:0]} + 3'd1;
    b_word     = word[4:2];
    direction  = {2'b00, word[10:5]};
    area_depth = {1'b0, q_word, 1'b0} + {2'b00, b_word};
    if (area_depth > 5'd8) begin
      luma_choice = {1'b1, CHOICE_NONE};
    end else if (q_word > q_node) begin
      luma_choice = (b_node != 3'd0) ? {1'b1, CHOICE_NONE} : {1'b0, CHOICE_QUAD};
    end else if (q_word < q_node) begin
      luma_choice = {1'b1, CHOICE_NONE};
    end else if (b_word < b_node) begin
      luma_choice = {1'b1, CHOICE_NONE};
    end else if (b_word > b_node) begin
      luma_choice = {1'b0, direction[b_node] ? CHOICE_VER : CHOICE_HOR};
    end else if (word[11]) begin
      luma_choice = {1'b0, CHOICE_BELOW};
    end else begin
      luma_choice = {1'b0, CHOICE_NONE};
    end
  endfunction

  // Candidate k of a search node: 0/1 HOR halves, 2/3 VER halves, 4..7 quad children
  function automatic geometry_t search_child(input geometry_t parent, input logic [2:0] k);
    logic [3:0] half_width;
    logic [3:0] half_height;
    geometry_t  child;
    half_width  = (4'd1 << parent.log_width) >> 1;
    half_height = (4'd1 << parent.log_height) >> 1;
    child       = parent;
    if (k[2]) begin
      child.x          = parent.x + (k[0] ? half_width : 4'd0);
      child.y          = parent.y + (k[1] ? half_height : 4'd0);
      child.log_width  = parent.log_width - 2'd1;
      child.log_height = parent.log_height - 2'd1;
      child.q          = parent.q + 3'd1;
      child.b          = 3'd0;
    end else if (k[1]) begin
      child.x          = parent.x + (k[0] ? half_width : 4'd0);
      child.log_width  = parent.log_width - 2'd1;
      child.b          = parent.b + 3'd1;
    end else begin
      child.y          = parent.y + (k[0] ? half_height : 4'd0);
      child.log_height = parent.log_height - 2'd1;
      child.b          = parent.b + 3'd1;
    end
    return child;
  endfunction

  // First child of a walk split
  function automatic geometry_t walk_child(input geometry_t parent, input logic [1:0] split);
    geometry_t child;
    child = parent;
    if (split == KIND_QUAD) begin
      child.log_width  = parent.log_width - 2'd1;
      child.log_height = parent.log_height - 2'd1;
      child.q          = parent.q + 3'd1;
    end else if (split == KIND_HOR) begin
      child.log_height = parent.log_height - 2'd1;
      child.b          = parent.b + 3'd1;
    end else begin
      child.log_width  = parent.log_width - 2'd1;
      child.b          = parent.b + 3'd1;
    end
    return child;
  endfunction

  // Next sibling under a walk split, from the current child
  function automatic geometry_t walk_sibling(input geometry_t child, input logic [1:0] split,
                                             input logic odd_index);
    logic [3:0] width;
    logic [3:0] height;
    geometry_t  sibling;
    width   = 4'd1 << child.log_width;
    height  = 4'd1 << child.log_height;
    sibling = child;
    if (split == KIND_QUAD) begin
      if (odd_index) begin
        sibling.x = child.x - width;
        sibling.y = child.y + height;
      end else begin
        sibling.x = child.x + width;
      end
    end else if (split == KIND_HOR) begin
      sibling.y = child.y + height;
    end else begin
      sibling.x = child.x + width;
    end
    return sibling;
  endfunction

  // Position of a node against the picture edges and the depth bound
  function automatic fit_t node_fit(input geometry_t node);
    logic [3:0] width_units;
    logic [3:0] height_units;
    logic [4:0] area_depth;
    width_units             = 4'd1 << node.log_width;
    height_units            = 4'd1 << node.log_height;
    area_depth              = {1'b0, node.q, 1'b0} + {2'b00, node.b};
    node_fit.below_bound    = area_depth < {1'b0, bound};
    node_fit.outside        = ({1'b0, node.x} >= edge_columns) || ({1'b0, node.y} >= edge_rows);
    node_fit.crosses_right  = ({1'b0, node.x} + {1'b0, width_units}) > edge_columns;
    node_fit.crosses_bottom = ({1'b0, node.y} + {1'b0, height_units}) > edge_rows;
  endfunction

  // Candidate that follows index under a frame, as next_index does for the top
  function automatic logic [2:0] following_index(input frame_t frame, input logic [2:0] index);
    logic has_ver;
    logic has_quad;
    has_ver         = (frame.node.log_width != 2'd0);
    has_quad        = (frame.node.log_width == frame.node.log_height) && (frame.node.log_width != 2'd0)
                      && (frame.node.b == 3'd0);
    following_index = index + 3'd1;
    if (frame.kind == KIND_SEARCH) begin
      if (index == 3'd1) begin
        following_index = has_ver ? 3'd2 : 3'd4;
      end else if (index == 3'd3) begin
        following_index = 3'd4;
      end
    end
  endfunction

  // Next node under a frame, from its current child
  function automatic geometry_t advance_of(input frame_t frame, input geometry_t child);
    if (frame.kind == KIND_SEARCH) begin
      return search_child(frame.node, following_index(frame, frame.index));
    end else begin
      return walk_sibling(child, frame.kind, frame.index[0]);
    end
  endfunction

  function automatic logic [15:0] unit_select(input logic [3:0] position);
    return 16'd1 << position;
  endfunction

  function automatic logic [15:0] below_mask(input logic [5:0] limit);
    for (int g = 0; g < 16; g++) begin
      below_mask[g] = (6'(g) < limit);
    end
  endfunction

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic                              walking;
  logic                              first_pending;
  logic [4:0]                        walk_count;
  logic [1:0]                        node_count;
  logic [4:0]                        side_count;
  logic                              stage1_valid;
  logic                              stage2_valid;
  visit_t                            visit;
  frame_t                            top;
  frame_t [STACK_DEPTH-2:0]          stack;
  frame_t                            below_top;
  logic [2:0]                        stack_count;
  logic                              step;
  geometry_t                         root_node;
  geometry_t                         start_target;

  assign root_node    = '{x: 4'd0, y: 4'd0, log_width: 2'd3, log_height: 2'd3, q: 3'd1, b: 3'd0};
  assign start_target = walk_sibling(root_node, KIND_QUAD, 1'b0);

  // ==========================================================================
  // Step decision
  // ==========================================================================

  fit_t        visit_fit;
  fit_t        fit_next;
  fit_t        descent_fit;
  logic        below_bound;
  logic        outside;
  logic        crosses_right;
  logic        crosses_bottom;
  logic [11:0] word;
  geometry_t   advance_node;
  geometry_t   target;
  geometry_t   target_next;
  geometry_t   pop_target;
  geometry_t   search_target;
  geometry_t   sibling_target;
  geometry_t   descent_target;
  frame_t      below_below;
  logic [3:0]  choice_read;
  logic [3:0]  start_choice;
  logic [3:0]  next_choice;
  logic [3:0]  quad_choice;
  logic [3:0]  binary_choice;
  logic        malformed;
  logic [2:0]  choice;
  logic        copyable;
  logic        is_4x4;
  logic [1:0]  edge_split;
  logic [1:0]  split;

  logic        do_emit;
  logic        do_mark;
  logic        do_push_walk;
  logic        do_push_search;
  logic        do_advance;
  logic        do_end;
  logic        do_copy;
  logic        emit_item;
  logic        emit_root;

  logic        search_has_ver;
  logic        search_has_quad;
  logic [2:0]  next_index;
  logic        frame_last;
  logic [2:0]  first_index;
  logic        child_in_luma;

  visit_t      visit_next;
  frame_t      push_frame;
  entry_t      entry;

  assign below_bound    = visit_fit.below_bound;
  assign outside        = visit_fit.outside;
  assign crosses_right  = visit_fit.crosses_right;
  assign crosses_bottom = visit_fit.crosses_bottom;
  assign is_4x4         = (visit.node.log_width == 2'd0) && (visit.node.log_height == 2'd0);

  // Luma choice of the next visit
  // The choice of the next visit is formed ahead. A descent keeps the top-left
  // unit, so its choice comes from the held word with the child depths. Every
  // other next visit lies at the advance target, which does not depend on the
  // current choice, so its word is read and decoded in parallel with the step.
  // The target is held in flops, one-hot for the read, and each step loads the
  // target of the visit it moves to. Between walks it rests on unit 0 for the
  // read at walk_start.
  assign start_choice  = luma_choice(read_word, 3'd1, 3'd0);
  assign next_choice   = luma_choice(read_word, target.q, target.b);
  assign quad_choice   = luma_choice(word, visit.node.q + 3'd1, visit.node.b);
  assign binary_choice = luma_choice(word, visit.node.q, visit.node.b + 3'd1);

  always_ff @(posedge clk) begin
    if (walk_start) begin
      word        <= read_word;
      choice_read <= start_choice;
    end else if (step) begin
      if (do_push_walk && (split == KIND_QUAD)) begin
        choice_read <= quad_choice;
      end else if (do_push_walk || do_push_search) begin
        choice_read <= binary_choice;
      end else begin
        word        <= read_word;
        choice_read <= next_choice;
      end
    end
  end

  assign malformed   = choice_read[3] && visit.in_luma;
  assign choice      = visit.in_luma ? choice_read[2:0] : CHOICE_NONE;
  assign copyable    = visit.in_luma
                       && ((choice == CHOICE_QUAD)
                           || ((choice == CHOICE_HOR) && (visit.node.log_height != 2'd0))
                           || ((choice == CHOICE_VER) && (visit.node.log_width != 2'd0)));

  always_comb begin
    if (crosses_right && crosses_bottom) begin
      edge_split = (visit.node.b == 3'd0) ? KIND_QUAD : KIND_HOR;
    end else if (crosses_bottom) begin
      edge_split = KIND_HOR;
    end else begin
      edge_split = KIND_VER;
    end
  end

  assign split = (below_bound && copyable) ? choice[1:0] : edge_split;

  // Stack top and the next candidate of a search frame

  always_comb begin
    below_top = '0;
    for (int i = 0; i < STACK_DEPTH - 1; i++) begin
      if (stack_count == 3'(i + 2)) begin
        below_top = stack[i];
      end
    end
  end
  assign search_has_ver  = (top.node.log_width != 2'd0);
  assign search_has_quad = (top.node.log_width == top.node.log_height) && (top.node.log_width != 2'd0)
                           && (top.node.b == 3'd0);

  always_comb begin
    next_index = top.index + 3'd1;
    frame_last = 1'b0;
    if (top.kind == KIND_SEARCH) begin
      case (top.index)
        3'd1: begin
          next_index = search_has_ver ? 3'd2 : 3'd4;
          frame_last = !search_has_ver && !search_has_quad;
        end
        3'd3: begin
          next_index = 3'd4;
          frame_last = !search_has_quad;
        end
        3'd7: frame_last = 1'b1;
        default: frame_last = 1'b0;
      endcase
    end else if (top.kind == KIND_QUAD) begin
      frame_last = (top.index == 3'd3);
    end else begin
      frame_last = (top.index == 3'd1);
    end
  end

  assign first_index  = (visit.node.log_height != 2'd0) ? 3'd0 : 3'd2;
  assign advance_node = (top.kind == KIND_SEARCH) ? search_child(top.node, next_index)
                                                  : walk_sibling(visit.node, top.kind, top.index[0]);

  // Decision
  always_comb begin
    do_emit        = 1'b0;
    do_mark        = 1'b0;
    do_push_walk   = 1'b0;
    do_push_search = 1'b0;
    do_advance     = 1'b0;
    do_end         = 1'b0;
    do_copy        = 1'b0;
    emit_item      = 1'b0;
    emit_root      = 1'b0;
    case (visit.role)
      ROLE_WALK: begin
        if (outside) begin
          do_advance = 1'b1;
        end else if (crosses_right || crosses_bottom) begin
          do_push_walk = 1'b1;
        end else if (below_bound && copyable) begin
          do_push_walk = 1'b1;
          do_copy      = 1'b1;
        end else if (below_bound) begin
          do_emit    = 1'b1;
          emit_item  = 1'b1;
          do_mark    = 1'b1;
          do_advance = 1'b1;
        end else begin
          do_emit        = 1'b1;
          emit_item      = 1'b1;
          emit_root      = 1'b1;
          do_mark        = is_4x4;
          do_advance     = is_4x4;
          do_push_search = !is_4x4;
        end
      end
      ROLE_SEARCH: begin
        do_emit        = 1'b1;
        do_mark        = is_4x4;
        do_advance     = is_4x4;
        do_push_search = !is_4x4;
      end
      ROLE_HALF: begin
        do_emit    = 1'b1;
        do_advance = 1'b1;
      end
      default: begin
        do_mark    = visit.search;
        do_advance = (stack_count != 3'd0);
        do_end     = (stack_count == 3'd0);
      end
    endcase
  end

  // Next visit
  always_comb begin
    push_frame.kind    = do_push_search ? KIND_SEARCH : split;
    push_frame.index   = do_push_search ? first_index : 3'd0;
    push_frame.node    = visit.node;
    push_frame.in_luma = visit.in_luma;
    push_frame.choice  = choice;
    push_frame.level   = visit.level;

    case (top.kind)
      KIND_QUAD: child_in_luma = top.in_luma && (top.choice == CHOICE_QUAD);
      KIND_HOR:  child_in_luma = top.in_luma && (top.choice == CHOICE_HOR);
      KIND_VER:  child_in_luma = top.in_luma && (top.choice == CHOICE_VER);
      default: begin
        if (next_index[2]) begin
          child_in_luma = top.in_luma && (top.choice == CHOICE_QUAD);
        end else if (next_index[1]) begin
          child_in_luma = top.in_luma && (top.choice == CHOICE_VER);
        end else begin
          child_in_luma = top.in_luma && (top.choice == CHOICE_HOR);
        end
      end
    endcase

    visit_next = visit;
    if (do_push_walk) begin
      visit_next.node    = walk_child(visit.node, split);
      visit_next.in_luma = visit.in_luma && (choice == {1'b0, split});
      visit_next.role    = ROLE_WALK;
      visit_next.search  = 1'b0;
    end else if (do_push_search) begin
      visit_next.node     = search_child(visit.node, first_index);
      visit_next.in_luma  = visit.in_luma && (choice == (first_index[1] ? CHOICE_VER : CHOICE_HOR));
      visit_next.role     = ROLE_HALF;
      visit_next.second   = 1'b0;
      visit_next.vertical = first_index[1];
      visit_next.search   = 1'b0;
    end else if (do_advance && frame_last) begin
      visit_next.node   = top.node;
      visit_next.role   = ROLE_FINISHED;
      visit_next.search = (top.kind == KIND_SEARCH);
      visit_next.level  = top.level;
    end else if (do_advance && (top.kind == KIND_SEARCH)) begin
      visit_next.node     = target;
      visit_next.in_luma  = child_in_luma;
      visit_next.role     = next_index[2] ? ROLE_SEARCH : ROLE_HALF;
      visit_next.second   = next_index[0];
      visit_next.vertical = next_index[1];
      visit_next.level    = next_index[2] ? top.level + 2'd1 : top.level;
      visit_next.search   = 1'b0;
    end else if (do_advance) begin
      visit_next.node    = target;
      visit_next.in_luma = child_in_luma;
      visit_next.role    = ROLE_WALK;
      visit_next.search  = 1'b0;
    end
  end

  // Edge and bound flags of the next visit
  // The flags are kept with the visit, so the step decision starts from flops.
  // Each candidate's flags are formed in parallel with the decision.
  always_comb begin
    case (split)
      KIND_QUAD: descent_fit = node_fit(walk_child(visit.node, KIND_QUAD));
      KIND_HOR:  descent_fit = node_fit(walk_child(visit.node, KIND_HOR));
      default:   descent_fit = node_fit(walk_child(visit.node, KIND_VER));
    endcase
  end

  always_comb begin
    if (do_push_walk) begin
      fit_next = descent_fit;
    end else if (do_push_search) begin
      fit_next = node_fit(search_child(visit.node, first_index));
    end else if (do_advance && frame_last) begin
      fit_next = node_fit(top.node);
    end else if (do_advance) begin
      fit_next = node_fit(target);
    end else begin
      fit_next = visit_fit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && walking) begin
      assert (visit_fit == node_fit(visit.node))
        else $error("visit flags out of step with the visit");
    end
  end

  // Advance target of the next visit
  // A pop moves to the target held for the frame below, which is set when the
  // frame is pushed over and reloaded from two frames down at each pop.
  always_comb begin
    below_below = '0;
    for (int i = 0; i < STACK_DEPTH - 2; i++) begin
      if (stack_count == 3'(i + 3)) begin
        below_below = stack[i];
      end
    end
  end

  always_comb begin
    case (split)
      KIND_QUAD: descent_target = walk_sibling(walk_child(visit.node, KIND_QUAD), KIND_QUAD, 1'b0);
      KIND_HOR:  descent_target = walk_sibling(walk_child(visit.node, KIND_HOR), KIND_HOR, 1'b0);
      default:   descent_target = walk_sibling(walk_child(visit.node, KIND_VER), KIND_VER, 1'b0);
    endcase
  end

  assign search_target = search_child(visit.node, first_index + 3'd1);

  always_comb begin
    if (top.kind == KIND_SEARCH) begin
      sibling_target = search_child(top.node, following_index(top, next_index));
    end else begin
      sibling_target = walk_sibling(target, top.kind, !top.index[0]);
    end
  end

  always_comb begin
    if (do_end) begin
      target_next = '0;
    end else if (do_push_walk) begin
      target_next = descent_target;
    end else if (do_push_search) begin
      target_next = search_target;
    end else if (do_advance && frame_last) begin
      target_next = pop_target;
    end else if (do_advance) begin
      target_next = sibling_target;
    end else begin
      target_next = target;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      target      <= '0;
      read_row    <= unit_select(4'd0);
      read_column <= unit_select(4'd0);
    end else if (walk_start) begin
      target      <= start_target;
      read_row    <= unit_select(start_target.y);
      read_column <= unit_select(start_target.x);
    end else if (step) begin
      target      <= target_next;
      read_row    <= unit_select(target_next.y);
      read_column <= unit_select(target_next.x);
    end
  end

  always_ff @(posedge clk) begin
    if (step && (do_push_walk || do_push_search)) begin
      pop_target <= target;
    end else if (step && do_advance && frame_last) begin
      pop_target <= advance_of(below_below, below_top.node);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && step && do_advance && !frame_last) begin
      assert (target == advance_node)
        else $error("advance target out of step with the walk");
    end
  end

  // Entry into the stream pipeline
  always_comb begin
    entry.first      = first_pending;
    entry.has_node   = do_emit;
    entry.mark       = do_mark;
    entry.last       = do_end;
    entry.item_start = emit_item;
    entry.item_root  = emit_root;
    if (visit.role == ROLE_HALF) begin
      entry.side_role = SIDE_HALF;
    end else if (emit_item && !emit_root) begin
      entry.side_role = SIDE_LEAF;
    end else begin
      entry.side_role = SIDE_SEARCH;
    end
    entry.level    = visit.level;
    entry.second   = visit.second && (visit.role == ROLE_HALF);
    entry.vertical = visit.vertical;
    entry.in_luma  = visit.in_luma;
    entry.choice   = choice;
    entry.b_zero   = (visit.node.b == 3'd0);
    entry.node     = '{x: visit.node.x, y: visit.node.y, log_width: visit.node.log_width,
                       log_height: visit.node.log_height};
  end

  // ==========================================================================
  // Stack and visit registers
  // ==========================================================================


  assign step = walking && (walk_count < 5'(WALK_DEPTH));

  frame_t root_frame;

  always_comb begin
    root_frame         = '0;
    root_frame.kind    = KIND_QUAD;
    root_frame.in_luma = 1'b1;
    root_frame.choice  = CHOICE_QUAD;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
    end else if (walk_start) begin
      first_pending <= 1'b1;
    end else if (step && do_emit) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walking     <= 1'b0;
      stack_count <= 3'd0;
    end else if (walk_start) begin
      walking     <= 1'b1;
      stack_count <= 3'd1;
    end else if (step) begin
      if (do_end) begin
        walking <= 1'b0;
      end
      if (do_push_walk || do_push_search) begin
        stack_count <= stack_count + 3'd1;
      end else if (do_advance && frame_last) begin
        stack_count <= stack_count - 3'd1;
      end
    end
  end

  // A quad candidate under a binary split could not be signalled
  always_ff @(posedge clk) begin
    if (!reset && step && do_advance && !frame_last && (top.kind == KIND_SEARCH) && next_index[2]) begin
      assert (top.node.b == 3'd0)
        else $error("search offers quad children below a binary split");
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      visit.node     <= root_node;
      visit.in_luma  <= 1'b1;
      visit.role     <= ROLE_WALK;
      visit.second   <= 1'b0;
      visit.vertical <= 1'b0;
      visit.level    <= 2'd0;
      visit.search   <= 1'b0;
      visit_fit      <= node_fit(root_node);
      top            <= root_frame;
    end else if (step) begin
      visit     <= visit_next;
      visit_fit <= fit_next;
      if (do_push_walk || do_push_search) begin
        top <= push_frame;
      end else if (do_advance && frame_last) begin
        top <= below_top;
      end else if (do_advance) begin
        top.index <= (top.kind == KIND_SEARCH) ? next_index : top.index + 3'd1;
      end
    end
  end

  // Frames below the top are held in place and addressed by the depth, so a
  // push loads one entry and a pop only reads one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STACK_DEPTH - 1; i++) begin
      if (step && (do_push_walk || do_push_search) && (stack_count == 3'(i + 1))) begin
        stack[i] <= top;
      end
    end
  end

  assign copy_valid  = step && do_copy;
  assign copy_choice = choice[1:0];
  assign walk_end    = step && do_end;

  // ==========================================================================
  // Walk queue
  // ==========================================================================

  // The walk runs up to WALK_DEPTH entries ahead of the stream stages, so it
  // ends, and frees the luma state for the next CTU, well before the last
  // evaluation.
  localparam int ENTRY_BITS = $bits(entry_t);

  logic [ENTRY_BITS-1:0]                 walk_head_data;
  logic                                  walk_push;
  logic                                  walk_pop;
  logic [2:0]                            stream_count;

  assign stream_count = {2'b00, stage1_valid} + {2'b00, stage2_valid};
  assign walk_push    = step && (do_emit || do_mark || do_end);
  assign walk_pop     = (walk_count != 5'd0)
                        && ({1'b0, node_count} + stream_count < 3'(NODE_DEPTH))
                        && (side_count + {2'b00, stream_count} < 5'(SIDE_DEPTH));

  cpe_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (WALK_DEPTH)
  ) u_walk_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (walk_push),
    .push_data (entry),
    .pop       (walk_pop),
    .head_data (walk_head_data),
    .count     (walk_count)
  );

  // ==========================================================================
  // Stage 1: DM read, bitmap of coded units
  // ==========================================================================

  entry_t              stage1;
  logic [15:0][15:0]   coded;
  logic [15:0]         row_bits;
  logic [15:0]         column_bits;
  logic [15:0]         mark_rows;
  logic [15:0]         mark_columns;
  logic [3:0]          center_x;
  logic [3:0]          center_y;
  logic                read_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      read_error   <= 1'b0;
    end else begin
      stage1_valid <= walk_pop;
      read_error   <= step && malformed && (visit.role != ROLE_FINISHED)
                      && !((visit.role == ROLE_WALK) && outside);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_pop) begin
      stage1 <= entry_t'(walk_head_data);
    end
  end

  assign center_x     = stage1.node.x + ((4'd1 << stage1.node.log_width) >> 1);
  assign center_y     = stage1.node.y + ((4'd1 << stage1.node.log_height) >> 1);
  assign dm_read_en   = stage1_valid && stage1.has_node;
  assign dm_read_addr = {center_y, center_x};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_bits[i]     = coded[stage1.node.y - 4'd1][i];
      column_bits[i]  = coded[i][stage1.node.x - 4'd1];
      mark_rows[i]    = (4'(i) >= stage1.node.y)
                        && (5'(i) < {1'b0, stage1.node.y} + (5'd1 << stage1.node.log_height));
      mark_columns[i] = (4'(i) >= stage1.node.x)
                        && (5'(i) < {1'b0, stage1.node.x} + (5'd1 << stage1.node.log_width));
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      coded <= '0;
    end else if (stage1_valid && stage1.mark) begin
      for (int r = 0; r < 16; r++) begin
        coded[r] <= coded[r] | (mark_columns & {16{mark_rows[r]}});
      end
    end
  end

  // ==========================================================================
  // Stage 2: DM mode, availability
  // ==========================================================================

  entry_t       stage2;
  logic [15:0]  stage2_row;
  logic [15:0]  stage2_column;
  logic [6:0]   luma_mode;
  logic [6:0]   dm_mode;
  logic         dm_error;
  logic [15:0]  top_mask;
  logic [15:0]  left_mask;
  logic [15:0]  top_groups;
  logic [15:0]  left_groups;
  logic [15:0]  top_inside;
  logic [15:0]  left_inside;
  logic [15:0]  top_half;
  logic [15:0]  left_half;
  logic [5:0]   above_limit;
  logic [5:0]   left_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && (stage1.has_node || stage1.last);
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2        <= stage1;
      stage2_row    <= (stage1.node.y == 4'd0) ? 16'd0 : row_bits;
      stage2_column <= (stage1.node.x == 4'd0) ? 16'd0 : column_bits;
    end
  end

  assign luma_mode = map_read_data[18:12];
  assign dm_error  = stage2_valid && stage2.has_node && (luma_mode > 7'd66);
  assign dm_mode   = ((luma_mode < 7'd2) || (luma_mode > 7'd66)) ? 7'd66 : luma_mode;

  assign top_groups  = below_mask(6'd2 << stage2.node.log_width);
  assign left_groups = below_mask(6'd2 << stage2.node.log_height);
  assign top_half    = (stage2.second && !stage2.vertical) ? below_mask(6'd1 << stage2.node.log_width)
                                                            : 16'd0;
  assign left_half   = (stage2.second && stage2.vertical) ? below_mask(6'd1 << stage2.node.log_height)
                                                          : 16'd0;
  assign above_limit = above_columns - {2'b00, stage2.node.x};
  assign left_limit  = {1'b0, edge_rows} - {2'b00, stage2.node.y};
  assign top_inside  = (above_columns > {2'b00, stage2.node.x}) ? below_mask(above_limit) : 16'd0;
  assign left_inside = ({1'b0, edge_rows} > {2'b00, stage2.node.y}) ? below_mask(left_limit) : 16'd0;

  always_comb begin
    if (stage2.node.y == 4'd0) begin
      top_mask = ctu_has_above ? top_inside : 16'd0;
    end else begin
      top_mask = (stage2_row >> stage2.node.x) | top_half;
    end
    if (stage2.node.x == 4'd0) begin
      left_mask = ctu_has_left ? left_inside : 16'd0;
    end else begin
      left_mask = (stage2_column >> stage2.node.y) | left_half;
    end
  end

  // ==========================================================================
  // Node queue
  // ==========================================================================

  localparam int NODE_BITS = 56;

  logic [NODE_DEPTH-1:0][NODE_BITS-1:0] node_queue;
  logic [NODE_BITS-1:0]                 node_word;
  logic                                 node_head;
  logic                                 node_tail;
  logic                                 node_push;
  logic                                 node_pop;

  assign node_push = stage2_valid && stage2.has_node;
  assign node_pop  = node_valid && node_ready;
  assign node_word = {stage2.first, stage2.node.x, stage2.node.y, stage2.node.log_width,
                      stage2.node.log_height, dm_mode, top_mask & top_groups, left_mask & left_groups,
                      (stage2.node.y != 4'd0), (stage2.node.x != 4'd0) || ctu_has_left,
                      stage2.item_start, stage2.item_root};

  always_ff @(posedge clk) begin
    if (reset) begin
      node_head  <= 1'b0;
      node_tail  <= 1'b0;
      node_count <= 2'd0;
    end else begin
      if (node_push) begin
        node_tail <= !node_tail;
      end
      if (node_pop) begin
        node_head <= !node_head;
      end
      node_count <= node_count + {1'b0, node_push} - {1'b0, node_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (node_push) begin
      node_queue[node_tail] <= node_word;
    end
  end

  assign node_valid = (node_count != 2'd0);
  assign {node_ctu_first, node_x, node_y, node_width, node_height, node_dm_mode, node_avail_top,
          node_avail_left, node_lm_above, node_lm_left, node_item_start,
          node_item_root} = node_queue[node_head];

  // ==========================================================================
  // Side queue
  // ==========================================================================

  logic [29:0]                 side_word;
  logic                        side_push;
  logic [1:0]                  side_role;

  assign side_push = stage2_valid;
  assign side_role = stage2.last ? SIDE_END : stage2.side_role;
  assign side_word = {side_role, stage2.level, stage2.second, stage2.vertical, stage2.in_luma,
                      stage2.choice, stage2.b_zero, stage2.node.x, stage2.node.y,
                      stage2.node.log_width, stage2.node.log_height, dm_mode};

  cpe_queue #(
    .WIDTH (30),
    .DEPTH (SIDE_DEPTH)
  ) u_side_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (side_push),
    .push_data (side_word),
    .pop       (side_pop),
    .head_data (side_entry),
    .count     (side_count)
  );

  assign side_valid = (side_count != 5'd0);

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      map_error   <= 1'b0;
      map_release <= 1'b0;
    end else begin
      map_error   <= read_error || dm_error;
      map_release <= stage2_valid && stage2.last;
    end
  end

endmodule
