.. ============================================================================
.. eco-2.rst : record of runs eco-2 and eco-3, the ECO stage by threshold swaps
.. ============================================================================

=============================================================================
Runs eco-2 and eco-3: ECO by threshold swaps on run close-1's routed database
=============================================================================

``make eco THREADS=8`` (ECO on) and then ``make final``, ``make -j2
views-update final_reports`` and the own checks, in the build folder of
run close-1, started 2026-12-24 at 07:01 UTC. Every stage up to the antenna
stage was kept by its content stamp, so the ECO read run close-1's routed
database (``5_2_antenna.odb``, flow 62b4f88, RTL b501ddb). ECO of commit
34169eb (``flow/eco.tcl``), which only swaps cells for their twins of
another threshold voltage; the ASAP7 twins differ in the implant layer
alone, so no cell moves and no pin or wire changes, and the routing of run
close-1 stands as it was. Two earlier starts of the same day stopped on
script errors before any swap (a name look-up and a Tcl option) and are
not runs.

ECO stage (``build/flow/logs/eco.log``, 550 s)
==============================================

The parasitics were extracted once and read for SS, TT and FF. Slack in ps
before and after the swaps (the stage's own report):

==================  ============  ============  ============  ============
item                func before   func after    shift before  shift after
==================  ============  ============  ============  ============
setup SS, clk       +1.3          +1.3          +4,686.7      +4,686.7
hold SS, clk        +4.6          +8.9          +16.3         +16.7
hold TT, clk        -0.3          +5.5          +8.0          +8.0
hold TT, ring_clk   +80.5         +95.3         +74.2         +99.2
hold FF, clk        -3.4          +3.0          +2.1          +3.3
hold FF, ring_clk   -7.8          +3.9          -13.9         +4.1
hold TNS            -21.9         0.0           -13.9         0.0
==================  ============  ============  ============  ============

Clock slew at TT: the worst flip-flop clock pin read 61.0 ps, on the pin
that sign-off had named in run close-1
(``u_datapath.u_store.g_plane[0].g_block[3].interior_bottom[32]``), under
``clkbuf_3_3__f_u_datapath.u_store.g_plane[0].g_block[3].interior_clock``.
That buffer went from BUFx12f LVT to BUFx12f SLVT, and the pin then read
59.6 ps, the worst of the 26,116 flip-flop clock pins; a limit of 60 ps
leaves 0.4 ps.

Hold: in func, round 1 took 147 paths under 3 ps and swapped 146 cells,
round 2 took 6 and swapped 5, round 3 found one path left
(``u_datapath.u_satd_sum.result_satd[16]`` SI at +2.1 ps at FF, no cell that
could be swapped) and stopped; in shift, 2 and then 1 cell. The 155 swaps
(``build/flow/reports/5_3_eco_swaps.txt``) are:

============================  ===============================
cell                          count
============================  ===============================
SDFHx1, launching flip-flop   119
INV                           20
HB4xp67                       8
AOI211, AOI21, AND2           7
BUFx12f                       1 (the clock leaf, to SLVT)
============================  ===============================

Most of the hold misses were scan hops from a QN pin straight into the next
SI pin, with no buffer between, so the launching flip-flop's slower twin
carried the repair. The cell counts of the database did not change
(140,643 logic cells, 15,971 hold buffers); by threshold they are now
139,958 LVT, 531 SLVT (530 before) and 154 RVT (none before).

Final database and the flow's reports
=====================================

The final stage took 201 s. The report stage (per-corner SPEF) read on
``6_final.odb``:

=====  =================  ==============  ===========================
mode   setup SS (ps)      hold FF (ps)    ports, hold in / out (ps)
=====  =================  ==============  ===========================
func   +1.3, TNS 0        +2.4, TNS 0     ring +3.9 / +18.6, scan +10.7 / +5.8
shift  +170.1, TNS 0      +3.3, TNS 0     ring +39.2 / +51.0, scan +4.1 / +38.3
=====  =================  ==============  ===========================

Against run close-1's final database, func hold went from -8.2 to +2.4 ps
and shift hold from -13.9 to +3.3 ps; the ring input hold from -4.9 to
+3.9 ps and the scan output hold from -8.2 to +5.8 ps.

Views: ``make views-update`` rewrote both Liberty files (new hold arcs at
the ring and scan ports) and the LEF, whose obstructions now name the RVT
implant layers; ``scripts/check_views.py`` passed 22 of 22.

Own checks on the final database (each run on its own, 07:19 to 07:36):

=====================  =========  =======================================
check                  result     note
=====================  =========  =======================================
check_floorplan.py     22 of 22   SLVT 531 of 140,643 cells, 0.4%
scan_shift.py          16 of 16
clock_groups.py        2 of 2     SS worst pair 120.4 ps, as in close-1
hold_buffers.py        3 of 3     15,971, classes as in close-1
scan_masked.py         3 of 3     26,112 SE pins from scan_en by buffers
check_views.py         22 of 22
reset_xcheck.py        pass
=====================  =========  =======================================

The layout picture drawn from this database (``runs/layout_route.png``)
came out byte for byte as that of run close-1, as no cell moved.

Sign-off on run eco-2's database, stopped
=========================================

``signoff run signoff/gerenuk_cpe.toml -j 9 --record`` at commit 2d9f3d6,
started 07:25 UTC, with the pending rows for slack and clock slew removed.
Until it was stopped at 08:08 it had passed lock, rebuilt, size, bench,
structure, design, placement, coverage, equiv, gatesim (22 of 22),
mutants, parasitics, electrical (13 of 13), slack (42 of 42), corners and
crossings, and left rtl open with its error. DRC failed::

    FAIL  drc          2 of 7 items passed, 2194 s
            fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 21.483 um, ...
            fail rule/M2.S.6: 245 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 1651 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 33606 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 19 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...

The markers lay over the whole die, not beside the 155 swapped cells. The
cause was the ECO stage itself: it wrote its database from the session in
which it had extracted parasitics, and that extraction rewrites every
net's wire. Compared net by net with the routed database (wire length and
shape count), all 141,292 routed nets of ``5_3_eco.odb`` differed (the
first net from 294 shapes to 58); the placement was the same. The run was
stopped with no figures recorded, since its database was not the one to
hand over. ``flow/eco_apply.tcl`` (next commit) applies the ECO's list of
swaps to the routed database read afresh, so that the router's wires go
on as they are; run eco-3 is the stage with it.


Run eco-3: the swaps applied to the routed database read afresh
===============================================================

The ECO stage of commit 3a6a074 (``flow/eco.tcl`` writes only the list of
swaps, ``flow/eco_apply.tcl`` applies it to ``5_2_antenna.odb`` read
afresh) on run close-1's routed database, 2026-12-24, ended before 08:31 UTC: 455 s,
the same 155 swaps as run eco-2. Compared net by net with the routed
database (wire length and shape count), no net of the new ``5_3_eco.odb``
differed. The final stage, the views and the report stage were started at
08:31 and ended with the session, before any result; the machine was then
replaced and its build folder lost. No figure comes from run eco-3; the
ECO stage of run close-2 is the next one to run on a routed database.
