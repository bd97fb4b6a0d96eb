// ============================================================================
// cpe_cost_compare.sv : mode and split compare, CTU total
// ============================================================================

module cpe_cost_compare
  import cpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Working set, valid from ctu_start
  input  logic                        ctu_start,
  input  logic [15:0]                 work_lambda,
  input  logic [3:0][7:0]             work_price,
  input  logic [3:0][7:0]             work_flag_inherited,
  input  logic [3:0][7:0]             work_flag_new,

  // Results and the side queue, both in node order
  input  logic                        result_valid,
  input  logic [3:0][COST_BITS-1:0]   result_satd,
  input  logic                        side_valid,
  input  logic [29:0]                 side_entry,
  output logic                        side_pop,
  input  logic                        copy_valid,
  input  logic [1:0]                  copy_choice,

  // Decisions to the leaf writer
  output logic                        event_valid,
  output logic [67:0]                 event_data,
  output logic [3:0][4:0][8:0]        child_slot,
  output logic [15:0][8:0]            grand_slot,
  output logic                        ctu_end,
  output logic [COST_BITS-1:0]        ctu_total
);

  localparam logic [1:0] SIDE_LEAF   = 2'd0;
  localparam logic [1:0] SIDE_SEARCH = 2'd1;
  localparam logic [1:0] SIDE_HALF   = 2'd2;
  localparam logic [1:0] SIDE_END    = 2'd3;

  localparam logic [2:0] CHOICE_NONE = 3'd0;

  typedef logic [COST_BITS-1:0] cost_t;

  typedef struct packed {
    logic [1:0] role;
    logic [1:0] level;
    logic       second;
    logic       vertical;
    logic       in_luma;
    logic [2:0] choice;
    logic       b_zero;
    logic [3:0] x;
    logic [3:0] y;
    logic [1:0] log_width;
    logic [1:0] log_height;
    logic [6:0] dm;
  } side_t;

  function automatic cost_t saturating_add(input cost_t a, input cost_t b);
    logic [COST_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[COST_BITS] ? COST_MAX : sum[COST_BITS-1:0];
  endfunction

  // ==========================================================================
  // Products, lambda times each price, computed once per CTU
  // ==========================================================================

  // The operands start at ctu_start and the product takes three adder
  // stages: lambda times each bit pair, pairs of those, then the term itself.
  // The last term is in place 15 cycles after ctu_start, as the walk expects.
  logic [3:0]        product_count;
  logic [3:0]        operand_index;
  logic              product_run;
  logic              operand_valid;
  logic [7:0]        operand;
  logic              partial_valid;
  logic [3:0][17:0]  partial;
  logic              product_valid;
  logic [1:0][19:0]  partial_pair;
  logic              term_clk;
  cost_t [11:0]      term;

  assign operand_index = ctu_start ? 4'd0 : product_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_run   <= 1'b0;
      product_count <= 4'd0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= ctu_start || product_run;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      if (ctu_start) begin
        product_run   <= 1'b1;
        product_count <= 4'd1;
      end else if (product_run) begin
        product_count <= product_count + 4'd1;
        if (product_count == 4'd11) begin
          product_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    case (operand_index[3:2])
      2'd0:    operand <= work_price[operand_index[1:0]];
      2'd1:    operand <= work_flag_inherited[operand_index[1:0]];
      default: operand <= work_flag_new[operand_index[1:0]];
    endcase
    for (int j = 0; j < 4; j++) begin
      partial[j] <= (operand[2*j] ? {2'd0, work_lambda} : 18'd0)
                    + (operand[2*j+1] ? {1'b0, work_lambda, 1'b0} : 18'd0);
    end
    for (int j = 0; j < 2; j++) begin
      partial_pair[j] <= {2'd0, partial[2*j]} + {partial[2*j+1], 2'd0};
    end
  end

  // The terms shift in, so term k ends up holding product k
  cpe_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term[11] <= {4'd0, partial_pair[0]} + {partial_pair[1], 4'd0};
    for (int i = 0; i < 11; i++) begin
      term[i] <= term[i+1];
    end
  end

  function automatic cost_t flag_term(input logic inherited, input logic [1:0] split);
    return inherited ? term[{2'b01, split}] : term[{2'b10, split}];
  endfunction

  // ==========================================================================
  // Copied split flags
  // ==========================================================================

  // The copy strobe comes late in the walk step, so the flag price is taken
  // here first and added one cycle later. The total is read only at the end
  // of the CTU, long after the last copy.
  logic  copy_pending;
  cost_t copy_term;
  cost_t copy_total;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    copy_term <= term[{2'b01, copy_choice}];
  end

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      copy_total <= '0;
    end else if (copy_pending) begin
      copy_total <= saturating_add(copy_total, copy_term);
    end
  end

  // ==========================================================================
  // Mode compare
  // ==========================================================================

  side_t             side;
  logic              front_valid[4];
  side_t             front_side[4];
  cost_t [3:0]       mode_cost;
  cost_t             front_flag[3];
  cost_t             pair_cost[2];
  logic              pair_mode[2];
  cost_t             best_mode_cost;
  logic [1:0]        best_mode;
  cost_t             leaf_cost;
  logic [1:0]        leaf_mode;
  logic              is_4x4;
  logic              end_pop;

  assign side     = side_t'(side_entry);
  assign is_4x4   = (side.log_width == 2'd0) && (side.log_height == 2'd0);
  assign side_pop = result_valid || end_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        front_valid[i] <= 1'b0;
      end
    end else begin
      front_valid[0] <= result_valid;
      for (int i = 1; i < 4; i++) begin
        front_valid[i] <= front_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    // Stage 1: mode costs and the NONE flag
    for (int m = 0; m < 4; m++) begin
      mode_cost[m] <= saturating_add(result_satd[m], term[m]);
    end
    front_side[0] <= side;
    if (is_4x4) begin
      front_flag[0] <= '0;
    end else begin
      front_flag[0] <= flag_term(side.in_luma && (side.choice == CHOICE_NONE), 2'd0);
    end

    // Stage 2: pairs, lower mode on a tie
    pair_cost[0]  <= (mode_cost[1] < mode_cost[0]) ? mode_cost[1] : mode_cost[0];
    pair_mode[0]  <= (mode_cost[1] < mode_cost[0]);
    pair_cost[1]  <= (mode_cost[3] < mode_cost[2]) ? mode_cost[3] : mode_cost[2];
    pair_mode[1]  <= (mode_cost[3] < mode_cost[2]);
    front_side[1] <= front_side[0];
    front_flag[1] <= front_flag[0];

    // Stage 3: best mode
    if (pair_cost[1] < pair_cost[0]) begin
      best_mode_cost <= pair_cost[1];
      best_mode      <= {1'b1, pair_mode[1]};
    end else begin
      best_mode_cost <= pair_cost[0];
      best_mode      <= {1'b0, pair_mode[0]};
    end
    front_side[2] <= front_side[1];
    front_flag[2] <= front_flag[1];

    // Stage 4: leaf cost
    leaf_cost     <= saturating_add(best_mode_cost, front_flag[2]);
    leaf_mode     <= best_mode;
    front_side[3] <= front_side[2];
  end

  // ==========================================================================
  // Leaf cost queue
  // ==========================================================================

  // Two entries absorb a result that arrives while a quad compare still
  // climbs the levels of a search root. The queue shifts, so its head comes
  // straight from flops.
  localparam int ITEM_BITS = COST_BITS + 2 + 30;

  logic [ITEM_BITS-1:0] item_front;
  logic [ITEM_BITS-1:0] item_back;
  logic [ITEM_BITS-1:0] item_new;
  logic [1:0]           item_count;
  logic                 item_pop;
  cost_t                item_cost;
  logic [1:0]           item_mode;
  side_t                item_side;

  assign item_new = {leaf_cost, leaf_mode, front_side[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      item_count <= 2'd0;
    end else begin
      item_count <= item_count + {1'b0, front_valid[3]} - {1'b0, item_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (item_pop) begin
      item_front <= (item_count == 2'd2) ? item_back : item_new;
    end else if (front_valid[3] && (item_count == 2'd0)) begin
      item_front <= item_new;
    end
    if (front_valid[3] && (item_count == (item_pop ? 2'd2 : 2'd1))) begin
      item_back <= item_new;
    end
  end

  assign {item_cost, item_mode, item_side} = item_front;

  // ==========================================================================
  // Search compare
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PAIR_FLAG,
    STATE_PAIR_COMPARE,
    STATE_COMPLETE,
    STATE_QUAD_FLAG,
    STATE_QUAD_COMPARE,
    STATE_END_TOTAL,
    STATE_END_NOTIFY
  } state_t;

  state_t            state;
  logic              level;
  logic              vertical;
  cost_t             carry;
  logic [1:0]        carry_choice;
  logic [1:0]        carry_level;
  cost_t             total;
  cost_t             total_operand;
  logic              total_load;
  cost_t             total_addend;
  logic              total_pending;

  cost_t [1:0]       best_cost;
  logic [1:0][1:0]   best_choice;
  cost_t [1:0]       quad_sum;
  cost_t             pair_first;
  cost_t             quad_base;
  cost_t             split_sum;
  cost_t             flag_cost;
  cost_t             best_current;
  logic [1:0]        best_current_choice;
  logic              first_half_popped;
  logic [1:0][1:0]   quad_count;
  logic [1:0][2:0]   inherited_split;
  logic [1:0]        has_ver;
  logic [1:0]        has_quad;
  logic [11:0]       root_geometry;
  logic [3:0][1:0]   child_best;
  logic [4:0][8:0]   root_slot;

  logic              front_busy;
  logic [8:0]        item_data;
  logic [2:0]        slot_index;
  logic              item_level;
  logic              item_quad;
  logic [2:0]        item_inherited;
  logic              last_candidate;

  // Running quad sum of a level, 0 before its first child
  function automatic cost_t quad_operand(input logic parent);
    return (quad_count[parent] == 2'd0) ? '0 : quad_sum[parent];
  endfunction

  assign front_busy = front_valid[0] || front_valid[1] || front_valid[2] || front_valid[3]
                      || (item_count != 2'd0);
  assign end_pop    = (state == STATE_IDLE) && !front_busy && side_valid
                      && (side.role == SIDE_END) && !result_valid;
  assign item_pop   = (state == STATE_IDLE) && (item_count != 2'd0);
  assign item_data  = {item_mode, item_side.dm};
  assign item_level = item_side.level[0];
  assign item_quad  = (item_side.log_width == item_side.log_height) && (item_side.log_width != 2'd0)
                      && item_side.b_zero;
  assign slot_index = (item_side.role == SIDE_HALF) ? {1'b0, item_side.vertical, item_side.second} + 3'd1
                                                     : 3'd0;

  // Luma choice equals QUAD, HOR, VER (bits 0, 1, 2)
  always_comb begin
    for (int c = 1; c < 4; c++) begin
      item_inherited[c-1] = item_side.in_luma && (item_side.choice == 3'(c));
    end
  end
  assign last_candidate = vertical ? !has_quad[level] : (!has_ver[level] && !has_quad[level]);

  // Candidate data
  logic slot_clk;
  logic slot_write;

  assign slot_write = item_pop && (item_side.role != SIDE_LEAF);

  cpe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_write),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (slot_write) begin
      case (item_side.level)
        2'd0:    root_slot[slot_index] <= item_data;
        2'd1:    child_slot[quad_count[0]][slot_index] <= item_data;
        default: grand_slot[{quad_count[0], quad_count[1]}] <= item_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= STATE_IDLE;
      event_valid <= 1'b0;
      ctu_end     <= 1'b0;
    end else begin
      event_valid <= 1'b0;
      ctu_end     <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (item_pop) begin
            case (item_side.role)
              SIDE_LEAF: begin
                event_valid <= 1'b1;
              end
              SIDE_SEARCH: begin
                if ((item_side.log_width == 2'd0) && (item_side.log_height == 2'd0)) begin
                  state <= STATE_COMPLETE;
                end
              end
              default: begin
                if (item_side.second) begin
                  state <= STATE_PAIR_FLAG;
                end
              end
            endcase
          end else if (end_pop) begin
            state <= STATE_END_TOTAL;
          end
        end
        STATE_PAIR_FLAG:    state <= STATE_PAIR_COMPARE;
        STATE_PAIR_COMPARE: state <= last_candidate ? STATE_COMPLETE : STATE_IDLE;
        STATE_COMPLETE: begin
          if (carry_level == 2'd0) begin
            event_valid <= 1'b1;
            state       <= STATE_IDLE;
          end else if (quad_count[carry_level[1]] == 2'd3) begin
            state <= STATE_QUAD_FLAG;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_QUAD_FLAG:    state <= STATE_QUAD_COMPARE;
        STATE_QUAD_COMPARE: state <= STATE_COMPLETE;
        STATE_END_TOTAL:    state <= STATE_END_NOTIFY;
        default: begin
          ctu_end <= 1'b1;
          state   <= STATE_IDLE;
        end
      endcase
    end
  end

  // CTU total
  // Each addend is taken into a flop and added one cycle later. The total is
  // read at ctu_end, which follows the last addend by more than a cycle.
  assign total_load = ((state == STATE_IDLE) && item_pop && (item_side.role == SIDE_LEAF))
                      || ((state == STATE_COMPLETE) && (carry_level == 2'd0))
                      || (state == STATE_END_TOTAL);

  always_comb begin
    case (state)
      STATE_COMPLETE:  total_operand = carry;
      STATE_END_TOTAL: total_operand = copy_total;
      default:         total_operand = item_cost;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_pending <= 1'b0;
    end else begin
      total_pending <= total_load;
    end
  end

  always_ff @(posedge clk) begin
    total_addend <= total_operand;
  end

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      total <= '0;
    end else if (total_pending) begin
      total <= saturating_add(total, total_addend);
    end
  end

  // Costs of the open search nodes
  // Each compare state finds its operands in flops loaded the cycle before,
  // so no level select sits in front of an add or a compare.
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (item_pop && (item_side.role == SIDE_SEARCH)) begin
          level        <= item_level;
          carry        <= item_cost;
          carry_choice <= SPLIT_NONE;
          carry_level  <= item_side.level;
          if (item_side.level != 2'd2) begin
            best_cost[item_level]       <= item_cost;
            best_choice[item_level]     <= SPLIT_NONE;
            quad_count[item_level]      <= 2'd0;
            has_ver[item_level]         <= (item_side.log_width != 2'd0);
            has_quad[item_level]        <= item_quad;
            inherited_split[item_level] <= item_inherited;
          end
          if (item_side.level == 2'd0) begin
            root_geometry <= {item_side.x, item_side.y, item_side.log_width, item_side.log_height};
          end
          quad_base <= quad_operand(item_side.level[1]);
        end
        if (item_pop && (item_side.role == SIDE_HALF)) begin
          level     <= item_level;
          vertical  <= item_side.vertical;
          flag_cost <= flag_term(inherited_split[item_level][item_side.vertical ? 2 : 1],
                                 item_side.vertical ? SPLIT_VER : SPLIT_HOR);
          if (item_side.second) begin
            split_sum <= saturating_add(pair_first, item_cost);
          end else begin
            pair_first <= item_cost;
          end
        end
      end
      STATE_PAIR_FLAG: begin
        carry               <= saturating_add(split_sum, flag_cost);
        best_current        <= best_cost[level];
        best_current_choice <= best_choice[level];
      end
      STATE_PAIR_COMPARE: begin
        carry_level <= {1'b0, level};
        quad_base   <= quad_operand(1'b0);
        if (carry < best_current) begin
          best_cost[level]   <= carry;
          best_choice[level] <= vertical ? SPLIT_VER : SPLIT_HOR;
          carry_choice       <= vertical ? SPLIT_VER : SPLIT_HOR;
        end else begin
          carry        <= best_current;
          carry_choice <= best_current_choice;
        end
      end
      STATE_COMPLETE: begin
        if (carry_level != 2'd0) begin
          level                      <= carry_level[1];
          quad_sum[carry_level[1]]   <= saturating_add(quad_base, carry);
          split_sum                  <= saturating_add(quad_base, carry);
          flag_cost                  <= flag_term(inherited_split[carry_level[1]][0], SPLIT_QUAD);
          quad_count[carry_level[1]] <= quad_count[carry_level[1]] + 2'd1;
          if (carry_level == 2'd1) begin
            child_best[quad_count[0]] <= carry_choice;
          end
        end
      end
      STATE_QUAD_FLAG: begin
        carry               <= saturating_add(split_sum, flag_cost);
        best_current        <= best_cost[level];
        best_current_choice <= best_choice[level];
      end
      STATE_QUAD_COMPARE: begin
        carry_level <= {1'b0, level};
        quad_base   <= quad_operand(1'b0);
        if (carry < best_current) begin
          carry_choice <= SPLIT_QUAD;
        end else begin
          carry        <= best_current;
          carry_choice <= best_current_choice;
        end
      end
      default: begin
      end
    endcase
  end

  // The two halves of a pair leave the queue back to back, so the first
  // half's cost is kept in one flop for every level.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_half_popped <= 1'b0;
    end else if (item_pop) begin
      first_half_popped <= (item_side.role == SIDE_HALF) && !item_side.second;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && item_pop && (item_side.role == SIDE_HALF)) begin
      assert (item_side.second == first_half_popped)
        else $error("pair halves do not leave the queue back to back");
    end
  end

  // ==========================================================================
  // Decision events
  // ==========================================================================

  logic [4:0][8:0] event_slot;
  logic [11:0]     event_geometry;
  logic            event_inherited;
  logic [1:0]      event_choice;

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && item_pop && (item_side.role == SIDE_LEAF)) begin
      event_geometry  <= {item_side.x, item_side.y, item_side.log_width, item_side.log_height};
      event_inherited <= 1'b1;
      event_choice    <= SPLIT_NONE;
      event_slot      <= {root_slot[4:1], item_data};
    end else if ((state == STATE_COMPLETE) && (carry_level == 2'd0)) begin
      event_geometry  <= root_geometry;
      event_inherited <= 1'b0;
      event_choice    <= carry_choice;
      event_slot      <= root_slot;
    end
  end

  assign event_data = {event_geometry, event_inherited, event_choice, event_slot, child_best};
  assign ctu_total  = total;

endmodule
