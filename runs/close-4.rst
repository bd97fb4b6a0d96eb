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

The path (``reports/6_final_func.hold.rpt``): ``tap_operand[0]`` (SDFHx1,
LVT) QN goes straight into ``tap_operand[1]`` SI (SDFHx2, SLVT from the
flow's setup repair); its clock arrives at 251.5 ps and the capture clock at
302.1 ps at FF (26.5 ps of reconvergence pessimism back), so the hop misses
by 0.3 ps. The launching flop is the only LVT cell on it, and its RVT twin
would leave under 20 ps of func setup on its other paths.

Final database and report stage
===============================

The final stage took 229 s. Logic cells 140,861 (close-3's 140,857 and the
four SRAM clock leaf buffers): 140,296 LVT, 394 SLVT, 171 RVT. The report
stage (``make final_reports``, RVT views read) gave func setup +7.7 ps at SS
and hold -0.3 ps at FF (TNS -0.3 ps), shift setup +122.5 ps and hold
-0.3 ps, north input setup +20.3 ps and north output setup +177.4 ps. Worst
port slack by interface in func (setup at SS, hold at FF, ps): north 20.3,
177.4, 11.2, 40.7; west 46.9, 87.1, 6.2, 132.2; east 56.2, 276.6, 23.0,
52.1; ring 1,877.3, 3,462.7, 9.1, 14.5; scan 179.8, 283.7, 4.4, 3.3. Every
port meets its budget.

``make views`` wrote the views (SS 286 s, FF, shift 96 s); the LEF equalled
the committed one, and ``make views-update`` renewed both Liberty models,
committed in 6dbe775.

Sign-off (signoff run, close-4)
===============================

``signoff run signoff/gerenuk_cpe.toml -j 12 --record`` on the final
database at commit 6dbe775, with the pending list holding only the slack
row, from 02:27 to 03:27 UTC (own checks and the report stage ran beside
it). Status lines in ``runs/signoff-close-4.txt``; ``runs/signoff.csv``
holds its figures.

::

    SIGNOFF OPEN gerenuk_cpe (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, record
    fail hold/func/FF: -0.000315 ns (at least 0), u_datapath.g_lane[14].u_pred_lane.tap_operand[0]$_DFF_P_/QN to u_datapath.g_lane[14].u_pred_lane.tap_operand[1]$_DFF_P_/SI; 1 of 52800 endpoints miss
    fail hold/shift/FF: -0.000315 ns (at least 0), the same path; 1 of 52647 endpoints miss

Passed among others: clocks 16 of 16 (worst register clock pin slew
50.9 ps at TT, port skew 62.7 ps, mean clk arrival 454.1 ps at SS, 334.6
at TT, 269.5 at FF), rtl 7 of 7, gatesim 22 of 22, equiv 6 of 6, DRC 3 of
3, LVS 7 of 7, routing 5 of 5, electrical 13 of 13, rebuilt 3 of 3, setup
in every mode and corner (worst +7.65 ps, SS func), hold at TT +6.5 ps and
at SS +12.0 ps, power 61.57 mW at TT (internal 40.44, switching 12.55,
leakage 0.98; clock 10.35, sequential 15.30, combinational 11.40, SRAMs
24.52, an estimate on the typical-only SRAM views), static IR drop 1.08% on
VDD and 1.28% on VSS (at ``u_leaf_mem1``), wire 969,117 um. The pending
row of slack was rewritten with sign-off's figure while the run went on (the run read the earlier wording).

Own checks
==========

Each script of ``make own-checks`` was run on its own on the final
database (not through make, beside the views and the sign-off run):
check_floorplan 22 of 22, scan_shift 16 of 16 (chains 0 to 2 of 1,732
flops, 3 to 14 of 1,731, chain 15 of 162 in 161 cycles), clock_groups 2 of
2 (at SS means: gated registers 455.0 ps, ungated 452.4, lane band 455.6,
port registers 453.5, SRAMs 471.2, 18.9 ps after the ungated registers;
worst pair 54.3 ps; at FF worst pair 41.5 ps, SRAMs 14.3 ps late),
hold_buffers 3 of 3 (15,627 classified), scan_masked 3 of 3, check_views
22 of 22 on the views of this database, reset_xcheck passed.

Not done
========

- The shift-mode report stage and every figure above come from separate
  make calls and scripts, not from one ``make signoff`` from a clean
  checkout (README, open items).
- The lane 14 scan hop's hold miss is open; the ECO stage has no move for
  it (README, open items).
