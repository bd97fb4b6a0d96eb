<!-- ======================================================================== -->
<!--  README.md : Gerenuk-CPE chroma partition estimator                      -->
<!-- ======================================================================== -->

# Gerenuk-CPE

Gerenuk-CPE chooses the chroma coding tree and chroma intra mode of each
128x128 CTU of 4:2:0 10-bit video for a 4K120 intra encoder. It copies the
luma split tree into the chroma tree down to a programmed bound, searches
chroma's own quad and binary splits below it, and costs every candidate for
planar, DC, luma-derived angular (DM) and cross-component linear-model (LM)
prediction with 4x4 Hadamard SATD plus lambda times the mode and flag bits.
Sixteen prediction lanes evaluate one 4x4 block per cycle. The block is one
flat level, `gerenuk_cpe`, hardened on ASAP7 at 1.0 GHz with six SRAM macros.

![Final database, coloured by unit](runs/layout_route.png)

The picture shows the final database of run `final-2`, drawn from its
cells (wires, fillers and taps are not drawn): the lane registers in their
slots along the north edge (yellow), the datapath (blue), the control
group (green), the periphery (magenta), logic that synthesis left without
a unit name (grey) and the six SRAMs in their columns (white).

**Status: not signed off.** The figures below come from commit cb8f115 (flow 5d5f5a3,
RTL b501ddb): the closure rebuild from the floorplan, routed with no
violation (run `route-4`) and signed off in run `signoff-3`, which ends
SIGNOFF FAIL only because five pending rows named checks that now pass;
the pending list was rewritten from it. Closed by the rebuild: the
gate-level bench on the final netlist, equivalence, power (60.6 mW at TT),
static IR drop (0.92% VDD, 1.07% VSS), signal slew, port-register skew
(30.2 ps), the outline (44,538 um2) and shift-mode setup. Open, each in
`signoff/pending`: slack (setup -5.6 ps, hold -9.1 ps, before any ECO),
clock slew (72.2 ps on 7 pins against 60), the rtl comparison (8,993
registers differ, cause not found), the router's memory peak and
`make signoff` from a clean checkout.

## Targets and results

The table below gives each target against the measured figure, with the run
(records under `runs/`) and the commit that produced it. Runs from `place-4`
on are the closure rebuild; earlier figures are kept where the rebuild has
not measured them again.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| sustained CTU interval | at most 16,000 clk cycles | 14,912 (`bench_ctu_cycles`) | bench (signoff-2) | b501ddb |
| bench against the model | every run passes | 11 of 11 runs pass | bench (signoff-2) | b501ddb |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | mutants | 3708396 |
| RTL coverage | 90% of lines and branches | 99.53% of lines, 98.76% of branches | coverage | 5cb70fa |
| four-state reset simulation | no unknown control output | pass | xcheck | 745a2dc |
| size | at most 1.5 x 96,000 cells, buffers and ties aside | 1.131e5 as printed (113,097 in signoff-2) | signoff-3 | cb8f115 |
| size against the kickoff estimate | estimate 48,000 placed cells (not a target) | 121,999 synthesized; 139,112 logic cells at global route | clean-2 | 64cf052 |
| outline | 54% at 1.3:1 on the row grid, die at most 45,000 um2 | core 237.60 x 181.44 um, 54.2%, 1.310; die 44,939.1 um2 | clean-2 | 64cf052 |
| lane registers in slots | every register, held through routing | 2,384 in the floorplan's slots, FIRM | clean-2 | 64cf052 |
| north output registers (DR-11) | beside the pin, one inverter to the port buffer | 21 of 21 within 24.3 um, FIRM | place-4 | 5d5f5a3 |
| scan shift through every chain | every chain shifts | 16 of 16 (chain 15: 162 flops, 161 cycles) | place-4 | 5d5f5a3 |
| SLVT share | at most 28% of cells | 0.3% | grt-3 | 5d5f5a3 |
| clock tree skew, registers of clk | gated, ungated, lane band and port registers together | 413.3 to 458.8 ps at SS (estimate), means 430.9 gated and 430.8 ungated | grt-3 (tree stage) | 5d5f5a3 |
| setup at SS, global route | WNS >= 0 | +0.1 ps func, +282.8 ps shift | grt-3 | 5d5f5a3 |
| hold at FF, global route | WNS >= 0 | -22.7 ps func (88 end points), -14.6 ps shift (not met) | grt-3 | 5d5f5a3 |
| north ports, global route | met at SS | inputs +21.4 ps, outputs +131.3 ps | grt-3 | 5d5f5a3 |
| global route overflow | none | none reported | grt-3 | 5d5f5a3 |
| hold buffers | counted by class | 12,761: 10,001 scan hops, 727 port inputs, 591 SRAM inputs, 252 ring, 1,152 data, 38 port outputs | grt-3 | 5d5f5a3 |
| detailed routing | no violation | 0 after pass 6, 2 h 18 min, peak 47.8 GB (not under 48 GiB without swap) | route-4 | 5d5f5a3 |
| lane registers, north outputs, floorplan, final | the own checks pass | check_floorplan 22 of 22, scan_shift 16 of 16, check_views 22 of 22, xcheck pass | final-2 | 5d5f5a3 |
| clock arrival by group, final, SS | together | gated 397.3 ps, ungated 397.9, lane band 401.7, port registers 399.1 (means); worst pair 55.7 ps; SRAMs 34.2 ps late | final-2 | 5d5f5a3 |
| sign-off slack | not negative in every mode and corner | setup -5.6 ps func SS (1 end point); hold -9.1 ps FF (422 end points), -0.7 ps TT (not met) | signoff-3 | cb8f115 |
| port-register skew | at most 50 ps | 30.2 ps SS, 25.0 TT, 22.5 FF | signoff-3 | cb8f115 |
| clock pin slew | at most 60 ps at TT | 72.2 ps on 7 pins (not met) | signoff-3 | cb8f115 |
| signal slew, capacitance | within limits | 0 pins over (worst 317.7 ps of 320) | signoff-3 | cb8f115 |
| gate-level bench, equivalence | pass | pass | signoff-3 | cb8f115 |
| RTL against the final netlist | no difference | 1 output, 8,993 registers, 32 macro inputs differ (not met) | signoff-3 | cb8f115 |
| power, IR drop | IR at most 3% per rail | 60.6 mW at TT; 0.92% VDD, 1.07% VSS | signoff-3 | cb8f115 |
| DRC, LVS, routing, placement, grid, macros, crossings | no violation | pass | signoff-3 | cb8f115 |
| hand-off views held equal to a rebuild | rebuilt passes | LEF and both Liberty files equal | signoff-3 | cb8f115 |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; slack, clocks and rtl open; five stale pending rows (since removed) | signoff-3 | cb8f115 |

## RTL freeze

The RTL is frozen at commit b501ddb. A later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit
message. The outline derived from the frozen netlist is a core of
235.44 x 181.44 um in a die of 239.76 x 185.76 um (functional specification,
section 11.2).

## Size

The kickoff's estimate of 48,000 placed cells was an estimate, not a
target. Sixteen lanes is the smallest width that meets 16,000 cycles a CTU,
so the planned size is corrected to the frozen design (functional
specification, section 11.1). The next table gives the estimate beside the
measured counts.

| figure | cells | run |
|---|---|---|
| kickoff estimate, placed | 48,000 | kickoff plan, no run |
| synthesized | 121,780 | synth-3 |
| after detailed placement | 120,123 | place-4 |
| after the clock tree | 133,626 | place-4 (tree stage) |
| after global route and in the final database | 136,369 | grt-3, final-2 |
| final database of the build before | 141,059 | final-1 |

## Building and testing

The project needs the `signoff` command of this machine, which is its
sign-off tool, together with Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

Detailed routing at this size needs about 48 GB: runs `route-3` and
`route-4` peaked at 47.8 GB and used up to 4 GB of a 24 GB swap file on a
machine of 47 GB. From the floorplan to GDS the rebuild took about
3 h 20 min on this machine (2 h 22 min of it detailed routing, run
`route-4`), and the full sign-off run 46 minutes at `-j 8` (run
`signoff-3`).

The test command, which CI runs, is:

    make test

It runs the model's self-test, the bench, mutants and coverage through
`signoff`, the four-state reset simulation, and then, in `build/ci`, the
flow through global placement without timing-driven placement,
`signoff --early` on the stitched database and the floorplan check.
Other targets: `make cases` regenerates the bench cases from the model,
`make place` runs the flow through detailed placement, `make views` writes
the hand-off views, `make views-update` copies the LEF and Liberty files
into `views/`, `make clock-groups`, `make hold-buffers` and `make check-views`
run those own checks, and `make signoff` rebuilds everything to GDS, makes
the views, runs the own checks on the final database and then the full
sign-off. `make signoff` has not yet been run in one go from a clean
checkout.

## Release

Release 1.0 has not been made: `signoff run signoff/gerenuk_cpe.toml
--release` has not been run on a final database, and the design is not
signed off. The hand-off list below gives each item and where it comes
from; the integration notes say how each is made and what rests on the
typical-only SRAM models.

| item | made by | kept |
|---|---|---|
| GDS | final stage (`flow/final.tcl`, `flow/gds.py`), copied by `make views` | built |
| LEF abstract | `make views` (`flow/views.tcl`, SS session) | committed in `views/` |
| Liberty at SS | `make views`, a session with only SS loaded | committed in `views/` |
| Liberty at FF | `make views`, a session with only FF loaded | committed in `views/` |
| netlist | `make views` | built |
| SPEF, one per corner | `make views` | built |
| SDC, one per mode (func, shift) | `make views` | built |
| reference model | `model/`, Python 3, standard library only | committed |
| lane slot placement script | `flow/lane_slots.tcl`, sourced by `flow/floorplan.tcl` | committed |

## Open items

Every sign-off miss is in `signoff/pending` with its figure. The next table
lists what else is known to be open.

| item | state |
|---|---|
| duplicated reference storage | The reference data are held three times: in the reference store, in the staging set of the reference preparation and in the two component reference sets. In run synth-1 these held 17,064 of 28,048 flip-flops (61%). Holding them once is the largest known area recovery; the frozen RTL does not take it. |
| scan hop hold buffers | 10,001 of the 12,761 hold buffers of run grt-3 lie on scan hops between neighbouring flops. Stitching each chain by clock leaf after the tree would remove most of them; not tried. |
| flip-flops by unit of the frozen netlist | not recorded by any run; only the lanes are (2,312 registers) |
| extraction via resistances | `extract_routed` sets the platform's via resistances on the cut layers, which was seen to leave the SPEF unchanged; the lines are kept until the next change to `flow/load.tcl` (record tree-probe) |

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface, unit design, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator, tracer and self-test |
| `tests/` | generated bench cases, reset-simulation bench, cell models, planted faults, makers of bad inputs |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD stage scripts, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, their records, the layout pictures and `signoff.csv`, the main figures that `signoff run --record` wrote |
