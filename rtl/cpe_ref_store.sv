// ============================================================================
// cpe_ref_store.sv : frontier, root interior store and above line
// ============================================================================

module cpe_ref_store
  import cpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Scan read, decoded by the caller
  input  logic [4:0]            top_column,
  input  logic [23:0]           top_row_select,
  input  logic [15:0]           top_block_select,
  input  logic [3:0]            left_row,
  input  logic [15:0]           left_row_select,
  input  logic [15:0]           left_block_select,
  input  logic [15:0]           left_luma_select,
  output logic [1:0][39:0]      top_group,
  output logic [2:0][39:0]      left_group,

  // Root commit
  input  logic                  commit_top,
  input  logic                  commit_left,

  // Chroma writes
  input  logic                  chroma_write,
  input  logic                  chroma_plane,
  input  logic [3:0]            chroma_x,
  input  logic [3:0]            chroma_y,
  input  logic                  chroma_interior,
  input  logic [3:0]            chroma_block,
  input  logic [39:0]           chroma_bottom,
  input  logic [39:0]           chroma_right,

  // Luma writes of the CTU's right column
  input  logic                  luma_write,
  input  logic [3:0]            luma_y,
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
  logic [2:0][15:0][39:0] column_frontier;
  logic [1:0][15:0][39:0] interior_row;
  logic [1:0][15:0][39:0] interior_column;

  // --------------------------------------------------------------------------
  // Scan read
  // --------------------------------------------------------------------------

  // The selects arrive one-hot from registers, and an interior select
  // excludes the frontier one, so a read is one AND-OR per source.
  always_comb begin
    top_group  = '0;
    left_group = '0;
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 24; g++)
        top_group[p] = top_group[p] | (top_row_select[g] ? row_chroma[p][g] : '0);
      for (int g = 0; g < 16; g++) begin
        top_group[p]  = top_group[p] | (top_block_select[g] ? interior_row[p][g] : '0);
        left_group[p] = left_group[p] | (left_row_select[g] ? column_frontier[p][g] : '0)
                      | (left_block_select[g] ? interior_column[p][g] : '0);
      end
    end
    for (int g = 0; g < 16; g++)
      left_group[2] = left_group[2] | (left_luma_select[g] ? column_frontier[2][g] : '0);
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

  for (genvar p = 0; p < 2; p++) begin : g_plane

    // Column frontier and interior store
    for (genvar g = 0; g < 16; g++) begin : g_block
      logic        column_enable;
      logic        column_clock;
      logic [39:0] column_value;
      logic        interior_enable;
      logic        interior_clock;
      logic [39:0] interior_bottom;
      logic [39:0] interior_right;

      assign column_enable   = (chroma_write && !chroma_interior && chroma_plane == 1'(p) && chroma_y == 4'(g))
                            || (commit_left && left_row == 4'(g));
      assign interior_enable = chroma_write && chroma_interior && chroma_plane == 1'(p)
                            && chroma_block == 4'(g);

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
        column_value <= commit_left ? left_group[p] : chroma_right;
      end

      always_ff @(posedge interior_clock) begin
        interior_bottom <= chroma_bottom;
        interior_right  <= chroma_right;
      end

      assign column_frontier[p][g] = column_value;
      assign interior_row[p][g]    = interior_bottom;
      assign interior_column[p][g] = interior_right;
    end
  end

  // Luma column frontier, the right column of the CTU for the next CTU's LM
  for (genvar g = 0; g < 16; g++) begin : g_column_luma
    logic        column_enable;
    logic        column_clock;
    logic [39:0] column_value;

    assign column_enable = luma_write && luma_y == 4'(g);

    cpe_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_enable),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_value <= luma_right;
    end

    assign column_frontier[2][g] = column_value;
  end

  // Row frontier of the chroma planes, also loaded from the above line
  for (genvar p = 0; p < 2; p++) begin : g_row_chroma
    for (genvar g = 0; g < 24; g++) begin : g_group
      logic        row_enable;
      logic        row_clock;
      logic [39:0] row_value;

      if (g < 16) begin : g_inside
        assign row_enable = (load_pending[1] && load_step[1] == 4'(g / 2))
                         || (chroma_write && !chroma_interior && chroma_plane == 1'(p) && chroma_x == 4'(g))
                         || (commit_top && top_column == 5'(g));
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
        if (load_pending[1])
          row_value <= above_rdata[g % 2][40 * p +: 40];
        else if (commit_top)
          row_value <= top_group[p];
        else
          row_value <= chroma_bottom;
      end

      assign row_chroma[p][g] = row_value;
    end
  end

endmodule
