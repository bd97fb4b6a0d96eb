.. ============================================================================
.. verification.rst : testbench, test cases and vector format
.. ============================================================================

=============================
Gerenuk-CPE Verification Plan
=============================

1 Method
========

The top-level testbench (``tb/gerenuk_cpe_tb.sv``) drives every port of
``gerenuk_cpe`` as the SoC would and checks the decisions word for word
against the Python reference model (``model/``). The model generates each test
case into ``tests/cases/<case>/``. The testbench reads the case files with
``$readmemh``, follows the case's script, and compares every East word with
the expected words. Its own assertions check the port protocols and the
properties that hold for every case. The testbench was written from the
functional and interface specifications, separately from the RTL.

A run passes when its last line is ``BENCH PASS``. Every run has a watchdog.
All runs together take under 40 seconds.

2 Case Files
============

Each case folder holds the files in the next table. Every file is plain hex,
one value per line, as ``$readmemh`` reads it.

.. table:: Case files

   ==============  =======  ======================================================
   file            width    content
   ==============  =======  ======================================================
   map.hex         32       every West word of the case, in send order
   source.hex      160      source CTUs, 768 lines each (section 2.1)
   expect.hex      40       expected East words, in output order (section 2.2)
   script.hex      64       the commands that the testbench carries out (section 3)
   ==============  =======  ======================================================

2.1 Source CTUs
---------------

Source CTU j occupies lines 768 j to 768 j + 767 of ``source.hex``. Lines 0 to
255 of it are the Cb blocks, 256 to 511 the Cr blocks and 512 to 767 the
downsampled luma blocks, each in block raster order (block index 16 row +
column). Sample i of a block is on bits [10i+9 : 10i], as on the north ports.
Blocks outside the picture hold any value.

2.2 Expected Words
------------------

Each line of ``expect.hex`` is a 40-bit value: bits [33:0] are ``dec_data``,
bit 34 is ``dec_last`` and bits [39:36] are the phase (section 3.2). Bit 35 is
0. Words of one phase are in output order, and phases follow each other.

3 Script
========

3.1 Commands
------------

Each line of ``script.hex`` is a 64-bit command. Bits [63:56] hold the opcode.
The commands are carried out in order by the main thread of the testbench,
except that MAP and FILL are queued to the West driver, which carries them out
in its own order while the main thread goes on.

.. table:: Script commands

   ======  ==============  ========================================  ====================================================
   opcode  name            arguments                                  action
   ======  ==============  ========================================  ====================================================
   0x01    FILL            [47:32] sequence number k, [31:0] source  West driver: wait until the CTU with sequence
                           CTU j                                      number k - 2 of this phase has sent its total word,
                                                                      then write source CTU j into slot k mod 2
   0x02    MAP             [47:32] count n, [31:0] first index i      West driver: send map words i to i + n - 1
   0x03    WRITE           [23:16] register, [15:0] data              send a write frame, repeat it until it returns DONE
   0x04    READ            [39:32] register, [31:16] mask,            send a read frame, repeat it until DONE, and check
                           [15:0] expected data                       the masked data
   0x05    WAIT_DEC        [31:0] count                               wait until this many total words of the phase
   0x06    WAIT            [31:0] cycles                              wait this many clk cycles
   0x07    CORE_RESET      [31:0] cycles                              drop queued West work, assert rst_n for this many
                                                                      cycles, release it, start the next phase
   0x08    RING_RESET      [31:0] cycles                              assert ring_rst_n for this many ring_clk cycles
                                                                      while a frame is passing, then release it
   0x09    ENUMERATE       none                                       send an enumerate frame with DATA_LO = 0 and check
                                                                      that it returns with DATA_LO = 1 and DONE
   0x0A    STALLS          [15:8] East stall percent,                 from now on, hold dec_ready low and lmap_valid low
                           [7:0] West gap percent                     at random in these shares of cycles
   0x0B    READ_CORE       [39:32] register                           send a read frame while rst_n is held low and check
                           in reset                                   that it returns REFUSED
   0x0C    THROUGH         [23:16] register, [15:0] data              send a read frame and then a write frame of this
                                                                      register and data, both addressed to another node,
                                                                      and check that both return unchanged
   0x0D    WRITE_RESET     [47:32] cycles, [23:16] register,          send one write frame, assert rst_n for this many
                           [15:0] data                                cycles from about 8 clk cycles after the node
                                                                      samples CHECK, release it, check that the frame
                                                                      returns DONE, and start the next phase
   0x0E    ENUMERATE_READ  [55:48] address A, [47:40] DEST D,         send an enumerate frame with DATA_LO = A and, after
                           [39:32] register, [31:24] IDLE bytes g,    g IDLE bytes, a read frame to D, check that the
                           [15:0] expected data                       enumeration returns DATA_LO = A + 1 and DONE, and
                                                                      that the read returns DONE with the expected data
                                                                      when D = A and returns unchanged otherwise, then
                                                                      enumerate the node back to address 0
   0x0F    ACCESS_RESET    [55:48] offset t in ns (signed),           send one frame with this OP, assert rst_n for this
                           [47:32] cycles, [31:24] OP (1 write,       many cycles from t ns after the ring_clk edge at
                           2 read), [23:16] register, [15:0] data     which the node samples OP, release it, check that
                                                                      the frame returns REFUSED with its other bytes
                                                                      unchanged but CHECK, and start the next phase
   0x00    END             none                                       wait for every expected word of the phase, then
                                                                      finish with BENCH PASS
   ======  ==============  ========================================  ====================================================

Frames that the testbench sends are well formed and address node 0 unless
the command says otherwise. A frame must return within 64 ring_clk cycles.

The reset of WRITE_RESET falls after the write has reached the registers but
while its handshake is still open. The handshake closes about 30 clk cycles
after the node samples CHECK, because the acknowledge crosses back through
two ring_clk flops and the request then falls through two clk flops. The
model takes the write as done and then cleared by the reset, so a READ of the
register in the next phase expects its reset value.

The node samples OP at the fourth ring_clk edge after START is driven, REG
10 ns later, and CHECK 50 ns after OP. A read is requested at REG and a write
at CHECK. The request passes two clk flops, so the clk side performs the
access 2.1 to 2.9 ns after the ring_clk edge that raises it, depending on the
clock offset of the seed. The node's synchronized copy of the core state lags
the fall of rst_n by 10 to 21 ns and its rise by 12 to 23 ns, and the node
refuses at OP only what the copy showed before that edge (interface
specification, section 6.3). ACCESS_RESET is run with the offsets in the next
table.

.. table:: ACCESS_RESET runs

   ======  ==========  ========  =================================================
   OP      offset      cycles    rst_n
   ======  ==========  ========  =================================================
   both    -5, -15 ns  100, 300  falls just before OP arrives
   write   25 ns       100       falls between OP and CHECK
   write   45 ns       300       falls between OP and CHECK
   read    5 ns        300       falls between OP and REG, before the read is
                                 requested
   write   52 ns       100       falls after CHECK, before the clk side performs
                                 the write
   write   -35 ns      40, 50    low at OP, rises 6 to 8 or 16 to 18 ns after it
   read    -35 ns      40        low at OP, rises 6 to 8 ns after it
   ======  ==========  ========  =================================================

Offsets are whole ns and never a multiple of 10, which keeps the fall away
from the edges of both clocks. An offset below -40 ns would put the fall
ahead of START and is rejected. With 100 cycles or more the reset is held
past the arrival of STATUS at the node, and with 300 cycles past the return
of the frame. With 40 and 50 cycles the clk side leaves reset 8 to 9 or 18
to 19 ns after OP, before the access would reach it, so only the node's
refusal at OP keeps the access from being performed. The frame must return
REFUSED and nothing may be written, also not after the release, so the model
takes the access as not done and a READ of the register in the next phase
expects its reset value. A reset that falls 3 ns or more after CHECK
meets a write that has already been performed, which may return DONE
(interface specification, section 8.3). No run uses such an offset.

A frame may start directly behind the previous one (interface specification,
section 6.1). ENUMERATE_READ is therefore run with 0 and 1 IDLE bytes between
the frames, and the node must already compare the read's DEST with its new
address.

3.2 Phases
----------

A case starts in phase 0. CORE_RESET, WRITE_RESET and ACCESS_RESET end the
phase: every expected word of the phase that has not been received by then is
dropped, and the East words that follow must be those of the next phase. A
case has at most 16 phases. The testbench also checks that no East word
arrives while the core is in reset.

4 Checks of the Testbench
=========================

Besides the comparison with the model, the testbench checks in every run:

- no West or East transfer while rst_n is low;
- ``dec_data`` and ``dec_last`` hold while ``dec_valid`` is high and
  ``dec_ready`` low;
- the leaves of each CTU tile the part of the CTU that lies inside the picture,
  with no overlap;
- inherited leaves have an area depth below the bound and searched leaves
  one at or above it;
- the total word's sequence field counts up by one for each CTU of a phase;
- the ring frames return within their time limit, with a correct CHECK byte;
- a frame addressed to another node returns unchanged (THROUGH);
- a write whose handshake is still open when the core reset is asserted
  returns DONE (WRITE_RESET);
- a write or read returns REFUSED with its DATA bytes unchanged when rst_n
  falls 5 or 15 ns before its OP byte and is held past the access, when rst_n
  has been low 35 ns at OP and rises before the access would reach the clk
  side, and when rst_n falls after OP but before the clk side performs the
  access (ACCESS_RESET);
- a read right behind an enumerate frame is answered at the new address and
  passes unchanged at the old one (ENUMERATE_READ);
- ``ring_out`` carries only IDLE while ring_rst_n is low.

A write frame addressed to another node must also leave the register set
alone, which the READ that follows THROUGH in the ``ring_reset`` case shows.

A quad split that follows a binary split cannot be told from the leaf words
alone, so the RTL asserts it where the search expands quad children, and the
``directed`` case compares the decisions of such trees with the model.

The sustained workload prints ``FIGURE ctu_cycles N``, where N is the longest
interval in clk cycles between consecutive ``dec_last`` transfers.

5 Runs
======

The runs are given in the next table. Each names its case with
``+case=<name>`` and its random seed with ``+seed=<n>``.

.. table:: Runs

   ==============  ==============================================================
   case            content
   ==============  ==============================================================
   workload        five worst-case CTUs back to back at B = 4, every luma node
                   split to the bound, West always offering, East always ready
   random          random luma trees, intra modes and sources over eight CTUs
                   at random bounds
   bounds          every BOUND value 0 to 15 written, with the clamps, each
                   applied to its own CTU
   edges           partial CTUs at the right and bottom picture edges, a
                   picture with the bottom edge of 2160 lines, a
                   4,096-wide picture, and a PIC_WIDTH and PIC_HEIGHT of 0,
                   which leave a single 4x4 node
   stalls          East stalls and West gaps over random CTUs
   ring            register writes at random phase under traffic, each set
                   applied by its index, with reads of STATUS and APPLIED_SEQ
   core_reset      a core reset in mid-traffic, a map word and a ring read in
                   the first cycle after it ends, ring reads during it, a
                   core reset while the handshake of a LAMBDA write is open,
                   and LAMBDA writes and reads that meet a core reset at
                   their OP byte (offsets -5 and -15 ns, 100 and 300 cycles),
                   writes whose reset falls between OP and CHECK (25 and
                   45 ns), a read whose reset falls between OP and REG
                   (5 ns) and a write whose reset falls after CHECK but
                   before the clk side performs it (52 ns), each followed by
                   a read of LAMBDA. The case uses all 16 phases.
   ring_reset      a ring reset in mid-frame, re-enumeration, a frame in the
                   first cycle after it ends, a read and a LAMBDA write
                   passing through to another node, and reads of LAMBDA 0
                   and 1 IDLE bytes behind an enumeration to address 0x3C,
                   addressed to 0x3C and to 0. Then two LAMBDA writes and a
                   read whose core reset falls 35 ns before OP and ends 6 to
                   18 ns after it (40 and 50 cycles), each followed by a read
                   of LAMBDA. They are placed here because core_reset has no
                   phase left.
   saturation      lambda and prices at their maximum, so costs saturate
   directed        the design review cases: both luma orders of DR-1 at B = 4
                   and 5, the DR-2 tree with DM modes near 66 and planar, DR-3
                   binary splits above the bound, DR-4 cases at B = 7 and 8
                   with 16x4 and 4x16 luma, two CTUs at B = 8 in which every
                   16x16 node is split HOR twice or VER twice, so that the
                   luma choice of every 16x4 or 4x16 node is read, malformed
                   words, and a misplaced ctu_start flag. It ends with a word
                   with pic_start set and ctu_start clear in each loader
                   state outside the search for a picture, each the only
                   framing error before a read of STATUS: alone between two
                   CTUs, at word 50 of a CTU followed by 206 more words
                   (enough to complete the CTU if the word were dropped
                   without ending it), and while the loader drops words
                   after an error, with STATUS cleared in between
   pictures        pictures with an odd number of CTUs back to back (slots run
                   on), late source fills, and a picture one CTU wide and
                   one CTU row high followed by 129 CTUs below it, so that
                   the CTU row count saturates at 127
   edge_roots      first eight pictures of one CTU, 24x4 chroma samples
                   (PIC_WIDTH 6, PIC_HEIGHT 1) at B = 6, with random samples
                   and modes. In every row of their luma map, units 0 to 3
                   have q_minus_1 0, b 1 and dir[0] VER, and units 4 to 15
                   have q_minus_1 0, b 3 and dir[0..2] VER, so the edge
                   splits give a 16x4 search root at (0, 0) and then 4x4
                   search roots at (16, 0) and (20, 0). Then eight pictures
                   of 3 x 3 CTUs at B = 6 and 5 in turn, whose right and
                   bottom CTUs hold 5 and 13, 13 and 5, 1 and 9, 9 and 1, 13
                   and 1, 1 and 13, 9 and 5, and 5 and 9 units. The luma maps
                   of the edge CTUs are random, mostly split HOR in the right
                   column and VER in the bottom row, so that the edge splits
                   leave 4x4 search roots behind larger roots. Inner CTUs
                   have shallow random maps. Samples are random, from a pool
                   of 12 source CTUs, and modes random.
   ==============  ==============================================================

6 Coverage
==========

All runs together reach 99.53% of the lines (2,140 of 2,150) and 98.76% of
the branches (878 of 889) of the RTL (coverage run on commit 1c67bce). The points that no run reaches are
in the next table. Each of them except the scan bypass cannot be reached by
any input, for the reason given. The scan bypass is reached only with scan_en
high, which the testbench never drives.

.. table:: Points that no run reaches

   ========================  =======================================================
   place                     reason
   ========================  =======================================================
   cpe_control.sv:226        ctu_x stays below ceil(pic_width / 16) of the CTU's
                             own working set, which is applied a cycle before the
                             position is taken, so remaining_x is at least 1
   cpe_lm_derive.sv:245      with dC not 0, abs(dC) >= 2^(y-1) and v >= 8 give
                             abs(a) >= 4, and dC = 0 gives k >= 3, so a is never 0
                             when k < 1 (the else arm)
   cpe_ref_prep.sv:227,      the first node of a CTU is offered at least 14
   cpe_ref_prep.sv:263       cycles after the take, which waits for ctu_done of
                             the previous CTU. By then every earlier node has been
                             taken and its store writes have ended.
   cpe_ref_store.sv:130      line_store is low only at the first line start after
                             a core reset, which belongs to CTU (0, 0) of a
                             picture, where line_load is low
   cpe_satd_sum.sv:117       a node has at most 64 blocks, each with a SATD of at
                             most 130,944 per component, so the sum stays below
                             2^24 even over both components
   cpe_reset_sync.sv:36      scan bypass, scan_en is 0 in functional mode
   cpe_cost_compare.sv:279,  results come at least 8 cycles apart (a node issues at
   cpe_cost_compare.sv:283   least one block per component and mode, one block a
                             cycle, at a fixed latency), and the compare leaves
                             STATE_IDLE for at most 7 cycles (the two quad
                             compares after the last 4x4 grandchild of a root).
                             A queued item is therefore popped at the latest in
                             the cycle in which the next result enters, so the
                             queue never holds two items.
   cpe_resolver.sv:272       the else arm: following_index has two callers,
                             advance_of and sibling_target, and both call it only
                             when the frame kind is KIND_SEARCH
   cpe_resolver.sv:652       the else arm: every role of the step decision sets
                             do_end, do_push_walk, do_push_search or do_advance (a
                             walk or search visit advances or pushes, a half
                             advances, a finished frame advances or ends the walk)
   ========================  =======================================================

7 Mutants
=========

The mutant draw of the sign-off tool is caught at 30 of 30 over all modules
and 19 of 20 in control logic (bars 26 and 14), with the RTL of commit d3cbb5a
and the cases of commit 1c67bce.
The one mutant that survives is given in the next table with the reason that
no input makes the outputs of the mutated design differ from those of the
design.

.. table:: Surviving mutants

   ======================  =======================================================
   place                   reason
   ======================  =======================================================
   cpe_ref_prep.sv:963     'state == PREP_FINISH' stuck at 1 in the write enable
                           of projection entry 11, which holds ref[-23] and
                           ref[-24] of the DM reference line. The extra write
                           needs step = 11 with projection_done low outside
                           PREP_FINISH. PREP_FINISH always ends with
                           projection_done high, and before the first PREP_FIX
                           after a reset only PREP_SCAN counts step up
                           (PREP_FIX sees 2, 4, 8 or 0), so the write falls
                           only at scan step 11 of the first node after a
                           reset, and only when that node is 32 samples wide or
                           high. The entry reaches an output only through a DM
                           prediction, which weights ref[px + i + 1] by 32 - f,
                           never 0, and ref[px + i + 2] by f. The lower index is
                           at least 1 for A >= 0 and at least 1 + ((H A) >> 5)
                           for A < 0, so a sample reaches ref[-23] or below
                           only when H = 32 and A <= -26. Such a node clears
                           projection_done in PREP_FIX and writes entries 0 to
                           15 in PREP_FINISH, with the same values in both
                           designs, before PREP_DONE offers it to the datapath,
                           which copies the entries only then. No output
                           differs for any input.
   ======================  =======================================================

The runs of ``make mutants`` and ``make coverage`` on the cases of commit
9ed0866, which end the ``directed`` case with the three framing sequences of
section 5, read the same figures: 30 of 30, 19 of 20 with the same
survivor, 99.53% of the lines and 98.76% of the branches.

Planted faults
--------------

Besides the draw, the sign-off command's faults check (``make faults``, part
of ``make test``) plants each patch under ``tests/faults`` in a copy of the
project and requires the check that the patch names to fail.

.. table:: Planted faults

   =============================  ==================================================
   patch                          fault and the check that catches it
   =============================  ==================================================
   lmap_ready_unreset.patch       the luma map bank flags lose their reset;
                                  scripts/reset_xcheck.py prints XCHECK FAIL
   quad_after_binary.patch        the search offers quad children below a binary
                                  split; the RTL assertion in the resolver fails
                                  the bench
   stray_pic_start_ignored.patch  a word with pic_start set and ctu_start clear
                                  outside the search for a picture is no framing
                                  error (bad_word stays low); the ``directed``
                                  case fails the bench at its read of STATUS
                                  after the lone such word between two CTUs.
                                  The other two framing sequences fail the bench
                                  on this fault too, each in a copy of the case
                                  in which the other sequences' stray pic_start
                                  flags were cleared or their words removed:
                                  the one inside a CTU on East words, the one
                                  while words are dropped on STATUS.
   =============================  ==================================================

``make faults`` on commit 9ed0866 passed 3 of 3.

8 Own Checks
============

The scripts in the next table measure what the sign-off command does not.
Each exits non-zero when any of its checks fails or cannot run. Each was run
once on a bad input, given in the table, and failed there.

.. table:: Own checks

   ============================  ==========================================  ==============================================
   script                        checks                                      bad input and result
   ============================  ==========================================  ==============================================
   scripts/check_floorplan.py    utilization and aspect of the floorplan,    a copy of the place-3 database with lane
                                 SRAM places and keep-outs, supplies, SLVT   register g_lane[5].u_pred_lane.chroma_sample[0]
                                 share, pin sides and layers, every lane     moved two sites east: "lane registers in their
                                 register in its slot and fixed, signal      slots" failed with 1 register off its slot.
                                 layers, scan replacement and chains         After the slots were taken from the floorplan
                                                                             database and the wires read through their
                                                                             encoding (commit f51534e), two copies of the
                                                                             final database of run final-1 made by
                                                                             tests/bad_inputs/final_db.py: the same register
                                                                             moved two sites ("1 off the floorplan's
                                                                             slots"), and a net with a wire on M8 ("signal
                                                                             shapes above M7: ['M8']"). After the
                                                                             tolerances of 1.0 point and 0.01 and the north
                                                                             output check came in, the floorplan database of
                                                                             run final-1 beside the placed database of run
                                                                             place-4 ("utilization at floorplan" failed at
                                                                             52.7%), and a copy of that placed database with
                                                                             the register of src_c_addr[9] moved 40 um south
                                                                             ("north output registers" failed, 46.0 um from
                                                                             its pin)
   scripts/check_views.py        LEF pins of the hand-off views against      three copies of views written by hand from
                                 the pin plan (side, layer, track) and the   the final database of run final-1, made by
                                 final DEF, every netlist port a LEF and     tests/bad_inputs/views.py: dec_valid moved
                                 Liberty pin, and the Liberty arcs of        to the west edge ("LEF pin sides" failed,
                                 every budgeted port against the delays of   "dec_valid on ['west'], planned east"),
                                 the functional SDC, from the mean clock     src_c_rdata[0] put on M4 ("LEF pin
                                 arrival at each corner                      layers" failed), and the SS setup arc of
                                                                             dec_ready raised to 400 ps ("input setup
                                                                             at ss" failed, "at most 114.6")
   flow/gds.py                   the streamed GDS has the design as its one  a copy of the script that keeps the kit
                                 top cell                                    libraries' unused cells: RuntimeError, exit
                                                                             code 1 (run final-1)
   scripts/scan_shift.py         a pattern flushed through every chain of    a copy of the stitched database in which the
                                 a database in Icarus, with the chain        SI pin of position 100 of chain 5 is fed from
                                 order of the stitch, each chain in as many  position 98: chain 5 failed, shifting in 1,701
                                 cycles as it has flops less one for each    cycles instead of 1,702 (the other 15 passed).
                                 rising-edge flop ahead of a falling-edge    After the edge column came in, the chain order
                                 one                                         of run place-4 with position 0 of chain 15
                                                                             marked falling: chain 15 failed, "shifts in
                                                                             161 cycles (equal), not 162" (the other 15
                                                                             passed)
   scripts/hold_buffers.py       every hold buffer of a database in one      two copies of the final database of run
                                 class by the ports, pins and registers      final-1 made by tests/bad_inputs/hold_db.py,
                                 that its chain starts and ends on, and      with the output and with the input of
                                 every scan hop between neighbours of the    hold15825 left unconnected: "hold buffers
                                 chain order                                 classified" failed on both ("hold15825
                                                                             output drives nothing", "hold15825 has no
                                                                             driver behind its input")
   scripts/clock_groups.py       insertion delay and skew of clk by group    three copies made by tests/bad_inputs/cts_db.py:
                                 of sinks (clock gates, gated and ungated    the tree database of run grt-2 with the CLK
                                 registers, lane band, port registers,       pins of an ungated, a gated and a lane band
                                 SRAMs) and of the ring_clk registers, at    register cut from the tree ("3 sinks without
                                 SS and FF. Every sink must have an arrival  an arrival of their clock"), the final
                                 of its clock, and every clock net driver    database of run final-1 without the wire of
                                 parasitics; every lane slot of the          that ungated register's leaf net ("1 of 4066
                                 floorplan must hold its register.           clock net drivers without parasitics"), and
                                                                             the tree database of run close-3 with that
                                                                             lane band register renamed (kind renamed,
                                                                             SS, placement parasitics: "1 lane band
                                                                             registers of the floorplan are missing",
                                                                             0 passed, 1 failed; run on 2026-12-24 after
                                                                             the parser fix of commit 0c9b8e6)
   scripts/reset_xcheck.py       four-state simulation in which no control   the RTL with tests/faults/lmap_ready_unreset.patch
                                 output is unknown after reset               applied: XCHECK FAIL, run by the sign-off
                                                                             command's faults check
   scripts/scan_masked.py        every scan flop's SE pin driven from        two copies of the stitched database of run
                                 scan_en through buffers alone, so that      close-1 made by tests/bad_inputs/scan_db.py,
                                 scan_en = 0 masks every SI pin; writes the  with the SE pin of one scan flop left open and
                                 copy with the SI pins opened on which       put on its own data net: "SE from scan_en by
                                 make rtl-unstitched runs sign-off's rtl     buffers" failed on both ("an open net", "driven
                                 check (record rtl-probe)                    by _174063_ (OAI22x1_ASAP7_75t_L)"); the
                                                                             database itself passed 4 of 4
   ============================  ==========================================  ==============================================

Skew and insertion delay at the port registers are judged by the sign-off
command's clocks check (every register on a port path within 5% of the period
or 30 ps of the mean arrival, and the figures clock_latency_ns and
port_skew_ns). scripts/clock_groups.py counts port registers and takes each
arrival midway between early and late as that check does, but judges only the
spread of the register groups, and only when a limit is given. On the final
database of run final-1 its mean over the registers of clk at SS is 514.7 ps,
the figure clock_arrival_clk_func_SS_ns of run signoff-1.
