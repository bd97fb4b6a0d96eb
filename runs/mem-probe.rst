.. ============================================================================
.. mem-probe.rst : record of run mem-probe
.. ============================================================================

===============================================
Run mem-probe: the detailed router's allocator
===============================================

The router's peak stayed at the machine's size in every full run (47.8 GB
in runs route-3, route-4, clean-2 and close-1, 47.2 GB in close-2's second
pass), whatever the thread count and the cell count (run tree-probe). A
peak that sits at the machine's size, with swap in use beside it, points
at memory that the process keeps after freeing it rather than at memory in
use. This probe tests that on 2026-12-24.

Set-up
======

- Database: the tree database ``4_cts.odb`` of run close-2's rebuild of
  this session (commit 74f6f5b, ``THREADS=8``), global routed by
  ``flow/probes/route_memory.tcl`` as ``flow/grt.tcl`` routes it, without
  its repairs (``PROBE_SAVE``; 1.5 min), and saved once; both tries read
  that saved database.
- ``scripts/route_memory_probe.sh DB OUT 30 [PRELOAD]`` started the
  detailed router's first pass on 12 threads, sampled the process's
  ``VmRSS`` and ``VmSwap`` every 10 s and stopped it at "Completing 30%".
- Try 1: the C library's malloc. Try 2: ``LD_PRELOAD`` of
  ``/usr/lib/x86_64-linux-gnu/libjemalloc.so.2`` (jemalloc 5.3.0,
  Debian package libjemalloc2, installed on this machine).
- The global route stage of the flow ran beside both tries, so their times
  compare with each other, not with the full runs.

Results
=======

The router's own lines (``DRT-0267`` and the progress lines of pass 0):

==================  ==================  ==================
reading             C library malloc    jemalloc
==================  ==================  ==================
pin access          4 min 51 s          4 min 1 s
10% of pass 0       14,959 MB, 1:14     14,357 MB, 1:01
20% of pass 0       27,767 MB, 2:55     26,460 MB, 2:22
30% of pass 0       32,408 MB, 4:03     7,914 MB, 3:24
violations at 30%   8,338               8,338
highest VmRSS seen  33.4 GB             30.2 GB
==================  ==================  ==================

Both tries rose to about 30 GB in the first quarter of the pass, where the
router reported no violation yet. With jemalloc the resident size then
fell to 6.6 GB within 10 s and was 8.9 GB when the try was stopped; with
the C library's malloc it stayed at 31 to 33 GB. The violation count at
30% was the same, so the allocator did not change the routing up to there.

Conclusion and change
=====================

Most of the router's resident size after the first quarter of the pass is
memory that it has freed and that the C library's malloc keeps. The route
stage now preloads jemalloc (``flow/flow.mk``, ``ROUTE_MALLOC``; the stage
stops when the library is missing). The peak of a whole detailed route
with it is read from the next full run, not from this probe; the first
quarter's 30 GB is memory in use and stays.

Not done
========

Neither try ran past 30% of the first pass, and neither ran on 14 threads,
the route stage's count. That jemalloc leaves the routing unchanged is
shown only up to 30% of pass 0 by the equal violation count.
