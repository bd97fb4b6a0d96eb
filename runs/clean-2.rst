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

Final database, own checks and sign-off
=======================================

``make final reports views own-checks ECO=0 THREADS=8`` in the same build
kept every stage up to the antenna stage by its content stamps, and built
the final stage (209 s, 139,112 logic cells), the report stages and the
views. The flow's own report on the final database (func, extracted
parasitics) read setup -62.8 ps at SS and hold -18.6 ps at FF. The own
checks passed: check_floorplan 22 of 22, scan_shift 16 of 16 (315 s),
clock_groups 2 of 2, hold_buffers 3 of 3 (14,040 hold buffers: 10,664 on
scan hops, 687 port inputs, 670 SRAM inputs, 265 ring, 1,716 data, 38 port
outputs), check_views 22 of 22 and xcheck. Clock arrival at SS by group
(clock_groups): gated registers 429.7 ps mean, ungated 413.1, lane band
417.7, port registers 415.6, SRAMs 447.8; worst pair 98.5 ps.

The committed LEF and Liberty were renewed from these views (commit
64a1577) and the clone fast-forwarded to it. Two sign-off runs then ran side
by side on the final database, each at ``-j 7``, from the clone: the full
run with ``--record`` (21:27 to 22:27) and the release run (21:27 to
22:27). ``--release`` with ``--record`` is refused by the tool ("CI and
releases compare figures with the record"). The full run's lines that
failed or were open::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst place11067/A 0.3245 ns (at most 0.32), _165562_/A1 0.3236 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.062442 ns (at least 0), lmap_valid to u_west.load_seq[15]$_SDFFE_PP0P_/D; 6 of 53115 endpoints miss
            fail hold/func/TT: -0.001734 ns (at least 0), ... to u_datapath.g_set[0].contents[1311]$_DFF_P_/SI; 2 of 53112 endpoints miss
            fail hold/func/FF: -0.014268 ns (at least 0), scan_in[15] to u_ring.out_register[7]$_DFF_P_/SI; 335 of 53112 endpoints miss
            fail output_hold/func/FF: -0.004292 ns (at least 0), u_ring.out_register[4]$_DFF_P_/QN to scan_out[15]; 1 of 82 endpoints miss
    OPEN  rtl          0 of 1 items passed
            error run: nothing behind [[retimed]] changed in the random cycles (u_datapath.u_prep.lm_chroma[30], ... and 28 more); check the design's clocks and each reset's level
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 68.02 ps (at most 60), u_west.word_index[5]$_SDFFE_PP0P_/CLK; 3 of 26287 pins over
    figures: bench_ctu_cycles=14912 synth_cells=1.22e+05 die_area_um2=44939 core_area_um2=43110 cell_area_um2=21718 wire_length_um=9.6768e+05 power_mw=61.724 ...
    SIGNOFF FAIL gerenuk_cpe (not signed off): 25 passed; failed: electrical; open: rtl, slack, clocks; not applicable: lock, frozen, antenna, levels, record

The shift-mode items fail alike. Power is 61.72 mW at TT on the workload
(SRAMs 24.5 mW, an estimate from their typical views), static IR drop 1.07%
on VDD and 1.28% on VSS, mutants 30 of 30 and 19 of 20, gatesim 22 of 22,
equiv 6 of 6. The lock item is not applicable in the clone's folder, which
has no copy of the locked limits beside it; ``signoff lock`` in the
project's own folder printed LOCK PASS. The release run::

    SIGNOFF FAIL gerenuk_cpe (not signed off): 25 passed; failed: rtl, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, levels

Its record item failed on the figures that the new synthesis moved (wire
length 967,680 um against 887,100 recorded from run signoff-3).

Against the README of commit 1e51d38 (run signoff-3): the rtl check no
longer finds 8,993 differing registers but ends in an error behind three
[[retimed]] registers; setup is worse (-62.4 ps against -5.6 ps) on the
unread counter bits that the new synthesis keeps; hold is worse (-14.3 ps
against -9.1 ps); clock slew is better (68.0 ps on 3 pins against 72.2 ps
on 7); signal slew now misses (324.5 ps against 317.7 ps); power is 61.7
mW against 60.6 mW and IR drop 1.07% and 1.28% against 0.92% and 1.07%.
The layout picture of this final database is ``runs/layout_route.png``.
