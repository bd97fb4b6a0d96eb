.. ============================================================================
.. mend-1.rst : record of run mend-1
.. ============================================================================

==================================================================
Run mend-1: layout of the mended RTL
==================================================================

Session of 2026-12-26 from 23:27 UTC on 2026-12-25, on a new machine (the
build folder of the earlier runs was gone). The build folder was made
empty under ``/var/cache`` and a 24 GB swap file was made and turned on.

Cause
=====

Commit d3cbb5a changes three RTL files to mend three breaks of the
functional and interface specifications that tests found:

- ``cpe_ref_prep``: a search root's commit to the frontier now also waits
  while the staged node is an item's first node and the datapath has not
  taken it. A 4x4 root behind a candidate was still staged when the next
  item was offered, and the commit copied the previous root's interior.
- ``cpe_ring_node``: an enumerate frame's DATA_LO is captured as it
  arrives (8 flops) and taken as the address when the frame is answered,
  not when DATA_LO leaves about four cycles later.
- ``cpe_register_set``: an access that the clk side meets in reset is
  acknowledged with ``ring_refused`` set (one flop, loaded with the read
  data), and the ring node answers it REFUSED.

The flow, constraints and floorplan are those of run close-5. The sign-off
configuration adds ``u_registers.ring_refused`` to the qualified crossing
of the read data.

Command
=======

``make views THREADS=8`` in the project's checkout at commit d3cbb5a, from
23:39:58 UTC, with build empty. The bench, mutant and coverage runs, a CI
run in a clean clone and the helpers' bench runs shared the machine during
synthesis and placement.

Stage times
===========

=============  ============  ================================
stage          mend-1 (s)    clean-3 (s)
=============  ============  ================================
synthesis      206           177
floorplan      20            17
global place   1,254         901
stitch         37            26
place          165           158
tree           461           455
global route   4,724         3,516
sram_clock     17            11
route          11,929        10,165
antenna        37            32
ECO            about 1,060   1,050
=============  ============  ================================

Figures by stage
================

================  =========  ===========  =============  ==================
stage             cells      setup (ps)   hold (ps)      source
================  =========  ===========  =============  ==================
synthesis         122,122    \-           \-             synth_stat
detailed place    121,475    +1.5         not repaired   flow log, SS
tree              133,997    +0.0         0.0            stage's repair
global route      140,404    0.0          +5.0           stage's closing
================  =========  ===========  =============  ==================

The tree stage inserted 9,084 hold buffers; global route's hold repair took
the total to 15,446, from -38.9 ps at FF before repair (func) and -13.4 ps
in shift. Setup at global route was -63.4 ps before repair. The SLVT share
was 0.2% (268 cells). Global route reported no overflow. The reports of the
placed and tree databases in both modes (``make place_reports
cts_reports``) read func setup +1.5 and -5.5 ps at SS, hold -0.2 ps at FF
after the tree, and shift setup +181.4 ps, hold -23.4 ps after the tree
(shift's hold is repaired at global route).

Detailed routing
================

Detailed routing (14 threads, jemalloc preloaded, the swap file on) ended
with no violation after pass 7, the last that the stage allows. From
``build/flow/logs/route.log``:

=======  ==========  ========  ==========
pass     violations  time      peak (MB)
=======  ==========  ========  ==========
0        39,426      39.1 min  41,959
1        4,676       50.6 min  42,729
2        3,092       43.1 min  42,729
3        56          25.8 min  42,729
4        16          14.7 min  42,729
5        9           1.3 min   42,729
6        9           1.2 min   42,729
7        0           17.7 min  42,729
=======  ==========  ========  ==========

Wire 966,024 um (M2 140,267, M3 265,288 um) and 1,512,327 vias. The
machine's used memory peaked at 43,129 MiB (``free`` every 20 s), with no
swap in use.

ECO stage
=========

The ECO stage (threshold swaps alone) read the routed database at SS, TT
and FF. Before the swaps: func setup -17.2 ps at SS (TNS -17.2 ps), hold
-4.0 ps (clk) and -3.5 ps (ring_clk) at FF and -1.0 ps at TT; worst
register clock-pin slew 50.5 ps at TT, so no clock driver was swapped. The setup
rounds swapped 20 cells to SLVT, the func hold rounds 139 cells to RVT and
the shift rounds 4. From ``build/flow/logs/eco.log`` after the swaps::

    eco: corner ss    clk  5.6 (setup)   2.4 (hold)
    eco: corner ff    clk  -1.2 (hold)   ring_clk 4.6
    tns max 0.0
    tns min -2.9

Three scan hops into ``u_datapath.u_satd_sum.result_satd[95]``, ``[67]``
and ``[68]`` SI keep -1.2, -0.9 and -0.8 ps of hold at FF: the stage
reports "no candidate left" for each, since no swap on them keeps the 5 ps
setup floor. The pending list holds sign-off's slack check open with this
figure until sign-off reads it.

Final database, own checks and sign-off
=======================================

The final stage took 271 s and the views 327, 334 (FF) and 142 s (shift).
``make views-update`` renewed both Liberty files; the LEF was unchanged.
``make signoff THREADS=8 SIGNOFF_JOBS="12 --record"`` then ran at commit
292c1d9 from 05:33 UTC: the whole recipe, with ``--record`` added to
sign-off's run through the job count variable.

The flow's report of the final database (func, sign-off SDC) read setup
+5.6 ps at SS and hold -1.2 ps at FF (3 end points, TNS -2.9 ps); shift
+194.8 and +3.1 ps. Every port met its budget (worst north input setup
+20.3 ps, ring input hold +4.6 ps). The own checks all passed:
check_floorplan 22 of 22 (54.2% at the floorplan), scan_shift 16 of 16
(1,796 shift cycles), clock_groups 2 of 2 (worst pair 68.3 ps at SS,
51.1 ps at FF), hold_buffers 3 of 3 (15,446 buffers, 12,097 on scan hops),
check_views 22 of 22, scan_masked 3 of 3, and the four-state reset
simulation.

Sign-off's slack check failed 2 of its 42 items, which ``signoff/pending``
holds open::

    OPEN  slack        40 of 42 items passed, 1576 s
      fail hold/func/FF: -0.001221 ns (at least 0),
      u_control.u_cost_compare.term[50]$_DFF_P_/QN to
      u_datapath.u_satd_sum.result_satd[95]$_DFFE_PP_/SI; 3 of 52819
      endpoints miss, by 0.002949 ns in all
      fail hold/shift/FF: the same 3 end points

Every other check that had ended by 06:31 UTC passed: lock, rebuilt 3 of
3, size, structure, bench 16 of 16, design, placement, coverage, equiv,
mutants, crossings 8 of 8, gatesim 24 of 24, LVS, DRC, rtl 7 of 7, grid,
electrical, parasitics, corners, power, exceptions, constrained, clocks 16
of 16, SDC, macros and ir (1.07% VDD, 1.28% VSS). Frozen and antenna were
not applicable.

Not done
========

The run ended at 06:50 UTC with SIGNOFF OPEN (29 passed, slack open,
frozen, antenna, levels and record not applicable; make's exit status 0),
and ``--record`` rewrote ``runs/signoff.csv`` (``runs/signoff-mend-1.txt``).
The three hold misses were then thought to need a repair that a
threshold swap cannot give; the probe below showed otherwise. ``make signoff`` from a clean checkout and the release
run were not run on the mended RTL, and the integration notes' figures
still come from run close-5.

Probe of the three hold misses (2026-12-26)
===========================================

The three launching flops, ``u_control.u_cost_compare.term[48]``, ``[49]``
and ``[50]``, are SLVT: setup repair before routing made them so. The ECO
stage's hold rule took only LVT cells as candidates, so each of these hops,
a QN pin wired straight to the next SI pin, had no candidate at all.
``flow/probes/hold_twin.tcl`` read mend-1's final database with sign-off's
Liberty files, parasitics and SDC helper, one corner and mode a session,
and swapped the three flops in the session::

    func FF  as built  hold -1.22 / -0.90 / -0.83 ps at the three SI pins
    func FF  as LVT    hold +4.36 / +4.73 / +4.80 ps, worst hold +3.00 ps
    func SS  as LVT    setup over the flops' pins +43.07 / +38.64 / +37.28 ps,
                       worst setup +5.61 ps (unchanged)
    shift FF as LVT    the same hold figures as func FF
    shift SS as LVT    worst setup +87.0 ps (unchanged)

As RVT the flops read +13.2 to +13.7 ps of hold at FF and +7.0 to +10.5 ps
of func setup at SS. The ECO stage's hold rule now also takes SLVT cells,
which step back to LVT under the same 20 ps setup guard (run mend-2).
