// ============================================================================
// cpe_control.sv : control group top and CTU sequencing
// ============================================================================

module cpe_control
  import cpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Node stream
  output logic                        node_valid,
  input  logic                        node_ready,
  output logic                        node_ctu_first,
  output logic [4:0]                  node_ctu_x,
  output logic                        node_ctu_top,
  output logic                        node_slot,
  output logic [3:0]                  node_x,
  output logic [3:0]                  node_y,
  output logic [1:0]                  node_width,
  output logic [1:0]                  node_height,
  output logic [6:0]                  node_dm_mode,
  output logic [15:0]                 node_avail_top,
  output logic [15:0]                 node_avail_left,
  output logic                        node_lm_above,
  output logic                        node_lm_left,
  output logic                        node_item_start,
  output logic                        node_item_root,

  // Results
  input  logic                        result_valid,
  input  logic [3:0][COST_BITS-1:0]   result_satd,

  // West loader and luma map
  input  logic                        ctu_ready,
  input  logic                        ctu_bank,
  input  logic [15:0]                 ctu_seq,
  input  logic                        ctu_pic_start,
  output logic                        ctu_take,
  output logic                        map_release,
  output logic                        map_read_en,
  output logic                        map_read_bank,
  output logic [7:0]                  map_read_addr,
  input  logic [31:0]                 map_read_data,

  // Register set
  output logic                        ctu_begin,
  output logic [15:0]                 ctu_begin_seq,
  input  logic [15:0]                 work_lambda,
  input  logic [3:0][7:0]             work_price,
  input  logic [3:0][7:0]             work_flag_inherited,
  input  logic [3:0][7:0]             work_flag_new,
  input  logic [3:0]                  work_bound,
  input  logic [9:0]                  work_pic_width,
  input  logic [9:0]                  work_pic_height,
  output logic                        map_error,

  // Leaf memories and East
  output logic                        leaf_write_en,
  output logic                        leaf_write_bank,
  output logic [7:0]                  leaf_write_addr,
  output logic [33:0]                 leaf_write_data,
  output logic                        ctu_done,
  output logic                        done_bank,
  output logic [8:0]                  done_count,
  output logic [COST_BITS-1:0]        done_total,
  output logic [15:0]                 done_seq,
  input  logic [1:0]                  leaf_bank_busy
);

  // ==========================================================================
  // CTU sequencing
  // ==========================================================================

  logic                  active;
  logic                  bank;
  logic [15:0]           sequence_number;
  logic                  pic_start;
  logic                  settings_valid;
  logic                  position_valid;
  logic [4:0]            settle_count;
  logic                  walk_pending;
  logic                  walk_start;
  logic                  walk_end;
  logic                  state_free;
  logic                  state_loaded;
  logic                  load_start;
  logic                  load_bank;
  logic                  load_read_en;
  logic [7:0]            load_read_addr;
  logic                  load_done;
  logic [5:0]            ctu_x;
  logic [6:0]            ctu_y;
  logic [9:0]            pic_width;
  logic [9:0]            pic_height;
  logic [6:0]            columns;
  logic [11:0]           remaining_x;
  logic [11:0]           remaining_y;
  logic [4:0]            edge_columns;
  logic [4:0]            edge_rows;
  logic [5:0]            above_columns;

  logic [15:0]           read_row;
  logic [15:0]           read_column;
  logic [11:0]           read_word;
  logic                  dm_read_en;
  logic [7:0]            dm_read_addr;
  logic                  side_valid;
  logic [29:0]           side_entry;
  logic                  side_pop;
  logic                  copy_valid;
  logic [1:0]            copy_choice;
  logic                  event_valid;
  logic [67:0]           event_data;
  logic [3:0][4:0][8:0]  child_slot;
  logic [15:0][8:0]      grand_slot;
  logic                  ctu_end;
  logic [COST_BITS-1:0]  ctu_total;

  assign ctu_take      = !active && ctu_ready && !leaf_bank_busy[ctu_bank];
  assign ctu_begin     = ctu_take;
  assign ctu_begin_seq = ctu_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      active         <= 1'b0;
      settings_valid <= 1'b0;
      position_valid <= 1'b0;
    end else begin
      settings_valid <= ctu_take;
      position_valid <= settings_valid;
      if (ctu_take) begin
        active <= 1'b1;
      end else if (ctu_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_take) begin
      bank            <= ctu_bank;
      sequence_number <= ctu_seq;
      pic_start       <= ctu_pic_start;
    end
  end

  // Luma state load and walk start
  // The map of the offered CTU is loaded as soon as the walk of the previous
  // CTU has ended, so the load overlaps the evaluation tail. The offered CTU
  // is read before it is taken, which is safe because its bank is full and
  // stays offered until the take.
  // The walk waits for the load, the CTU edges and the flag products, which
  // are ready 14 cycles after the take.
  assign load_start = state_free && ctu_ready;
  assign walk_start = walk_pending && state_loaded && (settle_count == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_free   <= 1'b1;
      state_loaded <= 1'b0;
      walk_pending <= 1'b0;
      settle_count <= 5'd0;
    end else begin
      if (load_start) begin
        state_free <= 1'b0;
      end else if (walk_end) begin
        state_free <= 1'b1;
      end
      if (load_done) begin
        state_loaded <= 1'b1;
      end else if (walk_start) begin
        state_loaded <= 1'b0;
      end
      if (ctu_take) begin
        walk_pending <= 1'b1;
        settle_count <= 5'd14;
      end else begin
        if (walk_start) begin
          walk_pending <= 1'b0;
        end
        if (settle_count != 5'd0) begin
          settle_count <= settle_count - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_bank <= ctu_bank;
    end
  end

  // Position in raster order, with a width of 0 read as 1
  assign pic_width  = (work_pic_width == 10'd0) ? 10'd1 : work_pic_width;
  assign pic_height = (work_pic_height == 10'd0) ? 10'd1 : work_pic_height;
  assign columns    = 7'((pic_width + 10'd15) >> 4);

  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_x <= 6'd0;
      ctu_y <= 7'd0;
    end else if (settings_valid) begin
      if (pic_start) begin
        ctu_x <= 6'd0;
        ctu_y <= 7'd0;
      end else if ({1'b0, ctu_x} + 7'd1 >= columns) begin
        ctu_x <= 6'd0;
        if (ctu_y != 7'd127) begin
          ctu_y <= ctu_y + 7'd1;
        end
      end else begin
        ctu_x <= ctu_x + 6'd1;
      end
    end
  end

  // Picture edges in units, from the CTU origin
  assign remaining_x = {2'b00, pic_width} - {2'b00, ctu_x, 4'd0};
  assign remaining_y = {2'b00, pic_height} - {1'b0, ctu_y, 4'd0};

  always_ff @(posedge clk) begin
    if (position_valid) begin
      if (remaining_x[11]) begin
        edge_columns  <= 5'd0;
        above_columns <= 6'd0;
      end else begin
        edge_columns  <= (remaining_x > 12'd16) ? 5'd16 : remaining_x[4:0];
        above_columns <= (remaining_x > 12'd32) ? 6'd32 : remaining_x[5:0];
      end
      if (remaining_y[11]) begin
        edge_rows <= 5'd0;
      end else begin
        edge_rows <= (remaining_y > 12'd16) ? 5'd16 : remaining_y[4:0];
      end
    end
  end

  assign node_ctu_x   = ctu_x[4:0];
  assign node_ctu_top = (ctu_y == 7'd0);
  assign node_slot    = bank;

  // ==========================================================================
  // Units
  // ==========================================================================

  assign map_read_en   = load_read_en || dm_read_en;
  assign map_read_bank = dm_read_en ? bank : load_bank;
  assign map_read_addr = dm_read_en ? dm_read_addr : load_read_addr;

  cpe_luma_state u_luma_state (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load_start     (load_start),
    .load_hold      (dm_read_en),
    .load_read_en   (load_read_en),
    .load_read_addr (load_read_addr),
    .map_read_data  (map_read_data),
    .load_done      (load_done),
    .read_row       (read_row),
    .read_column    (read_column),
    .read_word      (read_word)
  );

  cpe_resolver u_resolver (
    .clk             (clk),
    .reset           (reset),
    .walk_start      (walk_start),
    .bound           (work_bound),
    .edge_columns    (edge_columns),
    .edge_rows       (edge_rows),
    .above_columns   (above_columns),
    .ctu_has_left    (ctu_x != 6'd0),
    .ctu_has_above   (ctu_y != 7'd0),
    .read_row        (read_row),
    .read_column     (read_column),
    .read_word       (read_word),
    .dm_read_en      (dm_read_en),
    .dm_read_addr    (dm_read_addr),
    .map_read_data   (map_read_data),
    .node_valid      (node_valid),
    .node_ready      (node_ready),
    .node_ctu_first  (node_ctu_first),
    .node_x          (node_x),
    .node_y          (node_y),
    .node_width      (node_width),
    .node_height     (node_height),
    .node_dm_mode    (node_dm_mode),
    .node_avail_top  (node_avail_top),
    .node_avail_left (node_avail_left),
    .node_lm_above   (node_lm_above),
    .node_lm_left    (node_lm_left),
    .node_item_start (node_item_start),
    .node_item_root  (node_item_root),
    .side_valid      (side_valid),
    .side_entry      (side_entry),
    .side_pop        (side_pop),
    .copy_valid      (copy_valid),
    .copy_choice     (copy_choice),
    .walk_end        (walk_end),
    .map_error       (map_error),
    .map_release     (map_release)
  );

  cpe_cost_compare u_cost_compare (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .ctu_start           (settings_valid),
    .work_lambda         (work_lambda),
    .work_price          (work_price),
    .work_flag_inherited (work_flag_inherited),
    .work_flag_new       (work_flag_new),
    .result_valid        (result_valid),
    .result_satd         (result_satd),
    .side_valid          (side_valid),
    .side_entry          (side_entry),
    .side_pop            (side_pop),
    .copy_valid          (copy_valid),
    .copy_choice         (copy_choice),
    .event_valid         (event_valid),
    .event_data          (event_data),
    .child_slot          (child_slot),
    .grand_slot          (grand_slot),
    .ctu_end             (ctu_end),
    .ctu_total           (ctu_total)
  );

  cpe_leaf_writer u_leaf_writer (
    .clk             (clk),
    .reset           (reset),
    .ctu_start       (settings_valid),
    .ctu_bank        (bank),
    .ctu_seq         (sequence_number),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .child_slot      (child_slot),
    .grand_slot      (grand_slot),
    .ctu_end         (ctu_end),
    .ctu_total       (ctu_total),
    .leaf_write_en   (leaf_write_en),
    .leaf_write_bank (leaf_write_bank),
    .leaf_write_addr (leaf_write_addr),
    .leaf_write_data (leaf_write_data),
    .ctu_done        (ctu_done),
    .done_bank       (done_bank),
    .done_count      (done_count),
    .done_total      (done_total),
    .done_seq        (done_seq)
  );

endmodule
