// ============================================================================
// cpe_register_set.sv : shadow and working registers, ring access
// ============================================================================

module cpe_register_set
  import cpe_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            ctu_begin,
  input  logic [15:0]     ctu_begin_seq,
  input  logic            map_error,
  input  logic            frame_error,

  input  logic            ring_request,
  input  logic            ring_write,
  input  logic [7:0]      ring_index,
  input  logic [15:0]     ring_wdata,
  output logic [15:0]     ring_rdata,
  output logic            ring_refused,
  output logic            ring_acknowledge,
  output logic            core_active,

  output logic [15:0]     work_lambda,
  output logic [3:0][7:0] work_price,
  output logic [3:0][7:0] work_flag_inherited,
  output logic [3:0][7:0] work_flag_new,
  output logic [3:0]      work_bound,
  output logic [9:0]      work_pic_width,
  output logic [9:0]      work_pic_height
);

  // Index 15 down to 0
  localparam logic [15:0][15:0] REGISTER_MASK = {
    16'h03FF, 16'h03FF, 16'h000F, 16'h00FF,
    16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF,
    16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF,
    16'h00FF, 16'h00FF, 16'h00FF, 16'hFFFF
  };

  localparam logic [15:0][15:0] REGISTER_RESET = {
    16'd270,  16'd480,  16'd6,    16'd4,
    16'd4,    16'd4,    16'd2,    16'd2,
    16'd2,    16'd2,    16'd1,    16'd3,
    16'd1,    16'd3,    16'd2,    16'd16
  };

  localparam logic [3:0] BOUND_MIN = 4'd4;
  localparam logic [3:0] BOUND_MAX = 4'd8;

  // ==========================================================================
  // Ring handshake, clk side
  // ==========================================================================

  logic request_sync;
  logic access;
  logic write_access;

  cpe_bit_sync u_request_sync (
    .clk      (clk),
    .data_in  (ring_request),
    .data_out (request_sync)
  );

  // The handshake runs through a core reset, so a request that is open when
  // the reset arrives still completes. An access that the clk side meets in
  // reset is not performed: it is acknowledged with ring_refused set, and a
  // write is overridden by the reset of the registers. A write performed
  // before the reset completes normally and the reset then clears it.
  always_ff @(posedge clk) begin
    ring_acknowledge <= request_sync;
  end

  assign access       = request_sync & ~ring_acknowledge;
  assign write_access = access & ring_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // ==========================================================================
  // Shadow set
  // ==========================================================================

  logic [15:0][15:0] shadow;
  logic [3:0]        bound_written;
  logic [3:0]        bound_clamped_value;
  logic              bound_clamp;

  assign bound_written = ring_wdata[3:0];
  assign bound_clamp   = (bound_written < BOUND_MIN) | (bound_written > BOUND_MAX);

  always_comb begin
    bound_clamped_value = bound_written;
    if (bound_written < BOUND_MIN) begin
      bound_clamped_value = BOUND_MIN;
    end else if (bound_written > BOUND_MAX) begin
      bound_clamped_value = BOUND_MAX;
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_shadow
    logic        load;
    logic        gated_clk;
    logic [15:0] value;
    logic [15:0] stored;

    assign load = write_access & (ring_index == index[7:0]);

    if (index == int'(REG_BOUND)) begin : g_bound
      assign value = {12'd0, bound_clamped_value};
    end else begin : g_plain
      assign value = ring_wdata & REGISTER_MASK[index];
    end

    cpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .force_on    (reset),
      .scan_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        stored <= REGISTER_RESET[index];
      end else begin
        stored <= value;
      end
    end

    assign shadow[index] = stored;
  end

  // ==========================================================================
  // Apply
  // ==========================================================================

  logic [15:0] apply_index;
  logic        armed;
  logic        apply;
  logic        apply_index_write;
  logic        apply_index_clk;

  assign apply_index_write = write_access & (ring_index == REG_APPLY_INDEX);
  assign apply             = ctu_begin & armed & (ctu_begin_seq == apply_index);

  cpe_clock_gate u_apply_index_gate (
    .clk         (clk),
    .enable      (apply_index_write),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (apply_index_clk)
  );

  always_ff @(posedge apply_index_clk) begin
    if (reset) begin
      apply_index <= '0;
    end else begin
      apply_index <= ring_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (apply_index_write) begin
      armed <= 1'b1;
    end else if (apply) begin
      armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Working set
  // ==========================================================================

  logic [15:0][15:0] working;
  logic              working_clk;

  cpe_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (apply),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (working_clk)
  );

  // A picture size of 0 is taken as 1 from here on
  always_ff @(posedge working_clk) begin
    if (reset) begin
      working <= REGISTER_RESET;
    end else begin
      working <= shadow;
      if (shadow[REG_PIC_WIDTH[3:0]] == '0) begin
        working[REG_PIC_WIDTH[3:0]] <= 16'd1;
      end
      if (shadow[REG_PIC_HEIGHT[3:0]] == '0) begin
        working[REG_PIC_HEIGHT[3:0]] <= 16'd1;
      end
    end
  end

  assign work_lambda     = working[REG_LAMBDA[3:0]];
  assign work_bound      = working[REG_BOUND[3:0]][3:0];
  assign work_pic_width  = working[REG_PIC_WIDTH[3:0]][9:0];
  assign work_pic_height = working[REG_PIC_HEIGHT[3:0]][9:0];

  for (genvar choice = 0; choice < 4; choice++) begin : g_work
    assign work_price[choice]          = working[REG_PRICE_PLANAR[3:0] + choice][7:0];
    assign work_flag_inherited[choice] = working[REG_FLAG_INH[3:0] + choice][7:0];
    assign work_flag_new[choice]       = working[REG_FLAG_NEW[3:0] + choice][7:0];
  end

  // ==========================================================================
  // Status and sequence
  // ==========================================================================

  logic [3:0]  status;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [15:0] applied_seq;
  logic [15:0] sequence_next;
  logic        applied_seq_clk;
  logic        sequence_clk;

  always_comb begin
    status_set                       = '0;
    status_set[STATUS_MAP_ERROR]     = map_error;
    status_set[STATUS_FRAME_ERROR]   = frame_error;
    status_set[STATUS_BOUND_CLAMPED] = write_access & (ring_index == REG_BOUND) & bound_clamp;
    status_set[STATUS_APPLIED]       = apply;
  end

  assign status_clear = (write_access & (ring_index == REG_STATUS)) ? ring_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  cpe_clock_gate u_applied_seq_gate (
    .clk         (clk),
    .enable      (apply),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (applied_seq_clk)
  );

  always_ff @(posedge applied_seq_clk) begin
    if (reset) begin
      applied_seq <= '0;
    end else begin
      applied_seq <= ctu_begin_seq;
    end
  end

  cpe_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (ctu_begin),
    .force_on    (reset),
    .scan_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      sequence_next <= '0;
    end else begin
      sequence_next <= ctu_begin_seq + 16'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (ring_index[7:4] == 4'd0) begin
      read_value = shadow[ring_index[3:0]];
    end else begin
      case (ring_index)
        REG_APPLY_INDEX : read_value = apply_index;
        REG_STATUS      : read_value = {12'd0, status};
        REG_APPLIED_SEQ : read_value = applied_seq;
        REG_SEQUENCE    : read_value = sequence_next;
        default         : read_value = '0;
      endcase
    end
  end

  // Not forced on in reset: ring_index may change while no request is open
  cpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .force_on    (1'b0),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ring_refused is loaded with the read data, under the same gate, so that
  // it is stable from the acknowledge until the request falls.
  always_ff @(posedge read_clk) begin
    ring_rdata   <= read_value;
    ring_refused <= reset;
  end

endmodule
