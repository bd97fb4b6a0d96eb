// ============================================================================
// reset_xcheck_tb.v : four-state check of the control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module reset_xcheck_tb;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [159:0] src_c_rdata = 160'd0;
  reg  [159:0] src_y_rdata = 160'd0;
  reg          lmap_valid = 1'b0;
  reg  [31:0]  lmap_data = 32'd0;
  reg          dec_ready = 1'b1;
  reg  [7:0]   ring_in = 8'd0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         src_c_re;
  wire [9:0]   src_c_addr;
  wire         src_y_re;
  wire [8:0]   src_y_addr;
  wire         lmap_ready;
  wire         dec_valid;
  wire [33:0]  dec_data;
  wire         dec_last;
  wire [7:0]   ring_out;
  wire [15:0]  scan_out;

  integer      cycle;
  integer      errors = 0;

  gerenuk_cpe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .src_c_re    (src_c_re),
    .src_c_addr  (src_c_addr),
    .src_c_rdata (src_c_rdata),
    .src_y_re    (src_y_re),
    .src_y_addr  (src_y_addr),
    .src_y_rdata (src_y_rdata),
    .lmap_valid  (lmap_valid),
    .lmap_ready  (lmap_ready),
    .lmap_data   (lmap_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_last    (dec_last),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Control outputs
  task check_outputs;
    begin
      if (^{lmap_ready, dec_valid, dec_last, src_c_re, src_y_re} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK unknown clk output at cycle %0d: lmap_ready=%b dec_valid=%b dec_last=%b src_c_re=%b src_y_re=%b",
                   cycle, lmap_ready, dec_valid, dec_last, src_c_re, src_y_re);
      end
      if (^{ring_out, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK unknown ring or scan output at cycle %0d: ring_out=%b scan_out=%b", cycle, ring_out, scan_out);
      end
    end
  endtask

  initial begin
    // Both resets held across several edges of each clock
    #100.3;
    rst_n = 1'b1;
    #7.1;
    ring_rst_n = 1'b1;

    // Outputs after the synchronizers release
    #40.0;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_outputs;
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
