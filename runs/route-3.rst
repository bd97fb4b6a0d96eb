.. ============================================================================
.. route-3.rst : record of runs route-3, final-1 and signoff-1
.. ============================================================================

=====================================================================
Runs route-3, final-1 and signoff-1: first routed design and sign-off
=====================================================================

RTL b501ddb. The placed, clock-tree and global-route databases are those of
run grt-2 (flow 0091cc7), kept by their stamps in a build folder that
survived from the session before. ``make -f flow/flow.mk route THREADS=8``
ran the detailed router with the flow of commit 4619e00 (passes 0 to 7, 12
threads), the antenna stage with 17ca2e4 and the final stage with 3389c0f.
The 24 GB swap file of run route-2 was in use again.

Detailed routing (route-3)
==========================

From ``build/flow/logs/route.log``. Passes 0 to 6 repeated run route-2 to
the violation (same global route, same thread count); pass 7 is new.

=========  ==========  ========  ==========  ===========
pass       violations  time      peak (GB)   wire (um)
=========  ==========  ========  ==========  ===========
0          36,516      34.8 min  46.6        941,780
1          4,391       52.5 min  47.8        937,817
2          2,873       38.7 min  47.8        937,153
3          51          23.7 min  47.8        937,271
4          9           11.5 min  47.8        937,274
5          8           7.4 min   47.8        937,273
6          8           7.1 min   47.8        937,273
7          0           15.1 min  47.8        937,275
=========  ==========  ========  ==========  ===========

Pass 7, the router's first stubborn-tiles pass, removed the last eight
violations. The router's DRC report is empty. Detailed routing took 3 h 11
min (the stage 11,774 s with loading and pin access). Wire by layer: M2
139,225 um (15%), M3 261,007 (28%), M4 255,027 (27%), M5 132,935 (14%), M6
138,850 (15%), M7 10,227 (1%), nothing above M7; 1,490,341 vias.

Antennas: ``check_antennas`` found 0 net and 0 pin violations after the
router. The antenna stage read ``5_route.odb``, found none and wrote
``5_2_antenna.odb`` in 28 s without routing again. The sign-off command
notes that the kit has no antenna rules, so this check judges nothing.

Congestion: global route (grt-2) reported no overflow, and the global router
writes its congestion report only when there is overflow, so none exists.
The detailed router's violations by pass above are the record of where
routing was tight: after pass 2 they were mostly end-of-line keep-out on M2
and metal spacing on M3 (see route-2's record).

Final database (final-1)
========================

The first final run stopped on DPL-0050 (no filler for the SLVT implant),
and ``gds.py`` then exited 0 without writing a GDS, because the kit's GDS
libraries add every cell as a top cell. Both were fixed in 3389c0f (fillers
of each threshold; unused library cells dropped; a wrong top-cell count now
raises an error, seen to fail with exit code 1 on a copy that keeps them).
The final stage placed 615,791 fillers and wrote ``6_final.odb``, the DEF,
the netlist and a GDS of 225 MB with the one top cell ``gerenuk_cpe``.

Cells are unchanged from grt-2: 141,059 logic cells (25,699 flops, 219
clock gates, 73,168 combinational, 14,014 inverters, 8,505 buffers, 3,844
clock tree, 15,484 hold buffers, 126 ties) and 6 SRAMs, against about
48,000 planned (DR-9).

The layout picture of the final database, coloured by unit as in
``runs/layout_place.png`` (fillers and taps not drawn), is
``runs/layout_route.png``.

Timing by the flow's report stage
=================================

``make final_reports THREADS=8``: each mode's SDC, parasitics extracted
with the kit's rules, setup at SS and hold at FF (``build/flow/reports/
6_final_MODE.*``):

=====================  ==========  ==========
item (ps)              func        shift
=====================  ==========  ==========
setup WNS at SS        +53.5       +106.9
setup TNS at SS        0           0
hold WNS at FF         -87.0       -23.7
hold TNS at FF         -43,937.5   -157.2
hold end points below  2,819       25
north input (DR-11)    +90.4       \-
north output (DR-11)   +104.8      \-
=====================  ==========  ==========

Worst hold path in func: ``u_datapath.g_set[1].contents[8]`` to
``u_datapath.window[8]``, -87.0 ps. The launching register sits below the
clock gate ``g_set[1].u_set_gate`` and its clock arrives at 114.8 ps; the
capturing register is on the ungated register tree and its clock arrives at
251.8 ps. Of the 137.0 ps between them, 137.6 ps is a chain of 14 delay
buffers (``delaybuf_123`` to ``delaybuf_136``, 9.8 to 10.2 ps each at FF)
that the tree builder put at the root of the register tree when it
balanced it against the clock gates' tree (CTS-0036: 137 delay buffers
inserted for clk). Of the 2,819 failing end points, 1,196 are SI pins in
``u_datapath.u_prep``, 262 SI pins in ``u_datapath.u_store`` and 62 SI
pins in ``u_ring``; most of the rest are D pins in ``u_datapath``.

Worst setup path in func: the ring_clk-to-clk path of the request
synchronizer (``u_ring.ring_request`` to
``u_registers.u_request_sync.stage0``), +106.9 ps against its 1 ns
max_delay, after 10 hold-buffer cells (767 ps at SS) that hold repair put
on it for the ring clock's 300 ps hold uncertainty.

North ports at SS in func (DR-11): input ``src_c_rdata[0]`` to
``g_lane[0].u_pred_lane.chroma_sample[0]`` +90.4 ps; output from
``u_datapath.stage_6_valid`` to ``src_c_re`` +104.8 ps, through an
inverter, a placement buffer, a wire buffer and the port buffer.

These are the flow's own figures; the sign-off figures below come from the
sign-off command's own timing and differ from them.

Sign-off run (signoff-1)
========================

``signoff run signoff/gerenuk_cpe.toml -j 8 --record --out
build/signoff/full`` on the final database of final-1, with the
configuration and pending list of commit 3389c0f: every check, both modes
(func and shift), at SS, TT and FF. The run took about 53 minutes; the
routing check, which works tile by tile, finished last, 50 minutes after
the start. Its verdict was SIGNOFF FAIL, because eleven pending rows
written before there was a routed design named checks that no longer
failed.

Checks that passed: lock, size, bench, design, coverage, mutants (one
survivor, the one listed in the verification plan), sdc, constrained,
exceptions, goals and faults. Not applicable: rebuilt and frozen (nothing
listed) and levels (no hardened sub-block).

Checks whose only failing item was a pending row under which nothing
failed any more, so that the judged items all passed: antenna (the
command notes that the kit has no antenna rules), structure, placement,
grid, macros, lvs (the metal and vias traced to every pin; no device
extracted, the SRAMs taken as black boxes), drc (the flow's KLayout deck
on 95 of the die's 475 windows; 66,436 markers in 16 rules that stock
blocks also break are not judged), parasitics, corners, routing and record
(13 figures written to ``runs/signoff.csv``).

Checks that failed on listed items (open):

============  ===============================================================
check         what failed
============  ===============================================================
slack         setup at SS: -22.3 ps func (ring_clk-to-clk request
              synchronizer, 3 end points), -344.5 ps shift (scan_in[15] to
              a u_ring SI pin, 2 end points); hold: -14.2 ps at FF (558 end
              points, worst src_c_rdata[155] into lane 15), -11.1 ps at TT,
              -1.6 ps at SS, in both modes
clocks        port-register skew 66.3 ps at SS and 50.3 ps at TT (at most
              50 ps); clock slew 80.0 ps at TT on 26 clock pins (at most
              60 ps)
electrical    signal slew over 320 ps on 19 pins at SS, 10 at TT, 27 at FF
gatesim       the synthesized netlist passes 11 of 11 runs; the final
              netlist fails all 11, from every start
equiv         the clk pins of u_lmap_mem0 and u_lmap_mem1 differ from the
              synthesized netlist
rtl           src_c_re, 8,996 of 25,977 registers' next states and 34 of
              454 macro inputs differ from the RTL over random cycles
power, ir     not computed: the workload fails on the final netlist
crossings     163 ring_clk-to-clk crossings from u_ring.data_low and
              data_high had no entry, and the entry naming
              u_ring.ring_wdata matched nothing
============  ===============================================================

The crossing entry was drafted on the netlist of place-1, in which
``u_ring.ring_wdata`` still named the registers; in the final netlist
they are ``u_ring.data_low`` and ``u_ring.data_high`` (``ring_wdata`` is
their concatenation in the RTL). The entry now names them, and
``signoff run --only crossings`` on the same database then passed every
judged item. The pending list was rewritten from this run: rows under
which nothing failed were removed and the open ones carry the figures
above.

Run signoff-2: ``signoff run signoff/gerenuk_cpe.toml -j 8 --out
build/signoff/full2``, without ``--record``, on the same database with the
pending list and crossing entry of commit 596c486. It took about 50
minutes and ended **SIGNOFF OPEN**: 22 checks passed, and every check that
failed failed only on items in the pending list: gatesim, equiv, rtl,
power, ir, slack, clocks and electrical, with the same figures as in
signoff-1. Crossings passed (8 of 8), and record passed (15 of 15: the
figures lie within 2% of ``runs/signoff.csv``). Antenna, frozen, rebuilt
and levels were not applicable. The check lines and the verdict are in
``runs/signoff-2.txt``.

Own checks on the final database
================================

- ``python3 scripts/check_floorplan.py build/flow --placed
  build/flow/6_final.odb``: 21 of 21 passed after commit f51534e. Before that
  commit it failed twice on this database: 38 lane registers "off slot" and
  "check_layers could not run". Neither register had moved (their places
  equal those of ``3_place.odb``, where the check passed): the check ranked
  the registers again from the netlist, and hold buffers added on D paths
  after the tree changed the ranks. It now takes the slots from the
  floorplan database, where they are assigned. The layer check used a shape
  iterator that the Python binding does not have; it now reads the wires'
  encoding. Each new form was seen to fail on a bad copy made by
  ``tests/bad_inputs/final_db.py``: a lane register moved two sites ("1 off
  the floorplan's slots") and a net with a wire on M8 ("signal shapes above
  M7: ['M8']").
- ``python3 scripts/scan_shift.py build/flow/6_final.odb``: 16 of 16 chains
  shift (246 s).
- ``make xcheck`` (four-state reset simulation, on the RTL): pass.
- SLVT share on the final database: 305 of 141,059 cells, 0.2% (from
  check_floorplan).
- ``make -f flow/flow.mk views THREADS=8 -o final`` (``-o final`` kept make
  from rebuilding the tree, since cts.tcl had changed by then) wrote the
  Liberty models at SS and FF, each from a session of its own, and the LEF,
  netlist, SPEF, SDC and GDS under ``build/views``. They carry the SRAM
  clock fault below and are not committed.

Causes found, and what was changed after this run
=================================================

1. Both luma-map SRAMs were clocked from the leaf of ``u_west``'s write
   clock gate: the cts stage joined each SRAM clock pin to the leaf net of
   the nearest flop, whatever gated it. Commit c39ba99 takes the nearest
   leaf that no clock gate drives; a cts run on this build's placed
   database (4 threads, outside the stamped stages) put both on
   ``clknet_leaf_0_clk_trunk_net_regs``. The change reruns the cts, grt and
   route stages, which did not fit in this session.
2. The clock tree's latency balancing puts the ungated registers about 137
   ps behind the gated ones at FF. Three cts runs on the same placed
   database, stopped after the tree and timed with placement parasitics,
   were compared: as built, 416.1 ps setup skew on clk (137 delay buffers);
   with ``-no_insertion_delay``, no delay buffer and 380.9 ps, now with the
   gated registers late; with ``-delay_buffer_derate 0`` or 0.5, or with ``-balance_levels``, the
   same 416.1 ps and 137 delay buffers; with 0.01 the same 137 delay
   buffers (that run was stopped before its skew report). The reported
   skew is between a register and a clock gate's clock pin, so it is not
   the flop-to-flop skew of the routed hold path. No setting was adopted.
3. Hold buffers on the ring_clk-to-clk synchronizer inputs (767 ps on the
   request path) cost setup against the 1 ns max_delay; the sign-off run
   finds this path short at SS.

The hold ECO stage (``flow/eco.tcl``, ``make ECO=1 final``) was not run: its
router run needs the machine's memory and would have left no time for the
sign-off run, and the causes above are in the clock tree, before routing.
