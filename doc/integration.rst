.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=============================
Gerenuk-CPE Integration Notes
=============================

1 Design
========

Gerenuk-CPE is handed over as one flat hard macro, ``gerenuk_cpe``, built on
ASAP7 for 1.0 GHz with six SRAM macros inside. It reads the luma split map of
each CTU on its West port and the CTU's samples on its two North read ports,
sends the chroma decisions on its East port, and is configured over the
register ring on its South edge. The ports, words, frames and registers are
given in the interface specification and the rules of the decisions in the
functional specification.

The committed views and the measured figures in these notes come from the
final database of run mend-2, which the full sign-off run at commit c2d9c59
signed off (SIGNOFF PASS, record mend-2): the mended RTL of commit d3cbb5a,
laid out by run mend-1 from synthesis through detailed routing and antenna
repair with the flow of run close-5, and the ECO stage of commit 48f6fd8.
A figure that names another run comes from that run. The die is
241.92 x 185.76 um (functional specification, section 11.2).

2 Views
=======

2.1 Hand-off List
-----------------

The next table lists what is handed over and where each item comes from.
``make views`` reads the final database and writes the views into
``build/views``.

.. table:: Hand-off list

   ====================  ===================================  ================  ==========
   item                  made by                              corner or mode    kept
   ====================  ===================================  ================  ==========
   layout (GDS)          final stage, copied by make views    \-                built
   abstract (LEF)        make views                           \-                committed
   timing model          make views, a session of its own     SS, func          committed
   timing model          make views, a session of its own     FF, func          committed
   netlist (Verilog)     make views                           \-                built
   parasitics (SPEF)     make views                           each corner       built
   constraints (SDC)     make views                           func, shift       built
   scan chain order      stitch stage, scan_chains.tsv        \-                built
   reference model       ``model/``                           \-                committed
   lane slot placement   ``flow/lane_slots.tcl``              \-                committed
   ====================  ===================================  ================  ==========

The committed LEF and Liberty files are listed under ``[[rebuilt]]`` in the
sign-off configuration, so every sign-off run holds them equal to the files
that ``make views`` has just built (Liberty figures within 1% or 0.5 ps). The
GDS, the netlist and the SPEF are built, never committed. The committed
Liberty files were written by ``make views`` from the final database of
run mend-2 and copied by ``make views-update`` (commit c2d9c59); the LEF
that it wrote equalled the one committed before, and the sign-off run's
rebuilt check passed 3 of 3. Those of release 1.1 came from run close-5
and those of release 1.0 (commit 64a1577) from run clean-2.

2.2 How the Views Are Made
--------------------------

Each Liberty model is written in an OpenROAD session of its own, with only
its corner loaded. With both corners loaded the fast model takes the slow
corner's clock-to-output, which hides hold misses at the top. The session
extracts the parasitics with the kit's rules, writes them as that corner's
SPEF and reads them back, and reads the functional SDC with its
``set_driving_cell`` commands held back. The timing model writer counts a
port's driving cell into every arc, and ``set_drive 0`` after the SDC does
not remove it. On the final database of run final-1 the driver made up
about 60 ps of the clock port's tree arcs and of every clock-to-output at SS.
The held commands are applied again before the SDC of the mode is written,
so the SDC handed over still states the budgets' driver. A third session
reads the SS SPEF and writes the SDC of the shift mode. The LEF abstract and
the netlist are written once, in the SS session.

``make views`` leaves the committed files alone. After a rebuild that moves
them, ``make views-update`` copies the new LEF and Liberty files into
``views/``.

``scripts/check_views.py`` compares the LEF's pins with the pin plan (side,
layer and track) and with the final DEF, checks that every netlist port has
a LEF and a Liberty pin, and checks the Liberty arcs of every budgeted port
against the delays of the functional SDC, counted from the mean clock
arrival at each corner. On views written by hand from the final database
of run final-1 it passed 22 of 22 checks. Its arcs carry no derate, so the
check is looser than sign-off's port timing on hold (there the src_c_rdata
hold arc at FF was 245.3 ps against 265.4 ps in the derated session).

3 Two Copies on One Ring
========================

The SoC places two copies, one per encode pipe, on one register ring. The
copies are identical. The ring address of each copy comes from the enumerate
frame (interface specification, section 6.2), so no strap or parameter tells
them apart. The ring enters on ``ring_in`` and leaves on ``ring_out`` of each
copy, both on the south edge. Each copy adds 8 ring_clk cycles of latency.

4 Port Timing
=============

The port budgets are those of the functional specification, section 11.5.
They count from the mean clock arrival at the port registers of each clock,
so the block's insertion delay is not charged to the SoC. Every input is
timed as driven by a BUFx2_ASAP7_75t_R and every output as loading 4 fF.

The next table gives the worst port slack by interface on the final
database of run mend-2, from the flow's own report stage
(``flow/report.tcl``: extracted parasitics read for SS and FF each, the RVT
views of the ECO's swaps, the mode's sign-off SDC with its derates), setup
at SS and hold at FF. These are the flow's figures, not the sign-off run's;
the sign-off slack check of the same database is in the README.

.. table:: Worst port slack by interface, run mend-2, flow report

   ==========================  ======  ==========  ==========  ==========  ==========  ==========
   ports                       mode    budget      in setup    out setup   in hold     out hold
   ==========================  ======  ==========  ==========  ==========  ==========  ==========
   North, ``src_*``            func    650 ps      +20.3 ps    +179.3 ps   +9.8 ps     +44.3 ps
   West, ``lmap_*``            func    450 ps      +46.6 ps    +106.8 ps   +7.0 ps     +105.1 ps
   East, ``dec_*``             func    400 ps      +50.1 ps    +291.2 ps   +9.2 ps     +46.6 ps
   ring, ``ring_in/out``       func    5.0 ns      +2,839.2    +3,464.9    +4.6 ps     +14.9 ps
   scan, ``scan_*``            func    0.5 ns      +179.8 ps   +278.4 ps   +10.8 ps    +9.5 ps
   scan, ``scan_*``            shift   5.0 ns      +3,810.0    +3,844.8    +7.9 ps     +34.4 ps
   ==========================  ======  ==========  ==========  ==========  ==========  ==========

Every port meets its budget in this report. On run close-1's database,
built without the ECO stage, ``ring_in`` hold (-4.9 ps), ``scan_out[15]``
hold in func (-8.2 ps) and ``scan_in[15]`` hold in shift (-13.9 ps) missed.
The reset inputs have no port budget.
Their paths into registers are bounded by 1.0 ns with clock latency ignored
(functional specification, section 10.3).

5 Clock Latency and Skew
========================

The next table gives the mean clock arrival at the registers of each clock
at every corner, in the sign-off run on the final database of run mend-2,
func mode (the figures clock_arrival_CLOCK_func_CORNER_ns of that run; shift
mode read the same). The port-register skew limit is 5% of the period. That
run's largest port-register skew was 57.8 ps (figure port_skew_ns, within
the ring_clk limit of 500 ps), and the clocks check passed all 16 of its
items.

.. table:: Mean clock arrival, run mend-2

   ==========  ======  ==============  ==========
   clock       corner  mean arrival    skew limit
   ==========  ======  ==============  ==========
   clk         SS      416.2 ps        50 ps
   clk         TT      305.8 ps        50 ps
   clk         FF      246.1 ps        50 ps
   ring_clk    SS      164.9 ps        500 ps
   ring_clk    TT      117.7 ps        500 ps
   ring_clk    FF      92.1 ps         500 ps
   ==========  ======  ==============  ==========

The worst register clock-pin slew was 50.5 ps at TT (limit 60 ps). Runs
close-1 and close-3 missed that limit (61.0 and 64.4 ps) on the flops that
shared a leaf with the two luma-map SRAMs' clock pins; since run close-4
the SRAM clock pins have leaf buffers of their own (functional
specification, section 11.7). The SRAMs' clock arrives 19.5 ps after the
mean of the ungated registers at SS and 16.0 ps at FF
(``scripts/clock_groups.py`` on the same database, run mend-2).
The SoC must take these figures
from the views of the database that is handed over, never from an earlier
one.

The block does not balance its clocks against the SoC. The SoC must treat
each clock pin as a sink with the block's insertion delay at the port
registers, and drive it that much earlier than its own registers on the
other side of the ports, so that both sides of every clk interface (North,
West and East) are clocked together within the SoC's own skew. A clk pin
driven at the same time as the SoC's own leaves makes the block's port
registers late by the insertion delay, which costs setup at the block's
outputs and hold at its inputs. The North inputs have the least hold margin
(section 4). ``clk`` and ``ring_clk`` are asynchronous, so no balance is
needed between them.

6 Resets
========

6.1 Core Reset
--------------

``rst_n`` is asserted asynchronously and released inside the block through a
two-flop synchronizer on clk. The other flip-flops have synchronous resets,
so clk must run while ``rst_n`` is low. The bench holds ``rst_n`` low for 25
or 40 clk cycles in mid-traffic, and the four-state reset simulation for 100
clk cycles from power-up. Shorter pulses are not tested. While the reset is
asserted, and for up to three clk cycles after its release, ``lmap_ready``
and ``dec_valid`` are low. Which ring writes and reads the core reset
refuses is given in the interface specification, section 6.3.

After the release the SoC must drop every CTU whose total word was not
transferred, write again every register that it had set and arm an apply
(APPLY_INDEX 0 applies at the first CTU), refill slot 0 with the first CTU of
a picture, and start the luma map at a picture start (interface
specification, section 8.1).

6.2 Ring Reset
--------------

``ring_rst_n`` is asserted asynchronously and released inside the ring node
through a two-flop synchronizer on ring_clk. ring_clk must run while it is
low. The bench holds it low for 4 or 9 ring_clk cycles while a frame is
passing, and the four-state reset simulation for about 10 cycles from
power-up.
While it is low ``ring_out`` carries IDLE. The node leaves reset at the second
rising edge of ring_clk after the release, and the first frame it takes is
one whose START it samples at the third rising edge, so the host sends IDLE
until then. The ring reset leaves the register set and the core alone. After
it the host must enumerate the ring again and repeat every access whose frame
did not come back with DONE (interface specification, section 8.2).

6.3 Power-up
------------

The rules above are met at power-up when both resets are held low with both
clocks running and then released, the ring is enumerated, the registers are
written and applied, slot 0 is filled and the luma map starts with a picture
start. The two resets may be released in either order.
Enumeration works while the core is in reset. Write and read frames near or
during the core reset can be refused as the interface specification, section
6.3, gives, and the host repeats them.

7 Duties of the SoC
===================

7.1 North Read Ports
--------------------

The source buffer holds two CTU slots. The block presents a read address
with ``src_c_re`` or ``src_y_re`` at a rising edge and takes the block of
samples at the next rising edge. The source buffer must therefore register
the address within the 650 ps output budget and return the samples within
650 ps of that edge, with no pipeline stage in between. The slot of a CTU is
bit 0 of its sequence number, which runs on across pictures.

The SoC must fill the slot of a CTU completely before it offers the first
luma map word of that CTU, and must leave the slot unchanged until the block
has transferred that CTU's total word (``dec_last``). The SoC fills the other
slot while the block reads one (interface specification, section 3).

7.2 West Port
-------------

The SoC sends 256 luma map words for each CTU, in unit raster order, with
``ctu_start`` on the first word and ``pic_start`` with it on the first CTU of
a picture. A word is transferred at each rising edge at which ``lmap_valid``
and ``lmap_ready`` are both high, and ``lmap_ready`` is low while both map
banks hold CTUs that are not fully evaluated (interface specification,
section 4). The throughput requirement assumes that West always offers.

7.3 East Port
-------------

The SoC takes the leaf words and then the total word of each CTU, in
sequence order, and may stall with ``dec_ready`` low. The throughput
requirement of 16,000 cycles a CTU assumes that East is always ready. After
a core reset the SoC drops the unfinished CTU (interface specification,
section 5).

7.4 Register Ring
-----------------

The ring carries one byte per ring_clk cycle, IDLE between frames. After a
ring reset the host sends one enumerate frame with DATA_LO = 0, which gives
the two copies the addresses 0 and 1. The host repeats every access that
returns REFUSED and every frame that does not return, except that a write to
STATUS or APPLY_INDEX is repeated only as the interface specification,
section 6.3, allows. Register writes take effect at the CTU named by
APPLY_INDEX (interface specification, section 6).

8 Power and IR Drop
===================

Power is judged at TT (0.70 V, 25 C) in func mode from the sustained workload:
the bench case ``workload``, five worst-case CTUs back to back at B = 4 with
West always offering and East always ready, run on the final netlist with
extracted parasitics and clk at 1.0 GHz. The sign-off run reports it by
group (internal, switching, leakage, clock, sequential, combinational and
macro power). The static drop is then computed on each rail, VDD and VSS,
fed at the M9 supply pins, and is limited to 3% of the supply, 21 mV at TT.

In the sign-off run on the final database of run mend-2, power at TT was
61.08 mW: internal 40.05 mW, switching 12.45 mW and leakage 0.98 mW; by
group, clock 9.91 mW, sequential 15.29 mW, combinational 11.37 mW and the
SRAMs 24.52 mW. The static drop was 1.07% of the supply on VDD and 1.28% on
VSS, both worst at ``u_leaf_mem1``.

The SRAM views are typical only, so the sign-off run adds a fixed figure for
each SRAM, given in the next table, to the power and to the static drop.
These figures are estimates, and so is the drop that they cause near each
SRAM column.

.. table:: SRAM power figures

   ================  =====  ===========  ==========
   macro             count  each         together
   ================  =====  ===========  ==========
   fakeram_256x128   2      2.0 mW       4.0 mW
   fakeram7_256x32   2      0.9 mW       1.8 mW
   fakeram7_256x34   2      0.9 mW       1.8 mW
   ================  =====  ===========  ==========

A drop in the SoC's grid adds to the block's own, so the SoC's drop budget
must leave room for the block's figure.

9 Physical
==========

The next table gives the pins by edge. Pins lie on tracks of their layer.

.. table:: Pins by edge

   ======  =====  ==============================================================
   edge    layer  pins
   ======  =====  ==============================================================
   north   M5     ``src_c_rdata`` and ``src_y_rdata`` lane by lane over the lane
                  band, ``src_c_re`` and ``src_c_addr`` over the west SRAM
                  column, ``src_y_re`` and ``src_y_addr`` over the east one
   west    M4     ``lmap_valid``, ``lmap_ready``, ``lmap_data`` beside the luma
                  map SRAMs
   east    M4     ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_data``
                  beside the leaf SRAMs
   south   M5     scan pairs 0 to 7, ``scan_en``, ``clk``, ``rst_n``,
                  ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
                  scan pairs 8 to 15, spread over the lane band
   ======  =====  ==============================================================

Signals inside the block route on M1 to M7. M8 and M9 carry the supply mesh,
and the supply pins VDD and VSS are the M9 straps, 1.6 um wide at a pitch of
21.6 um (functional specification, section 11.6).

10 Scan
=======

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the clk flip-flops in strips from west to east, and
chain 15 holds the ring_clk flip-flops. No chain crosses between the clocks.
The four reset synchronizer flops are on no chain. Every scan flop (SDFH)
shifts out the inverse of its scan input, so a chain with an odd number of
flops inverts the shifted data. The order of every chain, position 0 next to
``scan_in``, with the clock edge of each flop, is in ``scan_chains.tsv``,
which the stitch stage writes beside the final database. The next table
gives the chains, as the stitch stage of run mend-1 built them for runs
mend-1 and mend-2 (26,139 scan flops), with the relation of ``scan_out`` to
the shifted data that the scan shift simulation read on run mend-2.

.. table:: Scan chains

   ========  ==========  ======  =============  ============
   chains    clock       flops   shift cycles   scan_out
   ========  ==========  ======  =============  ============
   0 to 3    clk         1,732   1,732          equal
   4 to 14   clk         1,731   1,731          inverted
   15        ring_clk    170     169            equal
   ========  ==========  ======  =============  ============

In shift mode ``scan_en`` is high and both clocks run at 10 ns. The tester
changes each ``scan_in`` at or after a rising edge of its chain's clock and
at most 5 ns after it, and strobes ``scan_out`` in the last 5 ns before the
next rising edge. Capture, with ``scan_en`` low, is timed by the functional
mode. While ``scan_en`` is high the reset pins bypass their synchronizers and
drive the resets directly.

Chain 15 starts on one rising-edge flop, the one nearest ``scan_in[15]``,
followed by the ring's falling-edge delay line and then the other
rising-edge flops. ``scan_in[15]`` is therefore captured on a rising edge a
whole cycle after the tester's launch. The first two flops pass a bit on in
one cycle, so the chain shifts in one cycle fewer than it has flops, 169
cycles for its 170 flops. In run final-1 the chain still started on the
delay line, which captured ``scan_in[15]`` half a cycle after the launch and
missed setup by 344.5 ps at SS in shift (run signoff-1). The scan shift
simulation of the own checks (``scripts/scan_shift.py``) shifts every chain
of the final database; it passed 16 of 16 on run mend-2 (README).

11 Estimates from Typical-only SRAM Models
==========================================

The fakerams have only typical views. The following figures rest on them
and are therefore estimates:

- every timing arc into or out of an SRAM, at SS and FF alike, which carry a
  10% derate on the SRAM cells in place of views of their own;
- the arcs of the block's Liberty models whose paths pass through an SRAM,
  such as ``dec_ready`` into the leaf SRAMs' enables;
- the hold margin at the SRAM inputs, repaired with 50 ps over clk's own
  10 ps in implementation;
- the minimum-period check of the SRAMs, whose slack is 843 ps at SS, TT
  and FF alike in run signoff-1;
- the SRAM power and its share of the total power and of the static drop
  (section 8).

12 Reference Model and Lane Slot Script
=======================================

12.1 Reference Model
--------------------

``model/`` is a Python model of the block, bit-exact with the RTL, for
checking decisions in the SoC's own benches. It needs Python 3 and nothing
beyond the standard library, and is run from the repository root. The next
table gives its entry points.

.. table:: Model entry points

   =============================================  ==================================================
   command or call                                function
   =============================================  ==================================================
   ``python3 -m model.selftest``                  hand-computed checks of the model, ends with
                                                  "N passed, M failed"
   ``python3 -m model.generate --out DIR``        writes every bench case into DIR, or the named
                                                  ones with ``--only NAME ...``
   ``python3 -m model.trace CASE --list``         lists the CTUs of a case folder
   ``python3 -m model.trace CASE --ctu K``        traces CTU K node by node
   ``model.system.run_case(folder)``              runs a case folder, as the testbench reads it
   ``model.ctu.Ctu(...).run()``                   decides one CTU from its map words, its planes,
                                                  its position and a ``model.ctu.Settings``
   =============================================  ==================================================

A case folder holds the files of the verification plan, section 2. A ``Ctu``
takes the 256 map words, the 64x64 Cb, Cr and luma planes as flat lists, the
CTU position, the working register values and a function that returns the
planes of an earlier CTU of the picture. After ``run()`` it holds the leaves,
the total, the cycle count and the MAP_ERROR flag.

12.2 Lane Slot Script
---------------------

``flow/lane_slots.tcl`` places every register of each lane,
``g_lane[i].u_pred_lane`` and ``g_lane[i].u_satd_lane``, in a fixed bit-slice
slot of lane i's column and marks it FIRM, so that the placer, repair and
routing keep it there. The capture registers of lane i's ``src_c_rdata`` and
``src_y_rdata`` bits come first, at the top of the column, then the
prediction and the SATD registers, each group in the natural order of its
names. The script is needed whenever the block is placed again, in this flow
or in another.

It is sourced by ``flow/floorplan.tcl`` in the floorplan session (``make -f
flow/flow.mk floorplan``), after the rows are cut and before the taps are
placed. It needs the settings of ``flow/settings.tcl`` (``lane_count``,
``lane_edge_gap``, ``lane_slot_pitch``, ``lane_row_step``,
``lane_top_free_rows``, ``lane_capture_depth``, ``site_width``,
``row_height``, ``macro_halo``), the core and SRAM column edges and the
helper procedures that ``flow/floorplan.tcl`` sets, a netlist whose lane
registers are named ``g_lane[i].``, and the ``src_c_rdata`` and
``src_y_rdata`` ports, whose bit 10 i to 10 i + 9 belong to lane i. It stops
with an error when a lane has no register or runs out of rows.
``scripts/check_floorplan.py`` checks that every lane register lies in its
slot and is fixed.
