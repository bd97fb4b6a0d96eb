.. ============================================================================
.. grt-3.rst : record of runs place-4 and grt-3
.. ============================================================================

=======================================================
Runs place-4 and grt-3: closure rebuild to global route
=======================================================

RTL b501ddb, flow of commits d0518f6 and 5d5f5a3 (the working tree that they
committed). ``make -f flow/flow.mk place`` then ``cts`` and ``grt`` at
THREADS=8, from the synthesized netlist of run synth-3, which was kept by its
stamp. Stage times: floorplan 26 s, global placement 1,135 s, stitch 30 s,
detailed placement 172 s, clock tree 455 s, global route 1,297 s.

Floorplan and placement (place-4)
=================================

The floorplan took the row-grid size nearest 54% and 1.3:1, and the north
output registers were fixed beside their pins. The own checks on the placed
database, from ``build/own``::

    PASS  utilization at floorplan       54.3% (target 54 +/- 1.0)
    PASS  core aspect                    235.44 x 181.44 um, 1.298 (target 1.3 +/- 0.01)
    PASS  north output registers         21 of 21 fixed within 24.3 um of their pins, through one inverter at most
    22 passed, 0 failed
    PASS  chain 15  ring_clk   162 flops    161 cycles  equal
    16 passed, 0 failed

The die is 239.76 x 185.76 um, 44,537.8 um2. The place stage took the
synthesis buffer off 19 of the 21 fetch request outputs (src_c_re and
src_y_re had none) and gave 462 port buffers. Detailed placement ended at
+2.7 ps setup, TNS 0, with 120,123 logic cells (0.1% SLVT).

Clock tree
==========

The tree stage's own lines (placement estimate, calibrated clock wire, SS)::

    cts: 219 clock gates take ICGx3_ASAP7_75t_L
    cts: before balance, gated 16826 registers 399.7 to 450.4 ps (mean 421.3), ungated 8707 413.3 to 458.8 ps (mean 430.8)
    cts: 43 delay buffers ahead of 207 clock gates
    cts: after balance, gated 16826 registers 416.8 to 450.4 ps (mean 430.9), ungated 8707 413.3 to 458.8 ps (mean 430.8)
    cts: 3 crossing nets kept from repair

The next table compares the tree with that of the last build, both at SS
on the same kind of estimate.

===================================  =============================  ======================
figure                               grt-2 tree (M5 clock wire)     this tree (calibrated)
===================================  =============================  ======================
gated registers, mean (range)        593.5 (543.3 to 641.0)         430.9 (416.8 to 450.4)
ungated registers, mean (range)      622.7 (599.7 to 655.4)         430.8 (413.3 to 458.8)
all registers, spread                112.1                          45.5
delay buffers                        138                            43
clock tree cells                     3,844                          3,409
hold buffers after the tree stage    11,811                         10,044
===================================  =============================  ======================

The flow's report on the tree database (func SDC, SS setup, FF hold):
setup +0.1 ps, hold -0.1 ps, north inputs +41.5 ps, north outputs +133.2 ps.
In shift mode setup is +303.8 ps, against the -344.5 ps of scan_in[15] in
run signoff-1, since the ring chain now starts on a rising-edge flop. Shift
hold is -23.9 ps at that same input, scan_in[15] to u_ring.out_register[6]
SI, which now needs the ring clock's 300 ps of hold uncertainty: the hold
repair of the flow SDC left it 24 ps short of the shift SDC's requirement.

Global route (grt-3)
====================

No congestion report was written (the router writes one only on overflow).
Before repair the stage read -124.9 ps setup and -36.4 ps hold, after it
+0.1 ps and 0.0 ps (flow SDC, scan_en free). The report stage in each mode's
own SDC:

=====  ===========  ==========  =============  ============
mode   setup (ps)   hold (ps)   north in (ps)  north out (ps)
=====  ===========  ==========  =============  ============
func   +0.1         -22.7       +21.4          +131.3
shift  +282.8       -14.6       \-             \-
=====  ===========  ==========  =============  ============

The func hold misses are 88 end points, TNS -169.7 ps, worst
u_datapath.u_prep.g_group[10].top_value[16] D from top_carry[6], where the
capture clock arrives 78 ps after the launch at FF. The flow SDC leaves
scan_en free and its hold repair reported none of them; that difference was
not traced in this run. The shift miss is scan_in[15] again.

Cells and hold buffers
======================

The database holds 136,369 logic cells, against 141,059 in run grt-2: 12,761
hold buffers and 3,409 clock tree cells. scripts/hold_buffers.py counted
the hold buffers by class on the tree and global-route databases, and on the
final database of run final-1 for comparison.

=============  ====================  ========  =========
class          final-1 (grt-2 tree)  tree      grt-3
=============  ====================  ========  =========
port inputs    795                   714       727
scan hops      12,512                8,080     10,001
SRAM inputs    650                   571       591
ring domain    217                   252       252
data paths     1,277                 389       1,152
port outputs   33                    38        38
total          15,484                10,044    12,761
=============  ====================  ========  =========

Scan hops still take most of them: 8,565 buffers on 8,535 hops into clk
flops, about one each, and 1,436 on 159 hops into ring_clk flops, about nine
each for the ring clock's hold uncertainty. A hop between flops on different
leaves carries the OCV derate of the tree below their common point, and the
SI hold time, against a single clock-to-QN. Stitching each chain by clock
leaf after the tree would remove most of them; it was not tried.

Not done
========

clock_groups.py was not run on these databases before detailed routing
started (the router holds most of the machine's memory). The func-mode hold
misses go to the ECO stage, which has not run.
