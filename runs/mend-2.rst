.. ============================================================================
.. mend-2.rst : record of run mend-2
.. ============================================================================

==================================================================
Run mend-2: the ECO stage's hold rule for SLVT cells
==================================================================

Session of 2026-12-26 from 07:08 UTC, on the machine of run mend-1, whose
build folder was still there.

Cause
=====

Run mend-1's final database missed hold at FF by 1.22, 0.90 and 0.83 ps on
three scan hops, each a QN pin wired straight to the next SI pin:
``u_control.u_cost_compare.term[50]``, ``[48]`` and ``[49]`` into
``u_datapath.u_satd_sum.result_satd[95]``, ``[67]`` and ``[68]``. The three
launching flops are SLVT, made so by setup repair before routing, and the
ECO stage's hold rule took only LVT cells as candidates, so these hops had
none. ``flow/probes/hold_twin.tcl`` read mend-1's final database with
sign-off's Liberty files, parasitics and SDC helper, one corner and mode a
session, and found the three flops as LVT at hold +4.4 to +4.8 ps at FF and
func setup +37 to +43 ps at SS over their pins (record mend-1, last
section).

Commit 48f6fd8 changes the ECO stage (``flow/eco.tcl``): on a hold path,
an SLVT cell now steps back to its LVT twin under the same rules as an LVT
cell stepping to RVT (the same candidate order, 20 ps func setup guard and
5 ps floor). Nothing else in the flow, the constraints or the RTL changed.

Command
=======

``make views THREADS=8`` in the project's checkout at commit a4416dd with
the change of 48f6fd8 in the working tree (committed before the final
stage ended), from 07:33 UTC. Every stage up to the antenna stage was kept
(its inputs unchanged), so the ECO stage read mend-1's routed database
(``5_2_antenna.odb``). Then ``make views-update`` (commit c2d9c59) and
``make signoff THREADS=8 SIGNOFF_JOBS="12 --record"`` at commit c2d9c59
from 07:55 UTC: sign-off's full run with ``--record`` beside the flow's
reports and the own checks.

Stage times: ECO 1,088 s, final 283 s, views 296 s (SS), 295 s (FF) and
131 s (shift).

ECO stage
=========

Before the swaps the stage read what it read in mend-1 (func setup
-17.2 ps at SS, hold -4.0 ps at FF; worst register clock pin slew 50.5 ps
at TT, no clock driver swapped). The setup rounds swapped 20 cells to SLVT,
as in mend-1. The func hold rounds swapped 142 cells (147, 6 and 0 paths
under 3 ps in rounds 1 to 3) and the shift rounds 4. Of the 146 hold
swaps, 4 took an SLVT cell to LVT (the three ``term`` flops and one OR2
gate in shift) and 142 an LVT cell to RVT; no path was left without a
candidate. From ``build/flow/logs/eco.log`` after the swaps::

    func   ss  setup clk  5.6   hold clk 15.1   ring_clk 256.2
    func   ff  setup clk 163.8  hold clk  3.0   ring_clk   4.6
    func   tns max 0.0, tns min 0.0
    shift  ss  hold clk 15.9
    shift  ff  hold clk  3.1    ring_clk   8.4

166 swaps in all, listed in ``build/flow/reports/5_3_eco_swaps.txt``.

Final database and own checks
=============================

The flow's report on the final database (``make reports``, func and shift
sign-off SDCs, extracted parasitics for SS and FF each)::

    func   setup +5.6 ps SS (TNS 0), hold +3.0 ps FF (TNS 0)
    shift  setup +194.8 ps SS, hold +3.1 ps FF

    func ports     in setup  out setup  in hold  out hold  (ps)
    north              20.3      179.3      9.8      44.3
    west               46.6      106.8      7.0     105.1
    east               50.1      291.2      9.2      46.6
    ring             2839.2     3464.9      4.6      14.9
    scan              179.8      278.4     10.8       9.5
    shift scan       3810.0     3844.8      7.9      34.4

The own checks all passed: check_floorplan 22 of 22 (SLVT share 284 of
140,409 cells, 0.2%), scan_shift 16 of 16 (1,796 shift cycles),
clock_groups 2 of 2 (worst pair 68.3 ps at SS, 51.1 ps at FF),
hold_buffers 3 of 3 (15,446 buffers, 12,097 on scan hops), check_views
22 of 22, scan_masked 3 of 3, and the four-state reset simulation (XCHECK
PASS).

Sign-off
========

The sign-off run at commit c2d9c59 (``signoff/pending`` empty) ended at
08:56 UTC with **SIGNOFF PASS**: 30 checks passed; frozen, antenna, levels
and record were not applicable (record wrote ``runs/signoff.csv``). The
lines are in ``runs/signoff-mend-2.txt``. Slack passed 42 of 42 items::

    setup/func/SS   +5.607 ps    hold/func/FF   +3.002 ps
    setup/shift/SS  +87.0 ps     hold/shift/FF  +3.002 ps

The routing check took 3,399 s (4,563 s in mend-1's run). Other figures
of the run: power 61.08 mW at TT (61.0761 mW, against 61.0762 mW in
mend-1's run), static drop 1.07% on VDD and 1.28% on VSS (as in mend-1's
run), worst register clock pin slew 50.5 ps at TT, largest port-register
skew 57.8 ps (ring_clk at SS), wire 966,024 um and cell area 21,785 um2
(both as in mend-1's run).

After the run, ``flow/probes/hold_twin.tcl`` on the final database with
this run's FF parasitics, func mode, read the three hops of mend-1 at hold
+4.36, +4.73 and +4.80 ps: the figures that the probe had given for LVT
flops on mend-1's database.

Release run
===========

``signoff run signoff/gerenuk_cpe.toml -j 12 --release --out
build/signoff/release`` ran on the same database at commit 238dedd (the
sign-off run's ``runs/signoff.csv`` committed) from 08:57 to 09:50 UTC,
while the README, the integration notes and this record were edited. It
ended **SIGNOFF PASS**: 31 checks passed, record 16 of 16 among them, and
frozen, antenna and levels were not applicable. Its output is
``runs/release-1.2.txt``.

Not done
========

``make signoff`` from a clean checkout of the mended RTL was not run:
mend-1 built the database from an empty build folder at commit d3cbb5a,
and mend-2 reran the ECO stage and the stages after it in the same folder.

The layout picture drawn from the final database by
``scripts/layout_picture.py`` is byte-equal to mend-1's
(``runs/layout_route.png``): threshold swaps change no cell's outline.
