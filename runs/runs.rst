.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=================
Gerenuk-CPE Runs
=================

Every run that decided something is listed in the next table. Setup figures
are at SS in func mode with the 5% derates and 30 ps uncertainty, hold at FF,
both with ideal clocks before the clock tree. A dash means the stage was not
reached. Each run has a record of the same name in this folder.

.. table:: Runs

   =======  =======  ==================  =================  ========  =========  ===============  =======  ====  =========================
   run      commit   stage reached       WNS (ps)           TNS (ns)  hold (ps)  overflow         DRC      SLVT  cells, core area
   =======  =======  ==================  =================  ========  =========  ===============  =======  ====  =========================
   synth-1  note 1   synthesis           \-                 \-        \-         \-               \-       0%    152,390
   place-1  note 1   detailed placement  -487.1             -217.6    -276.4     not run          not run  1.7%  158,803, 252.7 x 194.4 um
   gp-notd  3bdc3ed  global placement    -1,015             \-        \-         20.6 (estimate)  \-       \-    stopped in repair
   synth-2  3bdc3ed  synthesis           \-                 \-        \-         \-               \-       0%    130,906
   place-2  3bdc3ed  detailed placement  -524.6 (clk +1.0)  -29.4     -299.7     not run          not run  0.6%  132,235, 239.8 x 183.6 um
   synth-3  b501ddb  synthesis           \-                 \-        \-         \-               \-       0%    121,780
   place-3  b501ddb  detailed placement  +2.6               0         -285.7     not run          not run  0.1%  121,690, 239.8 x 183.6 um
   grt-1    b501ddb  global route        +0.3               0         -31.3      none reported    not run  0.3%  138,503, 239.8 x 183.6 um
   route-1  ef7b846  detailed routing    \-                 \-        \-         none (grt-1)     52,550   0.3%  138,503, out of memory
   grt-2    0091cc7  global route        +0.1 (note 2)      0         -8.0       none reported    not run  0.2%  141,059, 239.8 x 183.6 um
   route-2  0091cc7  detailed routing    \-                 \-        \-         none (grt-2)     8        0.2%  141,059, stopped
   route-3  4619e00  detailed routing    \-                 \-        \-         none (grt-2)     0        0.2%  141,059, 239.8 x 183.6 um
   final-1  3389c0f  final and GDS       +53.5 (note 3)     0         -87.0      none (grt-2)     0        0.2%  141,059, 239.8 x 183.6 um
   place-4  5d5f5a3  detailed placement  +2.7               0         not run    not run          not run  0.1%  120,123, 235.4 x 181.4 um
   grt-3    5d5f5a3  global route        +0.1 (note 4)      0         -22.7      none reported    not run  0.3%  136,369, 235.4 x 181.4 um
   route-4  5d5f5a3  detailed routing    \-                 \-        \-         none (grt-3)     0        0.3%  136,369, 235.4 x 181.4 um
   final-2  5d5f5a3  final and GDS       -5.6               -5.6e-3   -13.7      none (grt-3)     0        0.3%  136,369, 235.4 x 181.4 um
   clean-1  945424e  detailed placement  +2.7               0         not run    not run          not run  0.1%  120,123, stopped (note 5)
   clean-2  64cf052  global route        -101.7             -0.5      -0.6       none reported    not run  0.3%  139,112, 237.6 x 181.4 um
   clean-2  64cf052  final and GDS       -62.8              -0.2      -18.6      none (clean-2)   0        0.3%  139,112, 237.6 x 181.4 um
   close-1  62b4f88  detailed placement  +0.2               0         not run    not run          not run  0.0%  121,137, 237.6 x 181.4 um
   close-1  62b4f88  global route        0.0                0         +0.3       none reported    not run  0.4%  140,643, 237.6 x 181.4 um
   close-1  62b4f88  final and GDS       +1.3               0         -8.2       none (close-1)   0        0.4%  140,643, 237.6 x 181.4 um
   eco-1    b2f2d74  ECO routing         \-                 \-        \-         none (close-1)   \-       0.4%  140,810, stopped (note 7)
   eco-2    34169eb  final and GDS       +1.3               0         +2.4       none (close-1)   0        0.4%  140,643, 237.6 x 181.4 um
   eco-3    3a6a074  ECO stage           \-                 \-        \-         none (close-1)   \-       0.4%  140,643, stopped (note 7)
   close-2  a855268  detailed placement  +4.3               0         not run    not run          not run  0.0%  121,680, 237.6 x 181.4 um
   close-2  686548d  global route        +0.1               0         +5.0       none reported    not run  0.3%  140,857, 237.6 x 181.4 um
   close-2  686548d  detailed routing    \-                 \-        \-         none (close-2)   40,951   0.3%  140,857, ended with the session
   close-3  74f6f5b  global route        +0.1               0         +5.0       none reported    not run  0.3%  140,857, 237.6 x 181.4 um
   close-3  0e74386  detailed routing    \-                 \-        \-         none (close-3)   0        0.3%  140,857, 237.6 x 181.4 um
   close-3  7cc18b0  final and GDS       -9.3               -9.3e-3   +2.6       none (close-3)   0        0.3%  140,857, 237.6 x 181.4 um
   eco-4    08c8134  ECO stage           +4.6 (note 10)     0         +2.7       none (close-3)   0        0.3%  140,857, 237.6 x 181.4 um
   close-4  dce47bd  detailed routing    \-                 \-        \-         none (close-4)   0        0.3%  140,861, 237.6 x 181.4 um
   close-4  08c8134  final and GDS       +7.7               0         -0.3       none (close-4)   0        0.3%  140,861, 237.6 x 181.4 um
   close-5  f519e69  final and GDS       +7.7               0         +2.8       none (close-4)   0        0.3%  140,861, 237.6 x 181.4 um
   clean-3  3087c45  final and GDS       +7.7               0         +2.8       none (clean-3)   0        0.3%  140,861, 237.6 x 181.4 um
   mend-1   d3cbb5a  detailed placement  +1.5               0         not run    not run          not run  0.0%  121,475, 237.6 x 181.4 um
   mend-1   d3cbb5a  global route        0.0                0         +5.0       none reported    not run  0.2%  140,404, 237.6 x 181.4 um
   mend-1   d3cbb5a  detailed routing    \-                 \-        \-         none (mend-1)    0        0.2%  140,404, 237.6 x 181.4 um
   mend-1   292c1d9  final and GDS       +5.6               0         -1.2       none (mend-1)    0        0.2%  140,409, 237.6 x 181.4 um
   mend-2   c2d9c59  final and GDS       +5.6               0         +3.0       none (mend-1)    0        0.2%  140,409, 237.6 x 181.4 um
   =======  =======  ==================  =================  ========  =========  ===============  =======  ====  =========================

Note 1: synth-1 and place-1 ran on the RTL of the working tree between
commits 061819c and 19048d3, with the flow scripts later committed in 57faccf.
The global-placement WNS of gp-notd is before any repair. place-3 used the
flow of commit a945ca1 with the RTL of b501ddb. Hold is not repaired before
the clock tree in any run before grt-1, whose figures have propagated clocks
(flow of commit 23ec371).

Note 2: grt-2, route-1 and route-2 ran the RTL of b501ddb. The DRC column of
route-1 and route-2 is the detailed router's violation count after its last finished pass: route-1
was killed out of memory in its second pass, route-2 stopped at the end of
the session. The grt-2 figures are the global route stage's own report in
the repairing session (flow SDC, scan_en free); the report stage was not
run on it.

Note 3: route-3 and final-1 ran the RTL of b501ddb on the placed,
clock-tree and global-route databases of grt-2. The final-1 figures are
the flow's report stage on the final database in func mode (extracted
parasitics, func SDC); shift mode gave +106.9 ps setup and -23.7 ps hold.
The DRC column of route-3 and final-1 is the detailed router's count after
its pass 7. The sign-off runs on final-1 are signoff-1 and signoff-2 (see
the record of route-3); the command's own figures there differ from the
flow's: setup -22.3 ps func and -344.5 ps shift at SS, hold -14.2 ps at
FF.

Note 4: place-4 and grt-3 are the closure rebuild from the floorplan, with
the RTL of b501ddb and the flow of commits d0518f6 and 5d5f5a3 (record
grt-3). Their figures are the flow's report stage in func mode; the hold of
final-1 (note 3) was timed without wire parasitics, a fault of the flow's
extraction found before this rebuild (record tree-probe), so it does not
compare with the rows from grt-3 on.

Note 5: clean-1 and clean-2 are make signoff from clean clones (records
rtl-probe and clean-2). clean-1 was stopped in global route for the
synthesis change of commit 64cf052. The clean-2 rows are the flow's own
reports; its ECO stage was stopped and the final database was built from
the routed one.

Note 6: close-1 is the flow of commit 62b4f88 from an empty build folder in
the project's checkout (record close-1). Its global-route row is the stage's
own report in the repairing session (flow SDC); the final row is the report
stage's func figures with the parasitics read for SS and FF each. Shift mode
on the final database read +170.1 ps setup and -13.9 ps hold.

Note 7: eco-1 and eco-2 are ECO stages on run close-1's routed database
(records eco-1 and eco-2). eco-1 inserted 167 buffers and rerouted 962
nets; its router reached 1,665,674 violations in pass 0 with the memory
full and was stopped. eco-2 swapped 155 cells for twins of another
threshold (no cell moved); its row is the report stage's func figures on
the final database, as close-1's; shift mode read +170.1 ps setup and
+3.3 ps hold. eco-2's database was written from the session that had
extracted parasitics, which rewrites every wire, and its sign-off failed
DRC; it is not the database to hand over (record eco-2). eco-3 applied the
same swaps to the routed database read afresh (no net changed); its later
stages ended with the session before any figure.

Note 8: close-2 is the flow with the synthesis of commit a855268, which
keeps every RTL register, from an empty build folder on a new machine
(record close-2). Its global-route row is the stage's own report in the
repairing session (flow SDC), after the fix of commit 686548d; the report
stage with the func sign-off SDC read +0.1 ps setup and -25.5 ps hold at FF
on ring_clk scan hops there. Its DRC column is the router's count after
pass 0; the session ended in pass 1.

Note 9: close-3 is close-2 again from an empty build folder on a new
machine, with the route stage on jemalloc (commit 0e74386; record
close-3). Every figure up to global route equals close-2's. Its final row is the
report stage with the RVT views (flow/rvt_libs.tcl), which sign-off's
setup figure matched; the ECO swapped 158 cells to RVT and one buffer to
SLVT. Runs mem-probe and hold-probe (records of those names)
are probes on close-3's databases and have no row.

Note 10: eco-4 is the ECO stage with the func setup guard on close-3's
routed database (record eco-4); its row is the stage's own closing timing
(SS, TT and FF in one session), not the report stage's. close-4 is
close-3's global route with the sram_clock stage, which adds four SRAM
clock leaf buffers, then detailed routing, the ECO stage of commit 08c8134
and the final stage (record close-4); its final row is the report stage
with the RVT views, and shift mode read +122.5 ps setup and -0.3 ps hold
there. Its global route was not repeated, so its global-route row is
close-3's.

Note 11: close-5 is close-4's routed database again, through the ECO
stage of commit f519e69 (a hold path whose candidates all fail the 20 ps
setup guard takes the first that keeps 5 ps) and the final stage (record
close-5); every stage up to the antenna stage was kept by its content
stamp, so its routing figures are close-4's. Its final row is the report
stage with the RVT views; shift read +122.5 ps setup and +2.8 ps hold.

Note 12: clean-3 is ``make signoff`` from a clone of commit 3087c45 with
an empty build folder (record clean-3). Every database and stage stamp
equals close-5's (its global route and routing included, which close-5
kept from close-4), so each of its figures equals close-5's; its final row
is the report stage, byte-equal to close-5's.

Note 13: mend-1 lays out the RTL of commit d3cbb5a, which mends three
breaks of the specifications, from synthesis on a new machine with the flow
and constraints of close-5 (record mend-1).

Note 14: mend-2 reruns the ECO stage with commit 48f6fd8, which lets its
hold rule step SLVT cells back to LVT, on mend-1's routed database, and the
final stage and views after it (record mend-2). Its sign-off run at
c2d9c59 ended SIGNOFF PASS.
