.. ============================================================================
.. specification.rst : Gerenuk-CPE functional specification
.. ============================================================================

====================================
Gerenuk-CPE Functional Specification
====================================

1 Design
========

Gerenuk-CPE chooses the chroma coding tree and the chroma intra mode of each
128x128 CTU of 4:2:0 10-bit video. It copies the luma split tree into the
chroma tree down to a programmed bound, searches chroma's own quad and binary
splits below it, and costs every candidate node for planar, DC, luma-derived
angular (DM) and cross-component linear-model (LM) prediction. The cost is the
4x4 Hadamard SATD of both chroma components plus lambda times the bits of the
mode and of the split flags.

The block is one flat level, ``gerenuk_cpe``, hardened on ASAP7 at 1.0 GHz.
Its ports, registers and the duties of the SoC are given in the interface
specification. This document gives the rules by which the
decisions are computed. The Python model in ``model/`` implements them and is
bit-exact with the RTL.

2 Coordinates and Notation
==========================

All positions are in chroma samples. A CTU holds 64x64 samples of Cb and of
Cr. CTU (cx, cy) of a picture has its origin at (64 cx, 64 cy). The picture
is Wc x Hc chroma samples, where Wc and Hc are half the luma width and height
set in the registers PIC_WIDTH and PIC_HEIGHT. Both are multiples of 4.

Inside a CTU, a position (x, y) is relative to the CTU origin. The CTU is
divided into 256 units of 4x4 chroma samples (one 8x8 luma unit each). Unit
(ux, uy) covers x = 4ux .. 4ux+3 and y = 4uy .. 4uy+3, and has index
16 uy + ux.

A node is a rectangle (x0, y0, w, h) with x0 and y0 multiples of 4 and w and h
in {4, 8, 16, 32}. Its area depth is d = log2(4096 / (w h)). A node also has a
quad depth q (the number of quad splits on its path from the CTU) and a binary
depth b (the number of binary splits on its path), so d = 2q + b. The split
choices are NONE, QUAD, HOR (top and bottom halves) and VER (left and right
halves). A quad split yields four children in the order top-left, top-right,
bottom-left, bottom-right. A binary split yields the top (left) child first.

Arithmetic is on integers. ``>>`` is an arithmetic right shift (a floor
division by a power of two for negative values too). ``sat(v)`` is
min(v, 2^24 - 1). Every cost adder saturates, so every cost below is the
saturated sum of its terms.

3 Luma Split State
==================

Each luma map word describes one unit (the word format is in the interface
specification). Its fields are read as:

- ``q``: quad depth of the luma node that covers the whole unit, 1 to 4;
- ``b``: binary depth of that luma node, 0 to 7;
- ``dir[k]``: direction of the binary split at binary level k (0 HOR, 1 VER);
- ``below``: the luma node is split further into blocks that do not cover
  the whole unit (a luma split below chroma 4x4 granularity);
- ``mode``: the luma intra mode of the unit, 0 planar, 1 DC, 2 to 66 angular.

The luma choice of a node n = (x0, y0, w, h, q_n, b_n) is read from the word
of its top-left unit (x0/4, y0/4) with the first rule that applies:

.. table:: Luma choice of a node

   ====  ==========================================  ===============  ===========
   rule  condition on the unit's word                luma choice      MAP_ERROR
   ====  ==========================================  ===============  ===========
   1     2q + b > 8                                  NONE             set
   2     q > q_n and b_n > 0                         NONE             set
   3     q > q_n and b_n = 0                         QUAD             no
   4     q < q_n                                     NONE             set
   5     q = q_n and b < b_n                         NONE             set
   6     q = q_n and b > b_n                         dir[b_n]         no
   7     q = q_n, b = b_n and below = 1              BELOW            no
   8     q = q_n, b = b_n and below = 0              NONE             no
   ====  ==========================================  ===============  ===========

A choice read under rules 1, 2, 4 or 5 is malformed. It sets the MAP_ERROR
status bit and is then treated exactly as NONE. BELOW means that luma splits
the node into parts that chroma cannot follow. A luma choice is copyable when
it is QUAD, HOR with h >= 8, or VER with w >= 8.

The luma choice is read, and can set MAP_ERROR, for every node of the luma
tree (section 6.3) that the walk or a search visits, 4x4 nodes included, and
never for a node skipped under rule 1 of section 4.1. A node outside the luma
tree has no luma choice. It is never copyable, no flag price of the inherited
table applies to it, and it cannot set MAP_ERROR, so a legal map never sets
the bit however the search departs from it.

The DM mode of a node is taken from the word of the unit that holds its
centre sample, unit ((x0 + w/2)/4, (y0 + h/2)/4). Mode 0 or 1 gives DM mode
66. A mode of 67 to 127 also gives 66 and sets MAP_ERROR.

4 Tree Rules
============

4.1 Walk of the CTU
-------------------

The CTU root (64x64) is always quad split and carries no flag. Its four 32x32
children (q = 1, b = 0, d = 2) are visited in order. A node n that is visited
is handled by the first of these rules that applies:

1. n lies wholly outside the picture. It is skipped: it is not evaluated,
   emits no leaf and adds nothing to the CTU total.
2. n crosses the right or bottom picture edge. It is split and never
   evaluated unsplit. If d < B and its luma choice is copyable, it takes the
   luma choice. Otherwise it takes the implicit split: HOR when it crosses
   only the bottom edge, VER when it crosses only the right edge, and when it
   crosses both, QUAD if b_n = 0 and HOR otherwise. The split carries no flag.
   Its children are visited in order.
3. d < B and n has a copyable luma choice. n is a copied split. Its flag adds
   lambda x FLAG_INHERITED[choice] to the CTU total. Its children are visited
   in order.
4. d < B otherwise. n is an inherited leaf. It is evaluated, emits one leaf
   and adds ``leafcost(n)`` (section 6) to the CTU total.
5. d >= B. n is a search root. It is searched (section 4.2), emits the leaves
   of its best candidate and adds ``best(n)`` to the CTU total.

B is the working BOUND register, 4 to 8. Nodes with d = 2 or 3 are therefore
never search roots, and no search root is larger than 256 samples.

4.2 Search
----------

``search(n)`` evaluates the candidates of n in this order and keeps the
cheapest, taking the earlier candidate on a tie:

1. unsplit: n is evaluated, cost ``leafcost(n)``;
2. HOR, when h >= 8: both halves are evaluated as leaves, cost
   ``leafcost(top) + leafcost(bottom) + flag(n, HOR)``;
3. VER, when w >= 8: both halves are evaluated as leaves, cost
   ``leafcost(left) + leafcost(right) + flag(n, VER)``;
4. QUAD, when w = h, w >= 8 and no binary split lies above n (b_n = 0):
   ``search`` is applied to each quad child in order, cost
   ``best(child0) + best(child1) + best(child2) + best(child3) + flag(n, QUAD)``.

``best(n)`` is the cost of the kept candidate. Binary children are leaves of
the search and are not searched further. A search root lies wholly inside the
picture, so every candidate does too.

4.3 Evaluation Order
--------------------

Nodes are evaluated in the order of the walk, and inside a search root in the
candidate order of section 4.2, depth first. This order is the order of the
evaluation passes, and it defines reference availability (section 5.2).

5 References
============

5.1 Reference Arrays
--------------------

For node n = (x0, y0, w, h) and one component, the references are the source
samples (not reconstructed samples) at these positions:

- ``top[i]``, i = 0 .. 2w-1, at (x0 + i, y0 - 1);
- ``left[j]``, j = 0 .. 2h-1, at (x0 - 1, y0 + j);
- ``corner`` at (x0 - 1, y0 - 1).

5.2 Availability
----------------

The corner is always unavailable. It is not stored, and it takes its value by
substitution like any other unavailable reference.

A reference at a CTU-relative position (x, y) is available when it lies inside
the picture and one of these holds:

- y < 0 and cy > 0 (the CTU row above, held in the above line). Positions up
  to x = 127 are covered.
- x < 0, 0 <= y < 64 and cx > 0 (the CTU to the left, held in the left column).
- 0 <= x < 64, 0 <= y < 64, and the unit holding (x, y) is coded before n.

References below the CTU (y >= 64) and right of it (x >= 64, y >= 0) are
unavailable.

A unit P inside the CTU is coded before node n in one of two cases:

1. P belongs to an item of the walk (an inherited leaf or a search root) that
   comes before the item that holds n.
2. n is a candidate node inside search root r, P lies inside r but not inside
   n, and P precedes n in candidate order. Take the path r = a0, a1, ..., ak = n
   by which the search reaches n, and the one step i at which P lies in a_i
   but not in a_(i+1). P lies in a sibling s of a_(i+1) under the split taken
   at a_i. P precedes n when s comes before a_(i+1) among the children of a_i.

The first case means that the full unsplit root is never a reference for
itself. The second means that, for instance, the bottom half of a HOR
candidate sees its top half, and the top-right quad child sees the top-left
child but not the bottom-left one.

5.3 Substitution
----------------

The references are scanned in the order left[2h-1], left[2h-2], ..., left[0],
corner, top[0], ..., top[2w-1]. If none is available, every reference takes
the value 512. Otherwise each unavailable reference takes the value of the
nearest available reference before it in the scan, or, when none lies before
it, the value of the first available reference of the scan. The substituted
arrays are written top', left' and corner'.

6 Prediction and Cost
=====================

6.1 Modes
---------

Each evaluated node is predicted in four modes for each component: planar
(mode index 0), DC (1), DM (2) and LM (3). For a sample at (x, y) inside the
node, 0 <= x < w and 0 <= y < h, with W2 = log2 w and H2 = log2 h:

**Planar**::

   v    = (h - 1 - y) * top'[x] + (y + 1) * left'[h]
   u    = (w - 1 - x) * left'[y] + (x + 1) * top'[w]
   pred = (v * w + u * h + w * h) >> (W2 + H2 + 1)

**DC**::

   w = h:  dc = (sum(top'[0..w-1]) + sum(left'[0..h-1]) + w) >> (W2 + 1)
   w > h:  dc = (sum(top'[0..w-1]) + w/2) >> W2
   w < h:  dc = (sum(left'[0..h-1]) + h/2) >> H2

**DM** uses the angular mode m of section 3 and the angle A from the table
below. For m >= 34 the main array is top' and the side array is left', with
(W, H, px, py) = (w, h, x, y). For m < 34 the roles are transposed: the main
array is left', the side array is top', and (W, H, px, py) = (h, w, y, x). The
reference line ``ref[k]`` is:

- ``ref[0] = corner'``;
- ``ref[k] = main[k-1]`` for k = 1 .. 2W, and ``ref[k] = ref[2W]`` for k > 2W;
- for A < 0 and k < 0, ``ref[k] = side[((k * iA + 256) >> 9) - 1]``, where an
  index of -1 reads corner'.

The sample is::

   t    = (py + 1) * A
   i    = t >> 5
   f    = t & 31
   pred = ((32 - f) * ref[px + i + 1] + f * ref[px + i + 2] + 16) >> 5

The angles A and, for negative A, the inverse angles iA = round(16384 / A) are
given in the next table.

.. table:: Angles of the angular modes

   ============  ======================================================
   modes         A
   ============  ======================================================
   2 .. 18       32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0
   19 .. 34      -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32
   35 .. 50      -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0
   51 .. 66      1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32
   ============  ======================================================

.. table:: Inverse angles

   ======  ======  ======  ======  ======  ======  ======  ======
   A       iA      A       iA      A       iA      A       iA
   ======  ======  ======  ======  ======  ======  ======  ======
   -1      -16384  -6      -2731   -14     -1170   -23     -712
   -2      -8192   -8      -2048   -16     -1024   -26     -630
   -3      -5461   -10     -1638   -18     -910    -29     -565
   -4      -4096   -12     -1365   -20     -819    -32     -512
   ======  ======  ======  ======  ======  ======  ======  ======

With abs(A) <= 32 every negative index reached is at least (H A) >> 5, and its
side index lies in 0 .. H-1.

**LM** predicts chroma from the downsampled luma sample Y(x, y) that the luma
read port returns for the same position. Above neighbours are usable when
y0 > 0 (never on the CTU's top row, since the above line holds no luma). Left
neighbours are usable when the picture column x0 - 1 exists (x0 > 0 or
cx > 0). Four neighbour pairs (Y, C) are taken, C being the source sample of
the component:

- both sides usable: above at x0 + w/4 and x0 + 3w/4, then left at y0 + h/4
  and y0 + 3h/4;
- above only: x0 + w/8 + k w/4 for k = 0 .. 3 (integer division);
- left only: y0 + h/8 + k h/4 for k = 0 .. 3;
- neither: a = 0, k = 0 and b = 512.

Each pair gets a rank, the number of pairs with a smaller Y, or an equal Y and
a lower position in the list. The two pairs of rank 0 and 1 form the minimum
group and the other two the maximum group. Then::

   minY = (Y0 + Y1 + 1) >> 1 over the minimum group, minC alike
   maxY, maxC alike over the maximum group
   diff = maxY - minY
   diff = 0:  a = 0, k = 0, b = minC
   else:      dC   = maxC - minC
              x    = floor(log2(diff))
              nd   = ((diff << 4) >> x) & 15
              x    = x + (nd != 0)
              y    = floor(log2(|dC|)) + 1 when dC != 0, else 0
              v    = DIV[nd] | 8, with DIV = 0 7 6 5 5 4 4 3 3 2 2 1 1 1 1 0
              a    = (dC * v + ((1 << y) >> 1)) >> y
              k    = 3 + x - y, and when k < 1: k = 1, a = 15 * sign(a)
              b    = minC - ((a * minY) >> k)
   pred = clip(((a * Y(x, y)) >> k) + b, 0, 1023)

The slope a lies in -15 .. 15, which fits its signed 8-bit register.

6.2 SATD
--------

For each 4x4 block of the node, the residual r = source - prediction is
transformed as T = H r H with the Hadamard matrix::

   H = [ 1  1  1  1 ]
       [ 1  1 -1 -1 ]
       [ 1 -1 -1  1 ]
       [ 1 -1  1 -1 ]

and the block's SATD is (sum of abs(T) + 1) >> 1. SATD(n, c, m) is the sum over
the blocks of n in component c and mode m.

6.3 Costs
---------

The register values are lambda (LAMBDA), the mode prices PRICE[m] and the flag
prices FLAG_INHERITED[choice] and FLAG_NEW[choice]. With that::

   modecost(n, m) = SATD(n, Cb, m) + SATD(n, Cr, m) + lambda * PRICE[m]
   mode(n)        = the m of least modecost, the lowest m on a tie
   flag(n, c)     = 0 when w = h = 4
                    lambda * FLAG_INHERITED[c] when n is in the luma tree and
                                               its luma choice equals c
                    lambda * FLAG_NEW[c] otherwise
   leafcost(n)    = modecost(n, mode(n)) + flag(n, NONE)

A product lambda x price has at most 24 bits and does not saturate. The sums
saturate at 2^24 - 1.

A node is in the luma tree when it is a 32x32 child of the CTU root, or when
its parent is in the luma tree and the parent's luma choice equals the split
that produced the node. A node reached through an implicit edge split that
differs from its parent's luma choice is therefore outside the luma tree, and
so is every node below it.

The CTU total is the sum of the terms that section 4.1 names.

7 Decisions
===========

The leaves of the chosen chroma tree are emitted in evaluation order of the
chosen tree, which is the coding order. A leaf of an inherited node is marked
inherited. A search root emits the leaves of its best candidate: itself, its
two binary halves, or the leaves of each quad child's best candidate in quad
order. Each leaf carries its position, size, mode(n) and its DM mode m. The
CTU ends with its total. At most 256 leaves are emitted for one CTU. A CTU
that lies wholly outside the picture emits no leaf and a total of 0.

The leaf and total words are given in the interface specification.

8 Registers in Use
==================

Each CTU uses one working register set from its first evaluation to its total.
Writes over the ring go to a shadow set, which is copied into the working set
when a CTU starts whose sequence number equals the armed APPLY_INDEX (see the
interface specification). The bound, the picture size, lambda and every price
are taken from the working set.

9 Throughput
============

A node takes (w h / 16) x 2 components x 4 modes = w h / 2 evaluation cycles,
so one pass over the CTU costs 2,048 cycles. At B = 4 the worst CTU has
sixteen 16x16 search roots, each of 3 passes at 16x16 (unsplit and two binary
pairs), 3 passes at 8x8 and 1 at 4x4. That is 7 x 2,048 = 14,336 cycles of
evaluation. The luma state load adds at most 256 cycles, and the pipeline fill
about 20. The design target is 15,000 cycles for the worst CTU. The
requirement is that the longest interval between consecutive ``dec_last``
transfers stays at or below 16,000 clk cycles in a sustained workload of
worst-case CTUs, with West always offering and East always ready. The
``workload`` bench case measures 14,912 cycles on the frozen RTL (run
signoff-2).

These figures assume sixteen lanes, one 4x4 block a cycle. With eight lanes a
block takes two cycles, and evaluation alone takes 28,672 cycles, so sixteen
is the smallest width that meets the requirement.

10 Clocks, Resets and Modes
===========================

10.1 Clocks and Corners
-----------------------

The next table gives the clocks of the two modes.

.. table:: Clocks

   ==========  =========  =========  ==========================
   clock       func       shift      uncertainty (setup, hold)
   ==========  =========  =========  ==========================
   clk         1.0 ns     10 ns      30 ps, 10 ps
   ring_clk    10 ns      10 ns      300 ps, 300 ps
   ==========  =========  =========  ==========================

Setup is signed off at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with
5% derates on cells and nets and 10% on the fakerams, which have only a
typical view. Power and the static drop are judged at TT (0.70 V, 25 C).
``ring_clk`` clocks only the ring node. Everything else runs on ``clk``.

10.2 Resets
-----------

Each reset pin is asserted asynchronously and released by a two-flop
synchronizer of DFFASRHQNx1 cells in its own domain. The other flip-flops
have synchronous resets, because the kit's scan flops have none, so each
clock must run while its reset is asserted. Every clock-gate enable is
forced on while the synchronized reset is asserted, so a gated register
group clears like the rest. While ``scan_en`` is high the synchronizers are
bypassed, so the reset pins control the resets directly during shift. The
four synchronizer flops are the only flip-flops that are not on a scan chain.

10.3 Crossings
--------------

One write or read frame at a time crosses from ring_clk to clk by a four-phase
request and acknowledge handshake through two-flop synchronizers, with its
index and data held stable until acknowledged. The read data and the
refusal of an access met in reset (``ring_refused``) come back under the
acknowledge and stay stable until the request falls. The synchronized core
state (``core_active``) crosses the other way. No other signal crosses. The
crossings and the asynchronous reset inputs are bounded by a 1.0 ns maximum
delay that ignores clock latency.

10.4 Ring Delay Line
--------------------

The ring node takes ``ring_in`` on the rising edge of ring_clk and forwards
the bytes through an 8-entry delay line whose entries are written on the
falling edge and read on the rising edge. Each register-to-register path of
the line therefore has half a cycle of hold margin, which covers the 300 ps
hold uncertainty without delay buffers.

10.5 Timing Margins
-------------------

The margins that implementation and sign-off hold are given in the next
table. They apply in both modes and come on top of the derates of
section 10.1.

.. table:: Timing margins

   ============================  ===========================  ==========================================
   margin                        value                        applies to
   ============================  ===========================  ==========================================
   clock uncertainty, clk        30 ps setup, 10 ps hold      every clk path
   clock uncertainty, ring_clk   300 ps setup and hold        every ring_clk path
   SRAM input hold               60 ps (50 ps over clk's)     every SRAM input, in implementation only
   port-register skew            5% of the period             each port register against the mean
                                                              arrival of its clock, at every corner
   clock-pin slew                at most 60 ps at TT          every clock pin
   crossing and reset bound      1.0 ns, latency ignored      clk to ring_clk, ring_clk to clk,
                                                              rst_n and ring_rst_n into registers
   repair margin                 0 ps setup and hold          the flow's repair, beyond the above
   ============================  ===========================  ==========================================

The SRAM hold margin is applied by the implementation constraints to every
SRAM clock pin, because the SRAM timing views are typical only. Sign-off
uses the plain 10 ps.

The port-register skew limit is 50 ps for clk in func and 500 ps for every
clock at 10 ns. The port budgets of section 11.5 count from the mean
arrival, so the skew limit is what the budgets leave to the tree.

Two hazards follow from these margins. The north inputs reach their capture
registers through one buffer and a short wire, and the minimum input delay is
0, so a capture register whose clock arrives later than the mean by more than
that buffer and wire fails hold. The worst hold miss of run signoff-1 is such
a path, ``src_c_rdata[155]`` into lane 15, at -14.2 ps at FF.

The 300 ps hold uncertainty of ring_clk is met by hold buffers on every
ring_clk path that does not end in the delay line. On the input of the
request synchronizer those buffers count against the 1.0 ns crossing bound,
which run signoff-1 misses by 22.3 ps at SS behind ten hold cells of about
770 ps in all. The ring domain's hold delay must therefore be kept off the
crossing paths.

11 Floorplan
============

11.1 Size
---------

The kickoff plan estimated 43,000 logic cells and 48,000 placed cells before
any RTL was synthesized. Those figures were estimates, not targets, and they
are replaced by the size of the frozen RTL (commit b501ddb). The next table
gives the estimate beside the measured counts, each with its run.

.. table:: Cell counts

   ===========================================  ===========  ===========================
   figure                                       cells        run
   ===========================================  ===========  ===========================
   estimate, logic cells                        43,000       kickoff plan, no run
   estimate, placed cells                       48,000       kickoff plan, no run
   synthesized cells                            121,780      synth-3
   placed cells after detailed placement        121,690      place-3
   logic cells in the final database            141,059      final-1
   of which hold buffers                        15,484       final-1
   of which clock tree                          3,844        final-1
   cells that the size bar counts               113,097      signoff-1, signoff-2
   size bar                                     144,000      locked limits
   ===========================================  ===========  ===========================

The size bar of the locked limits is 1.5 times the setting ``cells = 96000``,
which is twice the estimate. It counts the synthesized cells without buffers
and ties, and the frozen design meets it.

Two causes account for the difference. The reference data are held three
times, in the reference store, in the staging set of the reference preparation
and in the two component reference sets, which the plan did not budget. The
plan also set aside 5,000 cells for the clock tree and hold buffers, against
19,328 in the final database of run final-1. Of its 15,484 hold buffers,
12,512 lie on scan hops between neighbouring flops of a chain, 795 on port
inputs and 650 on SRAM inputs (scripts/hold_buffers.py on that database).

Flat synthesis names most combinational cells anonymously, so the split by
unit is known only for flip-flops, from their names. The next table gives it
for the first full synthesis (run synth-1, an RTL before the freeze) and for
the frozen RTL in the synthesis of commit a855268, which keeps every register
of the RTL (run close-2, counted from the flip-flop names of its netlist).

.. table:: Flip-flops by unit

   ============================================  ==========  ==============================
   unit                                          synth-1     frozen RTL
   ============================================  ==========  ==============================
   reference store                               9,957       6,607
   reference preparation, with the staging set   3,771       4,254
   component reference sets (two)                3,336       3,336
   luma state                                    3,084       3,084
   resolver and cost compare                     3,222       3,500
   sixteen lanes                                 1,936       2,384
   other units, by difference                    2,742       2,969
   all flip-flops                                28,048      26,134
   all cells                                     152,390     122,385
   ============================================  ==========  ==============================

The three copies of the reference data hold 17,064 of the 28,048 flip-flops
of run synth-1 (61%) and 14,197 of the 26,134 of the frozen netlist (54%).
The combinational cell count by unit of either netlist is not recorded by any
run. Of the 2,384 lane registers of the frozen
netlist, 320 are north capture registers, 1,216 prediction registers and 848
SATD registers (floorplan stage of run close-1). Earlier syntheses of the
frozen RTL differ: that of commit ec3921a (run close-1, 26,116 flip-flops,
121,628 cells) kept 18 flip-flops fewer, among them pair_top[3],
pair_port[3] and last_step[0] of the reference preparation (record
rtl-probe); that of commit 64cf052 (run clean-2) also kept unread registers (26,287 flip-flops, 121,999 cells), and the one before it (run
synth-3, 25,699 flip-flops, 121,780 cells, 2,312 lane registers) recoded
state machines and merged registers with equal inputs.

The lane count cannot be cut to save area, since sixteen lanes is the
smallest width that meets the throughput requirement (section 9), and 32
lanes would add roughly 30,000 lane and SATD cells (run synth-1). The planned
size is therefore that of the frozen design, about 122,000 cells after
synthesis and about 141,000 logic cells when placed and routed (140,643 in
run close-1, of which 15,971 are hold buffers). Holding the reference data once instead of three
times is the largest known area recovery, and the frozen RTL does not take
it.

11.2 Outline
------------

The core is sized at the floorplan from the scan-replaced netlist. Its target
area is the standard-cell area plus the SRAM area, divided by 0.54, at a
width to height of 1.3. Both sides are whole multiples of 2.16 um (8 rows of
0.27 um, 45 M4 tracks of 0.048 um), so that the SRAMs flush with the core's
top and bottom edges keep their pins on track. On each side the floorplan
tries the grid sizes from one step below to two steps above the target
rounded down, and takes the pair with the least sum of the relative errors
in utilization and aspect. The
die adds a core margin of 2.16 um on every side and must not exceed
45,000 um2. The floorplan check holds the utilization to within 1.0 point of
54% and the aspect to within 0.01 of 1.3.

The floorplan of the netlist synthesized from the frozen RTL holds
19,033.8 um2 of cells and 4,261.3 um2 of SRAMs (floorplan stage of run
close-1, synthesis of commit ec3921a). The next table derives its outline.

.. table:: Outline of the frozen netlist

   ==========================  ====================  ==================================
   item                        value                 derivation
   ==========================  ====================  ==================================
   cells and SRAMs             23,295.1 um2          19,033.8 + 4,261.3
   target core area            43,139 um2            divided by 0.54
   target sides                236.81 x 182.16 um    at 1.3 : 1
   core                        237.60 x 181.44 um    110 x 84 steps of 2.16 um
   utilization                 54.0%                 within 1.0 point of 54%
   aspect                      1.310                 within 0.01 of 1.3
   rows                        672                   181.44 / 0.27
   die                         241.92 x 185.76 um    core plus 2 x 2.16 um
   die area                    44,939.1 um2          at most 45,000 um2
   ==========================  ====================  ==================================

Up to run final-1 the floorplan rounded both sides up, which gave a core of
239.76 x 183.60 um at 52.7% and a die of 244.08 x 187.92 um, 45,867.5 um2
(run signoff-1), over the limit. Runs place-4 to final-2 built a core of
235.44 x 181.44 um (54.3%, 1.298, die 44,537.8 um2) from the synthesis
before commit 64cf052, which recoded state machines and merged registers;
the synthesis that keeps the RTL's registers holds 162.8 um2 more cells,
and the floorplan takes one step more in width. The outline follows from
the synthesized netlist and changes only with it.

11.3 SRAM Columns and Channels
------------------------------

Every fakeram has its signal pins on one edge, on M4, and obstructs M1 to M4
over its whole area. The macros stand in two columns against the west and
east core edges. At the bottom of the west column the two luma map macros
stand side by side, mirrored so that their pin edges face each other across a
6.0 um channel, and ``u_above_mem0`` stands above them with its pin edge
facing the core. The east column holds the two leaf macros and
``u_above_mem1`` in the same way. Each macro has a halo of 1.08 um. The next
table gives the sizes of the columns. A column is 42 + 84 um of SRAM, two
halos and two rows high, 128.70 um, which fits the core height of
181.44 um.

.. table:: SRAM columns

   =====================  ==========================  ==========================
   item                   west                        east
   =====================  ==========================  ==========================
   bottom pair            2 x fakeram7_256x32         2 x fakeram7_256x34
   pair width             2 x 8.36 + 6.0 = 22.72 um   2 x 8.93 + 6.0 = 23.86 um
   upper macro            fakeram_256x128, 16.72 um   fakeram_256x128, 16.72 um
   column height          128.70 um                   128.70 um
   =====================  ==========================  ==========================

The channel leaves 3.84 um between the halos of a pair. Soft placement
blockages keep global placement out of it, while the hold buffers of the SRAM
inputs can still be legalized there. The pin escapes climb to M5 to M7 over
the macros.

11.4 Pins and Lanes
-------------------

The ``lmap_`` pins sit on the west edge beside the luma map macros, and the
``dec_`` pins on the east edge beside the leaf macros, both on M4. The ring,
clock, reset and scan pins are on the south edge on M5, the ring near its
middle. The north band between the macro columns holds the sixteen lanes in
sample order, lane i at column i, with the ``src_c_rdata`` and
``src_y_rdata`` bits of sample i on the M5 pins directly above it. The fetch
requests leave on the north edge above the SRAM columns, ``src_c_`` in the
west and ``src_y_`` in the east.

Every register of ``g_lane[i].u_pred_lane`` and ``g_lane[i].u_satd_lane`` is
placed by ``flow/lane_slots.tcl`` in its bit-slice slot and held fixed
through routing: the north capture registers at the top of the column, the
prediction registers below them and the SATD registers at the bottom. The
reference store, its selection network and the LM derivation sit under the
lanes. The placer puts the resolver near the luma map macros and the cost
compare near the leaf macros. The next table derives the lane columns for the
outline of section 11.2.

.. table:: Lane columns

   ==========================  ===============  ==========================================
   item                        value            derivation
   ==========================  ===============  ==========================================
   lane band                   188.86 um        237.60 - 22.72 - 23.86 - 2 x 1.08
   lane column                 11.80 um         band / 16
   slots a row                 6                (11.80 - 2 x 0.216) / 1.728, rounded down
   slot rows                   every 2nd row    from the second row below the core edge
   largest lane                149 registers    every lane, 25 slot rows, 13.5 um deep
   capture registers           20 a lane        top 4 slot rows, within 2.16 um of the
                                                core edge and 4.32 um of the die edge
   ==========================  ===============  ==========================================

The top row of the core stays free, because a top row full of slots leaves
its outer well more than 30 um from a tap.

11.5 Port Budgets and Wire Margins
----------------------------------

Each port is timed against the mean clock arrival at the port registers of
its clock, so the tree's insertion delay is not charged to either side. The
next table gives the external budgets, with the share of the period that is
left inside the block after the budget and the setup uncertainty. The minimum
external delay is 0 on every port.

.. table:: Port budgets

   ================  ========  =========  ===================  ===================
   ports             clock     period     outside, in / out    inside, in / out
   ================  ========  =========  ===================  ===================
   src_*             clk       1,000 ps   650 / 650 ps         320 / 320 ps
   lmap_*            clk       1,000 ps   450 / 450 ps         520 / 520 ps
   dec_*             clk       1,000 ps   400 / 400 ps         570 / 570 ps
   ring_in, out      ring_clk  10 ns      5.0 / 5.0 ns         4.7 / 4.7 ns
   scan_*, func      both      as clock   0.5 / 0.5 ns         idle in func
   scan_*, shift     both      10 ns      5.0 / 5.0 ns         4.97 / 4.97 ns (clk),
                                                               4.7 / 4.7 ns (ring_clk)
   ================  ========  =========  ===================  ===================

Every input is timed as driven by a BUFx2_ASAP7_75t_R and every output as
loading 4 fF.
``rst_n`` and ``ring_rst_n`` have no port budget. Their paths into registers
are bounded by the 1.0 ns of section 10.3.

The north ports have the smallest inside share, and their register places
follow from it. Each north input has one buffer, beside its capture
register. Of its 320 ps, the 5% derate takes about 30 ps, the buffer 35 ps
and the register's setup 30 ps, which leaves about 225 ps for wire. An output
leaves from a flip-flop through the inverter behind its QN (the scan flop has
only QN) and its port buffer. The flop's clock-to-output takes about 90 ps,
the inverter and the port buffer about 40 ps and the derate about 30 ps,
which leaves about 160 ps for wire. These margins bound the distance from a
north pin to its register, which is why the capture registers sit in the top
slot rows of their lane column (section 11.4).

After routing, the worst north input had +34.0 ps and the worst north output
+41.6 ps of setup slack at SS in the sign-off timing (run signoff-2, final
database of run final-1). In that run the north output registers were not
placed by a script, and the worst output of the flow's report (``src_c_re``)
left through an inverter, two repair buffers and its port buffer, against
one buffer per port.

11.6 Power Grid
---------------

The grid has M1 and M2 rails on the rows, straps on M5, M6 and M7, and an M8
and M9 mesh. The supply pins VDD and VSS are the M9 straps. Over each SRAM,
M5 straps drop onto the macro's M4 supply pins. Signals route on M1 to M7.
The next table gives the straps.

.. table:: Power straps

   =======  ==========  ==========  =========================
   layer    width       pitch       role
   =======  ==========  ==========  =========================
   M1, M2   0.018 um    0.54 um     rails along the rows
   M5       0.12 um     5.4 um      core straps
   M5       0.12 um     2.7 um      over each SRAM
   M6       0.288 um    5.4 um      core straps
   M7       0.544 um    10.8 um     core straps
   M8, M9   1.6 um      21.6 um     mesh, supply pins on M9
   =======  ==========  ==========  =========================

The static drop is held to 3% of the supply on each rail, VDD and VSS, at TT.
The SRAM views are typical only, so each 256x128 macro is counted at a fixed
2.0 mW and each 256x32 or 256x34 macro at 0.9 mW.

11.7 Clock Tree
---------------

The clk tree starts from a trunk buffer (BUFx16f_ASAP7_75t_L) fixed at the
core centre, with a BUFx12f_ASAP7_75t_L root and BUFx4, BUFx8 and BUFx12f
buffers below it. The SRAM clock pins are taken off the clock net before the
tree is built and joined afterwards to the leaf of the nearest flop that no
clock gate drives, so that the macros are clocked with their registers and
hold repair at the macro inputs stays small. After global route, each leaf
that clocks SRAMs and registers both gives its SRAM clock pins to a sibling
leaf buffer (BUFx16f_ASAP7_75t_L) on the same parent net, placed at the
middle of those pins: each SRAM clock pin is 25 fF, and on the registers'
own leaf the wire out to the two luma-map SRAMs gave the flops on its way
64.4 ps of clock-pin slew at TT against the 60 ps limit (run close-3). The
ring_clk tree is local to the ring node at the south edge.

The tree of run final-1 missed its margins. Its latency balancing put 137
delay buffers at the root of the register tree, so the ungated registers
arrived about 137 ps after the gated ones (run route-3). The port-register
skew was 66.3 ps at SS and the clock-pin slew 80.0 ps at TT (run signoff-1).
The tree of the rebuild has not been measured yet.
