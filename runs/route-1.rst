.. ============================================================================
.. route-1.rst : record of run route-1 (detailed routing of grt-1's route)
.. ============================================================================

=============================================================
Run route-1: detailed routing of grt-1's route, out of memory
=============================================================

Flow of commit ef7b846 (RTL b501ddb), ``make route THREADS=8`` from a build
folder rebuilt from empty by ``make grt place_reports THREADS=8``. Detailed
routing runs at 12 threads (pinned in ``route.tcl``). Every stage up to
global route repeated run grt-1 exactly: the same 138,503 cells by class,
setup +0.3 ps and hold -11.5 ps in the global route stage's own report.
Stage times on this machine: global placement 1,153 s, detailed placement
175 s, clock tree 647 s, global route 845 s.

Outcome
=======

Detailed routing was killed by the kernel's out-of-memory handler 57
minutes in, at 20% of its second pass (iteration 1), at 49.0 GB resident on
a machine of 47 GB without swap. No routed database was written.

First pass (iteration 0), from ``build/flow/logs/route.log``: 42 min, peak
46.5 GB, 52,550 violations left:

=============  =====  ======  =====  =====  =====  =====  =====  =====  =====
type           M1     M2      V2     M3     V3     M4     M5     M6     M7
=============  =====  ======  =====  =====  =====  =====  =====  =====  =====
CutSpcTbl      0      0       0      0      877    0      0      0      0
EOL            0      2,743   0      619    0      391    25     16     4
Metal Spacing  578    1,350   0      3,270  0      1,562  404    160    27
Recheck        25     6,749   0      4,616  0      1,325  183    13     1
Short          0      5,251   211    1,567  34     1,107  184    66     4
eolKeepOut     0      14,100  0      2,271  0      2,020  147    63     18
=============  =====  ======  =====  =====  =====  =====  =====  =====  =====

(V4 to V6 cut spacing 434, 25 and 43; shorts on V1 1, V4 58, V5 8.)

Wire after the first pass: 928,709 um, of which M2 226,097, M3 330,415,
M4 253,669, M5 52,449, M6 63,913 and M7 2,164 um; 1,614,807 vias.

Reading
=======

Thirty thousand of the violations are on M2 and twelve thousand on M3,
while M5 to M7 carry 13% of the wire. Global route had kept back a flat
quarter of the tracks on every layer from M2 to M7, so it filled the lower
layers, where the cells' pins are reached, and left the upper ones nearly
empty. The next run holds back 0.65 of M2, 0.5 of M3, 0.35 of M4 and 0.15
of M5 to M7 at global route (``flow/route_layers.tcl``). The memory grew
with the violations, from 4.2 GB at the start of the pass to 43 GB at its
end.

Not done in this run: everything after detailed routing (final database,
GDS, views, own checks on the final database, the full sign-off run).
