.. ============================================================================
.. units.rst : unit partitioning and internal interfaces
.. ============================================================================

=======================
Gerenuk-CPE Unit Design
=======================

1 Partitioning
==============

The RTL is split into three groups of units. The control group walks the
luma tree, expands the searches, computes reference availability, compares
costs and writes the leaf decisions. The datapath group issues the 4x4 blocks,
reads the north ports, keeps the reference store, predicts and computes the
SATD of every block. The periphery group holds the ports other than the north
ones, the memories, the register set and the ring. The next table gives the
modules. Every module is in its own file ``rtl/<module>.sv``.

.. table:: Modules

   ======================  =========  ================================================
   module                  group      function
   ======================  =========  ================================================
   gerenuk_cpe             top        ports, units, memory wrappers, resets, scan ports
   cpe_pkg                 all        shared constants
   cpe_control             control    control group top
   cpe_luma_state          control    luma split state flops and their load
   cpe_resolver            control    tree walk, search expansion, node stream
   cpe_cost_compare        control    mode and split compare, CTU total
   cpe_leaf_writer         control    leaf decision build and leaf memory writes
   cpe_datapath            datapath   datapath top, block issue, north addresses
   cpe_ref_store           datapath   frontier, root interior store, above line
   cpe_ref_prep            datapath   reference gather, substitution, DC, planar
   cpe_lm_derive           datapath   LM neighbour pairs and parameters
   cpe_pred_lane           datapath   one prediction lane with its north registers
   cpe_satd_lane           datapath   one SATD lane (residual, Hadamard, absolute)
   cpe_satd_sum            datapath   16-input sum and per-mode accumulation
   cpe_west_loader         periphery  luma map framing and bank writes
   cpe_east_output         periphery  decision words from the leaf memories
   cpe_register_set        periphery  shadow and working sets, status, clk side
   cpe_ring_node           periphery  ring frames, addressing, ring side
   cpe_clock_gate          periphery  kit ICG wrapper
   cpe_reset_sync          periphery  reset synchronizer wrapper
   cpe_bit_sync            periphery  two-flop synchronizer wrapper
   cpe_sram_256x32         periphery  fakeram7_256x32 wrapper
   cpe_sram_256x34         periphery  fakeram7_256x34 wrapper
   cpe_sram_256x128        periphery  fakeram_256x128 wrapper
   ======================  =========  ================================================

The top instantiates ``u_control``, ``u_datapath``, ``u_west``, ``u_east``,
``u_registers``, ``u_ring`` and the six memory wrappers ``u_lmap_mem0``,
``u_lmap_mem1``, ``u_above_mem0``, ``u_above_mem1``, ``u_leaf_mem0`` and
``u_leaf_mem1``. Each wrapper holds its macro as ``u_macro``. The datapath
instantiates its lanes as ``g_lane[i].u_pred_lane`` and
``g_lane[i].u_satd_lane`` for i = 0 to 15, so that the flow finds every lane
register by the name ``g_lane[i].``.

2 Conventions
=============

Every functional flip-flop has a synchronous, active-high reset or none.
``reset`` is the synchronized core reset and ``ring_reset`` the synchronized
ring reset. Register groups that load under an enable are clocked through
``cpe_clock_gate``, whose enable is forced on while ``reset`` is high. Every
clock gate has ``scan_en`` on its test enable.

The north capture registers take ``src_c_rdata`` and ``src_y_rdata`` on their
D pins with no logic, reset or enable in front, and ``src_c_addr``,
``src_c_re``, ``src_y_addr`` and ``src_y_re`` come straight from flip-flops.
A pipeline stage holds at most a 24-bit addition with a 2:1 multiplexer, or
about 20 gate levels. Products get a stage of their own.

3 Control to Datapath
=====================

3.1 Node Stream
---------------

The control group sends each node to be evaluated, in evaluation order, with a
valid and ready handshake. The next table gives the fields.

.. table:: Node stream

   ===================  =====  ====================================================
   signal               bits   meaning
   ===================  =====  ====================================================
   node_valid           1      a node is offered
   node_ready           1      the datapath takes it at this edge
   node_ctu_first       1      first node of a CTU
   node_ctu_x           5      cx of the CTU, with node_ctu_first
   node_ctu_top         1      cy = 0, with node_ctu_first
   node_slot            1      source slot of the CTU, with node_ctu_first
   node_x, node_y       4, 4   x0 / 4 and y0 / 4
   node_width           2      log2(w) - 2
   node_height          2      log2(h) - 2
   node_dm_mode         7      DM angular mode, 2 to 66
   node_avail_top       16     bit g: top[4g .. 4g+3] available, 0 for g >= w/2
   node_avail_left      16     bit g: left[4g .. 4g+3] available, 0 for g >= h/2
   node_lm_above        1      LM above neighbours usable
   node_lm_left         1      LM left neighbours usable
   node_item_start      1      the node starts a new item of the walk
   node_item_root       1      with node_item_start, the item is a search root
   ===================  =====  ====================================================

A node without ``node_item_start`` is a candidate inside the current search
root. An item is an inherited leaf or a search root. The datapath takes the
references of a node from the frontier where they lie outside the current
item, and from the root interior store where they lie inside the current
search root. It writes the samples of an inherited leaf into the frontier as
they arrive, and commits the bottom row and right column of a search root to
the frontier when the next item starts. The commit waits until the root's own
node has been taken for both components and its interior block written, which
matters for a root of a single 4x4 node that is still staged when the next
item is offered. With ``node_ctu_first`` the datapath first commits any open
root in the same way, writes the bottom row of the previous CTU to the
above line, and loads the row frontier from the above line of the new CTU
(columns 0 to 95) unless ``node_ctu_top`` is set.

3.2 Results
-----------

For every node, in node order, the datapath returns one result.

.. table:: Result stream

   ===================  =====  ====================================================
   signal               bits   meaning
   ===================  =====  ====================================================
   result_valid         1      one cycle per node
   result_satd          4x24   SATD(Cb) + SATD(Cr) for modes 0 to 3, saturated
   ===================  =====  ====================================================

The control group always accepts a result.

4 Control to Periphery
======================

The next table gives the signals between the control group and the periphery.

.. table:: Control and periphery

   ======================  =====  ====  ==============================================
   signal                  bits   from  meaning
   ======================  =====  ====  ==============================================
   ctu_ready               1      west  a loaded CTU waits in bank ctu_bank
   ctu_bank                1      west  its bank (sequence bit 0)
   ctu_seq                 16     west  its sequence number
   ctu_pic_start           1      west  its first word had pic_start
   ctu_take                1      ctrl  pulse: the CTU is taken
   map_release             1      ctrl  pulse: the bank of the taken CTU is free
   map_read_en             1      ctrl  luma map read
   map_read_bank           1      ctrl  bank of the read
   map_read_addr           8      ctrl  unit index
   map_read_data           32     top   read data, one cycle after the read
   ctu_begin               1      ctrl  pulse: a CTU starts, apply check
   ctu_begin_seq           16     ctrl  its sequence number
   work_*                  *      regs  working set, valid from the cycle after ctu_begin
   map_error               1      ctrl  pulse: a malformed word was read
   leaf_write_en           1      ctrl  leaf memory write
   leaf_write_bank         1      ctrl  bank (sequence bit 0)
   leaf_write_addr         8      ctrl  leaf index in the CTU
   leaf_write_data         34     ctrl  leaf word
   ctu_done                1      ctrl  pulse: every leaf of the CTU is written
   done_bank               1      ctrl  its bank
   done_count              9      ctrl  number of leaves, 0 to 256
   done_total              24     ctrl  CTU total
   done_seq                16     ctrl  sequence number
   leaf_bank_busy          2      east  bank k holds words not yet sent
   ======================  =====  ====  ==============================================

The working set is ``work_lambda`` (16 bits), ``work_price`` (4 x 8),
``work_flag_inherited`` (4 x 8, indexed NONE, QUAD, HOR, VER),
``work_flag_new`` (4 x 8), ``work_bound`` (4), ``work_pic_width`` (10) and
``work_pic_height`` (10).

The control group takes a CTU only when its leaf bank is not busy. It reads
the 256 map words into the luma state, walks the tree, and releases the map
bank once the walk has read its last DM mode.

5 Datapath to Periphery
=======================

The datapath drives both above-line banks directly. For bank b it drives
``above_ce[b]``, ``above_we[b]``, ``above_addr[b]`` (8 bits) and
``above_wdata[b]`` (128 bits), and reads ``above_rdata[b]`` one cycle after.
Column group g (chroma columns 4g to 4g+3 of the picture) lives in bank g[0]
at word g[8:1]. Bits [39:0] of a word hold the four Cb samples and bits
[79:40] the four Cr samples (sample j at bits [10j+9 : 10j] of its half).
Bits [127:80] are written as 0.

6 Ring to Register Set
======================

A write or read frame crosses from ring_clk to clk by a four-phase handshake.
The ring side raises ``ring_request`` with ``ring_write``, ``ring_index`` (8)
and ``ring_wdata`` (16) stable. The clk side synchronizes it, performs the
access, drives ``ring_rdata`` (16) and ``ring_refused`` and raises
``ring_acknowledge``. The ring side synchronizes that, takes the data and
drops the request, and the clk side then drops the acknowledge.

An access that the clk side meets while its logic is in reset is not
performed. It is acknowledged with ``ring_refused`` high, and the ring node
answers the frame REFUSED. ``core_active`` is a clk flop that is high outside
reset. Two ring_clk flops synchronize it into the ring domain, and the ring
node refuses an access at its OP byte while the synchronized copy is low. The
copy follows ``rst_n`` up to two ring_clk cycles plus three clk cycles late,
so the refusal that a frame meets near the fall or the rise of ``rst_n`` is
the one that the interface specification, section 6.3, gives. A write
performed before a reset is answered DONE, and the reset then clears it.

7 Port Lists
============

``cpe_control`` and ``cpe_datapath`` have the ports ``clk``, ``reset`` and
``scan_en`` and then exactly the signals of sections 3 to 5 that they drive
or receive, under the names given there. A signal of several fields is a
packed array, ``[fields-1:0][bits-1:0]``, indexed by mode, flag choice or bank
(for example ``logic [3:0][23:0] result_satd`` and
``logic [1:0][127:0] above_wdata``). ``cpe_datapath`` also has the north
ports under their port names.
