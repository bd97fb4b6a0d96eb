.. ============================================================================
.. eco-4.rst : record of run eco-4, the ECO stage with the func setup guard
.. ============================================================================

==================================================================
Run eco-4: the ECO stage again on run close-3's routed database
==================================================================

Session of 2026-12-24 from 22:12 UTC, on the machine of run close-3, whose
build folder was still there. ``make -f flow/flow.mk final THREADS=8`` from
22:23 UTC in the project's checkout: every stage up to the antenna stage
was kept by its content stamp, so the ECO stage read run close-3's routed
database (``5_2_antenna.odb``) again, with ``flow/eco.tcl`` of the working
tree before the commit of this record (the setup guard in func, and an SDC
read on every corner of every round).

Cause of close-3's setup miss
=============================

Run close-3's list of swaps (``reports/5_3_eco_swaps.txt``) gives the
reason of each swap. The launching flop of the failing path,
``u_datapath.u_prep.top_sum[2]``, was swapped to RVT by the third shift
hold round at FF (``hold shift ff``). The hold rounds of a mode ran with
that mode's SDC loaded, and so did the setup guard. Shift runs both clocks
at 10 ns, so its setup slack at that flop was thousands of ps and the
20 ps guard took the swap, which cost func setup on the path to
``u_datapath.u_prep.staged_dc[9]`` 13.9 ps (+4.6 to -9.3 ps at SS).

Change
======

``flow/eco.tcl`` now reads each round's hold paths with the SDC of the mode
under repair and then loads the func SDC before any swap, so that the guard
is always func setup; after the rounds, any hold swap on a path of either
mode that misses setup goes back to its LVT master (``undo_setup_misses``,
which took nothing back here). It reads the RVT models through
``flow/rvt_libs.tcl``.

Result
======

The stage (``build/flow/logs/eco.log``) took 3,228 s, against 634 s in
close-3, since this version read an SDC again on every corner of every
round and each read times the whole design again. Before the swaps it read
what close-3 read: setup +4.6 ps at SS, hold -9.2 ps (clk) and -14.3 ps
(ring_clk) at FF, clock pin slew 67.0 ps at TT, 64.5 ps after the leaf
buffer's SLVT swap.

It swapped 158 cells: close-3's 159 swaps less the RVT swap of
``top_sum[2]`` (the two lists differ in that line alone). Its closing
timing, SS, TT and FF loaded in one session:

==========================  ==========  ==========
item (ps)                   func        shift
==========================  ==========  ==========
setup WNS, SS (clk)         +4.6        +4,691.6
hold WNS, FF (clk)          +2.7        +2.7
hold WNS, FF (ring_clk)     +3.2        +4.5
setup TNS, hold TNS         0, 0        0, 0
==========================  ==========  ==========

against setup -9.3 ps at SS in func after close-3's swaps. One shift hold
path at FF, into ``u_datapath.u_prep.dc_top_group[79]`` SI at +2.7 ps, had
no candidate left, as in close-3. The clock pin slew stays 64.5 ps at TT:
swaps cannot repair it (run close-4 moves the SRAM clock pins off that
leaf).

The final stage of this run ended (213 s); its database was not signed
off, since run close-4 routes again with the SRAM clock leaves and its ECO
stage runs this guard.

Reading an SDC only when needed
===============================

To shorten the stage, ``flow/eco.tcl`` was run twice more on the same
routed database outside make (the script alone, 2 threads, a build folder
under ``/var/cache`` that links ``5_2_antenna.odb``; the swap lists were
compared with ``diff`` after sorting):

- reading an SDC only when another mode's was loaded (run eco-4b): before
  the func hold rounds it read hold -7.2 ps at FF against -9.2 ps, swapped
  other cells (150 paths and 148 swaps in the first round against 144 and
  143) and left ``u_west.map_write_en`` D at -1.3 ps with no candidate. The
  func SDC counts its port budgets from the mean clock arrival at the time
  it is read (``at_mean_arrival``), and without a new read after the clock
  leaf's SLVT swap the budgets were those from before it. Stopped in its
  closing report.
- the same, but with the SDC read again (forced) before each mode's hold
  rounds and for the closing report (run eco-4c, commit of this record):
  its list of 158 swaps equals eco-4's line for line, and it took 27 min on
  2 threads beside the router, against eco-4's 54 min on 8.
