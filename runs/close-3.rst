.. ============================================================================
.. close-3.rst : record of run close-3
.. ============================================================================

=========================================================================
Run close-3: close-2 again from an empty build folder, router on jemalloc
=========================================================================

The machine was new again on 2026-12-24 (session from 14:59 UTC): the
build folder and the swap file were gone, so run close-2's rebuild had to
start again from synthesis. ``build/`` is a link to a folder under
``/var/cache`` and a 24 GB swap file was made by hand, neither part of the
repository. From the project's checkout at commit 74f6f5b, whose flow
inputs up to global route are those of run close-2 (commit 686548d):

- ``make -f flow/flow.mk grt THREADS=8`` from 15:00 UTC;
- then, at commit 0e74386 (the route stage preloads jemalloc, record
  mem-probe; no earlier stage changed), ``make -f flow/flow.mk route
  ROUTE_MALLOC=/nonexistent/libjemalloc.so.2`` to see the stage's library
  check fail (it stopped with "route: /nonexistent/libjemalloc.so.2 is
  missing (Debian package libjemalloc2)", exit code 2, every earlier stage
  kept), and ``make -f flow/flow.mk final THREADS=8`` from 16:55 with the
  report stages of placement, tree and global route beside it.

For detailed routing the swap file was turned off (``swapoff``), with a
watch that would have turned it on again had the available memory fallen
under 3 GB, so that the router ran on the machine's memory as it comes.

Stages
======

=====================  ========  ==================================================
stage                  time      result
=====================  ========  ==================================================
synthesis              265 s     122,385 cells, 26,134 flip-flops (as close-2)
floorplan              26 s      core 237.60 x 181.44 um, 54.2%; die 44,939.1 um2
global placement       1,344 s   timing-driven
stitch                 32 s      15 chains on clk, ring chain 162
detailed placement     215 s     setup +4.3 ps (flow SDC, SS), as close-2
clock tree             718 s     135,129 logic cells, 9,945 hold buffers, as close-2
global route           4,128 s   before repair -61.3 ps setup, -287.7 ps hold; after
                                 it +0.1 ps and +5.0 ps (flow SDC), 140,857 logic
                                 cells, 15,627 hold buffers, 381 SLVT, as close-2
=====================  ========  ==================================================

Every figure that both runs report up to global route is equal to run
close-2's, so the flow repeats at ``THREADS=8``. The report stage on
``5_1_grt.odb`` read, as in close-2, setup +0.1 ps and hold -25.5 ps
(TNS -669.6 ps) in func and setup +282.1 ps and hold -25.5 ps in shift;
run hold-probe (record hold-probe) finds that the stage's +5.0 ps and the
report's -25.5 ps differ by the estimate of the nets between hold buffers,
not by the SDC.

Detailed routing
================

Started 16:55 UTC on 14 threads with jemalloc preloaded and the swap file
off. From ``build/flow/logs/route.log`` (the router's ``DRT-0199`` and
``DRT-0267`` lines; peak is the router's own figure):

=======  ==========  ========  ==========  =====================
pass     violations  time      peak (GB)   run close-2 (malloc)
=======  ==========  ========  ==========  =====================
0        40,951      33.3 min  42.2        40,951, 1 h 18 min,
                                           46.9 GB peak
1        4,755       49.5 min  43.2        at 50% after 60 min,
                                           swapping
2        2,997       37.1 min  43.2        \-
3        74          24.0 min  43.2        \-
4        22          9.6 min   43.2        \-
5        11          1.9 min   43.2        \-
6        0           27.1 min  43.2        \-
=======  ==========  ========  ==========  =====================

Detailed routing took 3 h 2.5 min (the stage 11,222 s with loading and pin
access) and ended with no violation after pass 6; the router's DRC report
is empty and ``check_antennas`` found 0 net and 0 pin violations. Wire
973,913 um (M2 143,575, M3 270,639, M4 264,520, M5 140,206, M6 142,246,
M7 12,725 um; nothing above M7) and 1,560,597 vias.

Pass 0 ended with close-2's count to the violation, so the allocator left
the routing as it was. The swap file stayed off throughout: the watch
never turned it on, and the least available memory that it read was
4.85 GB (17:43 UTC, in pass 1, with nothing else running). The router ran
on the machine's memory as it comes, which no run with the C library's
malloc had done. Its peak of 43,172 MB in the router's count (MiB, so
42.2 GiB) is memory in use at once (the workers of a pass, as run
mem-probe found). The machine has 48 GiB, of which the kernel reported
47.2 GiB as total memory; the least available memory that the watch read
was 4.85 GB, so the margin is small. The item route_memory is removed from the
pending list with this run.
