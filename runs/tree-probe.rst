.. ============================================================================
.. tree-probe.rst : record of run tree-probe
.. ============================================================================

=====================================================================
Run tree-probe: clock arrival by parasitics model, before the rebuild
=====================================================================

Run tree-probe read the final database of run final-1 (RTL b501ddb, flow
3389c0f) in OpenROAD sessions of two threads, one corner each, and reported
the mean, earliest and latest clock arrival at the register clock pins of
clk by group. Gated registers are those behind a clock gate, ungated ones
those reached through buffers and inverters alone. The sessions were ad hoc
scripts outside the repository; the flow changes they led to are in the
closure rebuild (run place-4 onwards), and scripts/clock_groups.py now
reports the same groups.

Parasitics models
=================

Each row is one model on the same routed database. Sign-off's extraction
is the SPEF that run signoff-2 wrote, read back with read_spef. The calibrated
row is set_wire_rc -clock -resistance 0.0125 -capacitance 0.140 on the
placement estimate.

The next table gives the arrivals in ps.

============================================  =======================  =======================  ==============
model                                         gated, SS                ungated, SS              setup WNS, SS
============================================  =======================  =======================  ==============
sign-off's extraction (signoff-2 SPEF)        537.7 (476.6 to 624.1)   577.8 (554.5 to 610.7)   -22.3
estimate, clock wire on M5 (flow before)      593.5 (543.3 to 641.0)   622.7 (599.7 to 655.4)   -7.6
estimate, clock wire on M7                    549.5 (490.2 to 607.7)   591.4 (572.8 to 620.8)   -4.0
estimate, calibrated                          530.9 (472.1 to 589.0)   573.7 (556.0 to 602.5)   -3.5
in-session extract_parasitics (flow before)   323.8 (231.8 to 435.8)   425.8 (419.9 to 448.9)   +53.5
extract_routed (SPEF written and read)        537.7 (476.6 to 624.1)   577.8 (554.5 to 610.7)   -22.3
============================================  =======================  =======================  ==============

At FF, sign-off's extraction gave 309.5 ps gated and 343.6 ps ungated, and
the calibrated estimate 293.9 and 329.4.

Cause and fix
=============

The flow's routed reports extracted in the session and timed at once. Those
parasitics reached no timing corner, so the report of run final-1 (setup
+53.5 ps, hold -87.0 ps) was timed without wire parasitics, and so were the
views of that run. The flow now writes the extraction to a SPEF file and
reads it back, with the kit's via resistances on the cut layers
(extract_routed in flow/load.tcl). On the same database it then gives
sign-off's figures to the picosecond: -22.29 ps setup and -1.59 ps hold at
SS. The 137 ps between ungated and gated registers that the old report gave
came from that fault. Sign-off's own spread is 40 ps between the group means
at SS, with the gated registers 147 ps wide.

The tree builder balances at the placement estimate. With the clock wire on
M5 the estimate was 45 to 56 ps late against sign-off, evenly over both
groups. The calibrated values bring both means within 7 ps, and the flow now
uses them (settings.tcl, clock_wire_resistance and clock_wire_capacitance).

Tree structure
==============

The old tree holds 138 delay buffers (BUFx12f) in chains of 1 to 15. Fourteen
sit between the trunk and the root of the register tree, and the rest in the
gate tree, ahead of single clock gates. A capture path to
u_control.u_luma_state.state_word[1725] at SS on the estimate shows where
the delay goes::

    103.9  clk (in)                       24.0 fF, slew 192.8 ps
     48.8  clk_trunk/Y (BUFx16f)
     17.5  delaybuf_119_clk/Y ... four delay buffers, 75.4 ps
     81.0  u_state_gate.u_cell/GCLK (ICGx1)  12.3 fF, slew 155.5 ps
     55.3  clkbuf_0_..._gated_clk/Y (BUFx12f)

ICGx1 drives its subtree's root with a 150 ps slew. The flow now takes
ICGx3 for every clock gate, clusters leaves of at most 10 sinks within
30 um, and balances each gate's registers against the ungated ones with
BUFx12f delay buffers ahead of the gate (flow/cts.tcl, gate balance). On the
placed database of run grt-2, the tree built with those settings and the
calibrated estimate gave, before the gate balance, gated registers at 403.0
to 474.8 ps (mean 434.6) and ungated ones at 419.5 to 478.9 ps (mean 447.1)
at SS; the balance added 46 delay buffers ahead of 207 gates. That probe
stopped on a script error after the balance, so its after-balance figures
were not read; the rebuild's tree stage reports them.

Router memory
=============

Pass 0 of the detailed router on the global route of run grt-2, stopped at
30% in each case.

=======  ================  ================  ================
threads  10%               20%               30%
=======  ================  ================  ================
12       15.0 GB, 1.2 min  28.4 GB, 2.5 min  33.0 GB, 3.8 min
8        13.7 GB, 1.5 min  26.6 GB, 3.7 min  31.6 GB, 5.6 min
=======  ================  ================  ================

The 12-thread row is from the log of run route-3. Memory follows the design,
not the thread count, so the count is not a way to bring the peak under the
machine's 48 GiB; fewer cells are. A try with MALLOC_ARENA_MAX=2 was stopped
after seven minutes still in pin access (four minutes without it).

Not done and weaknesses
=======================

The probe did not route a tree. No setting was judged at global route here.
A later views session wrote the SPEF of the final-1 database with and
without the via resistances of extract_routed and found the two files equal
apart from their date line, so the match with sign-off comes from the SPEF
round trip alone and the via lines have no effect. They stay in
flow/load.tcl until its next change, since that file is an input of every
stage and a change reruns the whole flow.
