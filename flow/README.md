<!-- ======================================================================== -->
<!--  README.md : implementation flow of Gerenuk-CPE                           -->
<!-- ======================================================================== -->

# Gerenuk-CPE Implementation Flow

## 1 Stages

The block is hardened flat on ASAP7 by one script per stage. Each stage reads
the checkpoint of the stage before it and writes its own under `build/flow`.
The stages are listed in the next table.

| target       | script                                         | checkpoint                   |
|--------------|------------------------------------------------|------------------------------|
| synth        | synth.tcl, synth_report.tcl                    | 1_synth.v                    |
| floorplan    | floorplan.tcl (scan_replace, lane_slots, pins, pdn) | 2_floorplan.odb         |
| global_place | global_place.tcl                               | 3_1_global.odb               |
| stitch       | stitch.tcl (scan_stitch)                       | 3_2_stitch.odb, scan_chains.tsv |
| place        | place.tcl, report.tcl                          | 3_place.odb                  |
| cts          | cts.tcl, report.tcl                            | 4_cts.odb                    |
| grt          | grt.tcl, report.tcl                            | 5_1_grt.odb                  |
| route        | route.tcl                                      | 5_route.odb                  |
| antenna      | antenna.tcl (skipped with ANT=0)               | 5_2_antenna.odb              |
| eco          | eco.tcl (left out with ECO=0)                  | 5_3_eco.odb                  |
| final        | final.tcl, gds.py, report.tcl                  | 6_final.odb, 6_final.def, 6_final.v, 6_final.gds |

A stage is run with `make -f flow/flow.mk TARGET` from the repository root, or
through the root Makefile, which includes `flow/flow.mk`. `THREADS` (default 8)
is passed to every tool. A stage is run again only when the content of one of
its inputs, its command line or the flow variables change, because
`flow/stage.sh` compares a hash of them with the stamp that its last successful
run left in `build/flow/stamps`. Logs are written to `build/flow/logs` and
reports to `build/flow/reports`.

report.tcl times a checkpoint in one mode with that mode's sign-off SDC:
setup at SS, hold at FF, and the worst north input and output paths. Before
the tree it uses the placement estimate; after it, the SDC is read once
parasitics are in, so that the port budgets count from the tree's mean
arrival; the routed checkpoint is extracted with the kit's rules.

## 1.1 Clock tree

The cts stage takes the SRAM clock pins off the clock net, puts a trunk buffer
(`clock_trunk_buffer`) fixed at the core centre between the clk port and every
clk load, and builds the tree below it. Each SRAM clock pin then joins the leaf
net of the nearest flop whose leaf no clock gate drives. The SDC is read again after the tree, and setup
and hold are repaired against it. Hold repair releases the port buffers
for its own run, because the delay of a port's path goes on a net whose only
other pin is the port buffer.

## 1.2 Routing

The grt stage holds back part of each routing layer (`route_layers.tcl`) so
that the detailed router starts from a route it can finish. The sram_clock
stage (`sram_clock.tcl`) then reads `5_1_grt.odb`, gives the SRAM clock pins
of each leaf that also clocks registers a sibling leaf buffer of the trunk
buffer's size on the leaf buffer's parent net, legalizes only the new
buffers, routes the changed nets globally again (`global_route
-start_incremental` and `-end_incremental`) and writes
`5_1_sram_clock.odb`, which the route stage reads. The route stage
runs the detailed router for passes 0 to 7 on 14 threads whatever `THREADS`
is, reports what violations are left and checks antennas, and saves
`5_route.odb`. The antenna stage reads it and, while the checker finds
violations, repairs them and routes again, at most twice. The eco stage
(left out with `ECO=0`) times the routed database with extracted parasitics at
SS, TT and FF in func and in shift, and repairs by threshold swaps alone,
which change no cell's outline, pin or wire: a clock leaf buffer whose
register clock pins reach 55 ps of slew at TT becomes its SLVT twin, and on
each path under 3 ps of hold slack one SLVT or LVT cell a round becomes its
twin of the next higher threshold, SLVT to LVT or LVT to RVT (a buffer, delay cell or inverter first, else a gate, else the
launching flip-flop) while every pin of it keeps 20 ps of setup slack; a
path with no such candidate takes the first one that keeps 5 ps (record
close-5). The swaps are listed in `build/flow/reports/5_3_eco_swaps.txt`. An ECO that
inserted buffers and rerouted their nets did not converge (records clean-2
and eco-1). With jemalloc, detailed routing of this design peaked at 42.3 GB in run
close-4 and 43.2 GB in run close-3 (the latter with the swap file off), of
the build machine's 47 GB; with the C library's malloc it needed about
48 GB and swap (records close-3 and close-4).

## 2 Settings

Floorplan, slot, scan and repair settings are in `settings.tcl`, which
`scripts/check_floorplan.py` reads too. Kit views, corners and cell use are
set in `load.tcl`. Setup is repaired and reported at SS and hold at FF. SLVT
cells are allowed only during setup repair and, in the eco stage, for clock
leaf buffers; RVT cells only as the ports' driving cell and, in the eco
stage, as the slower twins that repair hold.

## 3 Constraints

`constraints/func.sdc` and `constraints/shift.sdc` are the sign-off modes.
`constraints/flow.sdc` is the functional mode with `scan_en` left free, so
that shift paths get hold repair, and with 60 ps of hold uncertainty on the
SRAM clock pins, which gives every SRAM input 50 ps of margin.

## 4 Scan

The floorplan stage swaps every DFFHQN flop for the SDFH flop of the same drive.
After global placement the flops are stitched into 16 chains by location.
Chain 15 holds the ring_clk flops, and chains 0 to 14 the clk flops in strips
from west to east. A synchronizer's first stage is always followed by its
second stage. `build/flow/scan_chains.tsv` lists every chain in shift order.

## 5 Checks

`scripts/check_floorplan.py build/flow` checks the floorplan and the placed
database against `settings.tcl` and exits non-zero on any failure.
