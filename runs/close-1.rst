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
