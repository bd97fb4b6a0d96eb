// ============================================================================
// cpe_ring_node.sv : ring frames, addressing and the ring side of accesses
// ============================================================================

module cpe_ring_node
  import cpe_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output logic        ring_request,
  output logic        ring_write,
  output logic [7:0]  ring_index,
  output logic [15:0] ring_wdata,
  input  logic [15:0] ring_rdata,
  input  logic        ring_refused,
  input  logic        ring_acknowledge,
  input  logic        core_active
);

  localparam logic [1:0] OP_ENUMERATE = 2'd0;
  localparam logic [1:0] OP_WRITE     = 2'd1;
  localparam logic [1:0] OP_READ      = 2'd2;

  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;

  // Remaining byte count at each position of an access frame
  localparam logic [7:0] AT_DEST    = 8'd7;
  localparam logic [7:0] AT_OP      = 8'd6;
  localparam logic [7:0] AT_REG     = 8'd5;
  localparam logic [7:0] AT_DATA_LO = 8'd4;
  localparam logic [7:0] AT_DATA_HI = 8'd3;
  localparam logic [7:0] AT_CHECK   = 8'd1;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic acknowledge_sync;
  logic core_active_sync;

  cpe_bit_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (ring_acknowledge),
    .data_out (acknowledge_sync)
  );

  cpe_bit_sync u_core_active_sync (
    .clk      (ring_clk),
    .data_in  (core_active),
    .data_out (core_active_sync)
  );

  // ==========================================================================
  // Frame parse
  // ==========================================================================

  logic       expect_length;
  logic [7:0] remaining;
  logic       outside;
  logic       forward;
  logic       access_frame;
  logic [7:0] sum;

  assign outside = ~expect_length & (remaining == 8'd0);

  assign forward = ~ring_reset & (~outside | (ring_in == RING_START));

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      expect_length <= 1'b0;
      remaining     <= '0;
    end else if (outside) begin
      expect_length <= ring_in == RING_START;
    end else if (expect_length) begin
      expect_length <= 1'b0;
      remaining     <= ring_in;
    end else begin
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (expect_length) begin
      access_frame <= ring_in == RING_LENGTH;
      sum          <= ring_in;
    end else begin
      sum <= sum + ring_in;
    end
  end

  // Positions of an access frame
  logic at_dest;
  logic at_op;
  logic at_reg;
  logic at_data_lo;
  logic at_data_hi;
  logic at_check;
  logic check_ok;

  assign at_dest    = access_frame & (remaining == AT_DEST);
  assign at_op      = access_frame & (remaining == AT_OP);
  assign at_reg     = access_frame & (remaining == AT_REG);
  assign at_data_lo = access_frame & (remaining == AT_DATA_LO);
  assign at_data_hi = access_frame & (remaining == AT_DATA_HI);
  assign at_check   = access_frame & (remaining == AT_CHECK);
  assign check_ok   = (sum + ring_in) == 8'hFF;

  // ==========================================================================
  // Addressing and access decode
  // ==========================================================================

  logic [7:0] address;
  logic       has_address;
  logic       dest_match;
  logic       op_enumerate;
  logic       op_write;
  logic       op_read;
  logic       refused;
  logic       handshake_open;

  assign handshake_open = ring_request | acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (at_dest) begin
      dest_match <= has_address & (ring_in == address);
    end
    if (at_op) begin
      op_enumerate <= ring_in == {6'd0, OP_ENUMERATE};
      op_write     <= ring_in == {6'd0, OP_WRITE};
      op_read      <= ring_in == {6'd0, OP_READ};
      refused      <= ~core_active_sync | handshake_open;
    end
  end

  // ==========================================================================
  // Handshake, ring side
  // ==========================================================================

  // A read is requested as soon as REG is known, a write only once CHECK
  // has passed. The request data stay frozen while the request is high. An
  // access that the clk side met in reset is acknowledged with ring_refused
  // set, which is taken under the synchronized acknowledge like the read
  // data, and the frame is answered REFUSED.
  logic raise_read;
  logic raise_write;
  logic acknowledged;
  logic access_done;

  assign raise_read   = at_reg & op_read & dest_match & ~refused;
  assign raise_write  = at_check & check_ok & op_write & dest_match & ~refused;
  assign acknowledged = ring_request & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_request <= 1'b0;
    end else if (raise_read | raise_write) begin
      ring_request <= 1'b1;
    end else if (acknowledged) begin
      ring_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (raise_read | raise_write) begin
      ring_write  <= raise_write;
      access_done <= 1'b0;
    end else if (acknowledged) begin
      access_done <= ~ring_refused;
    end
  end

  logic       index_load;
  logic       data_low_load;
  logic       data_high_load;
  logic       read_data_load;
  logic       index_clk;
  logic       data_low_clk;
  logic       data_high_clk;
  logic [7:0] data_low;
  logic [7:0] data_high;

  assign index_load     = at_reg & ~ring_request;
  assign read_data_load = acknowledged & ~ring_write;
  assign data_low_load  = (at_data_lo & ~ring_request) | read_data_load;
  assign data_high_load = (at_data_hi & ~ring_request) | read_data_load;

  cpe_clock_gate u_index_gate (
    .clk         (ring_clk),
    .enable      (index_load),
    .force_on    (1'b0),
    .scan_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    ring_index <= ring_in;
  end

  // Write data come from the frame, read data from the register set. The
  // request data are never loaded during a ring reset: the read data cross
  // from clk and may only be taken under the acknowledge.
  cpe_clock_gate u_data_low_gate (
    .clk         (ring_clk),
    .enable      (data_low_load),
    .force_on    (1'b0),
    .scan_enable (scan_en),
    .gated_clk   (data_low_clk)
  );

  always_ff @(posedge data_low_clk) begin
    data_low <= ring_request ? ring_rdata[7:0] : ring_in;
  end

  cpe_clock_gate u_data_high_gate (
    .clk         (ring_clk),
    .enable      (data_high_load),
    .force_on    (1'b0),
    .scan_enable (scan_en),
    .gated_clk   (data_high_clk)
  );

  always_ff @(posedge data_high_clk) begin
    data_high <= ring_request ? ring_rdata[15:8] : ring_in;
  end

  assign ring_wdata = {data_high, data_low};

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // ring_in is valid only late in the cycle, so the forwarded byte is taken on
  // the rising edge first and the line runs one cycle behind the frame parse.
  // The entries are written on the falling edge of ring_clk and read on the
  // rising edge, which gives every path into and out of them half a cycle of
  // hold margin against the large ring_clk uncertainty. An entry is read 6.5
  // cycles after it is written, so a byte still leaves 8 cycles after it
  // arrives. A ring reset loads IDLE into the capture and opens every gate,
  // so no byte from before the reset leaves after it.
  logic            ring_clk_inverted;
  logic [2:0]      pointer;
  logic [7:0]      line_capture;
  logic [7:0][7:0] entry;
  logic [7:0]      line_byte;

  assign ring_clk_inverted = ~ring_clk;

  always_ff @(posedge ring_clk) begin
    line_capture <= forward ? ring_in : RING_IDLE;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 3'd1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic       entry_clk;
    logic [7:0] stored;

    cpe_clock_gate u_gate (
      .clk         (ring_clk_inverted),
      .enable      (pointer == slot[2:0]),
      .force_on    (ring_reset),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= line_capture;
    end

    assign entry[slot] = stored;
  end

  assign line_byte = entry[pointer + 3'd2];

  // ==========================================================================
  // Answer
  // ==========================================================================

  // When an answered frame's CHECK arrives, its START is on ring_out and its
  // LENGTH is being loaded, so the output position starts at 2 next cycle.
  logic [3:0] out_position;
  logic       answer;
  logic       answer_enumerate;
  logic       answer_read;
  logic       answer_refused;
  logic       read_done;
  logic       done_now;
  logic [7:0] out_sum;
  logic [7:0] out_byte;

  assign answer   = at_check & check_ok & (op_enumerate | ((op_write | op_read) & dest_match));
  assign done_now = ~answer_refused & access_done;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_position <= '0;
    end else if (answer) begin
      out_position <= 4'd2;
    end else if (out_position == 4'd8) begin
      out_position <= '0;
    end else if (out_position != 4'd0) begin
      out_position <= out_position + 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer) begin
      answer_enumerate <= op_enumerate;
      answer_read      <= op_read;
      answer_refused   <= refused;
    end
  end

  always_comb begin
    out_byte = line_byte;
    case (out_position)
      4'd5 : begin
        if (answer_enumerate) begin
          out_byte = line_byte + 8'd1;
        end else if (answer_read & done_now) begin
          out_byte = data_low;
        end
      end
      4'd6 : begin
        if (answer_read & read_done) begin
          out_byte = data_high;
        end
      end
      4'd7 : begin
        if (answer_enumerate | (answer_read ? read_done : done_now)) begin
          out_byte = line_byte | STATUS_DONE;
        end else begin
          out_byte = line_byte | STATUS_REFUSED;
        end
      end
      4'd8 : begin
        out_byte = ~out_sum;
      end
      default : begin
        out_byte = line_byte;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (out_position == 4'd5) begin
      read_done <= done_now;
    end
  end

  // CHECK is rebuilt from LENGTH and the bytes as they leave
  always_ff @(posedge ring_clk) begin
    if (answer) begin
      out_sum <= RING_LENGTH;
    end else begin
      out_sum <= out_sum + out_byte;
    end
  end

  // Enumeration captures DATA_LO as it arrives and takes it as the address
  // when the frame is answered, so that a frame right behind it already
  // meets the new address at its DEST.
  logic       enumerate_load;
  logic       enumerate_clk;
  logic [7:0] enumerate_data;
  logic       address_load;
  logic       address_clk;

  assign enumerate_load = at_data_lo & op_enumerate;
  assign address_load   = answer & op_enumerate;

  cpe_clock_gate u_enumerate_gate (
    .clk         (ring_clk),
    .enable      (enumerate_load),
    .force_on    (ring_reset),
    .scan_enable (scan_en),
    .gated_clk   (enumerate_clk)
  );

  always_ff @(posedge enumerate_clk) begin
    enumerate_data <= ring_in;
  end

  cpe_clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      (address_load),
    .force_on    (ring_reset),
    .scan_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= enumerate_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      has_address <= 1'b0;
    end else if (address_load) begin
      has_address <= 1'b1;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic [7:0] out_register;

  always_ff @(posedge ring_clk) begin
    out_register <= out_byte;
  end

  assign ring_out = ring_reset ? RING_IDLE : out_register;

endmodule
