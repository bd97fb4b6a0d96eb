// ============================================================================
// cpe_west_loader.sv : luma map framing and bank writes
// ============================================================================

module cpe_west_loader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lmap_valid,
  output logic        lmap_ready,
  input  logic [31:0] lmap_data,

  output logic        ctu_ready,
  output logic        ctu_bank,
  output logic [15:0] ctu_seq,
  output logic        ctu_pic_start,
  input  logic        ctu_take,
  input  logic        map_release,

  output logic        map_write_en,
  output logic        map_write_bank,
  output logic [7:0]  map_write_addr,
  output logic [31:0] map_write_data,

  output logic        frame_error
);

  localparam int CTU_START_BIT = 19;
  localparam int PIC_START_BIT = 20;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic        seek_picture;
  logic        loading;
  logic        dropping;
  logic [7:0]  word_index;
  logic [15:0] load_seq;
  logic [1:0]  bank_full;
  logic [1:0]  bank_waiting;
  logic [1:0]  bank_pic_start;
  logic        release_bank;

  logic        transfer;
  logic        word_ctu_start;
  logic        word_pic_start;
  logic        start_ctu;
  logic        keep_word;
  logic        bad_word;
  logic        last_word;

  assign lmap_ready = ~reset & ~bank_full[load_seq[0]];
  assign transfer   = lmap_valid & lmap_ready;

  assign word_ctu_start = lmap_data[CTU_START_BIT];
  assign word_pic_start = lmap_data[PIC_START_BIT];

  // Decode of one transferred word
  always_comb begin
    start_ctu = 1'b0;
    keep_word = 1'b0;
    bad_word  = 1'b0;
    if (seek_picture) begin
      start_ctu = word_ctu_start & word_pic_start;
    end else if (word_pic_start & ~word_ctu_start) begin
      bad_word = 1'b1;
    end else if (loading) begin
      start_ctu = word_ctu_start;
      keep_word = ~word_ctu_start;
      bad_word  = word_ctu_start;
    end else begin
      start_ctu = word_ctu_start;
      bad_word  = ~word_ctu_start & ~dropping;
    end
  end

  assign last_word = keep_word & (word_index == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      seek_picture <= 1'b1;
      loading      <= 1'b0;
      dropping     <= 1'b0;
      word_index   <= '0;
      load_seq     <= '0;
      frame_error  <= 1'b0;
    end else begin
      frame_error <= transfer & bad_word;
      if (transfer) begin
        if (start_ctu) begin
          seek_picture <= 1'b0;
          loading      <= 1'b1;
          dropping     <= 1'b0;
          word_index   <= 8'd1;
        end else if (keep_word) begin
          loading    <= ~last_word;
          word_index <= word_index + 8'd1;
        end else if (bad_word) begin
          loading  <= 1'b0;
          dropping <= 1'b1;
        end
        if (last_word) begin
          load_seq <= load_seq + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  // Words are written one cycle after the transfer, and a completed CTU is
  // announced with its last write, so the control group never reads a word
  // that is still on its way.
  logic map_write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_write_en   <= 1'b0;
      map_write_last <= 1'b0;
    end else begin
      map_write_en   <= transfer & (start_ctu | keep_word);
      map_write_last <= transfer & last_word;
    end
  end

  logic write_clk;

  cpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (transfer),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    map_write_bank <= load_seq[0];
    map_write_addr <= start_ctu ? 8'd0 : word_index;
    map_write_data <= lmap_data;
  end

  // ==========================================================================
  // Bank ownership
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_full      <= '0;
      bank_waiting   <= '0;
      bank_pic_start <= '0;
      release_bank   <= 1'b0;
      ctu_seq        <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (map_write_last & (map_write_bank == bank[0])) begin
          bank_full[bank]    <= 1'b1;
          bank_waiting[bank] <= 1'b1;
        end else begin
          if (map_release & (release_bank == bank[0])) begin
            bank_full[bank] <= 1'b0;
          end
          if (ctu_take & (ctu_seq[0] == bank[0])) begin
            bank_waiting[bank] <= 1'b0;
          end
        end
        if (transfer & start_ctu & (load_seq[0] == bank[0])) begin
          bank_pic_start[bank] <= word_pic_start;
        end
      end
      if (map_release) begin
        release_bank <= ~release_bank;
      end
      if (ctu_take) begin
        ctu_seq <= ctu_seq + 16'd1;
      end
    end
  end

  assign ctu_bank      = ctu_seq[0];
  assign ctu_ready     = bank_waiting[ctu_seq[0]];
  assign ctu_pic_start = bank_pic_start[ctu_seq[0]];

endmodule
