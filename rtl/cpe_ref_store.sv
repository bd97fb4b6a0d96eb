// ============================================================================
// cpe_ref_store.sv : frontier, root interior store and above line
// ============================================================================

module cpe_ref_store
  import cpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Scan read
  input  logic [3:0]            read_x,
  input  logic [3:0]            read_y,
  input  logic [3:0]            top_index,
  input  logic [3:0]            left_index,
  input  logic                  root_open,
  input  logic [3:0]            root_x,
  input  logic [3:0]            root_y,
  input  logic [1:0]            root_width,
  input  logic [1:0]            root_height,
  input  logic                  saving,
  output logic [2:0][39:0]      top_group,
  output logic [2:0][39:0]      left_group,

  // Root boundary save
  input  logic                  save_top,
  input  logic                  save_left,

  // Chroma writes
  input  logic                  chroma_write,
  input  logic                  chroma_plane,
  input  logic [3:0]            chroma_x,
  input  logic [3:0]            chroma_y,
  input  logic                  chroma_interior,
  input  logic [3:0]            chroma_block,
  input  logic [39:0]           chroma_bottom,
  input  logic [39:0]           chroma_right,

  // Luma writes
  input  logic                  luma_write,
  input  logic [3:0]            luma_x,
  input  logic [3:0]            luma_y,
  input  logic                  luma_interior,
  input  logic [3:0]            luma_block,
  input  logic [39:0]           luma_bottom,
  input  logic [39:0]           luma_right,

  // Above line
  input  logic                  line_start,
  input  logic                  line_store,
  input  logic                  line_load,
  input  logic [4:0]            line_previous_x,
  input  logic [4:0]            line_x,
  output logic                  line_busy,
  output logic [1:0]            above_ce,
  output logic [1:0]            above_we,
  output logic [1:0][7:0]       above_addr,
  output logic [1:0][127:0]     above_wdata,
  input  logic [1:0][127:0]     above_rdata
);

  // --------------------------------------------------------------------------
  // Arrays
  // --------------------------------------------------------------------------

  logic [1:0][23:0][39:0] row_chroma;
  logic [15:0][39:0]      row_luma;
  logic [2:0][15:0][39:0] column_frontier;
  logic [2:0][15:0][39:0] interior_row;
  logic [2:0][15:0][39:0] interior_column;
  logic [2:0][7:0][39:0]  boundary_above;
  logic [2:0][7:0][39:0]  boundary_left;

  // --------------------------------------------------------------------------
  // Scan read
  // --------------------------------------------------------------------------

  logic [4:0] column_group;
  logic [4:0] row_group;
  logic [4:0] root_right;
  logic [4:0] root_bottom;
  logic       in_root_columns;
  logic       in_root_rows;
  logic [3:0] top_offset;
  logic [3:0] left_offset;
  logic [3:0] top_block;
  logic [3:0] left_block;

  assign column_group    = 5'(read_x) + 5'(top_index);
  assign row_group       = 5'(read_y) + 5'(left_index);
  assign root_right      = 5'(root_x) + (5'd1 << root_width);
  assign root_bottom     = 5'(root_y) + (5'd1 << root_height);
  assign in_root_columns = root_open && column_group >= 5'(root_x) && column_group < root_right;
  assign in_root_rows    = root_open && row_group >= 5'(root_y) && row_group < root_bottom;
  assign top_offset      = 4'(column_group - 5'(root_x));
  assign left_offset     = 4'(row_group - 5'(root_y));
  assign top_block       = ((read_y - root_y - 4'd1) << root_width) + top_offset;
  assign left_block      = (left_offset << root_width) + (read_x - root_x - 4'd1);

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (in_root_columns && read_y != root_y)
        top_group[p] = interior_row[p][top_block];
      else if (in_root_columns && !saving)
        top_group[p] = boundary_above[p][top_offset[2:0]];
      else if (p == 2)
        top_group[p] = row_luma[column_group[3:0]];
      else
        top_group[p] = row_chroma[p][column_group];

      if (in_root_rows && read_x != root_x)
        left_group[p] = interior_column[p][left_block];
      else if (in_root_rows && !saving)
        left_group[p] = boundary_left[p][left_offset[2:0]];
      else
        left_group[p] = column_frontier[p][row_group[3:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Above line sequence
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_STORE,
    LINE_LOAD,
    LINE_DRAIN
  } line_state_t;

  line_state_t line_state;
  logic [3:0]  line_step;
  logic        load_after;
  logic [4:0]  load_x;
  logic [1:0]  load_pending;
  logic [1:0][3:0] load_step;

  assign line_busy = line_state != LINE_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_state   <= LINE_IDLE;
      line_step    <= '0;
      load_after   <= 1'b0;
      load_x       <= '0;
      load_pending <= '0;
      load_step    <= '0;
      above_ce     <= '0;
      above_we     <= '0;
    end else begin
      load_pending <= {load_pending[0], line_state == LINE_LOAD};
      load_step    <= {load_step[0], line_step};
      above_ce     <= '0;
      above_we     <= '0;
      case (line_state)
        LINE_IDLE: begin
          line_step <= '0;
          if (line_start) begin
            load_after <= line_load;
            load_x     <= line_x;
            if (line_store)
              line_state <= LINE_STORE;
            else if (line_load)
              line_state <= LINE_LOAD;
          end
        end
        LINE_STORE: begin
          above_ce  <= 2'b11;
          above_we  <= 2'b11;
          line_step <= line_step + 4'd1;
          if (line_step == 4'd7) begin
            line_step  <= '0;
            line_state <= load_after ? LINE_LOAD : LINE_DRAIN;
          end
        end
        LINE_LOAD: begin
          above_ce  <= 2'b11;
          line_step <= line_step + 4'd1;
          if (line_step == 4'd11)
            line_state <= LINE_DRAIN;
        end
        default: begin
          if (load_pending == '0)
            line_state <= LINE_IDLE;
        end
      endcase
    end
  end

  logic [4:0] store_base;

  always_ff @(posedge clk) begin
    if (line_state == LINE_LOAD) begin
      above_addr[0] <= {load_x, 3'd0} + 8'(line_step);
      above_addr[1] <= {load_x, 3'd0} + 8'(line_step);
    end else begin
      above_addr[0] <= {store_base, line_step[2:0]};
      above_addr[1] <= {store_base, line_step[2:0]};
    end
    for (int b = 0; b < 2; b++) begin
      above_wdata[b] <= {48'd0, row_chroma[1][{line_step[2:0], 1'(b)}], row_chroma[0][{line_step[2:0], 1'(b)}]};
    end
  end

  always_ff @(posedge clk) begin
    if (line_start)
      store_base <= line_previous_x;
  end

  // --------------------------------------------------------------------------
  // Storage groups, one clock gate per group of four samples
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 3; p++) begin : g_plane

    // Column frontier and interior store
    for (genvar g = 0; g < 16; g++) begin : g_block
      logic        column_enable;
      logic        column_clock;
      logic [39:0] column_value;
      logic        interior_enable;
      logic        interior_clock;
      logic [39:0] interior_bottom;
      logic [39:0] interior_right;

      if (p == 2) begin : g_luma
        assign column_enable   = luma_write && luma_y == 4'(g);
        assign interior_enable = luma_write && luma_interior && luma_block == 4'(g);
      end else begin : g_chroma
        assign column_enable   = chroma_write && chroma_plane == 1'(p) && chroma_y == 4'(g);
        assign interior_enable = chroma_write && chroma_interior && chroma_plane == 1'(p)
                              && chroma_block == 4'(g);
      end

      cpe_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_enable),
        .force_on    (reset),
        .scan_enable (scan_en),
        .gated_clk   (column_clock)
      );

      cpe_clock_gate u_interior_gate (
        .clk         (clk),
        .enable      (interior_enable),
        .force_on    (reset),
        .scan_enable (scan_en),
        .gated_clk   (interior_clock)
      );

      always_ff @(posedge column_clock) begin
        column_value <= (p == 2) ? luma_right : chroma_right;
      end

      always_ff @(posedge interior_clock) begin
        interior_bottom <= (p == 2) ? luma_bottom : chroma_bottom;
        interior_right  <= (p == 2) ? luma_right : chroma_right;
      end

      assign column_frontier[p][g] = column_value;
      assign interior_row[p][g]    = interior_bottom;
      assign interior_column[p][g] = interior_right;
    end

    // Root boundary
    for (genvar g = 0; g < 8; g++) begin : g_boundary
      logic        above_enable;
      logic        above_clock;
      logic [39:0] above_value;
      logic        left_enable;
      logic        left_clock;
      logic [39:0] left_value;

      assign above_enable = save_top && top_index[2:0] == 3'(g);
      assign left_enable  = save_left && left_index[2:0] == 3'(g);

      cpe_clock_gate u_above_gate (
        .clk         (clk),
        .enable      (above_enable),
        .force_on    (reset),
        .scan_enable (scan_en),
        .gated_clk   (above_clock)
      );

      cpe_clock_gate u_left_gate (
        .clk         (clk),
        .enable      (left_enable),
        .force_on    (reset),
        .scan_enable (scan_en),
        .gated_clk   (left_clock)
      );

      always_ff @(posedge above_clock) begin
        above_value <= top_group[p];
      end

      always_ff @(posedge left_clock) begin
        left_value <= left_group[p];
      end

      assign boundary_above[p][g] = above_value;
      assign boundary_left[p][g]  = left_value;
    end
  end

  // Row frontier of the chroma planes, also loaded from the above line
  for (genvar p = 0; p < 2; p++) begin : g_row_chroma
    for (genvar g = 0; g < 24; g++) begin : g_group
      logic        row_enable;
      logic        row_clock;
      logic [39:0] row_value;

      if (g < 16) begin : g_inside
        assign row_enable = (load_pending[1] && load_step[1] == 4'(g / 2))
                         || (chroma_write && chroma_plane == 1'(p) && chroma_x == 4'(g));
      end else begin : g_beyond
        assign row_enable = load_pending[1] && load_step[1] == 4'(g / 2);
      end

      cpe_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .force_on    (reset),
        .scan_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_value <= load_pending[1] ? above_rdata[g % 2][40 * p +: 40] : chroma_bottom;
      end

      assign row_chroma[p][g] = row_value;
    end
  end

  // Row frontier of the luma plane
  for (genvar g = 0; g < 16; g++) begin : g_row_luma
    logic        row_enable;
    logic        row_clock;
    logic [39:0] row_value;

    assign row_enable = luma_write && luma_x == 4'(g);

    cpe_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= luma_bottom;
    end

    assign row_luma[g] = row_value;
  end

endmodule
