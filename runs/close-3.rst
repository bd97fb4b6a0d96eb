.. ============================================================================
.. close-3.rst : record of run close-3
.. ============================================================================

=========================================================================
Run close-3: close-2 again from an empty build folder, router on jemalloc
=========================================================================

The machine was new again on 2026-12-24 (session from 14:59 UTC): the
build folder and the swap file were gone, so run close-2's rebuild had to
start again from synthesis. ``build/`` is a link to a folder under
``/var/cache`` and a 24 GB swap file was made by hand, neither part of the
repository. From the project's checkout at commit 74f6f5b, whose flow
inputs up to global route are those of run close-2 (commit 686548d):

- ``make -f flow/flow.mk grt THREADS=8`` from 15:00 UTC;
- then, at commit 0e74386 (the route stage preloads jemalloc, record
  mem-probe; no earlier stage changed), ``make -f flow/flow.mk route
  ROUTE_MALLOC=/nonexistent/libjemalloc.so.2`` to see the stage's library
  check fail (it stopped with "route: /nonexistent/libjemalloc.so.2 is
  missing (Debian package libjemalloc2)", exit code 2, every earlier stage
  kept), and ``make -f flow/flow.mk final THREADS=8`` from 16:55 with the
  report stages of placement, tree and global route beside it.

For detailed routing the swap file was turned off (``swapoff``), with a
watch that would have turned it on again had the available memory fallen
under 3 GB, so that the router ran on the machine's memory as it comes.

Stages
======

=====================  ========  ==================================================
stage                  time      result
=====================  ========  ==================================================
synthesis              265 s     122,385 cells, 26,134 flip-flops (as close-2)
floorplan              26 s      core 237.60 x 181.44 um, 54.2%; die 44,939.1 um2
global placement       1,344 s   timing-driven
stitch                 32 s      15 chains on clk, ring chain 162
detailed placement     215 s     setup +4.3 ps (flow SDC, SS), as close-2
clock tree             718 s     135,129 logic cells, 9,945 hold buffers, as close-2
global route           4,128 s   before repair -61.3 ps setup, -287.7 ps hold; after
                                 it +0.1 ps and +5.0 ps (flow SDC), 140,857 logic
                                 cells, 15,627 hold buffers, 381 SLVT, as close-2
=====================  ========  ==================================================

Every figure that both runs report up to global route is equal to run
close-2's, so the flow repeats at ``THREADS=8``. The report stage on
``5_1_grt.odb`` read, as in close-2, setup +0.1 ps and hold -25.5 ps
(TNS -669.6 ps) in func and setup +282.1 ps and hold -25.5 ps in shift;
run hold-probe (record hold-probe) finds that the stage's +5.0 ps and the
report's -25.5 ps differ by the estimate of the nets between hold buffers,
not by the SDC.

Detailed routing
================

Started 16:55 UTC on 14 threads with jemalloc preloaded and the swap file
off. From ``build/flow/logs/route.log`` (the router's ``DRT-0199`` and
``DRT-0267`` lines; peak is the router's own figure):

=======  ==========  ========  ==========  =====================
pass     violations  time      peak (GB)   run close-2 (malloc)
=======  ==========  ========  ==========  =====================
0        40,951      33.3 min  42.2        40,951, 1 h 18 min,
                                           46.9 GB peak
1        4,755       49.5 min  43.2        at 50% after 60 min,
                                           swapping
2        2,997       37.1 min  43.2        \-
3        74          24.0 min  43.2        \-
4        22          9.6 min   43.2        \-
5        11          1.9 min   43.2        \-
6        0           27.1 min  43.2        \-
=======  ==========  ========  ==========  =====================

Detailed routing took 3 h 2.5 min (the stage 11,222 s with loading and pin
access) and ended with no violation after pass 6; the router's DRC report
is empty and ``check_antennas`` found 0 net and 0 pin violations. Wire
973,913 um (M2 143,575, M3 270,639, M4 264,520, M5 140,206, M6 142,246,
M7 12,725 um; nothing above M7) and 1,560,597 vias.

Pass 0 ended with close-2's count to the violation, so the allocator left
the routing as it was. The swap file stayed off throughout: the watch
never turned it on, and the least available memory that it read was
4.85 GB (17:43 UTC, in pass 1, with nothing else running). The router ran
on the machine's memory as it comes, which no run with the C library's
malloc had done. Its peak of 43,172 MB in the router's count (MiB, so
42.2 GiB) is memory in use at once (the workers of a pass, as run
mem-probe found). The machine has 48 GiB, of which the kernel reported
47.2 GiB as total memory; the least available memory that the watch read
was 4.85 GB, so the margin is small. The item route_memory is removed from the
pending list with this run.

ECO stage
=========

Before its swaps the stage read, on the routed database with extracted
parasitics and the func SDC: setup +4.6 ps at SS (clk), hold at FF -9.2 ps
on clk and -14.3 ps on ring_clk (TNS -63.8 ps), -1.8 ps at SS and -1.7 ps
at TT on clk. Global route's -25.5 ps on ring_clk scan hops (report
stage) had become -14.3 ps with the routed wires. The worst register clock
pin slew at TT was 67.0 ps (``u_west.map_write_en`` CLK); the SLVT twin of
its leaf buffer ``clkbuf_leaf_885_clk_trunk_net_regs`` (``BUFx16f``) brought
it to 64.5 ps, still over the 60 ps limit, and no other driver was at
55 ps or more. No setup path was under the 0.5 ps margin.

The first start (commit bd701da) stopped after 389 s in its first func
hold round::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance input13078

``input13078`` is a port buffer, which ``flow/place.tcl`` keeps
(``set_dont_touch``); the hold rounds did not pass over kept cells. Commit
7cc18b0 makes a kept cell no candidate, and the stage was started again at
20:22 with every earlier stage kept.

The second start took 634 s (``flow/eco.tcl`` and ``flow/eco_apply.tcl``)
and swapped 159 cells: the clock leaf buffer to SLVT, and 158 cells to RVT
for hold (131 ``SDFHx1`` launching flops of scan hops, 13 ``HB4xp67``, 12
``AOI21x1``, one ``OR2x2``, one ``AND2x2``). Func hold took four rounds
(143, 11, 1 and 0 swaps; 144, 12, 2 and 1 paths under 3 ps), shift two (2
and 1). One path, into ``u_datapath.u_prep.dc_top_group[79]`` SI at
+2.7 ps, had no candidate left. The stage's closing timing, with SS, TT
and FF loaded in one session, read hold +3.0 ps (clk) and +3.2 ps
(ring_clk) at FF in func and +3.0 ps in shift, but setup -9.3 ps at SS in
func on one end point (TNS -9.3 ps), against +4.6 ps before the swaps.
The report stage on the final database, with SS and FF extracted,
read setup +4.6 ps (next table); the setup figure that counts is
sign-off's.

Final database
==============

The final stage placed 582,179 fillers and wrote ``6_final.odb``, the DEF
and the GDS. Logic cells 140,857: 140,317 LVT, 382 SLVT and 158 RVT
(``reports/5_3_eco_cells.txt``). The flow's own report
(``reports/6_final_func.summary.txt`` and ``6_final_func.ports.txt``):

=============================  ==========
item (ps)                      func
=============================  ==========
setup WNS, SS                  +4.6
setup TNS, SS                  0
hold WNS, FF                   +2.7
hold TNS, FF                   0
north input setup, SS          +20.0
north output setup, SS         +169.3
=============================  ==========

Worst port slack by interface (setup at SS, hold at FF, ps):

==========  ==========  ==========  ==========  ==========
interface   in setup    out setup   in hold     out hold
==========  ==========  ==========  ==========  ==========
north       20.0        169.3       12.3        47.6
west        46.1        87.5        7.5         133.4
east        54.5        277.5       21.9        53.1
ring        1,875.0     3,459.5     6.5         13.6
scan        178.0       283.1       4.0         3.2
==========  ==========  ==========  ==========  ==========

The report stage did not read the RVT views (``load_libs`` reads RVT only
for the port driver), so the ECO's 158 RVT cells had no timing in it, and
``make views`` wrote both Liberty models the same way. See the sign-off
and the views below.

Sign-off (signoff run, close-3)
===============================

``signoff run signoff/gerenuk_cpe.toml -j 14 --record`` on the final
database, at commit 134434a with an empty pending list (the rtl row taken
out in the working tree), from 20:48 to 21:46 UTC. Its status lines are in
``runs/signoff-close-3.txt``; ``runs/signoff.csv`` holds its figures.

::

    SIGNOFF FAIL gerenuk_cpe (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, levels, record
    fail setup/func/SS: -0.009321 ns (at least 0), u_datapath.u_prep.top_sum[2]$_SDFFE_PP0P_/QN to u_datapath.u_prep.staged_dc[9]$_DFFE_PP_/D; 1 of 52803 endpoints miss
    fail slew/func/TT: 64.449 ps (at most 60), u_west.map_write_en$_SDFF_PP0_/CLK; 1 of 26134 pins over
    fail slew/shift/TT: 64.449 ps (at most 60), u_west.map_write_en$_SDFF_PP0_/CLK; 1 of 26134 pins over

Passed among others: rtl 7 of 7 (the first pass of that check on a final
database; [[retimed]] empty), gatesim 22 of 22, equiv 6 of 6, DRC 3 of 3,
LVS 7 of 7, routing, electrical 13 of 13, hold in every mode and corner
(worst +2.6 ps), power 61.53 mW at TT (internal 40.41, switching 12.54,
leakage 0.98; clock 10.31, sequential 15.30, combinational 11.40, SRAMs
24.52, an estimate on the typical-only SRAM views), static IR drop 1.07%
on VDD and 1.28% on VSS, the rebuilt views 3 of 3, wire 969,219 um. The
two misses are in the pending list with these figures.

Own checks (``make own-checks``, then each script on its own)
=============================================================

- check_floorplan 22 of 22, scan_shift 16 of 16 (chains 0 to 14 of 1,731
  to 1,732 flops, chain 15 of 162), hold_buffers 3 of 3 (15,627 hold
  buffers classified), scan_masked 3 of 3, reset_xcheck passed.
- clock_groups failed at both corners: "cannot parse 'clock_groups:
  missing lane register u_datapath.g_lane\[12\].u_pred_lane.luma_sample\[4\]$_DFF_P_'".
  That lane register is one of the ECO's RVT flops, which the script's
  session could not time (no RVT view), and the script's parser expected
  that line with four words where its Tcl prints five. Both are fixed in
  commit 0c9b8e6. Run again at 21:49 on the same final database, the
  script passed 2 of 2: at SS the means were gated registers 453.9 ps,
  ungated 451.7, lane band 454.5, port registers 452.4, SRAMs 472.9
  (21.2 ps after the ungated registers), worst pair 52.6 ps; at FF 269.2,
  268.2, 271.1, 270.0 and 287.4 ps, worst pair 42.5 ps. The missing-lane
  branch of its parser was not seen to fail on a bad input after the fix.
- check_views on the views of the final database: 20 passed, 2 failed,
  "lmap_data[29]: 0 setup and 0 hold arcs; src_y_rdata[124]: 0 setup and
  0 hold arcs" at SS and FF, as their input paths run through RVT cells.

Views and report stage with the RVT views
=========================================

``flow/rvt_libs.tcl`` now reads the RVT views of every cell class after
``load_libs`` in ``flow/views.tcl``, ``flow/report.tcl`` and
``scripts/clock_groups.py``. From 21:36 ``make views final_reports`` ran
again on the same final database: the report stage read func setup
-9.3 ps at SS (TNS -9.3 ps), as sign-off did, and hold +2.6 ps at FF;
check_views then passed 22 of 22; ``make views-update`` renewed both
Liberty models and ``signoff run --only rebuilt`` passed 3 of 3 on them.
The full sign-off above ran with the Liberty models of before this change.
