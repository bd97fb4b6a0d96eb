// ============================================================================
// cpe_pkg.sv : shared constants of Gerenuk-CPE
// ============================================================================

package cpe_pkg;

  // Datapath width
  localparam int LANES          = 16;
  localparam int SAMPLE_BITS    = 10;
  localparam int BLOCK_BITS     = LANES * SAMPLE_BITS;

  // Costs
  localparam int COST_BITS      = 24;
  localparam logic [COST_BITS-1:0] COST_MAX = '1;

  // Modes
  localparam logic [1:0] MODE_PLANAR = 2'd0;
  localparam logic [1:0] MODE_DC     = 2'd1;
  localparam logic [1:0] MODE_DM     = 2'd2;
  localparam logic [1:0] MODE_LM     = 2'd3;

  // Split choices, also the index of the flag tables
  localparam logic [1:0] SPLIT_NONE  = 2'd0;
  localparam logic [1:0] SPLIT_QUAD  = 2'd1;
  localparam logic [1:0] SPLIT_HOR   = 2'd2;
  localparam logic [1:0] SPLIT_VER   = 2'd3;

  // Ring bytes
  localparam logic [7:0] RING_IDLE   = 8'h00;
  localparam logic [7:0] RING_START  = 8'hA5;
  localparam logic [7:0] RING_LENGTH = 8'd7;
  localparam int         RING_DELAY  = 8;

  // Register indices
  localparam logic [7:0] REG_LAMBDA       = 8'h00;
  localparam logic [7:0] REG_PRICE_PLANAR = 8'h01;
  localparam logic [7:0] REG_FLAG_INH     = 8'h05;
  localparam logic [7:0] REG_FLAG_NEW     = 8'h09;
  localparam logic [7:0] REG_BOUND        = 8'h0D;
  localparam logic [7:0] REG_PIC_WIDTH    = 8'h0E;
  localparam logic [7:0] REG_PIC_HEIGHT   = 8'h0F;
  localparam logic [7:0] REG_APPLY_INDEX  = 8'h10;
  localparam logic [7:0] REG_STATUS       = 8'h11;
  localparam logic [7:0] REG_APPLIED_SEQ  = 8'h12;
  localparam logic [7:0] REG_SEQUENCE     = 8'h13;

  // Status bits
  localparam int STATUS_MAP_ERROR     = 0;
  localparam int STATUS_FRAME_ERROR   = 1;
  localparam int STATUS_BOUND_CLAMPED = 2;
  localparam int STATUS_APPLIED       = 3;

endpackage
