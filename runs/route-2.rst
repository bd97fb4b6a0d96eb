.. ============================================================================
.. route-2.rst : record of runs grt-2 and route-2 (route layers by layer)
.. ============================================================================

=========================================================================
Runs grt-2 and route-2: global route held back by layer, detailed routing
=========================================================================

Flow of commit 0091cc7 (RTL b501ddb), ``make route THREADS=8`` on the
placed and clock-tree databases of run route-1 (unchanged stages kept by
their stamps). Global route now keeps back 0.65 of the M2 tracks, 0.5 of
M3, 0.35 of M4 and 0.15 of M5 to M7 (``flow/route_layers.tcl``), instead of
a flat 0.25. Detailed routing runs at 12 threads. A 24 GB swap file, made by
hand on the machine and not part of the repository, kept the router from
being killed as in route-1.

Global route (grt-2)
====================

Global route and its repair took 1,934 s (845 s in grt-1): hold repair found
3,987 end points failing at FF (690 in grt-1), since the wires lifted to M5
and M6 are faster. No overflow was printed and no congestion report was
written. From the stage's own report after repair (the flow SDC, func with
scan_en free, in the repairing session): setup at SS +0.1 ps, TNS 0; hold at
FF -8.0 ps, TNS -36.1 ps. The flow's report stage (func and shift SDCs read
afresh) was not run on this database, so these are not sign-off-mode
figures; grt-1's showed that a fresh read can be worse (see its record).

Cells by class: 25,699 flops, 219 clock gates, 73,168 combinational, 14,014
inverters, 8,505 buffers, 3,844 clock tree, 15,484 hold buffers, 126 ties:
141,059 logic cells (12,921 hold buffers and 138,503 in grt-1); SLVT 0.2%.

Detailed routing (route-2)
==========================

From ``build/flow/logs/route.log`` (peak is the router's running peak):

=========  ==========  ========  ==========  ===========
pass       violations  time      peak (GB)   wire (um)
=========  ==========  ========  ==========  ===========
0          36,516      34.5 min  46.0        941,780
1          4,391       50.6 min  47.8        937,817
2          2,873       39.3 min  47.8        937,153
3          51          23.6 min  47.8        937,271
4          9           11.3 min  47.8        937,274
5          8           7.0 min   47.8        \-
6          8           6.9 min   47.8        937,273
=========  ==========  ========  ==========  ===========

After the first pass the wire lies 15% on M2 (141,802 um), 28% on M3, 27%
on M4, 14% on M5, 15% on M6 and 1% on M7; route-1 had 24% on M2 and 13% on
M5 to M7 together, and 52,550 violations after the same pass.

Violations left after pass 2, by type and layer (V1 and V2 columns empty
but for one short on V2):

==============  ====  ====  ====  ====  ====  ====  ====  ====  ====
type            M1    M2    M3    V3    M4    V4    M5    V5    M6
==============  ====  ====  ====  ====  ====  ====  ====  ====  ====
CutSpcTbl       0     0     0     111   0     73    0     23    0
EOL             0     120   25    0     33    0     7     0     1
Metal Spacing   231   39    441   0     138   0     51    0     23
Recheck         3     202   150   0     18    0     0     0     0
Short           0     59    68    0     33    0     12    0     4
eolKeepOut      0     705   105   0     156   0     30    0     3
==============  ====  ====  ====  ====  ====  ====  ====  ====  ====

(V6 cut spacing 4, M7 metal spacing 3, one corner spacing on M4.)

Reading
=======

Holding back the lower layers moved wire to M5 and M6 (29% of it, against
12% in route-1) and cut the first pass's violations by 30%; the second pass
removed 88% of what was left. Memory hardly followed the violations: after
the first pass it stood at 43.3 GB here and 43.6 GB in route-1, with 36,516
and 52,550 violations, so it comes with the design's size (141,059 cells),
and routing at this size needs more than the machine's 47 GB without
swap. The M1 spacing violations fall
slowly (560, 289, 231): M1 holds only the cells' pins and the router's
access patches, so the rest may need placement changes, which were not
tried.

Passes 4 to 6 ended at 9, 8 and 8. The eight left after pass 6 are metal
spacing on M2, M3 and M4 (two each) and two shorts on M3. The run was stopped during pass 7
(a stubborn-tiles pass), 3 h 0 min after detailed routing started, before
the antenna check, when the session had to land. There is no routed database,
GDS, views, own checks on a final database or full sign-off run. At the
rate seen, detailed routing alone takes longer than a session holds after
the rebuild (about 75 minutes from an empty build folder to global route):
a session can finish it only on a build folder that survived, or with a
routing stage that saves its database between passes.

Also in the flow of this run and not yet run: the hold ECO stage
(``flow/eco.tcl``, ``make ECO=1 final``), which repairs hold on the routed
database with extracted parasitics, places only the new cells and reroutes
only the nets whose pins changed. ``flow/settings.tcl`` still holds the old
flat ``route_adjustment`` of 0.25, which nothing reads any more; it was left
in place because ``settings.tcl`` is an input of every stage.
