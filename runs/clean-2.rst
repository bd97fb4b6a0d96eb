.. ============================================================================
.. clean-2.rst : record of run clean-2
.. ============================================================================

=================================================================
Run clean-2: make signoff from a clean checkout
=================================================================

``make signoff THREADS=8`` in a fresh clone of commit 64cf052 with an empty
build folder, started 2026-12-23 at 16:19 UTC, one hour into the session,
on a machine with 48 GiB and a 24 GB swap file made by hand
(``/var/cache/swapfile``, not part of the repository). During detailed
routing the clone was fast-forwarded to commit 630f8af, which changes only
``flow/eco.tcl`` and a record: no stage before the ECO reads either file,
and the content stamps of the stages already built did not change. RTL
b501ddb throughout.

Stages
======

=====================  ========  ==================================================
stage                  time      result
=====================  ========  ==================================================
synthesis              206 s     121,999 cells, 26,287 flip-flops
floorplan              18 s      core 237.60 x 181.44 um, 54.2%, 1.310; die 44,939.1 um2
global placement       1,163 s   timing-driven
stitch                 30 s      16 chains: 6 of 1,742, 9 of 1,741, ring chain 162
detailed placement     161 s     121,360 logic cells, setup -16.4 ps (flow SDC, SS)
clock tree             561 s     134,934 logic cells, 3,535 tree cells, 9,989 hold buffers
global route           2,774 s   139,112 logic cells; setup -101.7 ps, TNS -533.1 ps; hold -0.6 ps
=====================  ========  ==================================================

The global route's setup miss lies on ``u_west.load_seq[15:1]``: the upper
bits of a counter of which only bit 0 is read. The synthesis before commit
64cf052 dropped them; keep on every register holds them, with their carry
chain from ``lmap_valid`` (record rtl-probe, run rtl-5). Hold buffers rose to
14,040 (12,761 in run grt-3), with the 588 more flip-flops on the scan
chains.

Detailed routing
================

From ``build/flow/logs/route.log`` (14 threads). The swap file held up to
4 GB during pass 1 and pass 2 (read with ``free`` during the run).

=========  ==========  ========  ==========
pass       violations  time      peak (GB)
=========  ==========  ========  ==========
0          36,411      32.3 min  44.0
1          4,085       45.4 min  47.8
2          2,638       34.0 min  47.8
3          42          21.1 min  47.8
4          3           7.7 min   47.8
5          3           1.0 min   47.8
6          0           8.3 min   47.8
=========  ==========  ========  ==========

Detailed routing took 2 h 30 min with 1,500,836 vias and no violation; the
peak, 47.76 GB, is that of runs route-3 and route-4. The antenna stage
found nothing to repair (27 s).

ECO stage, stopped
==================

The ECO stage (commit 630f8af) read the routed database, upsized the five
clock leaf drivers that carry SRAM clock pins (BUFx8 to BUFx16f), extracted
the parasitics once and read them for SS, TT and FF, and timed it in func:

====================  ==========  ==========  ==========
item (ps)             SS          TT          FF
====================  ==========  ==========  ==========
setup, clk            -53.4       +110.4      +178.4
hold, clk             +4.2        -4.0        -6.6
hold, ring_clk        +228.2      +73.1       -14.0
====================  ==========  ==========  ==========

TNS was -171.5 ps for setup and -519.2 ps for hold. The repair inserted 9
buffers on 10 slew violations, could not repair the 4 setup end points
(the ``load_seq`` bits), and inserted 2,661 hold buffers in func (2,677 end
points, margin 5 ps) and 1 in shift. The repair timed new nets with wire
load models (EST-0027: the session's parasitics come from the SPEF, not from
an estimate). After detailed placement 2,671 cells were new and 5,370
changed in master, place or connections; their 15,481 nets lost 12,810
wires. The detailed router then assigned tracks to every net of the design
(704,840 vertical and 540,460 horizontal wires) and reached 2,175,818
violations at 60% of its pass 0, against 36,411 after the whole pass 0 of
the first routing. The likely cause, not proved: the routed database keeps
every net's guides, so the router routed every net again over its
existing wires, instead of only the nets that had lost theirs. The stage
was stopped at 20:57, and the final database was built from the routed
database with ``make final reports views own-checks ECO=0``.
