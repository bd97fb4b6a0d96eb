// ============================================================================
// gerenuk_cpe.sv : Gerenuk-CPE top level
// ============================================================================

module gerenuk_cpe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  output logic         src_c_re,
  output logic [9:0]   src_c_addr,
  input  logic [159:0] src_c_rdata,
  output logic         src_y_re,
  output logic [8:0]   src_y_addr,
  input  logic [159:0] src_y_rdata,

  input  logic         lmap_valid,
  output logic         lmap_ready,
  input  logic [31:0]  lmap_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [33:0]  dec_data,
  output logic         dec_last,

  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset;
  logic ring_reset;

  cpe_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_enable (scan_en),
    .reset       (reset)
  );

  cpe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .scan_enable (scan_en),
    .reset       (ring_reset)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // node stream
  logic             node_valid;
  logic             node_ready;
  logic             node_ctu_first;
  logic [4:0]       node_ctu_x;
  logic             node_ctu_top;
  logic             node_slot;
  logic [3:0]       node_x;
  logic [3:0]       node_y;
  logic [1:0]       node_width;
  logic [1:0]       node_height;
  logic [6:0]       node_dm_mode;
  logic [15:0]      node_avail_top;
  logic [15:0]      node_avail_left;
  logic             node_lm_above;
  logic             node_lm_left;
  logic             node_item_start;
  logic             node_item_root;

  // results
  logic             result_valid;
  logic [3:0][23:0] result_satd;

  // loaded CTUs
  logic             ctu_ready;
  logic             ctu_bank;
  logic [15:0]      ctu_seq;
  logic             ctu_pic_start;
  logic             ctu_take;
  logic             map_release;

  // luma map reads and writes
  logic             map_read_en;
  logic             map_read_bank;
  logic [7:0]       map_read_addr;
  logic [31:0]      map_read_data;
  logic             map_read_bank_delayed;
  logic             map_write_en;
  logic             map_write_bank;
  logic [7:0]       map_write_addr;
  logic [31:0]      map_write_data;
  logic [1:0][31:0] map_bank_rdata;

  // CTU start and working set
  logic             ctu_begin;
  logic [15:0]      ctu_begin_seq;
  logic [15:0]      work_lambda;
  logic [3:0][7:0]  work_price;
  logic [3:0][7:0]  work_flag_inherited;
  logic [3:0][7:0]  work_flag_new;
  logic [3:0]       work_bound;
  logic [9:0]       work_pic_width;
  logic [9:0]       work_pic_height;
  logic             map_error;
  logic             frame_error;

  // leaf writes and East reads
  logic             leaf_write_en;
  logic             leaf_write_bank;
  logic [7:0]       leaf_write_addr;
  logic [33:0]      leaf_write_data;
  logic             ctu_done;
  logic             done_bank;
  logic [8:0]       done_count;
  logic [23:0]      done_total;
  logic [15:0]      done_seq;
  logic [1:0]       leaf_bank_busy;
  logic             leaf_read_en;
  logic             leaf_read_bank;
  logic [7:0]       leaf_read_addr;
  logic [1:0][33:0] leaf_read_data;

  // above line
  logic [1:0]        above_ce;
  logic [1:0]        above_we;
  logic [1:0][7:0]   above_addr;
  logic [1:0][127:0] above_wdata;
  logic [1:0][127:0] above_rdata;

  // ring handshake
  logic             ring_request;
  logic             ring_write;
  logic [7:0]       ring_index;
  logic [15:0]      ring_wdata;
  logic [15:0]      ring_rdata;
  logic             ring_refused;
  logic             ring_acknowledge;
  logic             core_active;

  // ==========================================================================
  // Control and datapath
  // ==========================================================================

  cpe_control u_control (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .node_valid          (node_valid),
    .node_ready          (node_ready),
    .node_ctu_first      (node_ctu_first),
    .node_ctu_x          (node_ctu_x),
    .node_ctu_top        (node_ctu_top),
    .node_slot           (node_slot),
    .node_x              (node_x),
    .node_y              (node_y),
    .node_width          (node_width),
    .node_height         (node_height),
    .node_dm_mode        (node_dm_mode),
    .node_avail_top      (node_avail_top),
    .node_avail_left     (node_avail_left),
    .node_lm_above       (node_lm_above),
    .node_lm_left        (node_lm_left),
    .node_item_start     (node_item_start),
    .node_item_root      (node_item_root),
    .result_valid        (result_valid),
    .result_satd         (result_satd),
    .ctu_ready           (ctu_ready),
    .ctu_bank            (ctu_bank),
    .ctu_seq             (ctu_seq),
    .ctu_pic_start       (ctu_pic_start),
    .ctu_take            (ctu_take),
    .map_release         (map_release),
    .map_read_en         (map_read_en),
    .map_read_bank       (map_read_bank),
    .map_read_addr       (map_read_addr),
    .map_read_data       (map_read_data),
    .ctu_begin           (ctu_begin),
    .ctu_begin_seq       (ctu_begin_seq),
    .work_lambda         (work_lambda),
    .work_price          (work_price),
    .work_flag_inherited (work_flag_inherited),
    .work_flag_new       (work_flag_new),
    .work_bound          (work_bound),
    .work_pic_width      (work_pic_width),
    .work_pic_height     (work_pic_height),
    .map_error           (map_error),
    .leaf_write_en       (leaf_write_en),
    .leaf_write_bank     (leaf_write_bank),
    .leaf_write_addr     (leaf_write_addr),
    .leaf_write_data     (leaf_write_data),
    .ctu_done            (ctu_done),
    .done_bank           (done_bank),
    .done_count          (done_count),
    .done_total          (done_total),
    .done_seq            (done_seq),
    .leaf_bank_busy      (leaf_bank_busy)
  );

  cpe_datapath u_datapath (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .node_valid      (node_valid),
    .node_ready      (node_ready),
    .node_ctu_first  (node_ctu_first),
    .node_ctu_x      (node_ctu_x),
    .node_ctu_top    (node_ctu_top),
    .node_slot       (node_slot),
    .node_x          (node_x),
    .node_y          (node_y),
    .node_width      (node_width),
    .node_height     (node_height),
    .node_dm_mode    (node_dm_mode),
    .node_avail_top  (node_avail_top),
    .node_avail_left (node_avail_left),
    .node_lm_above   (node_lm_above),
    .node_lm_left    (node_lm_left),
    .node_item_start (node_item_start),
    .node_item_root  (node_item_root),
    .result_valid    (result_valid),
    .result_satd     (result_satd),
    .above_ce        (above_ce),
    .above_we        (above_we),
    .above_addr      (above_addr),
    .above_wdata     (above_wdata),
    .above_rdata     (above_rdata),
    .src_c_re        (src_c_re),
    .src_c_addr      (src_c_addr),
    .src_c_rdata     (src_c_rdata),
    .src_y_re        (src_y_re),
    .src_y_addr      (src_y_addr),
    .src_y_rdata     (src_y_rdata)
  );

  // ==========================================================================
  // Periphery units
  // ==========================================================================

  cpe_west_loader u_west (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lmap_valid     (lmap_valid),
    .lmap_ready     (lmap_ready),
    .lmap_data      (lmap_data),
    .ctu_ready      (ctu_ready),
    .ctu_bank       (ctu_bank),
    .ctu_seq        (ctu_seq),
    .ctu_pic_start  (ctu_pic_start),
    .ctu_take       (ctu_take),
    .map_release    (map_release),
    .map_write_en   (map_write_en),
    .map_write_bank (map_write_bank),
    .map_write_addr (map_write_addr),
    .map_write_data (map_write_data),
    .frame_error    (frame_error)
  );

  cpe_east_output u_east (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .ctu_done       (ctu_done),
    .done_bank      (done_bank),
    .done_count     (done_count),
    .done_total     (done_total),
    .done_seq       (done_seq),
    .leaf_bank_busy (leaf_bank_busy),
    .leaf_read_en   (leaf_read_en),
    .leaf_read_bank (leaf_read_bank),
    .leaf_read_addr (leaf_read_addr),
    .leaf_read_data (leaf_read_data)
  );

  cpe_register_set u_registers (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .ctu_begin           (ctu_begin),
    .ctu_begin_seq       (ctu_begin_seq),
    .map_error           (map_error),
    .frame_error         (frame_error),
    .ring_request        (ring_request),
    .ring_write          (ring_write),
    .ring_index          (ring_index),
    .ring_wdata          (ring_wdata),
    .ring_rdata          (ring_rdata),
    .ring_refused        (ring_refused),
    .ring_acknowledge    (ring_acknowledge),
    .core_active         (core_active),
    .work_lambda         (work_lambda),
    .work_price          (work_price),
    .work_flag_inherited (work_flag_inherited),
    .work_flag_new       (work_flag_new),
    .work_bound          (work_bound),
    .work_pic_width      (work_pic_width),
    .work_pic_height     (work_pic_height)
  );

  cpe_ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_index       (ring_index),
    .ring_wdata       (ring_wdata),
    .ring_rdata       (ring_rdata),
    .ring_refused     (ring_refused),
    .ring_acknowledge (ring_acknowledge),
    .core_active      (core_active)
  );

  // ==========================================================================
  // Luma map banks
  // ==========================================================================

  // The loader only writes a bank that the control group does not own, so
  // a write simply takes the port.
  logic       map_write0;
  logic       map_write1;
  logic       map_read0;
  logic       map_read1;
  logic [7:0] map_address0;
  logic [7:0] map_address1;

  assign map_write0   = map_write_en & ~map_write_bank;
  assign map_write1   = map_write_en & map_write_bank;
  assign map_read0    = map_read_en & ~map_read_bank;
  assign map_read1    = map_read_en & map_read_bank;
  assign map_address0 = map_write0 ? map_write_addr : map_read_addr;
  assign map_address1 = map_write1 ? map_write_addr : map_read_addr;

  cpe_sram_256x32 u_lmap_mem0 (
    .clk          (clk),
    .enable       (map_write0 | map_read0),
    .write_enable (map_write0),
    .address      (map_address0),
    .write_data   (map_write_data),
    .read_data    (map_bank_rdata[0])
  );

  cpe_sram_256x32 u_lmap_mem1 (
    .clk          (clk),
    .enable       (map_write1 | map_read1),
    .write_enable (map_write1),
    .address      (map_address1),
    .write_data   (map_write_data),
    .read_data    (map_bank_rdata[1])
  );

  always_ff @(posedge clk) begin
    map_read_bank_delayed <= map_read_bank;
  end

  assign map_read_data = map_bank_rdata[map_read_bank_delayed];

  // ==========================================================================
  // Above line banks
  // ==========================================================================

  cpe_sram_256x128 u_above_mem0 (
    .clk          (clk),
    .enable       (above_ce[0]),
    .write_enable (above_we[0]),
    .address      (above_addr[0]),
    .write_data   (above_wdata[0]),
    .read_data    (above_rdata[0])
  );

  cpe_sram_256x128 u_above_mem1 (
    .clk          (clk),
    .enable       (above_ce[1]),
    .write_enable (above_we[1]),
    .address      (above_addr[1]),
    .write_data   (above_wdata[1]),
    .read_data    (above_rdata[1])
  );

  // ==========================================================================
  // Leaf banks
  // ==========================================================================

  // Control writes a bank only while East does not hold it busy.
  logic       leaf_write0;
  logic       leaf_write1;
  logic       leaf_read0;
  logic       leaf_read1;
  logic [7:0] leaf_address0;
  logic [7:0] leaf_address1;

  assign leaf_write0   = leaf_write_en & ~leaf_write_bank;
  assign leaf_write1   = leaf_write_en & leaf_write_bank;
  assign leaf_read0    = leaf_read_en & ~leaf_read_bank;
  assign leaf_read1    = leaf_read_en & leaf_read_bank;
  assign leaf_address0 = leaf_write0 ? leaf_write_addr : leaf_read_addr;
  assign leaf_address1 = leaf_write1 ? leaf_write_addr : leaf_read_addr;

  cpe_sram_256x34 u_leaf_mem0 (
    .clk          (clk),
    .enable       (leaf_write0 | leaf_read0),
    .write_enable (leaf_write0),
    .address      (leaf_address0),
    .write_data   (leaf_write_data),
    .read_data    (leaf_read_data[0])
  );

  cpe_sram_256x34 u_leaf_mem1 (
    .clk          (clk),
    .enable       (leaf_write1 | leaf_read1),
    .write_enable (leaf_write1),
    .address      (leaf_address1),
    .write_data   (leaf_write_data),
    .read_data    (leaf_read_data[1])
  );

endmodule
