.. ============================================================================
.. grt-1.rst : record of run grt-1 (clock tree and global route)
.. ============================================================================

======================================
Run grt-1: clock tree and global route
======================================

Flow of commit 23ec371 (RTL b501ddb), ``make grt place_reports`` then
``make cts_reports grt_reports`` at THREADS=8, from an empty build folder.
Synthesis 386 s, floorplan 33 s, global placement 1,950 s, stitch 22 s,
detailed placement 295 s, clock tree with repair 1,121 s, global route with
repair 1,060 s. Placement figures repeat place-3 exactly (+2.6 ps setup in
func, +303.6 ps in shift, hold -285.7 ps).

Detailed routing of this run failed at once on a deprecated argument of
``detailed_route`` (DRT-0509), fixed in the commit that lands this record;
the rerun had started but not finished when this record was written. No
routed database, GDS or full sign-off run exists yet.

Timing from the flow's report stage
===================================

From ``flow/report.tcl``: setup at SS, hold at FF, propagated clocks.

========================  ==========  ==========  ==========  ==========
item (ps)                 cts func    cts shift   grt func    grt shift
========================  ==========  ==========  ==========  ==========
setup WNS                 -36.9       +7.1        +0.3        +107.4
setup TNS                 -86.0       0           0           0
hold WNS                  -206.8      -174.4      -31.3       -23.3
hold TNS                  -16,530     -1,646.4    -917.7      -94.1
north input WNS           -12.8       \-          +2.9        \-
north output WNS          +38.9       \-          +48.0       \-
========================  ==========  ==========  ==========  ==========

North figures in shift mode are not meaningful (about 9 ns of slack, the
ports are not timed at speed in shift). Worst hold paths at global route in
func: ``src_c_rdata[6]`` to ``g_lane[0].u_pred_lane.chroma_sample[6]``
(-11.5 ps in the path report), ``src_c_rdata[8]`` to ``chroma_sample[8]``
(-10.1 ps), ``u_registers.sequence_next[13]`` to
``u_registers.ring_acknowledge`` (-8.5 ps). The summary's -31.3 ps is in the
ring_clk path group, which the first reading of the path report missed: a
later probe on the same database (same stage inputs, rebuilt in the next
session) listed every failing hold end point by group. The worst is the scan
path from ``u_ring.data_high[5]`` to ``u_ring.data_low[5]/SI`` through eight
HB4 delay cells (364.7 ps arrival against 396.0 ps required, with ring_clk's
300 ps hold uncertainty), then 23 more u_ring SI pins down to -10 ps. The same
figures came with the flow SDC (scan_en free) as with the func SDC. The
global route stage's own report after repair, in the session that repaired,
gave -11.5 ps (clk group) and the repair's log did not see these paths; why
the same database read afresh gives -31.3 ps was not established.
Worst north input path: ``src_c_rdata[0]`` to ``chroma_sample[0]``, +2.9 ps.

Repair log figures (flow's own corner set, from ``build/flow/logs``): after
the tree, setup -92.7 ps (clock-gate enables) repaired to +0.009 ps, hold
-330.1 ps on 8,731 endpoints left at -218.4 ps after 458 more hold buffers;
at global route setup -45.6 ps repaired to +0.2 ps and hold -205.8 ps on 690
endpoints left at -11.5 ps.

Clock tree: skew reported by the tree's repair log is 416.1 ps for setup on
clk (latency 630.8 ps to a datapath register against 227.0 ps to a clock
gate), which is what the clock-gate enable paths show.

Congestion: global route wrote no congestion report, which it writes only
when overflow remains, and printed no overflow; no congestion map was read.

Cell count by class (DR-9)
==========================

================  =======  ==============
class             4_cts    5_1_grt
================  =======  ==============
flop              25,699   25,699
clock gate        219      219
combinational     73,166   73,166
inverter          14,014   14,014
buffer            8,489    8,514
clock tree        3,844    3,844
hold buffer       11,811   12,921
tie               126      126
tap               4,734    4,734
logic total       137,368  138,503
SLVT share        0.1%     0.3%
================  =======  ==============

Against about 48,000 placed cells planned, the design holds 2.9 times as
many; hold buffers are 9.3% of them, the clock tree 2.8%. The hold buffers
come mostly from the scan-in paths and the ring ports, which carry 300 ps
of hold uncertainty on ring_clk.

The layout picture of this run was not made; ``runs/layout_place.png`` is
still that of place-3.
