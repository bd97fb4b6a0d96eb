.. ============================================================================
.. clean-3.rst : record of run clean-3
.. ============================================================================

==================================================================
Run clean-3: make signoff from a clean checkout
==================================================================

Session of 2026-12-25 from 07:45 UTC, on the machine of runs close-4 and
close-5; the swap file made in an earlier session was on, and stayed
unused (0 MiB swapped at every 20 s sample of the run).

Command
=======

Commit 3087c45, whose design, flow, constraints and sign-off
configuration are those of commit f519e69 (run close-5); between the two
only the ``Makefile``'s ``signoff`` target and the README and files under
``runs/`` and ``doc/`` changed. A ``git clone`` of the project into a new
folder under ``/var/cache``, with ``build`` a link to a new, empty folder
there, ran ``make signoff THREADS=8`` from 07:59:14 UTC, with nothing else
on the machine but this session's reading of its logs.

Stage times
===========

=============  ============  ================================
stage          clean-3 (s)   earlier run (s)
=============  ============  ================================
synthesis      177           256 (clean clone, close-5 record)
floorplan      17            24
global place   901           1,266
stitch         26            44
place          158           198
tree           455           500
global route   3,516         3,015
sram_clock     11            11
route          10,165        10,885 (close-4)
antenna        32            33
ECO            1,050         1,063 (close-5)
final          203           203 (close-5)
views SS       240
views FF       234
views shift    104
=============  ============  ================================

The stages from synthesis to the views ended at 12:48 UTC (4 h 49 min
after the start). The detailed router's peak was 43,276 MB (its own
DRT-0267 line; close-4's was 42,308 MB); the machine's used memory peaked
at 43,531 MiB (``free``, sampled every 20 s), with no swap in use.

Equality with run close-5
=========================

Each database and netlist that the stages wrote was compared by sha256
with the one in the build folder of run close-5 on the same machine:
``1_synth.v``, ``2_floorplan.odb``, ``3_1_global.odb``,
``3_2_stitch.odb``, ``3_place.odb``, ``3_place.v``, ``scan_chains.tsv``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_1_sram_clock.odb``, ``5_route.odb``,
``5_2_antenna.odb``, ``5_3_eco.odb``, ``6_final.odb``, ``6_final.def``
and ``6_final.v`` are byte-equal, and so is every stage's content stamp
from synthesis to final and of the SS and FF views. The ECO stage's list
of swaps (``5_3_eco_swaps.txt``) and its cell classes are byte-equal too.

Three files differ only in the time they were written:

- ``6_final.gds`` (and its copy among the views): the two streams have
  the same 24,139,312 records, and only the dates of the library and
  structure headers (BGNLIB, BGNSTR) differ. The comparison was a
  record-by-record read of both streams with the dates left out, a script
  of this session that was not committed; it reported one differing record
  on a copy of the stream with one coordinate byte changed.
- ``gerenuk_cpe_ss.spef`` and ``gerenuk_cpe_ff.spef`` among the views:
  equal but for their ``*DATE`` line. The shift views' content stamp
  differs for that reason alone, since the stage reads the SS SPEF.

The LEF, both Liberty models, the netlist and both SDC files among the
views are byte-equal to close-5's, so they equal the committed views.

Reports, own checks and sign-off
================================

The flow's reports of the final database (``make reports``' func and
shift reports of ``6_final.odb``) are byte-equal to close-5's, all 18
files: func setup +7.7 ps at SS, hold +2.8 ps at FF; shift +122.5 ps
setup, +2.8 ps hold. The reports of the placed, tree and global-route
databases were run too; close-5's build folder holds those from an older
report script (commit 0c9b8e6 changed it after they were written), so they
were not compared.

The own checks, run by make beside sign-off, all passed with close-5's
figures: xcheck pass, check_floorplan 22 of 22, scan_shift 16 of 16,
clock_groups 2 of 2 (worst pair 54.3 ps at SS, 41.5 ps at FF),
hold_buffers 3 of 3 (15,627 hold cells), check_views 22 of 22 and
scan_masked 3 of 3.

Sign-off's run (``signoff run signoff/gerenuk_cpe.toml -j 12``, started
by make at 13:01:33 UTC, 51.5 min) ended **SIGNOFF PASS**: 30 checks
passed, frozen, lock, antenna and levels not applicable
(``runs/signoff-clean-3.txt``). Record passed 16 of 16 against
``runs/signoff.csv``, and the figures line is the same as close-5's
(setup +7.65 ps, hold +2.779 ps, power 61.569 mW, wire length 9.6912e5 um).
Every check's item count and every note equal close-5's sign-off, except
two lines: lock is not applicable here, since the clone had no
specification folder beside it to compare the lock with (the project never
names one), and record was compared here rather than written.

``make signoff`` ended with exit status 0 at 13:53:06 UTC, 5 h 53.9 min
after it started.

The make -j2 signoff target
===========================

Commit 3087c45 ran ``make -j2 signoff-run reports own-checks`` after the
views, so that sign-off's run would take one slot and the reports and own
checks the other. Make gave both slots to the reports' stages and the own
checks instead, and sign-off's run waited for a free slot: the views were done at 12:47:36 UTC, and sign-off's run started at
13:01:33 UTC, after the reports of the final database (339 s in func,
331 s in shift), 13.9 min later than it could have.
The target now starts sign-off's run in the background at once, runs
``make reports own-checks`` beside it and fails when either fails (commit
of this record). That recipe's exit handling was tried in a small
Makefile with stand-ins for the three commands (exit 0 for all: make
exit 0; a failing sign-off or own check: make exits 2 with the failing
status printed); the target itself has not run since the change.

Not done
========

- The reports of the placed, tree and global-route databases were not
  compared with any earlier run (see above).
- The make -j2 recipe delayed sign-off's run by 13.9 min (above); the
  changed recipe has not run as a whole, so the time that it saves is an
  estimate.
- The lock was not compared in this run (not applicable, above); the
  runs of close-5 compared it (2 of 2).
