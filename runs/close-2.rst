.. ============================================================================
.. close-2.rst : record of run close-2
.. ============================================================================

=====================================================================
Run close-2: rebuild with the synthesis that keeps every register
=====================================================================

The machine was new on 2026-12-24 (48 GiB, no swap; a 24 GB swap file was
made by hand at ``/var/cache/swapfile``, not part of the repository) and
the build folder was empty, so the whole flow had to run again. It ran with
the synthesis of commit a855268 (run rtl-13 of record rtl-probe:
``wreduce`` kept off the flip-flops, ``-keepdc`` on every ``opt``), RTL
b501ddb, ``THREADS=8``:

- synthesis to the stitch stage in a worktree of commit 3a6a074 with the
  new ``flow/synth.tcl`` and its own build folder, from 09:12 UTC
  (``make -f flow/flow.mk stitch``);
- from the project's checkout at commit a855268, with that build folder,
  ``make -f flow/flow.mk -j2 final reports views`` from 09:53: every stage
  up to the stitch was kept by its content stamp, as the files were equal.

A first copy of the flow of commit 3a6a074 (the old synthesis), started at
08:59 beside it as a fallback, was stopped in global placement once run
rtl-13 had passed; nothing of it is used.

Stages
======

=====================  ========  ==================================================
stage                  time      result
=====================  ========  ==================================================
synthesis              351 s     122,385 cells, 26,134 flip-flops
floorplan              32 s      core 237.60 x 181.44 um, 54.2%; die 44,939.1 um2
global placement       1,882 s   timing-driven (slower than run close-1's 1,190 s:
                                 the fallback flow and the rtl probe ran beside it)
stitch                 91 s      15 chains on clk, ring chain 162
detailed placement     345 s     setup +4.3 ps (flow SDC, SS), 121,680 logic cells
clock tree             849 s     135,129 logic cells, 3,405 tree cells, 9,945 hold
                                 buffers; setup -0.5 ps (report stage, func, SS)
=====================  ========  ==================================================

Global route, first start: stopped by a tool error
==================================================

The global route stage of commit a855268 ended after 928 s, in its first
hold repair::

    [INFO RSZ-0046] Found 4984 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -287.673 | -52923.930 | u_ring.address[3]$_DFF_P_/SI
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'hold13748/Y'.

``hold13748`` is a delay cell that the tree stage's hold repair had put in
front of the D pin of ``u_ring_reset_sync.u_stage1``, its only load. The
tree stage releases the reset synchronizers for its repairs; global route
keeps them (``protect_cells``), so the repair found no load that it may
move and stopped instead of passing over the path. Run close-1's draw had
not met this case. Commit 686548d releases the synchronizers in global
route for the two hold repairs, as the tree stage does, and keeps them
again after; the stage was started again at 10:42, with every earlier
stage kept.

Global route
============

The second start (commit 686548d) took 5,028 s, from 10:42 to 12:06 UTC.
Before repair the stage read -61.3 ps setup and -287.7 ps hold (flow SDC;
run close-1: -115.0 and -213.8 ps). Repair fixed 29 slew violations,
repaired setup, inserted 2,414 hold buffers on 4,984 end points (func, flow
SDC) and 3 more in shift mode, where hold had read -12.2 ps. After repair:
setup +0.1 ps, hold +5.0 ps (flow SDC), 140,857 logic cells with 15,627
hold buffers and 381 SLVT cells (``reports/5_1_grt_cells.txt``). The router
wrote no congestion report file, and the stage's log holds no overflow
line; of the router's messages it shows only GRT-0246 (no antenna diode
cell), so its usage figures were not read.

The report stage on ``5_1_grt.odb`` (global-route parasitics, each mode's
sign-off SDC):

=====  =================  ==============  ===================
mode   setup SS (ps)      hold FF (ps)    hold TNS FF (ps)
=====  =================  ==============  ===================
func   +0.1, TNS 0        -25.5           -669.6
shift  +282.1, TNS 0      -25.5           -155.2
=====  =================  ==============  ===================

The func hold misses are on ring_clk scan hops (``u_ring.remaining[5]`` SI
-25.5 ps, ``u_ring.data_low[2]`` SI -24.1 ps; 113 ring_clk end points
under zero in all), which
carry the 300 ps ring_clk hold uncertainty of the sign-off SDC, and three on
clk (worst ``u_datapath.u_lm.fit_min_luma[9]`` D, -6.1 ps). Detailed
routing started at 12:06 on 14 threads; at 50% of pass 0 it held 9,893
violations and 37.6 GB.

Detailed routing, not finished in the session
==============================================

From ``build/flow/logs/route.log`` (14 threads):

=======  ==========  ========================================================
pass     violations  time and memory
=======  ==========  ========================================================
0        40,951      1 h 18 min, peak 46,873.5 MB (run close-1: 39,071)
1        \-          50% at 1 h 0 min with 29,826, 47,188.7 MB, 14:30 UTC
=======  ==========  ========================================================

In pass 1 the machine's memory was full and 3 GB of the swap file were in
use; ``vmstat`` read 48% user time and 52% idle with pages coming in from
swap, so the router ran at about half its CPU. At that rate the remaining
passes would end after the session's last hour, with the ECO stage, the
final database, the views and the sign-off (about 1.5 h together) still to
come, so no final figure of run close-2 could be had in this session. The
run ends with the session. Its build folder (up to the global-route
database) is not part of the repository; a next session repeats the run
from synthesis with the committed files, or from global route if the folder
survives.

