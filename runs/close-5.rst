.. ============================================================================
.. close-5.rst : record of run close-5
.. ============================================================================

==========================================================================
Run close-5: close-4's routing through the ECO stage with a setup floor
==========================================================================

Session of 2026-12-25 from 03:42 UTC, on the machine of run close-4: its
build folder (a link to a folder under ``/var/cache``) still held every
database of close-4.

Cause of close-4's hold miss
============================

A probe session on close-4's final database (``6_final.odb``, extracted at
SS, TT and FF, each corner with its own read of the SPEF, func SDC) swapped
each of the two flops of the missing hop in turn and timed them again. The
hop runs from ``u_datapath.g_lane[14].u_pred_lane.tap_operand[0]``
(SDFHx1, LVT) QN straight into ``tap_operand[1]`` SI (SDFHx2, SLVT from
the flow's setup repair); clock at the launching flop 251.5 ps, at the
capturing flop 302.1 ps at FF, 26.5 ps of reconvergence pessimism back:

================================  ===============  ================================
swap                              hold at SI, FF   least func setup over the cell's
                                                   pins, SS
================================  ===============  ================================
none (close-4)                    -0.32 ps         +44.45 ps (launching flop)
launching flop to RVT             +9.19 ps         +10.71 ps (to ``first_sum[17]``)
launching flop to SLVT            -6.39 ps         +63.63 ps
capturing flop SLVT to LVT        +1.34 ps         +5.91 ps
capturing flop SLVT to RVT        +5.58 ps         -33.66 ps
================================  ===============  ================================

The ECO stage had refused the first swap because the 20 ps guard wants
every pin of the swapped cell to keep 20 ps of func setup. The swap leaves
10.7 ps, and the setup figures of the stage and of sign-off agree closely
(close-4: +7.7 ps in the stage, +7.65 ps in sign-off).

Change
======

``flow/eco.tcl`` (commit f519e69): a hold path whose every candidate fails
the guard takes the first candidate, in the same order, that keeps
``eco_setup_floor`` (5 ps) of func setup on every pin of its cell. The
stage prints such a swap as "swapped under the guard, over the floor" and
lists its reason as ``hold MODE CORNER floor``. Each later swap is still
guarded on its own pins, and the undo after the rounds still takes back
any hold swap on a path that misses setup.

Run
===

``make -f flow/flow.mk final THREADS=8`` from 03:52 UTC. The sram_clock
stage ran again, since its script's header comment had changed in
d3fc4b7; its database came out byte-equal to close-4's (sha256 compared
first in a scratch folder), so the route and antenna stages were kept by
their content stamps. The ECO stage took 1,063 s, the final stage 203 s;
then ``make -j2 final_reports views``, ``make views-update`` (LEF and both
Liberty models equal to the committed ones, so nothing changed in
``views/``) and ``make own-checks``.

ECO stage
=========

Before its swaps the stage read what close-4's read (setup -0.7 ps at SS,
hold -8.0 ps clk and -13.8 ps ring_clk at FF, clock pin slew 50.9 ps at
TT). The setup round swapped the same 13 cells to SLVT. The first func hold
round took the floor twice::

    eco: func ff hold -0.3 ps at u_datapath.g_lane[14].u_pred_lane.tap_operand[1]$_DFF_P_/SI: swapped under the guard, over the floor
    eco: func ff hold 1.6 ps at u_datapath.g_lane[14].u_pred_lane.tap_operand[7]$_DFF_P_/SI: swapped under the guard, over the floor

Three paths between 2.8 and 2.9 ps (``u_prep.dc_top_group[79]``,
``g_group[1].left_value[6]`` and ``[25]`` SI) had no candidate at all and
stay under the 3 ps margin, as in close-4. 186 swaps: close-4's 184 and
the RVT swaps of the launching flops ``tap_operand[0]`` and
``tap_operand[6]`` of lane 14 (``diff`` of the sorted lists); none taken
back for setup. Closing timing of the stage:

==========================  =============  =============
item (ps)                   func           shift
==========================  =============  =============
setup WNS, SS (clk)         +7.7           +4,690.2
hold WNS, FF (clk)          +2.8           +2.8
hold WNS, FF (ring_clk)     +3.3           +5.2
hold WNS, TT / SS (clk)     +6.5 / +12.0   +9.4 / +17.6
TNS setup, hold             0, 0           0, 0
==========================  =============  =============

Final database and report stage
===============================

Logic cells 140,861 (140,294 LVT, 394 SLVT, 173 RVT). The report stage
read func setup +7.7 ps at SS and hold +2.8 ps at FF (worst
``u_prep.top_sum[2]`` to ``dc_top_group[79]`` SI), shift +122.5 ps and
+2.8 ps, north input and output setup +20.3 and +177.4 ps. The worst port
slacks by interface are close-4's to the tenth of a ps (north 20.3, 177.4,
11.2, 40.7; west 46.9, 87.1, 6.2, 132.2; east 56.2, 276.6, 23.0, 52.1;
ring 1,877.3, 3,462.7, 9.1, 14.5; scan 179.8, 283.7, 4.4, 3.3). The layout
picture drawn from this database by ``scripts/layout_picture.py`` is
byte-equal to close-4's (swaps change no outline).

Own checks
==========

``make own-checks THREADS=8`` (04:25 to 04:41 UTC, beside the sign-off
run): xcheck passed, check_floorplan 22 of 22, scan_shift 16 of 16 (chains
0 to 2 of 1,732 flops, 3 to 14 of 1,731, chain 15 of 162 in 161 cycles),
clock_groups 2 of 2 (worst pair 54.3 ps at SS, 41.5 ps at FF; SRAMs 18.9
and 14.3 ps after the ungated registers), hold_buffers 3 of 3 (15,627
classified), check_views 22 of 22, scan_masked 3 of 3.

Sign-off (signoff run, close-5)
===============================

``signoff run signoff/gerenuk_cpe.toml -j 12 --record`` on the final
database at commit f519e69, with the pending list empty, from 04:27 to
05:29 UTC (the own checks ran beside it for the first 14 minutes). Its
output is in ``runs/signoff-close-5.txt``; ``runs/signoff.csv`` holds its
figures.

::

    SIGNOFF PASS gerenuk_cpe: 30 passed; not applicable: frozen, antenna, levels, record

Among the passed checks: slack 42 of 42 (setup worst +7.65 ps at SS in
func, +63.4 ps at SS in shift; hold +2.78 ps at FF, +6.5 ps at TT,
+12.0 ps at SS, alike in both modes), clocks 16 of 16 (worst register
clock pin slew 50.9 ps at TT, port skew 62.7 ps; mean clk arrival 454.1 ps
at SS, 334.6 at TT, 269.5 at FF; ring_clk 172.8, 123.1, 96.0 ps), rtl 7 of
7, gatesim 22 of 22, equiv 6 of 6, DRC 3 of 3 (0 violations), LVS 7 of 7,
routing 5 of 5, electrical 13 of 13, rebuilt 3 of 3, power 61.57 mW at TT
(internal 40.44, switching 12.55, leakage 0.98; clock 10.35, sequential
15.30, combinational 11.40, SRAMs 24.52, an estimate on the typical-only
SRAM views), static IR drop 1.08% on VDD and 1.28% on VSS (7.53 and
8.99 mV, at ``u_leaf_mem1``), wire 969,117 um,
1,521,609 vias. The notes that the tool printed (typical-only SRAM views,
one RC rule set for slow and fast, no LVS deck for the kit, the one
control mutant survivor, ideal supplies for the static drop) are in the
output file.

Rebuild from a clean clone up to detailed routing
=================================================

A clean clone of commit 986b99d (``git clone`` of the project into a
folder under ``/var/cache``, its ``build`` a link to an empty folder there)
ran ``make -f flow/flow.mk grt THREADS=8`` from 05:32 to 07:00 UTC, beside
the release run for its first 50 minutes, then ``make -f flow/flow.mk
sram_clock THREADS=8``. Stage times: synthesis 256 s, floorplan 24 s,
global placement 1,266 s, stitch 44 s, placement 198 s, tree 500 s, global
route 3,015 s, sram_clock 11 s (1 h 29 min in all). Every stage's content
stamp equalled the one in the project's build folder, and so did the
sha256 of each database that it wrote (``1_synth.v``, ``2_floorplan.odb``,
``3_1_global.odb``, ``3_2_stitch.odb``, ``3_place.odb``,
``scan_chains.tsv``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_1_sram_clock.odb``): the committed files rebuild run close-5's input
to detailed routing byte for byte. Detailed routing, the ECO, final,
views, own checks and sign-off were not run in the clone (about 4 h 50 min
more), since they would end after this session's landing time.

Not done
========

- Every figure above comes from separate make calls on a build folder
  that holds close-4's routing, not from one ``make signoff`` from a clean
  checkout; the clean clone reproduced the stages up to detailed routing
  only (README, open items).
