// ============================================================================
// cpe_luma_state.sv : luma split state flops and their load
// ============================================================================

module cpe_luma_state (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_start,
  input  logic         load_hold,
  output logic         load_read_en,
  output logic [7:0]   load_read_addr,
  input  logic [31:0]  map_read_data,
  output logic         load_done,
  input  logic [15:0]  read_row,
  input  logic [15:0]  read_column,
  output logic [11:0]  read_word
);

  localparam int WORD_BITS = 12;

  logic         loading;
  logic         issue;
  logic [7:0]   load_count;
  logic         data_valid;
  logic         last_read;
  logic         gated_clk;

  logic [255:0][WORD_BITS-1:0] state_word;
  logic [15:0][WORD_BITS-1:0]  column_word;

  // Load sequencer
  // A DM read of the walk in progress takes the map port first, so the load
  // of the next CTU skips that cycle.
  assign issue          = loading && !load_hold;
  assign load_read_en   = issue;
  assign load_read_addr = load_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading    <= 1'b0;
      load_count <= 8'd0;
      data_valid <= 1'b0;
      last_read  <= 1'b0;
      load_done  <= 1'b0;
    end else begin
      data_valid <= issue;
      last_read  <= issue && (load_count == 8'd255);
      load_done  <= last_read;
      if (load_start) begin
        loading    <= 1'b1;
        load_count <= 8'd0;
      end else if (issue) begin
        load_count <= load_count + 8'd1;
        if (load_count == 8'd255) begin
          loading <= 1'b0;
        end
      end
    end
  end

  // State flops
  // Words arrive in unit order, so the array shifts by one word per read and
  // needs no write decoder. The clock runs only while data arrive.
  cpe_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (data_valid),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    state_word[255] <= map_read_data[WORD_BITS-1:0];
    for (int i = 0; i < 255; i++) begin
      state_word[i] <= state_word[i+1];
    end
  end

  // Read port
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      column_word[c] = '0;
      for (int r = 0; r < 16; r++) begin
        column_word[c] = column_word[c] | (state_word[16*r+c] & {WORD_BITS{read_row[r]}});
      end
    end
    read_word = '0;
    for (int c = 0; c < 16; c++) begin
      read_word = read_word | (column_word[c] & {WORD_BITS{read_column[c]}});
    end
  end

endmodule
