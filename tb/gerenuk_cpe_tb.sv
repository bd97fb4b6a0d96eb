// =============================================================================
//  gerenuk_cpe_tb.sv : self-checking top-level testbench of Gerenuk-CPE
// =============================================================================
`timescale 1ns / 1ps

module gerenuk_cpe_tb;

  // ===========================================================================
  //  Sizes and limits
  // ===========================================================================
  localparam int MAP_WORDS      = 65536;
  localparam int SOURCE_CTUS    = 64;
  localparam int SOURCE_LINES   = SOURCE_CTUS * 768;
  localparam int EXPECT_WORDS   = 16384;
  localparam int SCRIPT_LINES   = 4096;
  localparam int PHASES         = 16;
  localparam int PHASE_CTUS     = 1024;
  localparam int APPLY_LOG      = 256;
  localparam int RING_TRIES     = 20;
  localparam int RING_LIMIT     = 64;
  localparam int EAST_TIMEOUT   = 100000;
  localparam int CYCLE_LIMIT    = 3000000;
  localparam int MISMATCH_LIMIT = 4;

  localparam logic [7:0] CMD_END            = 8'h00;
  localparam logic [7:0] CMD_FILL           = 8'h01;
  localparam logic [7:0] CMD_MAP            = 8'h02;
  localparam logic [7:0] CMD_WRITE          = 8'h03;
  localparam logic [7:0] CMD_READ           = 8'h04;
  localparam logic [7:0] CMD_WAIT_DEC       = 8'h05;
  localparam logic [7:0] CMD_WAIT           = 8'h06;
  localparam logic [7:0] CMD_CORE_RESET     = 8'h07;
  localparam logic [7:0] CMD_RING_RESET     = 8'h08;
  localparam logic [7:0] CMD_ENUMERATE      = 8'h09;
  localparam logic [7:0] CMD_STALLS         = 8'h0A;
  localparam logic [7:0] CMD_READ_CORE      = 8'h0B;
  localparam logic [7:0] CMD_THROUGH        = 8'h0C;
  localparam logic [7:0] CMD_WRITE_RESET    = 8'h0D;
  localparam logic [7:0] CMD_ENUMERATE_READ = 8'h0E;
  localparam logic [7:0] CMD_ACCESS_RESET   = 8'h0F;

  localparam logic [7:0] RING_IDLE  = 8'h00;
  localparam logic [7:0] RING_START = 8'hA5;
  localparam logic [7:0] OP_ENUM    = 8'd0;
  localparam logic [7:0] OP_WRITE   = 8'd1;
  localparam logic [7:0] OP_READ    = 8'd2;

  localparam logic [7:0] REG_BOUND       = 8'h0D;
  localparam logic [7:0] REG_PIC_WIDTH   = 8'h0E;
  localparam logic [7:0] REG_PIC_HEIGHT  = 8'h0F;
  localparam logic [7:0] REG_APPLY_INDEX = 8'h10;
  localparam logic [7:0] REG_SEQUENCE    = 8'h13;

  // ===========================================================================
  //  Design under test
  // ===========================================================================
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         ring_clk    = 1'b0;
  logic         ring_rst_n  = 1'b1;
  logic         src_c_re;
  logic [9:0]   src_c_addr;
  logic [159:0] src_c_rdata = '0;
  logic         src_y_re;
  logic [8:0]   src_y_addr;
  logic [159:0] src_y_rdata = '0;
  logic         lmap_valid  = 1'b0;
  logic         lmap_ready;
  logic [31:0]  lmap_data   = '0;
  logic         dec_valid;
  logic         dec_ready   = 1'b0;
  logic [33:0]  dec_data;
  logic         dec_last;
  logic [7:0]   ring_in     = RING_IDLE;
  logic [7:0]   ring_out;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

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

  // ===========================================================================
  //  Run state
  // ===========================================================================
  string case_name;
  string case_dir;
  int    seed;
  real   period_ns     = 0.0;
  real   ring_offset_ns;
  bit    setup_done    = 1'b0;
  bit    failed        = 1'b0;
  bit    clk_armed     = 1'b0;
  bit    ring_armed    = 1'b0;
  int    cycle         = 0;
  int    ring_cycle    = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // ===========================================================================
  //  Case files
  // ===========================================================================
  // Each array is one bit wider than its file, and that bit is set before the
  // read. A line that $readmemh fills clears it, which gives the count.
  logic [32:0]  map_mem    [MAP_WORDS];
  logic [160:0] source_mem [SOURCE_LINES];
  logic [40:0]  expect_mem [EXPECT_WORDS];
  logic [64:0]  script_mem [SCRIPT_LINES];

  int map_count;
  int source_count;
  int expect_count;
  int script_count;
  int phase_first  [PHASES];
  int phase_end    [PHASES];
  int phase_totals [PHASES];

  task automatic open_check(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open case file %s", path));
    else $fclose(fd);
  endtask

  task automatic load_case();
    int p;
    int last_phase;

    for (int i = 0; i < MAP_WORDS; i++)    map_mem[i]    = {1'b1, 32'h0};
    for (int i = 0; i < SOURCE_LINES; i++) source_mem[i] = {1'b1, 160'h0};
    for (int i = 0; i < EXPECT_WORDS; i++) expect_mem[i] = {1'b1, 40'h0};
    for (int i = 0; i < SCRIPT_LINES; i++) script_mem[i] = {1'b1, 64'h0};

    open_check({case_dir, "/map.hex"});
    open_check({case_dir, "/source.hex"});
    open_check({case_dir, "/expect.hex"});
    open_check({case_dir, "/script.hex"});
    if (failed) return;
    $readmemh({case_dir, "/map.hex"}, map_mem);
    $readmemh({case_dir, "/source.hex"}, source_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/script.hex"}, script_mem);

    map_count = 0;
    while (map_count < MAP_WORDS && !map_mem[map_count][32]) map_count++;
    source_count = 0;
    while (source_count < SOURCE_LINES && !source_mem[source_count][160]) source_count++;
    expect_count = 0;
    while (expect_count < EXPECT_WORDS && !expect_mem[expect_count][40]) expect_count++;
    script_count = 0;
    while (script_count < SCRIPT_LINES && !script_mem[script_count][64]) script_count++;

    if (map_count == 0)    fail("map.hex holds no word");
    if (script_count == 0) fail("script.hex holds no command");
    if (source_count == 0 || source_count % 768 != 0)
      fail($sformatf("source.hex holds %0d lines, not a multiple of 768", source_count));

    // Phase table
    for (int i = 0; i < PHASES; i++) begin
      phase_first[i]  = expect_count;
      phase_end[i]    = expect_count;
      phase_totals[i] = 0;
    end
    last_phase = 0;
    for (int i = 0; i < expect_count; i++) begin
      p = int'(expect_mem[i][39:36]);
      if (expect_mem[i][35])
        fail($sformatf("expect.hex line %0d has bit 35 set", i));
      if (p < last_phase)
        fail($sformatf("expect.hex line %0d goes back to phase %0d", i, p));
      if (phase_first[p] == expect_count) phase_first[p] = i;
      phase_end[p] = i + 1;
      if (expect_mem[i][34]) phase_totals[p]++;
      last_phase = p;
    end
    for (int i = 0; i < PHASES; i++)
      if (phase_first[i] == expect_count) begin
        phase_first[i] = (i == 0) ? 0 : phase_end[i - 1];
        phase_end[i]   = phase_first[i];
      end
  endtask

  // ===========================================================================
  //  Clocks
  // ===========================================================================
  // ring_clk keeps an offset between 0.1 and 0.4 of a clk period from the clk
  // edges, chosen by the seed, so that no ring edge meets a clk edge.
  initial begin : clocks
    wait (setup_done);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_offset_ns);
        forever #5.0 ring_clk = ~ring_clk;
      end
    join
  end

  // Waits to a random point inside a clk cycle, away from both edges
  task automatic clk_sub_cycle();
    @(posedge clk);
    #(period_ns * (0.15 + 0.002 * ($urandom % 100) + (($urandom % 2 != 0) ? 0.5 : 0.0)));
  endtask

  // Steps the ring host to just after the next ring_clk edge
  task automatic ring_tick();
    @(posedge ring_clk);
    #0.1;
  endtask

  // ===========================================================================
  //  Register tracking
  // ===========================================================================
  // The bench follows BOUND, PIC_WIDTH, PIC_HEIGHT and APPLY_INDEX to know
  // the working set of each CTU. A write is in flight from its first frame
  // until DONE, and every start and end moves reg_epoch. A CTU takes the
  // shadow set somewhere between its first map word and its first East word,
  // so the working set is taken as unknown when an apply may fall in that
  // window while the tracked registers moved.
  int  shadow_bound;
  int  shadow_width;
  int  shadow_height;
  bit  apply_armed;
  int  apply_index;
  int  reg_epoch   = 0;
  bit  reg_busy    = 1'b0;
  int  apply_log_value [APPLY_LOG];
  int  apply_log_done  [APPLY_LOG];
  int  apply_log_count = 0;

  bit  work_known;
  int  work_bound;
  int  work_width;
  int  work_height;

  task automatic registers_reset();
    shadow_bound    = 6;
    shadow_width    = 480;
    shadow_height   = 270;
    apply_armed     = 1'b0;
    apply_index     = 0;
    apply_log_count = 0;
    work_known      = 1'b1;
    work_bound      = 6;
    work_width      = 480;
    work_height     = 270;
    reg_epoch++;
  endtask

  function automatic bit tracked(input logic [7:0] register);
    return register == REG_BOUND || register == REG_PIC_WIDTH ||
           register == REG_PIC_HEIGHT || register == REG_APPLY_INDEX;
  endfunction

  task automatic write_started(input logic [7:0] register, input logic [15:0] data);
    if (!tracked(register)) return;
    reg_busy = 1'b1;
    reg_epoch++;
    if (register == REG_APPLY_INDEX) begin
      if (apply_log_count == APPLY_LOG) fail("more APPLY_INDEX writes than the bench can follow");
      apply_log_value[apply_log_count] = int'(data);
      apply_log_done[apply_log_count]  = -1;
      apply_log_count++;
    end
  endtask

  task automatic write_done(input logic [7:0] register, input logic [15:0] data);
    if (!tracked(register)) return;
    case (register)
      REG_BOUND:       shadow_bound  = (data[3:0] < 4) ? 4 : (data[3:0] > 8) ? 8 : int'(data[3:0]);
      REG_PIC_WIDTH:   shadow_width  = int'(data[9:0]);
      REG_PIC_HEIGHT:  shadow_height = int'(data[9:0]);
      default: begin
        apply_armed = 1'b1;
        apply_index = int'(data);
        apply_log_done[apply_log_count - 1] = reg_epoch + 1;
      end
    endcase
    reg_busy = 1'b0;
    reg_epoch++;
  endtask

  // ===========================================================================
  //  Source buffer
  // ===========================================================================
  logic [159:0] slot_cb [2][256];
  logic [159:0] slot_cr [2][256];
  logic [159:0] slot_y  [2][256];
  int           slot_owner [2];
  bit           slot_live  [2];
  logic [255:0] slot_reads [2];

  function automatic logic [159:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fill_slot(input int seq_number, input int source_ctu);
    int slot;
    int base;
    slot = seq_number % 2;
    base = 768 * source_ctu;
    for (int b = 0; b < 256; b++) begin
      slot_cb[slot][b] = source_mem[base + b][159:0];
      slot_cr[slot][b] = source_mem[base + 256 + b][159:0];
      slot_y[slot][b]  = source_mem[base + 512 + b][159:0];
    end
    slot_owner[slot] = seq_number;
    slot_live[slot]  = 1'b1;
    slot_reads[slot] = '0;
  endtask

  // ===========================================================================
  //  Luma map loader model
  // ===========================================================================
  // Follows the loader rules of the West port so that the bench knows which
  // accepted words open a sequenced CTU and whether it starts a picture.
  int  load_count;
  bit  load_hunt;
  bit  load_pic;
  int  load_epoch;
  bit  load_armed;
  int  load_index;
  int  next_seq;
  bit  ctu_pic   [PHASE_CTUS];
  int  ctu_epoch [PHASE_CTUS];
  bit  ctu_armed [PHASE_CTUS];
  int  ctu_index [PHASE_CTUS];

  task automatic loader_reset();
    load_count = 0;
    load_hunt  = 1'b1;
    next_seq   = 0;
  endtask

  task automatic loader_open(input logic [31:0] word);
    load_count = 1;
    load_pic   = word[20];
    load_epoch = reg_epoch;
    load_armed = apply_armed;
    load_index = apply_index;
  endtask

  task automatic loader_accept(input logic [31:0] word);
    bit ctu_start;
    bit pic_start;
    ctu_start = word[19];
    pic_start = word[20];
    if (load_hunt) begin
      if (ctu_start && pic_start) begin
        load_hunt = 1'b0;
        loader_open(word);
      end
    end else if (load_count == 0) begin
      if (ctu_start) loader_open(word);
    end else if (ctu_start || pic_start) begin
      if (ctu_start) loader_open(word);
      else load_count = 0;
    end else begin
      load_count++;
    end

    if (load_count == 256) begin
      if (next_seq == PHASE_CTUS) fail("more CTUs in one phase than the bench can follow");
      ctu_pic[next_seq]   = load_pic;
      ctu_epoch[next_seq] = load_epoch;
      ctu_armed[next_seq] = load_armed;
      ctu_index[next_seq] = load_index;
      next_seq++;
      load_count = 0;
    end
  endtask

  function automatic bit map_started(input int seq_number);
    return next_seq > seq_number || (next_seq == seq_number && load_count > 0);
  endfunction

  // ===========================================================================
  //  West queue
  // ===========================================================================
  logic [7:0] west_op    [SCRIPT_LINES];
  int         west_first [SCRIPT_LINES];
  int         west_count [SCRIPT_LINES];
  int         west_head  = 0;
  int         west_tail  = 0;
  bit         map_active = 1'b0;
  int         map_index;
  int         map_left;
  int         west_gap   = 0;
  int         east_stall = 0;

  task automatic west_push(input logic [7:0] op, input int first, input int count);
    west_op[west_tail]    = op;
    west_first[west_tail] = first;
    west_count[west_tail] = count;
    west_tail++;
  endtask

  // ===========================================================================
  //  East checking state
  // ===========================================================================
  int           phase           = 0;
  int           expect_ptr      = 0;
  int           mismatches      = 0;
  int           totals_in_phase;
  int           east_words      = 0;
  int           ctu_total_count = 0;
  int           ctu_sized_count = 0;
  bit           ctu_open;
  logic [255:0] covered;
  bit           cur_sized;
  int           cur_ex;
  int           cur_ey;
  bit           pos_known;
  int           pos_x;
  int           pos_y;
  bit           hold_pending    = 1'b0;
  logic [34:0]  hold_word;
  int           east_idle       = 0;
  bit           have_last       = 1'b0;
  int           last_total_cycle;
  int           ctu_cycles_max  = 0;

  function automatic string word_text(input logic [34:0] word);
    if (word[33])
      return $sformatf("%09h total sequence=%0d cost=%0d last=%0d",
                       word, word[32:24], word[23:0], word[34]);
    return $sformatf("%09h leaf x=%0d y=%0d w=%0d h=%0d mode=%0d dm_mode=%0d inherited=%0d last=%0d",
                     word, 4 * word[32:29], 4 * word[28:25], 4 << word[24:23], 4 << word[22:21],
                     word[20:19], word[18:12], word[11], word[34]);
  endfunction

  function automatic logic [255:0] rect_mask(input int ex, input int ey);
    logic [255:0] mask;
    mask = '0;
    for (int uy = 0; uy < ey; uy++)
      for (int ux = 0; ux < ex; ux++) mask[16 * uy + ux] = 1'b1;
    return mask;
  endfunction

  function automatic int clamp_units(input int units);
    return (units < 0) ? 0 : (units > 16) ? 16 : units;
  endfunction

  task automatic phase_reset();
    totals_in_phase = 0;
    ctu_open        = 1'b0;
    covered         = '0;
    hold_pending    = 1'b0;
    have_last       = 1'b0;
    pos_known       = 1'b0;
    slot_live[0]    = 1'b0;
    slot_live[1]    = 1'b0;
    loader_reset();
    registers_reset();
  endtask

  // Working set and position of the CTU whose first East word arrives
  task automatic open_ctu();
    int  t;
    bit  maybe_apply;
    int  cols;
    t = totals_in_phase;
    if (t >= next_seq)
      fail($sformatf("East word of CTU %0d (phase %0d) before its luma map was complete", t, phase));

    maybe_apply = (ctu_armed[t] && ctu_index[t] == t) || (apply_armed && apply_index == t);
    for (int i = 0; i < apply_log_count; i++)
      if (apply_log_value[i] == t && (apply_log_done[i] < 0 || apply_log_done[i] > ctu_epoch[t]))
        maybe_apply = 1'b1;
    if (maybe_apply) begin
      if (reg_epoch == ctu_epoch[t] && !reg_busy) begin
        work_known  = 1'b1;
        work_bound  = shadow_bound;
        work_width  = shadow_width;
        work_height = shadow_height;
      end else begin
        work_known  = 1'b0;
      end
      if (apply_armed && apply_index == t) apply_armed = 1'b0;
    end

    // A PIC_WIDTH or PIC_HEIGHT of 0 reads as 1, but the interface does not
    // say what the evaluation uses, so the size is taken as unknown.
    if (work_known && (work_width == 0 || work_height == 0)) work_known = 1'b0;

    if (ctu_pic[t]) begin
      pos_known = 1'b1;
      pos_x     = 0;
      pos_y     = 0;
    end else if (pos_known && work_known) begin
      cols = (work_width + 15) / 16;
      if (pos_x + 1 >= cols) begin
        pos_x = 0;
        pos_y = pos_y + 1;
      end else begin
        pos_x = pos_x + 1;
      end
    end else begin
      pos_known = 1'b0;
    end

    cur_sized = pos_known && work_known;
    if (cur_sized) begin
      cur_ex = clamp_units(work_width - 16 * pos_x);
      cur_ey = clamp_units(work_height - 16 * pos_y);
    end
    covered  = '0;
    ctu_open = 1'b1;
  endtask

  task automatic check_leaf(input logic [34:0] word);
    int  ux, uy, wu, hu, depth;
    ux    = int'(word[32:29]);
    uy    = int'(word[28:25]);
    wu    = 1 << word[24:23];
    hu    = 1 << word[22:21];
    depth = 8 - int'(word[24:23]) - int'(word[22:21]);

    if (word[10:0] != 11'd0)
      fail($sformatf("leaf with reserved bits set: %s", word_text(word)));
    if (word[18:12] < 7'd2 || word[18:12] > 7'd66)
      fail($sformatf("leaf with a DM mode outside 2 to 66: %s", word_text(word)));
    if (ux % wu != 0 || uy % hu != 0)
      fail($sformatf("leaf not aligned to its size: %s", word_text(word)));
    if (ux + wu > 16 || uy + hu > 16)
      fail($sformatf("leaf outside the CTU: %s", word_text(word)));
    for (int y = uy; y < uy + hu && y < 16; y++)
      for (int x = ux; x < ux + wu && x < 16; x++) begin
        if (covered[16 * y + x])
          fail($sformatf("leaf overlaps an earlier leaf of CTU %0d: %s", totals_in_phase, word_text(word)));
        covered[16 * y + x] = 1'b1;
        if (cur_sized && (x >= cur_ex || y >= cur_ey))
          fail($sformatf("leaf outside the picture (CTU %0d at %0d,%0d): %s",
                         totals_in_phase, pos_x, pos_y, word_text(word)));
      end
    if (work_known && word[11] && depth >= work_bound)
      fail($sformatf("inherited leaf at depth %0d with B = %0d: %s", depth, work_bound, word_text(word)));
    if (work_known && !word[11] && depth < work_bound)
      fail($sformatf("searched leaf at depth %0d with B = %0d: %s", depth, work_bound, word_text(word)));
  endtask

  task automatic check_total(input logic [34:0] word);
    int           ex;
    int           ey;
    int           slot;
    logic [255:0] area;

    if (int'(word[32:24]) != (totals_in_phase & 511))
      fail($sformatf("total word of CTU %0d (phase %0d) carries sequence %0d",
                     totals_in_phase, phase, word[32:24]));

    // Leaves tile an anchored rectangle, the in-picture part of the CTU
    if (cur_sized) begin
      ex = cur_ex;
      ey = cur_ey;
    end else begin
      ex = 0;
      while (ex < 16 && covered[ex]) ex++;
      ey = 0;
      while (ey < 16 && covered[16 * ey]) ey++;
    end
    area = rect_mask(ex, ey);
    if (covered != area)
      fail($sformatf("leaves of CTU %0d (phase %0d) do not tile its %0dx%0d in-picture part",
                     totals_in_phase, phase, 4 * ex, 4 * ey));
    if (covered == '0 && word[23:0] != 24'd0)
      fail($sformatf("CTU %0d outside the picture has total %0d", totals_in_phase, word[23:0]));

    slot = totals_in_phase % 2;
    if (slot_live[slot] && slot_owner[slot] == totals_in_phase) begin
      if (cur_sized && (slot_reads[slot] & ~area) != '0)
        fail($sformatf("CTU %0d read source blocks outside the picture", totals_in_phase));
      slot_live[slot] = 1'b0;
    end

    if (cur_sized) ctu_sized_count++;
    if (have_last && cycle - last_total_cycle > ctu_cycles_max)
      ctu_cycles_max = cycle - last_total_cycle;
    have_last        = 1'b1;
    last_total_cycle = cycle;
    ctu_total_count++;
    totals_in_phase++;
    ctu_open = 1'b0;
  endtask

  task automatic east_word(input logic [34:0] word);
    logic [34:0] expected;
    int          index;
    east_words++;
    if (expect_ptr >= phase_end[phase])
      fail($sformatf("East word beyond the %0d expected words of phase %0d: %s",
                     phase_end[phase] - phase_first[phase], phase, word_text(word)));

    expected = expect_mem[expect_ptr][34:0];
    index    = expect_ptr;
    expect_ptr++;
    if (word != expected && !failed) begin
      mismatches++;
      $display("mismatch at expect.hex line %0d (word %0d of phase %0d)",
               index, index - phase_first[phase], phase);
      $display("  expected %s", word_text(expected));
      $display("  received %s", word_text(word));
      if (mismatches >= MISMATCH_LIMIT)
        fail($sformatf("%0d East words differ from the model", mismatches));
    end

    if (word[33] != word[34])
      fail($sformatf("kind bit and dec_last disagree: %s", word_text(word)));
    if (!ctu_open) open_ctu();
    if (word[34]) check_total(word);
    else check_leaf(word);
  endtask

  // ===========================================================================
  //  clk domain: source reads, East, West, protocol checks
  // ===========================================================================
  // One process handles a clk edge in a fixed order: reads take the slot
  // contents from before the edge, then the East word may free a slot, and
  // only then the West side may refill it.
  always @(posedge clk) begin : clk_side
    logic [159:0] c_block;
    logic [159:0] y_block;
    bit           east_move;
    bit           offered;
    int           slot;

    cycle++;

    // Source reads
    c_block = random_block();
    y_block = random_block();
    if (src_c_re) begin
      slot = int'(src_c_addr[9]);
      c_block = src_c_addr[8] ? slot_cr[slot][src_c_addr[7:0]] : slot_cb[slot][src_c_addr[7:0]];
      if (clk_armed && rst_n) begin
        if (!slot_live[slot] || !map_started(slot_owner[slot]))
          fail($sformatf("chroma read of slot %0d block %0d, which holds no CTU under evaluation",
                         slot, src_c_addr[7:0]));
        slot_reads[slot][src_c_addr[7:0]] = 1'b1;
      end
    end
    if (src_y_re) begin
      slot = int'(src_y_addr[8]);
      y_block = slot_y[slot][src_y_addr[7:0]];
      if (clk_armed && rst_n) begin
        if (!slot_live[slot] || !map_started(slot_owner[slot]))
          fail($sformatf("luma read of slot %0d block %0d, which holds no CTU under evaluation",
                         slot, src_y_addr[7:0]));
        slot_reads[slot][src_y_addr[7:0]] = 1'b1;
      end
    end
    src_c_rdata <= c_block;
    src_y_rdata <= y_block;

    // Reset and hold rules
    if (clk_armed && !rst_n && (lmap_ready || dec_valid))
      fail($sformatf("lmap_ready %0d, dec_valid %0d while rst_n is low", lmap_ready, dec_valid));
    if (clk_armed && rst_n && hold_pending && dec_valid && {dec_last, dec_data} != hold_word)
      fail($sformatf("dec_data changed while dec_ready was low: %s became %s",
                     word_text(hold_word), word_text({dec_last, dec_data})));
    hold_pending = clk_armed && rst_n && dec_valid && !dec_ready;
    hold_word    = {dec_last, dec_data};

    // East
    east_move = clk_armed && rst_n && dec_valid && dec_ready;
    if (east_move) east_word({dec_last, dec_data});
    dec_ready <= (east_stall == 0) || ($urandom % 100 >= east_stall);

    // West
    offered = 1'b0;
    if (rst_n) begin
      if (lmap_valid && lmap_ready && map_active) begin
        loader_accept(lmap_data);
        map_index++;
        map_left--;
        if (map_left == 0) map_active = 1'b0;
      end
      while (!map_active && west_head != west_tail) begin
        if (west_op[west_head] == CMD_FILL) begin
          if (west_first[west_head] >= 2 && totals_in_phase < west_first[west_head] - 1) break;
          fill_slot(west_first[west_head], west_count[west_head]);
        end else if (west_count[west_head] > 0) begin
          map_active = 1'b1;
          map_index  = west_first[west_head];
          map_left   = west_count[west_head];
        end
        west_head++;
      end
      offered = map_active && ((west_gap == 0) || ($urandom % 100 >= west_gap));
    end
    lmap_valid <= offered;
    lmap_data  <= offered ? map_mem[map_index][31:0] : $urandom;

    // Watchdog
    if (expect_ptr < phase_end[phase] && !east_move) east_idle++;
    else east_idle = 0;
    if (east_idle >= EAST_TIMEOUT)
      fail($sformatf("no East word for %0d clk cycles while word %0d of phase %0d is due",
                     EAST_TIMEOUT, expect_ptr - phase_first[phase], phase));
    if (cycle >= CYCLE_LIMIT)
      fail($sformatf("run limit of %0d clk cycles reached", CYCLE_LIMIT));
  end

  // ===========================================================================
  //  Ring receiver
  // ===========================================================================
  // Frames on ring_out are collected as the next node would read them. A
  // frame that saw ring_rst_n low is marked cut and never answers a request.
  logic [71:0] rx_frame;
  int          rx_index  = 0;
  int          rx_length;
  bit          rx_cut;
  bit          rx_active = 1'b0;
  logic [71:0] rx_q_frame [$];
  bit          rx_q_cut   [$];
  int          rx_q_cycle [$];

  always @(posedge ring_clk) begin : ring_side
    ring_cycle++;
    if (ring_armed && !ring_rst_n && ring_out != RING_IDLE)
      fail($sformatf("ring_out carries %02h while ring_rst_n is low", ring_out));

    if (rx_active) begin
      if (rx_index < 9) rx_frame[8 * rx_index +: 8] = ring_out;
      if (rx_index == 1) rx_length = int'(ring_out);
      if (!ring_rst_n) rx_cut = 1'b1;
      rx_index++;
      if (rx_index == 2 + rx_length) begin
        rx_q_frame.push_back(rx_frame);
        rx_q_cut.push_back(rx_cut);
        rx_q_cycle.push_back(ring_cycle);
        rx_active = 1'b0;
      end
    end else if (ring_armed && ring_out == RING_START) begin
      rx_active = 1'b1;
      rx_index  = 1;
      rx_frame  = '0;
      rx_frame[7:0] = RING_START;
      rx_cut    = !ring_rst_n;
    end else if (ring_armed && ring_out != RING_IDLE) begin
      fail($sformatf("ring_out carries %02h outside a frame", ring_out));
    end
  end

  // ===========================================================================
  //  Ring host
  // ===========================================================================
  function automatic logic [7:0] frame_check(input logic [71:0] frame);
    logic [7:0] sum;
    sum = 8'h00;
    for (int i = 1; i <= 7; i++) sum = sum + frame[8 * i +: 8];
    return 8'hFF - sum;
  endfunction

  function automatic logic [71:0] make_frame(input logic [7:0] dest, input logic [7:0] op,
                                             input logic [7:0] register, input logic [15:0] data);
    logic [71:0] frame;
    frame = {8'h00, 8'h00, data[15:8], data[7:0], register, op, dest, 8'd7, RING_START};
    frame[71:64] = frame_check(frame);
    return frame;
  endfunction

  function automatic string frame_text(input logic [71:0] frame);
    return $sformatf("%02h %02h %02h %02h %02h %02h %02h %02h %02h",
                     frame[7:0], frame[15:8], frame[23:16], frame[31:24], frame[39:32],
                     frame[47:40], frame[55:48], frame[63:56], frame[71:64]);
  endfunction

  // Drops cut frames; any other frame that nobody asked for fails the run
  task automatic rx_drain();
    while (rx_q_frame.size() != 0) begin
      if (!rx_q_cut[0])
        fail($sformatf("frame on ring_out that the host did not send: %s", frame_text(rx_q_frame[0])));
      void'(rx_q_frame.pop_front());
      void'(rx_q_cut.pop_front());
      void'(rx_q_cycle.pop_front());
    end
  endtask

  // Drives a frame from just after a ring_clk edge and returns just after
  // the edge that samples its CHECK byte
  task automatic ring_drive(input logic [71:0] frame);
    ring_in = frame[7:0];
    for (int i = 1; i < 9; i++) begin
      ring_tick();
      ring_in = frame[8 * i +: 8];
    end
    ring_tick();
  endtask

  // Sends one frame and returns the first whole frame that comes back
  task automatic ring_exchange(input logic [71:0] frame, output logic [71:0] reply,
                              input string what = "frame");
    int start;
    rx_drain();
    ring_tick();
    start = ring_cycle;
    ring_drive(frame);
    ring_in = RING_IDLE;
    ring_receive(frame, start, reply, what);
  endtask

  // Takes the next whole frame off the receiver and checks its framing
  task automatic ring_receive(input logic [71:0] frame, input int start,
                              output logic [71:0] reply, input string what);
    bit got;
    got = 1'b0;
    while (!got) begin
      while (rx_q_frame.size() != 0 && !got) begin
        if (rx_q_cut[0]) begin
          void'(rx_q_frame.pop_front());
          void'(rx_q_cut.pop_front());
          void'(rx_q_cycle.pop_front());
        end else begin
          reply = rx_q_frame.pop_front();
          void'(rx_q_cut.pop_front());
          if (rx_q_cycle.pop_front() - start > RING_LIMIT)
            fail($sformatf("%s returned after more than %0d ring_clk cycles: %s",
                           what, RING_LIMIT, frame_text(frame)));
          got = 1'b1;
        end
      end
      if (!got) begin
        if (ring_cycle - start > RING_LIMIT)
          fail($sformatf("%s did not return within %0d ring_clk cycles: %s",
                         what, RING_LIMIT, frame_text(frame)));
        ring_tick();
      end
    end

    if (reply[15:8] != 8'd7 || reply[71:64] != frame_check(reply))
      fail($sformatf("frame returned with a bad LENGTH or CHECK: sent %s, got %s",
                     frame_text(frame), frame_text(reply)));
    if (reply[39:0] != frame[39:0])
      fail($sformatf("frame header changed on the ring: sent %s, got %s",
                     frame_text(frame), frame_text(reply)));
  endtask

  // Write or read at node 0, repeated while REFUSED
  task automatic ring_access(input logic [7:0] op, input logic [7:0] register,
                             input logic [15:0] data, output logic [15:0] value);
    logic [71:0] frame;
    logic [71:0] reply;
    logic [7:0]  status;
    frame = make_frame(8'h00, op, register, data);
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      ring_exchange(frame, reply);
      status = reply[63:56];
      if (status == 8'h01) begin
        value = reply[55:40];
        return;
      end
      if (status != 8'h02)
        fail($sformatf("access came back with STATUS %02h: %s", status, frame_text(reply)));
      repeat (1 + $urandom % 8) ring_tick();
    end
    fail($sformatf("access refused %0d times: %s", RING_TRIES, frame_text(frame)));
  endtask

  task automatic ring_enumerate(input string what = "enumeration");
    logic [71:0] frame;
    logic [71:0] reply;
    frame = make_frame(8'h00, OP_ENUM, 8'h00, 16'h0000);
    ring_exchange(frame, reply, what);
    if (reply[63:56] != 8'h01 || reply[47:40] != 8'h01 || reply[55:48] != 8'h00)
      fail($sformatf("enumeration came back as %s", frame_text(reply)));
  endtask

  // A read to node 5 carries 0xA5 and 0x00 as content, and a write to node 5
  // follows it. Both must come back untouched, and the script reads the
  // register afterwards to show that the write was not performed.
  task automatic ring_through(input logic [7:0] register, input logic [15:0] data);
    logic [71:0] frame;
    logic [71:0] reply;
    frame = make_frame(8'h05, OP_READ, REG_SEQUENCE, 16'h00A5);
    ring_exchange(frame, reply);
    if (reply != frame)
      fail($sformatf("frame for node 5 changed: sent %s, got %s", frame_text(frame), frame_text(reply)));
    frame = make_frame(8'h05, OP_WRITE, register, data);
    ring_exchange(frame, reply);
    if (reply != frame)
      fail($sformatf("frame for node 5 changed: sent %s, got %s", frame_text(frame), frame_text(reply)));
  endtask

  // The enumerate frame gives the node a new address, and the read frame
  // follows after gap IDLE bytes. The read must be answered at the new
  // address and pass unchanged at the old one. A last enumeration puts the
  // node back at address 0.
  task automatic ring_enumerate_read(input logic [7:0] address, input logic [7:0] dest,
                                     input logic [7:0] register, input int gap,
                                     input logic [15:0] expected);
    logic [71:0] enumerate;
    logic [71:0] read;
    logic [71:0] enumerate_reply;
    logic [71:0] read_reply;
    int          start;
    int          read_start;
    enumerate = make_frame(8'h00, OP_ENUM, 8'h00, {8'h00, address});
    read      = make_frame(dest, OP_READ, register, 16'h0000);

    rx_drain();
    ring_tick();
    start = ring_cycle;
    ring_drive(enumerate);
    repeat (gap) begin
      ring_in = RING_IDLE;
      ring_tick();
    end
    read_start = ring_cycle;
    ring_drive(read);
    ring_in = RING_IDLE;
    ring_receive(enumerate, start, enumerate_reply, "enumeration");
    ring_receive(read, read_start, read_reply, "read behind an enumeration");

    if (enumerate_reply[63:56] != 8'h01 || enumerate_reply[47:40] != address + 8'd1 ||
        enumerate_reply[55:48] != 8'h00)
      fail($sformatf("enumeration to address %02h came back as %s", address,
                     frame_text(enumerate_reply)));
    if (dest == address) begin
      if (read_reply[63:56] != 8'h01 || read_reply[55:40] != expected)
        fail($sformatf("read of new address %02h %0d IDLE after enumeration, not %04h DONE: %s",
                       address, gap, expected, frame_text(read_reply)));
    end else if (read_reply != read) begin
      fail($sformatf("read of old address %02h %0d IDLE after enumeration changed: %s",
                     dest, gap, frame_text(read_reply)));
    end
    ring_enumerate();
  endtask

  task automatic ring_read_core(input logic [7:0] register);
    logic [71:0] frame;
    logic [71:0] reply;
    frame = make_frame(8'h00, OP_READ, register, 16'h0000);
    ring_exchange(frame, reply);
    if (rst_n) fail("rst_n rose during a READ_CORE");
    if (reply[63:56] != 8'h02)
      fail($sformatf("read of register %02h during core reset came back with STATUS %02h",
                     register, reply[63:56]));
  endtask

  bit ring_cut = 1'b0;

  // A read frame is cut by ring_rst_n somewhere between entering and leaving
  // the node. Its bytes still due are held at IDLE so that no content byte
  // can look like START after the release.
  task automatic ring_reset(input int cycles);
    logic [71:0] frame;
    int          cut_after;
    frame     = make_frame(8'h00, OP_READ, REG_SEQUENCE, 16'h0000);
    cut_after = 2 + $urandom % 11;
    ring_cut  = 1'b0;
    rx_drain();
    fork
      begin
        for (int i = 0; i < 9 && !ring_cut; i++) begin
          ring_tick();
          ring_in = ring_cut ? RING_IDLE : frame[8 * i +: 8];
        end
        if (!ring_cut) ring_tick();
        ring_in = RING_IDLE;
      end
      begin
        repeat (cut_after) @(posedge ring_clk);
        #(1.3 + 0.05 * ($urandom % 100));
        ring_cut   = 1'b1;
        ring_rst_n = 1'b0;
        repeat (cycles > 0 ? cycles : 1) @(posedge ring_clk);
        #(1.3 + 0.05 * ($urandom % 100));
        ring_rst_n = 1'b1;
      end
    join
    ring_in = RING_IDLE;

    // The node leaves reset at the second edge after the release, so the
    // first frame it must take has its START sampled at the third edge.
    ring_tick();
    ring_enumerate("enumeration sampled at the first ring_clk edge after the ring reset ends");
  endtask

  // ===========================================================================
  //  Core reset
  // ===========================================================================
  task automatic next_phase();
    phase++;
    if (phase >= PHASES) fail("more than 16 phases");
    expect_ptr = phase_first[phase];
    phase_reset();
  endtask

  // A core reset opens at READ_CORE or CORE_RESET, whichever comes first, and
  // the next phase starts there. CORE_RESET then counts its cycles and
  // releases rst_n.
  int reset_start;

  task automatic core_reset_open();
    clk_sub_cycle();
    core_reset_assert();
  endtask

  task automatic core_reset_assert();
    west_head   = west_tail;
    map_active  = 1'b0;
    rst_n       = 1'b0;
    reset_start = cycle;
    next_phase();
  endtask

  task automatic core_reset_close(input int cycles);
    while (cycle - reset_start < cycles) @(posedge clk);
    clk_sub_cycle();
    rst_n = 1'b1;
  endtask

  // The node samples CHECK at the ninth ring_clk edge after START and raises
  // its request there. rst_n falls about eight clk cycles later, after the
  // write has reached the registers but well before the handshake closes
  // three ring_clk cycles on, so the reset must clear the written value.
  task automatic ring_write_reset(input logic [7:0] register, input logic [15:0] data,
                                  input int cycles);
    logic [71:0] frame;
    logic [71:0] reply;
    frame = make_frame(8'h00, OP_WRITE, register, data);
    fork
      ring_exchange(frame, reply);
      begin
        ring_tick();
        repeat (9) @(posedge ring_clk);
        repeat (6) @(posedge clk);
        core_reset_open();
        core_reset_close(cycles);
      end
    join
    if (reply[63:56] != 8'h01)
      fail($sformatf("write before a core reset came back with STATUS %02h: %s",
                     reply[63:56], frame_text(reply)));
  endtask

  // rst_n falls offset ns after the ring_clk edge that samples OP, the fourth
  // edge after the one at which START is driven, or before it when offset is
  // negative. At a 1 ns clk period, a whole number of ns keeps the fall as far
  // from the clk edges as the ring_clk edges are.
  task automatic ring_access_reset(input logic [7:0] op, input logic [7:0] register,
                                   input logic [15:0] data, input int offset, input int cycles);
    logic [71:0] frame;
    logic [71:0] reply;
    logic [71:0] refused;
    string       kind;
    frame = make_frame(8'h00, op, register, data);
    kind  = "read";
    if (op == OP_WRITE) kind = "write";
    fork
      ring_exchange(frame, reply);
      begin
        @(posedge ring_clk);
        #(40.0 + offset);
        core_reset_assert();
        core_reset_close(cycles);
      end
    join

    // Only STATUS and CHECK may change
    refused        = frame;
    refused[63:56] = 8'h02;
    refused[71:64] = frame_check(refused);
    if (reply != refused)
      fail($sformatf("%s with rst_n low %0d ns from OP for %0d cycles came back as %s, not %s",
                     kind, offset, cycles, frame_text(reply), frame_text(refused)));
  endtask

  // ===========================================================================
  //  Script
  // ===========================================================================
  task automatic run_script();
    logic [63:0] command;
    logic [7:0]  op;
    logic [15:0] value;
    int          pc;
    int          first;
    int          count;

    pc = 0;
    while (1) begin
      if (pc >= script_count) fail("script.hex ends without END");
      command = script_mem[pc][63:0];
      op      = command[63:56];
      case (op)
        CMD_FILL: begin
          if (int'(command[31:0]) >= source_count / 768)
            fail($sformatf("FILL of source CTU %0d, which source.hex does not hold", command[31:0]));
          west_push(op, int'(command[47:32]), int'(command[31:0]));
        end

        CMD_MAP: begin
          first = int'(command[31:0]);
          count = int'(command[47:32]);
          if (first + count > map_count)
            fail($sformatf("MAP of words %0d to %0d, beyond map.hex", first, first + count - 1));
          west_push(op, first, count);
        end

        CMD_WRITE: begin
          write_started(command[23:16], command[15:0]);
          ring_access(OP_WRITE, command[23:16], command[15:0], value);
          write_done(command[23:16], command[15:0]);
        end

        CMD_READ: begin
          ring_access(OP_READ, command[39:32], 16'h0000, value);
          if ((value & command[31:16]) != (command[15:0] & command[31:16]))
            fail($sformatf("register %02h read %04h, expected %04h under mask %04h",
                           command[39:32], value, command[15:0], command[31:16]));
        end

        CMD_WAIT_DEC: begin
          if (int'(command[31:0]) > phase_totals[phase])
            fail($sformatf("WAIT_DEC %0d, but phase %0d expects %0d totals",
                           command[31:0], phase, phase_totals[phase]));
          while (totals_in_phase < int'(command[31:0])) @(posedge clk);
        end

        CMD_WAIT:       repeat (int'(command[31:0])) @(posedge clk);
        CMD_CORE_RESET: begin
          if (rst_n) core_reset_open();
          core_reset_close(int'(command[31:0]));
        end

        CMD_RING_RESET: ring_reset(int'(command[31:0]));
        CMD_ENUMERATE:  ring_enumerate();

        CMD_STALLS: begin
          east_stall = int'(command[15:8]);
          west_gap   = int'(command[7:0]);
          if (east_stall > 99 || west_gap > 99)
            fail($sformatf("STALLS of %0d and %0d percent", east_stall, west_gap));
        end

        CMD_READ_CORE: begin
          if (pc + 1 >= script_count || script_mem[pc + 1][63:56] != CMD_CORE_RESET &&
              script_mem[pc + 1][63:56] != CMD_READ_CORE)
            fail($sformatf("READ_CORE at script line %0d is not followed by CORE_RESET", pc));
          if (rst_n) core_reset_open();
          ring_read_core(command[39:32]);
        end

        CMD_ENUMERATE_READ: begin
          ring_enumerate_read(command[55:48], command[47:40], command[39:32],
                              int'(command[31:24]), command[15:0]);
        end

        CMD_ACCESS_RESET: begin
          if (command[31:24] != OP_WRITE && command[31:24] != OP_READ)
            fail($sformatf("ACCESS_RESET with OP %02h at script line %0d", command[31:24], pc));
          if ($signed(command[55:48]) < -40)
            fail($sformatf("ACCESS_RESET at script line %0d falls before its frame", pc));
          ring_access_reset(command[31:24], command[23:16], command[15:0],
                            int'($signed(command[55:48])), int'(command[47:32]));
        end

        CMD_THROUGH:     ring_through(command[23:16], command[15:0]);
        CMD_WRITE_RESET: ring_write_reset(command[23:16], command[15:0], int'(command[47:32]));
        CMD_END:         return;
        default:         fail($sformatf("unknown command %016h at script line %0d", command, pc));
      endcase
      pc++;
    end
  endtask

  // ===========================================================================
  //  Main
  // ===========================================================================
  initial begin : main
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    ring_offset_ns = 3.0 * period_ns + period_ns * (0.1 + 0.03 * (seed % 10) + ((seed % 2 != 0) ? 0.5 : 0.0));
    case_dir = {"tests/cases/", case_name};
    load_case();
    phase_reset();
    setup_done = 1'b1;

    // Both resets act before any output is judged
    #0.2;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    clk_armed  = 1'b1;
    ring_armed = 1'b1;
    fork
      begin
        repeat (20 + $urandom % 8) @(posedge clk);
        clk_sub_cycle();
        rst_n = 1'b1;
      end
      begin
        repeat (4 + $urandom % 3) @(posedge ring_clk);
        #(1.7 + 0.05 * ($urandom % 100));
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) ring_tick();
    ring_enumerate();

    run_script();

    // END: every word of the last phase, then a quiet tail
    while (expect_ptr < phase_end[phase]) @(posedge clk);
    for (int p = phase + 1; p < PHASES; p++)
      if (phase_end[p] > phase_first[p])
        fail($sformatf("expect.hex holds words of phase %0d, which the script never reaches", p));
    repeat (256) @(posedge clk);
    repeat (4) ring_tick();
    rx_drain();
    if (mismatches > 0) fail($sformatf("%0d East words differ from the model", mismatches));

    if (!failed) begin
      $display("case %s: %0d East words, %0d CTUs, picture size known for %0d, %0d phases",
               case_name, east_words, ctu_total_count, ctu_sized_count, phase + 1);
      if (case_name == "workload") $display("FIGURE ctu_cycles %0d", ctu_cycles_max);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
