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

The picture shows the final database of run `clean-2`, drawn from its
cells by `scripts/layout_picture.py` (wires, fillers and taps are not
drawn): the lane registers in their slots along the north edge (yellow),
the datapath (blue), the control group (green), the periphery (magenta),
cells without a unit name, hold buffers among them (grey), and the six
SRAMs in their columns (white).

**Status: not signed off.** The figures below come from run `clean-2`:
`make signoff` from a clean clone of commit 64cf052 with an empty build
folder (RTL b501ddb), whose ECO stage was stopped in detailed routing and
whose final database was then built from the routed one with `ECO=0`
(record `runs/clean-2.rst`); views and sign-off are at commit 64a1577.
Passed in that run: the bench, coverage, mutants, gate-level simulation of
the final netlist (22 of 22), equivalence, size, DRC, LVS, routing,
placement, grid, macros, crossings, structure, corners, parasitics, SDC,
exceptions, power, static IR drop (1.07% VDD, 1.28% VSS), the rebuilt views
and every own check. Open, each in `signoff/pending`: slack (setup -62.4 ps
on unread counter bits that the new synthesis keeps, hold -14.3 ps at FF,
both without the ECO), clock slew (68.0 ps on 3 pins), signal slew (324.5
ps on 9 pins), the rtl comparison (its random cycles moved nothing behind
the three registers under [[retimed]]) and the router's memory peak. The
synthesis fix for the unread registers is committed after these figures
and has not been built (run rtl-5). Verdict: SIGNOFF FAIL (electrical fails; rtl, slack and clocks open).

## Targets and results

The table below gives each target against the measured figure, with the run
(records under `runs/`) and the commit that produced it. Runs from `place-4`
on are the closure rebuild; earlier figures are kept where the rebuild has
not measured them again.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| sustained CTU interval | at most 16,000 clk cycles | 14,912 (`bench_ctu_cycles`) | clean-2 | 64a1577 |
| bench against the model | every run passes | 11 of 11 runs pass | clean-2 | 64a1577 |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 (one control survivor listed by the tool) | clean-2 | 64a1577 |
| RTL coverage | 90% of lines and branches | pass (3 of 3 items) | clean-2 | 64a1577 |
| four-state reset simulation | no unknown control output | pass | clean-2 | 64cf052 |
| size | at most 1.5 x 96,000 cells, buffers and ties aside | 113,346 cells (at most 144,000); 121,999 with buffers and ties | clean-2 | 64a1577 |
| size against the kickoff estimate | estimate 48,000 placed cells (not a target) | 121,999 synthesized; 139,112 logic cells at global route and in the final database | clean-2 | 64cf052 |
| outline | 54% at 1.3:1 on the row grid, die at most 45,000 um2 | core 237.60 x 181.44 um, 54.2%, 1.310; die 44,939.1 um2 | clean-2 | 64cf052 |
| lane registers in slots | every register, held through routing | 2,384 in the floorplan's slots, FIRM | clean-2 | 64cf052 |
| north output registers (DR-11) | beside the pin, one inverter to the port buffer | 21 of 21 within 24.3 um, FIRM | clean-2 | 64cf052 |
| scan shift through every chain | every chain shifts | 16 of 16 on the final database (chain 15: 162 flops, 161 cycles) | clean-2 | 64cf052 |
| SLVT share | at most 28% of cells | 0.3% (366 of 139,112) | clean-2 | 64cf052 |
| setup at SS, global route | WNS >= 0 | -101.7 ps func on `u_west.load_seq[15:1]` (not met) | clean-2 | 64cf052 |
| hold at FF, global route | WNS >= 0 | -0.6 ps (flow SDC) | clean-2 | 64cf052 |
| hold buffers | counted by class | 14,040: 10,664 scan hops, 687 port inputs, 670 SRAM inputs, 265 ring, 1,716 data, 38 port outputs (final database) | clean-2 | 64cf052 |
| detailed routing | no violation | 0 after pass 6, 2 h 30 min, peak 47.8 GB with 4 GB of swap (not under 48 GiB without swap) | clean-2 | 64cf052 |
| timing ECO on the routed database | repairs slack and clock slew | stopped: its reroute reached 2,175,818 violations in pass 0; not applied | clean-2 | 630f8af |
| flow's own timing, final database | WNS >= 0 | setup -62.8 ps SS, hold -18.6 ps FF, func (not met) | clean-2 | 64cf052 |
| own checks on the final database | pass | check_floorplan 22 of 22, scan_shift 16 of 16, clock_groups 2 of 2, hold_buffers 3 of 3, check_views 22 of 22, xcheck pass | clean-2 | 64cf052 |
| clock arrival by group, final, SS | together | gated 429.7 ps, ungated 413.1, lane band 417.7, port registers 415.6 (means); worst pair 98.5 ps; SRAMs 34.7 ps late | clean-2 | 64cf052 |
| sign-off slack | not negative in every mode and corner | setup -62.4 ps func SS (6 end points, `u_west.load_seq`); hold -14.3 ps FF (335 end points), -1.7 ps TT (2); output hold -4.3 ps FF on `scan_out[15]` (not met) | clean-2 | 64a1577 |
| clock pin slew | at most 60 ps at TT | 68.0 ps on 3 pins (not met) | clean-2 | 64a1577 |
| signal slew, capacitance | within limits | slew 324.5 ps on 9 pins at SS, at most 320 (not met) | clean-2 | 64a1577 |
| gate-level bench, equivalence | pass | gatesim 22 of 22, equiv 6 of 6 | clean-2 | 64a1577 |
| RTL against the final netlist | no difference | error: the random cycles moved nothing behind the 3 [[retimed]] registers (not met); 7 of 7 on the floorplan database (run rtl-4) | clean-2 | 64a1577 |
| IR drop | at most 3% per rail | 1.07% VDD, 1.28% VSS (static) | clean-2 | 64a1577 |
| power | computed at TT from the workload | 61.7 mW at TT (internal 40.6, switching 12.6, leakage 1.0; clock 10.4, sequential 15.4, combinational 11.4, SRAMs 24.5, estimate) | clean-2 | 64a1577 |
| DRC, LVS, routing, placement, grid, macros, crossings, structure, SDC, exceptions | no violation | pass | clean-2 | 64a1577 |
| hand-off views held equal to a rebuild | rebuilt passes | LEF and both Liberty files equal (3 of 3) | clean-2 | 64a1577 |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; electrical fails; rtl, slack and clocks open (pending); lock, frozen, antenna, levels and record not applicable (the clean clone has no copy of the locked limits beside it, and the run recorded its figures) | clean-2 | 64a1577 |
| release run (`--release`) | nothing open | SIGNOFF FAIL: 25 checks pass; rtl, slack, clocks, electrical and record (wire length 967,680 um against 887,100 recorded before) fail | clean-2 | 64a1577 |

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
| synthesized | 121,999 | clean-2 |
| after detailed placement | 121,360 | clean-2 |
| after the clock tree | 134,934 | clean-2 |
| after global route and in the final database | 139,112 | clean-2 |
| synthesis before commit 64cf052 (state machines recoded, equal registers merged) | 121,780 synthesized, 136,369 final | synth-3, final-2 |

## Building and testing

The project needs the `signoff` command of this machine, which is its
sign-off tool, together with Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

Detailed routing at this size needs about 48 GB: runs `route-3`, `route-4`
and `clean-2` peaked at 47.8 GB and used up to 4 GB of a 24 GB swap file
made by hand on a machine of 48 GiB. `make signoff` from a clean clone took
about 5 h 50 min in run `clean-2`, leaving out the stopped ECO stage's 39
minutes: synthesis 4 min, placement 23 min, the tree 9 min, global route
46 min, detailed routing 2 h 35 min, the final stage, reports and views
28 min, the own checks about 23 min and the sign-off run 60 min at `-j 7`.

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
sign-off. `make ECO=1 ...` adds the ECO stage, whose reroute does not
converge yet (record `clean-2`). `make test THREADS=6`, the command that
`.ci/run` calls (there with `THREADS=8`), passed in a clean clone of commit
328d3eb with an empty HOME in 13 min; `.ci/run` itself was not run on this
machine.

## Release

Release 1.0 is commit 64a1577: the hand-off views below come from its
final database (run `clean-2`), the committed LEF and Liberty files pass
sign-off's rebuilt check, and `signoff run signoff/gerenuk_cpe.toml
--release` ran on that database (record `runs/clean-2.rst`). The design is
**not signed off**: the release run ended SIGNOFF FAIL with rtl, slack, clocks, electrical and
record failing. The open items are
those of the status above: slack, clock slew, signal slew, the rtl
comparison and the router's memory peak. Its record item failed because
the figures moved with the new synthesis (wire length 967,680 um against
887,100); the full run that followed it recorded the new figures in
`runs/signoff.csv`. Commits
after 64a1577 change the synthesis, which the next rebuild takes; they are
not part of release 1.0: ec3921a changes the synthesis and 30abeb8 the
ECO stage's extraction (ECO off by default); neither has been through the
flow.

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
| scan hop hold buffers | 10,664 of the 14,040 hold buffers of run clean-2 lie on scan hops between neighbouring flops. Stitching each chain by clock leaf after the tree would remove most of them; not tried. |
| flip-flops by unit of the frozen netlist | not recorded by any run; only the lanes are (2,384 registers in run clean-2) |
| unread registers kept by synthesis | The synthesis of commit 64cf052 keeps every register so that the rtl check can pair them, including those that feed nothing; the unused upper bits of `u_west.load_seq` make the worst setup paths of run clean-2. A later commit drops keep before mapping and removes what feeds nothing (run rtl-5: rtl and equiv pass on its floorplan database, 26,116 flip-flops); it has not been placed, routed or signed off. |
| ECO reroute | The ECO stage's repair ran in run clean-2, but its detailed routing rerouted every net over the existing wires (2,175,818 violations in pass 0) and was stopped; the likely cause is that every net keeps its guides in the routed database. Off by default until the reroute is limited to the nets that lost their wires. |
| SRAM clock leaves | The ECO stage upsizes the leaf drivers that carry SRAM clock pins, for the clock slew miss of run signoff-3; with the ECO stopped, the final database of run clean-2 does not have it. |
| repair parasitics in the ECO | The ECO's repair timed the nets it made with wire load models (EST-0027), since the session's parasitics come from the SPEF. |
| extraction via resistances | `extract_routed` sets the platform's via resistances on the cut layers, which was seen to leave the SPEF unchanged; the lines are still there after commit 30abeb8 changed `flow/load.tcl` for another reason (record tree-probe) |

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
