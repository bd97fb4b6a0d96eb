.. ============================================================================
.. close-4.rst : record of run close-4
.. ============================================================================

=======================================================================
Run close-4: close-3's global route with SRAM clock leaves of their own
=======================================================================

Session of 2026-12-24 from 22:12 UTC, on the machine of run close-3: its
build folder (a link to a folder under ``/var/cache``) still held every
database of close-3. From the project's checkout, with the flow of commit
dce47bd (the sram_clock stage) and, from the ECO stage on, commit 08c8134
(the ECO's setup guard, record eco-4):

- ``make -f flow/flow.mk route THREADS=8`` from 22:43 UTC: every stage up
  to global route was kept by its content stamp (synthesis of a855268, RTL
  b501ddb, close-3's placement, tree and global route), the new sram_clock
  stage ran on ``5_1_grt.odb``, and detailed routing started from its
  database;
- then ``make -f flow/flow.mk final THREADS=8`` and ``make views
  final_reports``.

The swap file (24 GB, made by hand in an earlier session) was on.

Cause of close-3's clock slew miss
==================================

The ECO stage's extraction of close-3's routed database at TT (a probe
session on ``6_final.odb``) read the leaf net
``clknet_leaf_885_clk_trunk_net_regs``: a ``BUFx16f`` (SLVT after the
ECO) at (33, 37) um drives eight flops within 4 um of it and the clock pins
of both luma-map SRAMs, 25 fF each, 15 to 22 um away; 58 fF in all, 4.4 fF
of it wire. The flops beside the buffer read 27 ps of slew, those on the
wire's way out to the SRAMs 38 to 64 ps (``u_west.map_write_en`` 64.4 ps,
sign-off's figure), the SRAM pins 91 and 95 ps. A stronger driver cannot
mend the wire's RC, and swaps change no wire, so the SRAM pins move to a
leaf buffer of their own.

A first try put that change into the ECO on the routed database (a probe
session: the sibling buffer legalized with every other cell locked, the
wires of the two changed nets removed, incremental global route, then
``detailed_route``): the router assigned tracks to every net again (703,948
vertical wires) and reached 10% of pass 0 after 4 min 44 s on 8 threads,
the pace of a whole new routing, so it was stopped. The change went before
detailed routing instead, as the sram_clock stage.

sram_clock stage
================

``flow/sram_clock.tcl`` on close-3's ``5_1_grt.odb`` (15 s): four leaves
clocked SRAMs and registers; each got a ``BUFx16f`` sibling on the leaf
buffer's parent net, at the middle of its SRAM clock pins, which the
detailed placer kept where it was put:

==================  ====================================  ==================  =========
new buffer          beside leaf buffer (parent net)       SRAMs               registers
                                                                              left
==================  ====================================  ==================  =========
clkbuf_sram_0       clkbuf_leaf_70 (clknet_6_21__leaf)    u_above_mem0        10
clkbuf_sram_1       clkbuf_leaf_442 (clknet_6_59__leaf)   u_above_mem1        10
clkbuf_sram_2       clkbuf_leaf_625 (clknet_6_46__leaf)   u_leaf_mem0, 1      10
clkbuf_sram_3       clkbuf_leaf_885 (clknet_6_0__leaf)    u_lmap_mem0, 1      8
==================  ====================================  ==================  =========

Judged at global route (a probe session on both databases, global route
estimate, func SDC): on leaf 885 the eight flops went from 34.6 to 55.1 ps
of slew at TT to 10.6 ps and the SRAM pins from 94 to 99 ps to 30 ps; the
worst register clock pin slew at TT went from 55.1 ps (that leaf) to
50.0 ps elsewhere. Setup at SS went from +0.1 ps to -4.1 ps
(``g_lane[14].u_pred_lane.first_sum[17]``), hold at TT stayed +1.3 ps.
The incremental global route gave new guides to 14,126 of the 141,630
nets, not only to the changed ones (a count of guides net by net between
the two databases), which is where the setup estimate moved; the
stage's header comment said otherwise until it was corrected at the end of
the session.

Detailed routing
================

14 threads, jemalloc preloaded, the swap file on. From
``build/flow/logs/route.log``:

=======  ==========  ========  ==========  ==============
pass     violations  time      peak (MB)   close-3
=======  ==========  ========  ==========  ==============
0        41,577      36.0 min  42,254      40,951
1        4,745       54.0 min  42,308      4,755
2        2,778       40.7 min  42,308      2,997
3        47          22.1 min  42,308      74
4        14          10.0 min  42,308      22
5        5           2.0 min   42,308      11
6        5           1.8 min   42,308      0
7        0           10.1 min  42,308      (not run)
=======  ==========  ========  ==========  ==============

Detailed routing took 2 h 56.9 min (the stage 10,885 s) and ended with no
violation after pass 7, the last that the stage allows; the router's DRC
report is empty and ``check_antennas`` found 0 net and 0 pin violations.
Close-3 had reached 0 in pass 6. Wire 969,117 um (M2 140,780, M3 267,970,
M4 265,544, M5 139,759, M6 142,287, M7 12,774 um) and 1,521,609 vias.
The router's peak was 42,308 MB (MiB), against close-3's 43,172 MB. The
antenna stage found nothing to repair (33 s).

ECO stage
=========

The ECO stage (commit 08c8134, 1,097 s) read, before its swaps, with the
func SDC: setup -0.7 ps at SS (``u_datapath.window[78]`` D), hold at FF
-8.0 ps (clk) and -13.8 ps (ring_clk), TNS -72.3 ps. The worst register
clock pin slew at TT was 50.9 ps
(``u_datapath.u_store.g_plane[0].g_block[12].interior_bottom[9]`` CLK), so
no clock driver was swapped; close-3 read 67.0 ps here. The setup round
swapped 13 cells of the ``window[78]`` path to SLVT (+7.7 ps after it).
The func hold rounds swapped 159, 9 and 1 cells, shift 1 and 1; none was
taken back for setup. 184 swaps in all (13 SLVT, 171 RVT).

Its closing timing, SS, TT and FF each read with the SPEF of the session:

==========================  =============  =============
item (ps)                   func           shift
==========================  =============  =============
setup WNS, SS (clk)         +7.7           +4,690.2
hold WNS, FF (clk)          -0.3           -0.3
hold WNS, FF (ring_clk)     +3.3           +5.2
hold WNS, TT / SS (clk)     +6.5 / +12.0   +7.5 / +17.6
==========================  =============  =============

The -0.3 ps is one scan hop into
``u_datapath.g_lane[14].u_pred_lane.tap_operand[1]`` SI, for which the
stage found no cell to swap (it swaps only LVT cells for RVT, and only
while func setup through the cell keeps 20 ps).
