// ============================================================================
// cpe_leaf_writer.sv : leaf decision build and leaf memory writes
// ============================================================================

module cpe_leaf_writer
  import cpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   ctu_start,
  input  logic                   ctu_bank,
  input  logic [15:0]            ctu_seq,

  input  logic                   event_valid,
  input  logic [67:0]            event_data,
  input  logic [3:0][4:0][8:0]   child_slot,
  input  logic [15:0][8:0]       grand_slot,
  input  logic                   ctu_end,
  input  logic [COST_BITS-1:0]   ctu_total,

  output logic                   leaf_write_en,
  output logic                   leaf_write_bank,
  output logic [7:0]             leaf_write_addr,
  output logic [33:0]            leaf_write_data,
  output logic                   ctu_done,
  output logic                   done_bank,
  output logic [8:0]             done_count,
  output logic [COST_BITS-1:0]   done_total,
  output logic [15:0]            done_seq
);

  localparam int EVENT_DEPTH = 4;

  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic [1:0] log_width;
    logic [1:0] log_height;
  } place_t;

  typedef struct packed {
    place_t          place;
    logic            inherited;
    logic [1:0]      choice;
    logic [4:0][8:0] slot;
    logic [3:0][1:0] child_best;
  } event_t;

  // Candidate k of a search node: 0/1 HOR halves, 2/3 VER halves, 4..7 quad children
  function automatic place_t candidate(input place_t parent, input logic [2:0] k);
    logic [3:0] half_width;
    logic [3:0] half_height;
    place_t     child;
    half_width  = (4'd1 << parent.log_width) >> 1;
    half_height = (4'd1 << parent.log_height) >> 1;
    child       = parent;
    if (k[2]) begin
      child.x          = parent.x + (k[0] ? half_width : 4'd0);
      child.y          = parent.y + (k[1] ? half_height : 4'd0);
      child.log_width  = parent.log_width - 2'd1;
      child.log_height = parent.log_height - 2'd1;
    end else if (k[1]) begin
      child.x          = parent.x + (k[0] ? half_width : 4'd0);
      child.log_width  = parent.log_width - 2'd1;
    end else begin
      child.y          = parent.y + (k[0] ? half_height : 4'd0);
      child.log_height = parent.log_height - 2'd1;
    end
    return child;
  endfunction

  // ==========================================================================
  // Event queue
  // ==========================================================================

  logic [$bits(event_t)-1:0] event_head_data;
  logic [2:0]               event_count;
  logic                     event_pop;
  event_t                   current;
  logic                     busy;

  cpe_queue #(
    .WIDTH ($bits(event_t)),
    .DEPTH (EVENT_DEPTH)
  ) u_event_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (event_valid),
    .push_data (event_data),
    .pop       (event_pop),
    .head_data (event_head_data),
    .count     (event_count)
  );

  assign event_pop = !busy && (event_count != 3'd0);

  // ==========================================================================
  // Leaf sequence of one decision
  // ==========================================================================

  logic [1:0]  child_index;
  logic [1:0]  leaf_index;
  place_t      parent;
  logic [1:0]  parent_choice;
  logic [4:0][8:0] parent_slot;
  place_t      leaf_place;
  logic [8:0]  leaf_data;
  logic        group_last;
  logic        sequence_last;

  always_ff @(posedge clk) begin
    if (event_pop) begin
      current <= event_t'(event_head_data);
    end
  end

  always_comb begin
    if (current.choice == SPLIT_QUAD) begin
      parent        = candidate(current.place, {1'b1, child_index});
      parent_choice = current.child_best[child_index];
      parent_slot   = child_slot[child_index];
    end else begin
      parent        = current.place;
      parent_choice = current.choice;
      parent_slot   = current.slot;
    end

    case (parent_choice)
      SPLIT_NONE: begin
        leaf_place = parent;
        leaf_data  = parent_slot[0];
        group_last = 1'b1;
      end
      SPLIT_QUAD: begin
        leaf_place = candidate(parent, {1'b1, leaf_index});
        leaf_data  = grand_slot[{child_index, leaf_index}];
        group_last = (leaf_index == 2'd3);
      end
      default: begin
        leaf_place = candidate(parent, {1'b0, parent_choice == SPLIT_VER, leaf_index[0]});
        leaf_data  = parent_slot[{1'b0, parent_choice == SPLIT_VER, leaf_index[0]} + 3'd1];
        group_last = leaf_index[0];
      end
    endcase

    sequence_last = group_last && ((current.choice != SPLIT_QUAD) || (child_index == 2'd3));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      child_index <= 2'd0;
      leaf_index  <= 2'd0;
    end else if (event_pop) begin
      busy        <= 1'b1;
      child_index <= 2'd0;
      leaf_index  <= 2'd0;
    end else if (busy) begin
      if (sequence_last) begin
        busy <= 1'b0;
      end
      if (group_last) begin
        child_index <= child_index + 2'd1;
        leaf_index  <= 2'd0;
      end else begin
        leaf_index <= leaf_index + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Leaf memory writes and CTU end
  // ==========================================================================

  logic [8:0] leaf_count;
  logic       end_pending;
  logic       bank;
  logic [15:0] sequence_number;

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      bank            <= ctu_bank;
      sequence_number <= ctu_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_write_en <= 1'b0;
      leaf_count    <= 9'd0;
      end_pending   <= 1'b0;
      ctu_done      <= 1'b0;
    end else begin
      leaf_write_en <= busy;
      ctu_done      <= 1'b0;
      if (ctu_start) begin
        leaf_count <= 9'd0;
      end else if (busy) begin
        leaf_count <= leaf_count + 9'd1;
      end
      if (ctu_end) begin
        end_pending <= 1'b1;
      end else if (end_pending && !busy && !leaf_write_en && (event_count == 3'd0)) begin
        end_pending <= 1'b0;
        ctu_done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      leaf_write_addr <= leaf_count[7:0];
      leaf_write_data <= {1'b0, leaf_place.x, leaf_place.y, leaf_place.log_width, leaf_place.log_height,
                          leaf_data, current.inherited, 11'd0};
    end
  end

  assign leaf_write_bank = bank;
  assign done_bank       = bank;
  assign done_count      = leaf_count;
  assign done_total      = ctu_total;
  assign done_seq        = sequence_number;

endmodule
