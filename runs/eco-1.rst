.. ============================================================================
.. eco-1.rst : record of run eco-1, the ECO stage with buffers and rerouting
.. ============================================================================

=====================================================================
Run eco-1: ECO by inserted buffers and rerouted nets, stopped
=====================================================================

``make eco ECO=1 THREADS=8`` in the build folder of run close-1, started
2026-12-24 at 05:51 UTC. Every stage up to the antenna stage was kept by
its content stamp, so the ECO read run close-1's routed database
(``5_2_antenna.odb``, flow 62b4f88, RTL b501ddb). ECO of commit b2f2d74:
``flow/eco.tcl`` repaired and legalized, and wrote ``5_3_eco_placed.odb``;
``flow/eco_route.tcl`` (since removed) routed in a session of its own.

Repair (``build/flow/logs/eco.log``, 624 s)
===========================================

The parasitics were extracted once and read for SS, TT and FF. Before
repair, in func, the stage read hold -0.3 ps at TT and -3.4 ps (clk) and
-7.8 ps (ring_clk) at FF, hold TNS -21.9 ps, setup met; in shift, hold
-13.9 ps at FF (``u_ring.out_register[7]`` SI). At TT it read the worst
flip-flop clock slew, 61.0 ps, on the pin that sign-off had named, under
the leaf buffer ``clkbuf_3_3__f_u_datapath.u_store.g_plane[0].g_block[3].interior_clock``.

============================================  ========================
step                                          result
============================================  ========================
clock leaf buffers at 55 ps or more at TT     1 upsized, BUFx12f to BUFx16f (the other, the luma-map SRAM leaf at 72.1 ps, already BUFx16f)
repair_design, 10 ps slew margin              12 buffers on 10 nets
repair_timing -setup, 3 ps margin             1 end point, 1 cell swapped to SLVT
repair_timing -hold, 3 ps margin, func        154 end points, 154 buffers, worst after +3.0 ps
repair_timing -hold, 3 ps margin, shift       1 end point, 1 buffer, worst after +3.3 ps
detailed placement, 138,235 cells locked      169 cells placed, largest move 6.0 um
cells and nets                                167 added, 229 changed, 962 nets touched, 795 wires removed
============================================  ========================

Detailed routing (``eco_route.tcl``), stopped
=============================================

The router read 145,448 components and 141,581 nets, and then the guides of
every net (1,538,060 guides), not only of the 962 touched ones; track
assignment laid 702,540 vertical and 538,458 horizontal wires, as the first
routing of the design does. Pass 0:

==========  ==========  =======  ===========
progress    violations  elapsed  memory (MB)
==========  ==========  =======  ===========
20%         0           7:05     45,180.7
30%         1,665,674   10:14    47,217.8
40%         1,665,674   13:23    47,174.4
50%         1,665,674   18:49    46,949.2
==========  ==========  =======  ===========

The machine's memory was full at 30%, and the run was stopped at 06:30.
This is the failure of run clean-2 again (2,175,818 violations at 60% of
pass 0), although only the 169 new and resized cells moved this time, so
the cells that detailed placement moved were not its cause. The violation
report is written only at the end of routing and was not reached.

Likely cause, found later in the day (run eco-2, record eco-2): the ECO
session extracted parasitics before it wrote ``5_3_eco_placed.odb``, and
that extraction rewrites the wire of every net. Compared net by net with
the routed database (an OpenROAD Python script in the uncommitted build
folder, wire length and shape count of each net), all 141,292 routed nets
of ``5_3_eco_placed.odb`` differ, the first net going from 294 shapes to 58;
the final GDS of such a database broke four DRC rules over the whole die
in run eco-2. So the router of eco-1 started from rewritten wires on every
net, not only on the 962 touched ones. This is not proved by a rerun: the
buffer ECO was not run again with the wires kept.

Outcome
=======

The ECO that inserts buffers and reroutes their nets is dropped for now. The
ECO stage of the next commit repairs by threshold swaps alone, which change
no cell outline, pin or wire (record eco-2); since commit 34169eb's
follow-up the swaps are applied to the routed database read afresh, which
would let a buffer ECO keep the router's wires too (not tried).
