// ============================================================================
// kit_cells.v : simulation models of the kit cells that the RTL instantiates
// ============================================================================
// Written for the four-state reset simulation from the cells' Liberty
// functions. Icarus reads them in place of the kit's timing models.

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);
  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;

  assign QN = ~state;
endmodule

// Single-port SRAM macros: read data at the next rising edge, write data
// replace the addressed word.
module fakeram_model #(
  parameter BITS = 32
) (
  output reg  [BITS-1:0] rd_out,
  input  wire [7:0]      addr_in,
  input  wire            we_in,
  input  wire [BITS-1:0] wd_in,
  input  wire            clk,
  input  wire            ce_in
);
  reg [BITS-1:0] memory [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule

module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  fakeram_model #(.BITS(32)) u_model (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule

module fakeram7_256x34 (
  output wire [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  fakeram_model #(.BITS(34)) u_model (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule

module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);
  fakeram_model #(.BITS(128)) u_model (rd_out, addr_in, we_in, wd_in, clk, ce_in);
endmodule
