.. ============================================================================
.. close-1.rst : record of run close-1
.. ============================================================================

=================================================================
Run close-1: rebuild with the fixes of run clean-2's misses
=================================================================

``make -f flow/flow.mk grt THREADS=8`` and then ``make -f flow/flow.mk
final THREADS=8`` in the project's own checkout, with an empty build folder
on a new machine (48 GiB, a 24 GB swap file made by hand at
``/var/cache/swapfile``, not part of the repository), started 2026-12-23 at
23:13 UTC. Flow of commit 62b4f88: the synthesis of commit ec3921a (keep
dropped before mapping, unread registers removed), the SRAM clock leaf
drivers upsized in the tree stage, and global route repairing slew with a
10 ps margin and hold with a 5 ps margin, in func (flow SDC) and then in
shift mode. RTL b501ddb. The commits made while it ran (feeff2f, 373b9dd and
the report stage's change) touch no stage up to the final one.

Stages
======

=====================  ========  ==================================================
stage                  time      result
=====================  ========  ==================================================
synthesis              211 s     121,628 cells, 26,116 flip-flops
floorplan              17 s      core 237.60 x 181.44 um, 54.0%; die 44,939.1 um2
global placement       1,190 s   timing-driven
stitch                 28 s      15 chains of 1,730 on clk, ring chain 162
detailed placement     161 s     setup +0.2 ps (flow SDC, SS)
clock tree             569 s     135,030 logic cells, 3,390 tree cells, 10,439 hold buffers
global route           3,575 s   140,643 logic cells; setup 0.0 ps, hold +0.3 ps
=====================  ========  ==================================================

Synthesis and the floorplan match run rtl-5: 26,116 flip-flops, 171 fewer
than run clean-2, whose synthesis kept the unread upper bits of
``u_west.load_seq``. Detailed placement ended at +0.2 ps setup against
-16.4 ps in run clean-2.

The tree stage hung the six SRAM clock pins on their leaves as before (both
luma-map SRAMs on ``clknet_leaf_0``) and upsized the five leaf drivers that
carry them from BUFx8 to BUFx16f. Before the gate balance the gated
registers arrived at 447.3 ps on average at SS and the ungated ones at
461.5 ps; 57 delay buffers ahead of 207 clock gates brought the gated mean
to 464.0 ps.

Global route before repair read -115.0 ps setup and -213.8 ps hold (flow
SDC, ``u_ring.address[3]`` SI). Repair inserted 68 buffers on 38 slew
violations (10 ps margin), repaired 545 setup end points to +0.03 ps, and
repaired hold on 5,442 end points to +0.27 ps; with the 5 ps margin it
reported that not every end point reached the margin (RSZ-0064). Shift mode
then read -9.8 ps hold on 4 end points (worst ``scan_in[15]`` into
``u_ring.out_register[7]`` SI), repaired to +5.0 ps with 4 buffers. After
repair: setup 0.0 ps, hold +0.3 ps (flow SDC), 15,971 hold buffers against
14,040 in run clean-2. The global router reported no overflow.

Detailed routing
================

From ``build/flow/logs/route.log`` (14 threads), 00:48 to 03:54 UTC:

=======  ==========
pass     violations
=======  ==========
0        39,071
1        4,482
2        3,123
3        73
4        10
5        10
6        0
=======  ==========

Detailed routing took 3 h 6 min (11,141 s for the stage) with 1,515,126
vias and no violation. The router's peak was 47,827.8 MB (47.8 GB, as in
runs route-3, route-4 and clean-2), and ``free`` read up to 4 GB of the swap
file in use during passes 1 to 3. It converged more slowly than run
clean-2 (3,123 violations after pass 2 against 2,638; 36 more minutes) with
1,531 more cells, most of them hold buffers. The antenna stage found
nothing to repair (27 s) and the final stage took 229 s.

Final database
==============

``make -f flow/flow.mk -j2 views final_reports THREADS=8`` built the views
(LEF unchanged from the committed one, both Liberty files changed and
copied into ``views/`` by ``make views-update``) and the flow's own report
on the final database, whose routed parasitics are now read for SS and FF
each (commit of the report stage after 373b9dd):

====================  ==========  ==========
item (ps)             func        shift
====================  ==========  ==========
setup WNS, SS         +1.3        +170.1
hold WNS, FF          -8.2        -13.9
hold TNS, FF          -21.9       -13.9
====================  ==========  ==========

Func hold misses 8 end points at FF: ``scan_out[15]`` (-8.2 ps, output
hold, ring_clk), ``u_ring.ring_index[0]`` D (-4.9 ps), and six SI pins of
clk scan hops (-3.4 ps down to -0.1 ps). Shift misses one:
``scan_in[15]`` into ``u_ring.out_register[7]`` SI, -13.9 ps, the path that
global route's shift repair had brought to +5.0 ps; routing moved it by
about 19 ps. Worst port slack by interface (``6_final_func.ports.txt``,
setup at SS, hold at FF, ps; the report stage was run again after its port
table was made to take the least slack over every path group, which changed
only the scan rows):

==========  ==========  ==========  ==========  ==========
interface   in setup    out setup   in hold     out hold
==========  ==========  ==========  ==========  ==========
north       25.2        158.4       11.2        48.5
west        55.2        166.4       9.8         115.8
east        44.2        245.5       17.1        48.6
ring        2,670.8     3,427.7     -4.9        18.6
scan        171.2       289.2       10.6        -8.2
==========  ==========  ==========  ==========  ==========

In shift the scan row reads 3,893.1, 3,885.9, -13.9 and 24.3.

Own checks on the final database, run one by one (``make own-checks`` was
not run as one target, since its views were being built beside it):
check_floorplan 22 of 22, hold_buffers 3 of 3, scan_masked 4 of 4,
clock_groups 2 of 2, check_views 22 of 22. Hold buffers by class
(hold_buffers): 15,971 in all, 12,761 on scan hops (1,415 of them on the
159 ring_clk hops), 808 on port inputs, 630 on SRAM inputs, 242 in the
ring domain, 1,492 on data paths and 38 on port outputs. Clock arrival of
clk at SS by group (clock_groups, means): clock gates 330.0 ps, gated
registers 433.6, ungated 426.7, lane band 431.6, port registers 430.0,
SRAMs 448.3 (21.6 ps after the ungated registers, against 34.7 in run
clean-2); worst pair 120.4 ps. The layout picture is
``runs/layout_route.png``.

Sign-off
========

``signoff run signoff/gerenuk_cpe.toml -j 9 --record`` on the final
database, 04:13 to 05:17 UTC, at commit 4b83445 with the Liberty files just
renewed by ``make views-update`` in the working tree (committed in 826e9d9).
It read ``signoff/pending`` as it stood at its start, with the rtl row of
commit feeff2f and the electrical row of run clean-2. Beside it ran the
rtl probe rtl-11 (``-j 4``), the scan shift simulation and the report
stage. The lines that failed or were open::

    FAIL  electrical   13 of 14 items passed, 1269 s
            fail pending/*: nothing fails under the pending row gerenuk_cpe:electrical: remove the row
    OPEN  slack        36 of 42 items passed, 1280 s
            fail hold/func/TT: -0.000288 ns (at least 0), u_control.u_luma_state.state_word[480]$_DFF_P_/QN to u_datapath.u_prep.g_group[7].left_value[58]$_DFF_P_/SI; 1 of 52770 endpoints miss
            fail hold/func/FF: -0.005673 ns (at least 0), ring_in[0] to u_ring.ring_index[0]$_DFF_P_/D; 7 of 52770 endpoints miss, by 0.01451 ns in all
            fail output_hold/func/FF: -0.007421 ns (at least 0), u_ring.out_register[6]$_DFF_P_/QN to scan_out[15]; 1 of 82 endpoints miss
            (shift: the same three lines)
    OPEN  rtl          0 of 1 items passed, 1585 s
            error run: nothing behind [[retimed]] changed in the random cycles (u_datapath.u_prep.lm_chroma[30], ... and 28 more); check the design's clocks and each reset's level
    OPEN  clocks       14 of 16 items passed, 2478 s
            fail slew/func/TT: 61.036 ps (at most 60), u_datapath.u_store.g_plane[0].g_block[3].interior_bottom[32]$_DFF_P_/CLK; 1 of 26116 pins over
            (shift: the same)
    figures: bench_ctu_cycles=14912 synth_cells=1.2163e+05 die_area_um2=44939 core_area_um2=43110 cell_area_um2=21801 wire_length_um=9.6515e+05 power_mw=61.364 ... setup_slack_ns=0.001314 hold_slack_ns=-0.007421
    SIGNOFF FAIL gerenuk_cpe (not signed off): 26 passed; failed: electrical; open: rtl, slack, clocks; not applicable: frozen, antenna, levels, record

Signal slew passed, so the electrical pending row was removed after the run
(commit 826e9d9). Setup passed in every mode and corner (+1.3 ps at SS in
func, the worst). The seven FF hold misses are ``ring_in[0]`` into
``u_ring.ring_index[0]`` (-5.7 ps) and five clk scan hops into SI pins
(-3.4 ps at worst); the flow's report also had ``scan_in[15]`` into the ring
chain at -13.9 ps in shift, which sign-off passes. The clock slew miss is a
register leaf of the tree; the SRAM leaves of run clean-2 pass. Power was
61.36 mW at TT (SRAMs 24.52 mW, an estimate from their typical views),
static IR drop 1.07% on VDD and 1.28% on VSS, 1,515,126 vias and 965,147 um
of wire, mutants 100% and 95% in control, coverage 99.5% of lines and 98.8%
of branches. The run wrote its figures to ``runs/signoff.csv``.

Against run clean-2: setup from -62.4 ps to met; FF hold from -14.3 ps on
335 end points to -5.7 ps on 7; output hold from -4.3 to -7.4 ps; clock
slew from 68.0 ps on 3 pins to 61.0 ps on 1; signal slew from 324.5 ps on 9
pins to met; power 61.72 to 61.36 mW. The rtl error is unchanged.

After the electrical row was removed, ``signoff run signoff/gerenuk_cpe.toml
--only electrical -j 8 --out build/signoff/electrical`` on the same final
database at commit 1d762b6 (05:19 to 05:33 UTC) gave::

    PASS  electrical   13 of 13 items passed, 837 s
    SIGNOFF PARTIAL gerenuk_cpe (not signed off): 1 passed; ...
