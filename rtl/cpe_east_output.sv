// ============================================================================
// cpe_east_output.sv : decision words from the leaf memories
// ============================================================================

module cpe_east_output (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [33:0]      dec_data,
  output logic             dec_last,

  input  logic             ctu_done,
  input  logic             done_bank,
  input  logic [8:0]       done_count,
  input  logic [23:0]      done_total,
  input  logic [15:0]      done_seq,
  output logic [1:0]       leaf_bank_busy,

  output logic             leaf_read_en,
  output logic             leaf_read_bank,
  output logic [7:0]       leaf_read_addr,
  input  logic [1:0][33:0] leaf_read_data
);

  // ==========================================================================
  // Finished CTUs, one per bank
  // ==========================================================================

  logic [1:0]       pending;
  logic [1:0][8:0]  bank_count;
  logic [1:0][23:0] bank_total;
  logic [1:0][8:0]  bank_seq;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        load;
    logic        gated_clk;
    logic [8:0]  count;
    logic [23:0] total;
    logic [8:0]  seq;

    assign load = ctu_done & (done_bank == bank[0]);

    cpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      count <= done_count;
      total <= done_total;
      seq   <= done_seq[8:0];
    end

    assign bank_count[bank] = count;
    assign bank_total[bank] = total;
    assign bank_seq[bank]   = seq;
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // One word is in flight per cycle: a leaf read, or the total word, which
  // takes the same one-cycle slot so the two arrive in order.
  logic       issue_bank;
  logic [8:0] issue_index;
  logic       issue_last;
  logic       issue;
  logic       flight_valid;
  logic       flight_last;
  logic       output_valid;
  logic       skid_valid;
  logic       accept;
  logic [1:0] occupancy;

  assign accept     = output_valid & dec_ready;
  assign issue_last = issue_index == bank_count[issue_bank];

  // Output register, skid entry and the word in flight never exceed two
  // once the accepted word has left.
  always_comb begin
    occupancy = {1'b0, output_valid} + {1'b0, skid_valid} + {1'b0, flight_valid};
    if (accept) begin
      occupancy = occupancy - 2'd1;
    end
  end

  assign issue = pending[issue_bank] & (occupancy < 2'd2);

  assign leaf_read_en   = issue & ~issue_last;
  assign leaf_read_bank = issue_bank;
  assign leaf_read_addr = issue_index[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_bank   <= 1'b0;
      issue_index  <= '0;
      flight_valid <= 1'b0;
      flight_last  <= 1'b0;
    end else begin
      flight_valid <= issue;
      flight_last  <= issue & issue_last;
      if (issue) begin
        if (issue_last) begin
          issue_bank  <= ~issue_bank;
          issue_index <= '0;
        end else begin
          issue_index <= issue_index + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================

  logic send_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending        <= '0;
      leaf_bank_busy <= '0;
      send_bank      <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (ctu_done & (done_bank == bank[0])) begin
          pending[bank]        <= 1'b1;
          leaf_bank_busy[bank] <= 1'b1;
        end else begin
          if (issue & issue_last & (issue_bank == bank[0])) begin
            pending[bank] <= 1'b0;
          end
          if (accept & dec_last & (send_bank == bank[0])) begin
            leaf_bank_busy[bank] <= 1'b0;
          end
        end
      end
      if (accept & dec_last) begin
        send_bank <= ~send_bank;
      end
    end
  end

  // ==========================================================================
  // Output register with skid entry
  // ==========================================================================

  // The word in flight belongs to issue_bank: the bank toggles only when the
  // total word is issued, and the total needs no memory data.
  logic [33:0] flight_data;
  logic        total_bank;
  logic [33:0] skid_data;
  logic        skid_last;
  logic        fill_skid;
  logic        output_free;
  logic        output_load;
  logic        skid_clk;
  logic        output_clk;

  assign total_bank = ~issue_bank;

  always_comb begin
    if (flight_last) begin
      flight_data = {1'b1, bank_seq[total_bank], bank_total[total_bank]};
    end else begin
      flight_data = leaf_read_data[issue_bank];
    end
  end

  assign output_free = ~output_valid | accept;
  // The skid entry and a word in flight are never both valid
  assign fill_skid   = flight_valid & ~output_free;
  assign output_load = output_free & (skid_valid | flight_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid | flight_valid;
      end
      if (fill_skid) begin
        skid_valid <= 1'b1;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  cpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fill_skid),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= flight_data;
    skid_last <= flight_last;
  end

  cpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      dec_data <= skid_data;
      dec_last <= skid_last;
    end else begin
      dec_data <= flight_data;
      dec_last <= flight_last;
    end
  end

  assign dec_valid = output_valid & ~reset;

endmodule
