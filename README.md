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

The picture shows the final database of run `close-5`, drawn from its
cells by `scripts/layout_picture.py` (wires, fillers and taps are not
drawn): the lane registers in their slots along the north edge (yellow),
the datapath (blue), the control group (green), the periphery (magenta),
cells without a unit name, hold buffers among them (grey), and the six
SRAMs in their columns (white).

**Status: not signed off.** Commit d3cbb5a mends three breaks of the
functional and interface specifications in the RTL (RTL freeze section), so
the database that was signed off before it (run `close-5`, release 1.1)
holds RTL that the specifications reject. Run `mend-1` (record
`runs/mend-1.rst`) lays out the mended RTL from synthesis with the flow and
constraints unchanged. On 2026-12-26 it had setup 0.0 ps and hold +5.0 ps
at global route with no overflow reported, and detailed routing ended with
no violation after pass 7 (3 h 19 min, 966,024 um, router peak 42,729 MB);
the ECO stage left three scan hops into `u_satd_sum.result_satd` with
hold -1.2 ps at FF (func setup +5.6 ps at SS), which `signoff/pending`
holds open under slack; the final and view stages and the sign-off run
were then running.
Until its sign-off run ends with SIGNOFF PASS, the design is not signed
off. Rows of the table below whose run is `close-5` or earlier come from
the RTL before the mend.

## Targets and results

The table below gives each target against the measured figure, with the run
(records under `runs/`) and the commit that produced it. Runs from `place-4`
on are the closure rebuild; earlier figures are kept where the rebuild has
not measured them again.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| sustained CTU interval | at most 16,000 clk cycles | 14,912 (`bench_ctu_cycles`) | close-1 | 4b83445 |
| bench against the model | every run passes | bench 15 of 15 items | close-1 | 4b83445 |
| mutants caught | 26 of 30, and 14 of 20 in control | pass (2 of 2 items; one control survivor listed by the tool, `state == PREP_FINISH` stuck at 1) | close-1 | 4b83445 |
| RTL coverage | 90% of lines and branches | pass (3 of 3 items) | close-1 | 4b83445 |
| bench on the mended RTL | every run passes | 16 of 16 items (12 runs), `bench_ctu_cycles` 14,912; the cases `edge_roots`, `core_reset` and `ring_reset` fail on the RTL before d3cbb5a (a total of 4 East words, a write met by a core reset answered DONE, a read at a new address not answered) | `make bench` | 26411da, 54cc75e |
| mutants and coverage on the mended RTL | 26 of 30, 14 of 20 in control; 90% of lines and branches | 30 of 30 and 19 of 20 (the survivor of the verification plan, section 7); lines 99.53%, branches 98.76% | `make mutants`, `make coverage` | 26411da |
| test command on the mended RTL | passes with an empty HOME | `.ci/run` in a clean clone, 14 min, while run mend-1's global route ran beside it | CI clone | 54cc75e |
| four-state reset simulation | no unknown control output | pass | clean-2 | 64cf052 |
| test command (`.ci/run`, `make test`) | passes with an empty HOME | pass in 19 min in a clean clone | CI at a855268 | a855268 |
| size | at most 1.5 x 96,000 cells, buffers and ties aside | pass (2 of 2 items) in close-1; 122,385 synthesized with buffers and ties in close-2 (121,628 in close-1) | close-1, close-2 | 4b83445, a855268 |
| size against the kickoff estimate | estimate 48,000 placed cells (not a target) | 122,385 synthesized, 140,857 logic cells at global route (close-2); 140,643 in close-1's final database | close-2, close-1 | 686548d, 62b4f88 |
| outline | 54% at 1.3:1 on the row grid, die at most 45,000 um2 | core 237.60 x 181.44 um, 54.0%, 1.310; die 44,939.1 um2 | close-1 | 62b4f88 |
| lane registers in slots | every register, held through routing | 2,384 in the floorplan's slots, FIRM | close-1 | 62b4f88 |
| north output registers (DR-11) | beside the pin, one inverter to the port buffer | 21 of 21 within 24.3 um, FIRM | close-1 | 62b4f88 |
| scan shift through every chain | every chain shifts | 16 of 16 on the final database (chains 0 to 14: 1,730 flops; chain 15: 162 flops, 161 cycles) | close-1 | 62b4f88 |
| SLVT share | at most 28% of cells | 0.4% (530 of 140,643) | close-1 | 62b4f88 |
| setup at SS, global route | WNS >= 0 | +0.1 ps (flow SDC); the report stage with the func sign-off SDC also +0.1 ps | close-2 | 686548d |
| hold at FF, global route | WNS >= 0 | +5.0 ps (flow SDC); the report stage with the func sign-off SDC and its 300 ps ring_clk hold uncertainty read -25.5 ps on ring_clk scan hops (shift -25.5 ps), left to the ECO stage | close-2 | 686548d |
| hold buffers | counted by class | 15,971: 12,761 scan hops, 808 port inputs, 630 SRAM inputs, 242 ring, 1,492 data, 38 port outputs (final database) | close-1 | 62b4f88 |
| detailed routing, SRAM clock leaves (sram_clock stage) | no violation | 0 after pass 7 (5 after passes 5 and 6), 2 h 57 min, 969,117 um, 1,521,609 vias, peak 42,308 MB with the swap file on and unused by the router's peak | close-4 | dce47bd |
| detailed routing | no violation | 0 after pass 6, 3 h 6 min, 1,515,126 vias, peak 47.8 GB with 4 GB of swap (not under 48 GiB without swap) | close-1 | 62b4f88 |
| detailed routing, new synthesis | no violation | close-2 not finished (40,951 violations after pass 0 in 1 h 18 min, peak 46.9 GB, swapping in pass 1). close-3 with jemalloc: 0 after pass 6, 3 h 2.5 min, 973,913 um, 1,560,597 vias | close-2, close-3 | 686548d, 0e74386 |
| router memory on the machine as it comes | under 48 GiB without swap | 43,172 MB (42.2 GiB) peak through the whole detailed route with the swap file off, least available memory 4.85 GB (jemalloc); 47.8 GB with 4 GB of swap in close-1 (C library malloc) | close-3, close-1 | 0e74386, 62b4f88 |
| timing ECO on the routed database, setup floor | repairs slack and clock slew | close-5: 186 swaps, close-4's 184 and the launching flops of the lane 14 scan hops into `tap_operand[1]` and `tap_operand[7]` SI as RVT under the 20 ps guard and over the 5 ps floor (hold -0.3 and +1.6 ps at FF before); hold at FF +2.8 (clk) and +3.3 ps (ring_clk), setup +7.7 ps SS, none taken back | close-5 | f519e69 |
| timing ECO on the routed database, SRAM clock leaves | repairs slack and clock slew | close-4: 184 swaps (13 cells to SLVT for setup -0.7 to +7.7 ps, 171 to RVT for hold); no clock driver at 55 ps or more (worst 50.9 ps at TT, 67.0 in close-3); hold at FF -8.0 (clk) and -13.8 ps (ring_clk) to -0.3 and +3.3 ps: one scan hop, lane 14's tap_operand[0] QN to tap_operand[1] SI, with the capture clock 50.6 ps after the launch clock at FF, had no cell to swap (the launching flop's RVT twin would leave under 20 ps of func setup) | close-4 | 08c8134 |
| ECO setup guard | Closed by commit 08c8134 (record eco-4): in run close-3 a shift hold round swapped `u_prep.top_sum[2]` to RVT against shift's setup slack (10 ns clocks), which cost func setup 13.9 ps. The guard now always reads func setup; hold swaps on a setup miss of either mode go back after the rounds. |
| timing ECO on the routed database, new synthesis | repairs slack and clock slew | close-3: 159 swaps (1 clock leaf to SLVT, 158 cells to RVT); hold at FF from -9.2 (clk) and -14.3 ps (ring_clk) to +2.6 ps in sign-off; clock slew 67.0 to 64.4 ps at TT (not met); setup +4.6 to -9.3 ps at SS on one path (not met) | close-3 | 7cc18b0 |
| timing ECO on the routed database | repairs slack and clock slew | close-1's routing: 155 threshold swaps, hold at FF from -3.4 to +3.0 ps (func, clk), -7.8 to +3.9 ps (ring_clk), shift -13.9 to +4.1 ps, setup +1.3 ps unchanged, clock slew 61.0 to 59.6 ps at TT (eco-2); the same swaps on the routed database read afresh left every wire as routed (eco-3) | eco-2, eco-3 | 34169eb, 3a6a074 |
| flow's own timing, final database, setup floor | WNS >= 0 | func setup +7.7 ps SS, hold +2.8 ps FF; shift +122.5 / +2.8 ps; every port within its budget, the worst port slacks equal to close-4's | close-5 | f519e69 |
| flow's own timing, final database, SRAM clock leaves | WNS >= 0 | func setup +7.7 ps SS, hold -0.3 ps FF (1 end point, TNS -0.3 ps); shift +122.5 / -0.3 ps (the same scan hop); every port within its budget (worst port hold +3.3 ps, `scan_out`, func) | close-4 | 6dbe775 |
| flow's own timing, final database, new synthesis | WNS >= 0 | func setup -9.3 ps SS, hold +2.6 ps FF (with the RVT views; +4.6 ps setup without them, as first run); shift +120.2 / +3.7 ps (without the RVT views) | close-3 | 134434a and the next commit |
| flow's own timing, final database | WNS >= 0 | close-1: func setup +1.3 ps SS, hold -8.2 ps FF; shift hold -13.9 ps FF (not met). eco-2 (close-1 with the swaps): func +1.3 / +2.4 ps, shift +170.1 / +3.3 ps (met; its database failed DRC, see status) | close-1, eco-2 | 62b4f88, 34169eb |
| own checks on the final database, setup floor | pass | `make own-checks`: xcheck pass, check_floorplan 22 of 22, scan_shift 16 of 16, clock_groups 2 of 2 (worst pair 54.3 ps SS, 41.5 ps FF), hold_buffers 3 of 3 (15,627), check_views 22 of 22, scan_masked 3 of 3 | close-5 | f519e69 |
| own checks on the final database, SRAM clock leaves | pass | check_floorplan 22 of 22, scan_shift 16 of 16, clock_groups 2 of 2, hold_buffers 3 of 3 (15,627), scan_masked 3 of 3, check_views 22 of 22, xcheck pass; clock_groups' missing-lane branch failed on a renamed lane register, as it must (record eco-4's session) | close-4 | 6dbe775 |
| own checks on the final database, new synthesis | pass | check_floorplan 22 of 22, scan_shift 16 of 16, hold_buffers 3 of 3, scan_masked 3 of 3, xcheck pass; clock_groups failed at SS and FF (parse error on its own line for an RVT lane register), then passed 2 of 2 after the fix (SS means 451.7 to 454.5 ps over the register groups, SRAMs 21.2 ps after the ungated registers, worst pair 52.6 ps); check_views 20 of 22 on the first views (no arcs at lmap_data[29], src_y_rdata[124]), 22 of 22 after the views read the RVT models | close-3 | 134434a and the next commit |
| own checks on the final database | pass | check_floorplan 22 of 22, scan_shift 16 of 16, clock_groups 2 of 2, hold_buffers 3 of 3, scan_masked 4 of 4, check_views 22 of 22 (each run on its own) | close-1 | 4b83445 |
| clock arrival by group, final, SS, SRAM clock leaves | together | gated 455.0 ps, ungated 452.4, lane band 455.6, port registers 453.5 (means); worst pair 54.3 ps; SRAMs 18.9 ps late (FF: 14.3 ps, worst pair 41.5 ps) | close-4 | 6dbe775 |
| clock arrival by group, final, SS | together | gated 433.6 ps, ungated 426.7, lane band 431.6, port registers 430.0 (means); worst pair 120.4 ps; SRAMs 21.6 ps late | close-1 | 62b4f88 |
| sign-off slack, setup floor | not negative in every mode and corner | slack 42 of 42: setup worst +7.65 ps SS func (shift +63.4 ps SS); hold +2.78 ps FF, +6.5 ps TT, +12.0 ps SS, in both modes | close-5 | f519e69 |
| sign-off slack, SRAM clock leaves | not negative in every mode and corner | setup met everywhere (worst +7.65 ps SS func, shift +63.4 ps SS); hold -0.315 ps at FF in func and shift on 1 end point (lane 14 scan hop, not met, pending); TT +6.5 ps, SS +12.0 ps | close-4 | 6dbe775 |
| sign-off slack | not negative in every mode and corner | close-1: setup met everywhere; hold -5.7 ps FF (7 end points, `ring_in[0]`), -0.3 ps TT (1); output hold -7.4 ps FF on `scan_out[15]` (not met). eco-2: slack 42 of 42 in a sign-off run stopped before its end | close-1, eco-2 | 4b83445, 2d9f3d6 |
| clock pin slew, setup floor | at most 60 ps at TT | 50.9 ps (clocks 16 of 16; port skew 62.7 ps) | close-5 | f519e69 |
| clock pin slew, SRAM clock leaves | at most 60 ps at TT | 50.9 ps (clocks 16 of 16 in sign-off; 64.4 ps in close-3) | close-4 | 6dbe775 |
| clock pin slew | at most 60 ps at TT | 61.0 ps on 1 pin in sign-off (close-1, not met); 59.6 ps in the ECO stage's own reading after the swap (eco-2); sign-off has not read it since | close-1, eco-2 | 4b83445, 34169eb |
| signal slew, capacitance | within limits | pass (13 of 14 items in the full run, the 14th failing on the stale pending row; 13 of 13 in `--only electrical` at 1d762b6 after its removal) | close-1 | 1d762b6 |
| gate-level bench, equivalence | pass | gatesim 22 of 22, equiv 6 of 6 | close-1 | 4b83445 |
| RTL against the final netlist | no difference | close-3: pass, 7 of 7 in sign-off on the final database of the synthesis that keeps every register. close-1: error, the random cycles moved nothing behind the 3 [[retimed]] registers (not met). With the synthesis that keeps every register and no [[retimed]] entry: 7 of 7 on the stitched database (rtl-13); not yet run on a final database | close-3, close-1, rtl-13 | 134434a, 4b83445, a855268 |
| IR drop, setup floor | at most 3% per rail | 1.08% VDD, 1.28% VSS (static, at u_leaf_mem1) | close-5 | f519e69 |
| power, setup floor | computed at TT from the workload | 61.57 mW (internal 40.44, switching 12.55, leakage 0.98; clock 10.35, sequential 15.30, combinational 11.40, SRAMs 24.52, estimate) | close-5 | f519e69 |
| IR drop, SRAM clock leaves | at most 3% per rail | 1.08% VDD, 1.28% VSS (static, at u_leaf_mem1) | close-4 | 6dbe775 |
| power, SRAM clock leaves | computed at TT from the workload | 61.57 mW (internal 40.44, switching 12.55, leakage 0.98; clock 10.35, sequential 15.30, combinational 11.40, SRAMs 24.52, estimate) | close-4 | 6dbe775 |
| IR drop | at most 3% per rail | 1.07% VDD, 1.28% VSS (static) | close-1 | 4b83445 |
| power | computed at TT from the workload | 61.4 mW at TT (internal 40.2, switching 12.5, leakage 1.0; clock 10.1, sequential 15.3, combinational 11.4, SRAMs 24.5, estimate) | close-1 | 4b83445 |
| DRC, LVS, routing, placement, grid, macros, crossings, structure, SDC, exceptions | no violation | pass | close-1 | 4b83445 |
| hand-off views held equal to a rebuild | rebuilt passes | LEF and both Liberty files equal (3 of 3) | close-1 | 4b83445 |
| full sign-off run, both modes, setup floor | SIGNOFF PASS | **SIGNOFF PASS**: 30 checks pass (slack, clocks, rtl, gatesim, equiv, DRC, LVS, routing, electrical, power, ir, rebuilt 3 of 3 among them); frozen, antenna, levels and record not applicable; 62 min at -j 12 (`runs/signoff-close-5.txt`) | close-5 | f519e69 |
| full sign-off run, both modes, SRAM clock leaves | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (clocks, rtl, gatesim, equiv, DRC, LVS, routing, electrical, power, ir, rebuilt 3 of 3 with the renewed Liberty models, among them); open: slack (hold -0.315 ps FF, 1 end point); 59 min at -j 12 (`runs/signoff-close-4.txt`) | close-4 | 6dbe775 |
| full sign-off run, both modes, new synthesis | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass (rtl 7 of 7, gatesim 22 of 22, equiv 6 of 6, DRC, LVS, routing, electrical, power 61.53 mW at TT, IR drop 1.07% VDD and 1.28% VSS, rebuilt 3 of 3, hold met everywhere, worst +2.6 ps); failed: slack (setup -9.3 ps SS, 1 end point), clocks (slew 64.4 ps TT, 1 pin); 57 min at -j 14 (`runs/signoff-close-3.txt`) | close-3 | 134434a |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL on close-1: 26 checks pass; electrical failed only on its stale pending row (removed after the run); rtl, slack and clocks open; frozen, antenna, levels and record not applicable. The run on eco-2's database was stopped after DRC failed on the rewritten wires. Run close-2's sign-off has not run at this commit | close-1 | 4b83445 |
| make signoff from a clean checkout (one command) | reproduces the README's figures | clone of 3087c45, empty build folder, `make signoff THREADS=8` from 07:59 to 13:53 UTC (5 h 54 min), exit 0: every database, netlist and stage stamp byte-equal to close-5's (GDS and SPEF but for their dates), reports of the final database equal, own checks all pass, **SIGNOFF PASS** with 30 checks, record 16 of 16 against `runs/signoff.csv` and the same figures (`runs/signoff-clean-3.txt`, record `runs/clean-3.rst`) | clean-3 | 3087c45 |
| rebuild from a clean checkout, up to detailed routing | byte-equal to the signed-off run | synthesis to the sram_clock stage in a clean clone with an empty build folder, 1 h 29 min: every database's sha256 and every stage stamp equal to close-5's; later stages not run in the clone | close-5 | 986b99d |
| release run (`--release`), release 1.1 | nothing open | **SIGNOFF PASS**: 31 checks pass, record 16 of 16; nothing open (`runs/release-1.1.txt`) | close-5 | 986b99d |
| release run (`--release`), release 1.0 | nothing open | SIGNOFF FAIL: 25 checks pass; rtl, slack, clocks, electrical and record fail | clean-2 | 64a1577 |

## RTL freeze

The RTL was frozen at commit b501ddb and last changed at commit d3cbb5a,
which mends three breaks of the functional and interface specifications:
a search root whose commit ran before its own samples were stored, an
enumerated address that the next two frames did not meet, and ring
accesses answered DONE while the core was in reset. The bench cases
`edge_roots`, `ring_reset` and `core_reset` fail on the RTL before that
commit (verification plan, sections 3 to 5). A later change to `rtl/` needs
a reason from a report, a review or a failing test, named in its commit
message. The outline derived from the frozen netlist is a core of
237.60 x 181.44 um in a die of 241.92 x 185.76 um (functional specification,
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
| synthesized, every RTL register kept (commit a855268) | 122,385 (26,134 flip-flops) | close-2 |
| after the clock tree and at global route (a855268) | 135,129 and 140,857 | close-2 |
| synthesized (commit ec3921a) | 121,628 | close-1 |
| after the clock tree | 135,030 | close-1 |
| after global route and in the final database | 140,643 | close-1 |
| synthesis of commit 64cf052 (unread registers kept) | 121,999 synthesized, 139,112 final | clean-2 |
| synthesis before commit 64cf052 (state machines recoded, equal registers merged) | 121,780 synthesized, 136,369 final | synth-3, final-2 |

## Building and testing

The project needs the `signoff` command of this machine, which is its
sign-off tool, together with Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

Detailed routing runs with jemalloc preloaded (Debian package
libjemalloc2, `ROUTE_MALLOC` in `flow/flow.mk`; the route stage stops when
the library is missing). With the C library's malloc, runs `route-3`,
`route-4`, `clean-2` and `close-1` peaked at 47.8 GB and used up to 4 GB
of a 24 GB swap file made by hand on a machine of 48 GiB; run `mem-probe`
found most of that to be freed memory that malloc kept (record
`runs/mem-probe.rst`). `make signoff` from a clean
clone took 5 h 54 min in run `clean-3` (router peak 43,276 MB, no swap
used), and about 5 h 50 min in run `clean-2`, leaving out the stopped ECO
stage's 39 minutes. In run `close-1` (an empty build folder in the
project's checkout) the stages took: synthesis 4 min, placement 23 min, the
tree 9 min, global route 60 min, detailed routing 3 h 6 min, the final
stage 4 min, views and reports about 12 min.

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
run those own checks, and `make signoff` rebuilds everything to GDS and makes
the views, then starts the full sign-off (`signoff run` at -j 12) and runs the
flow's reports and then the own checks on the final database beside it; it
fails when sign-off's run or the reports and own checks fail. The ECO stage (`flow/eco.tcl`, then `flow/eco_apply.tcl`) runs
by default between the routed and the final database; `make ECO=0 ...`
leaves it out. It only swaps cells for their twins of another threshold
voltage, so no cell moves and no wire changes. `.ci/run`, which calls
`make test THREADS=8`, passed in a clean clone of commit a855268 with an
empty HOME in 19 min on 2026-12-24 (the flow of run `close-2` was running
beside it).

## Release

No release of the mended RTL (commit d3cbb5a) is declared. Release 1.1
below holds the RTL before that commit, which the functional and interface
specifications reject in the three cases of the RTL freeze section, so it
is superseded once a release of run `mend-1`'s database passes its release
run.

Release 1.1 is the commit that adds this section, whose design, flow,
constraints, views and sign-off configuration are those of commit 986b99d
(between the two only `README.md`, `doc/integration.rst`,
`flow/README.md` and `runs/` files changed). Its hand-off views come from
the final database of run `close-5`, which the full sign-off run at commit
f519e69 signed off (**SIGNOFF PASS**, record `runs/close-5.rst`). `signoff
run signoff/gerenuk_cpe.toml -j 12 --release --out build/signoff/release`
ran on the same database at commit 986b99d, with the edits of this section
and of the integration notes and flow README in the working tree, from
05:30 to 06:22 UTC on 2026-12-25, and ended **SIGNOFF PASS**: 31 checks
passed (record 16 of 16 against `runs/signoff.csv` among them), frozen,
antenna and levels not applicable, nothing open (`runs/release-1.1.txt`).
The design of release 1.1 is signed off, and `make signoff` from a clean
checkout (run `clean-3`) rebuilt the same databases and views and ended
SIGNOFF PASS.

Release 1.0 is commit 64a1577, whose views came from run `clean-2`; its
release run ended SIGNOFF FAIL with rtl, slack, clocks, electrical and
record failing (record `runs/clean-2.rst`), so release 1.0 is not signed
off and release 1.1 replaces it.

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

`signoff/pending` holds the slack check open for run `mend-1`'s hold misses (status). The next table
lists what else is known to be open.

| item | state |
|---|---|
| tests of the mended breaks, limits | Found by the testbench helpers' probes on the RTL before d3cbb5a (commits 48e645e, 2b4ccfd, 1c67bce). No case shows a stale above line or left column read by a later CTU: the first node of a CTU is offered only after the previous CTU has finished, and in about 1,700 trial CTUs every failing CTU had a stale commit of its own. Bottom CTUs one unit high did not fail there either. `edge_roots` biases its maps, so it fails in 18 of 72 CTUs on the old RTL rather than the 2 to 4% of random legal maps. `core_reset` is at the testbench's 16 phases, so only one write offset inside the window between CHECK and the clk side's write (2 ns after CHECK) and one read offset between OP and REG are run. The read that kills mutant 20 (`u_core_active_sync.stage1` stuck at 1) has about 3 ns of margin against the reset synchronizer's release. |
| duplicated reference storage | The reference data are held three times: in the reference store, in the staging set of the reference preparation and in the two component reference sets. In run synth-1 these held 17,064 of 28,048 flip-flops (61%), in the synthesis of run close-2 14,197 of 26,134 (54%). Holding them once is the largest known area recovery; the frozen RTL does not take it. |
| scan hop hold buffers | 12,761 of the 15,971 hold buffers of run close-1 lie on scan hops between neighbouring flops (1,415 of them on the 159 ring_clk hops). Stitching each chain by clock leaf after the tree would remove most of them; not tried. |
| combinational cells by unit | not recorded by any run; flat synthesis names most combinational cells anonymously. Flip-flops by unit of the frozen netlist are in the functional specification, section 11.1 (close-2's synthesis) |
| ECO by inserted buffers | The ECO that inserted hold buffers and rerouted their nets did not converge: in run clean-2 detailed placement moved 5,370 cells and the router reached 2,175,818 violations in pass 0; in run eco-1 only 169 cells moved, yet the router reached 1,665,674 violations at 30% of pass 0 with the memory full (records clean-2, eco-1). The ECO stage now only swaps cells for their twins of another threshold voltage (SLVT for setup and clock slew, RVT for hold), which cannot repair a miss that needs more delay than a slower twin gives. |
| ring scan hold through routing | The hold path from `scan_in[15]` into the ring chain's first flop, repaired to +5.0 ps at global route in shift mode, read -13.9 ps in the flow's report on the routed database of run close-1 (19 ps moved by routing); `scan_out[15]` and `ring_in` into `u_ring.ring_index[0]` miss hold by 8.2 and 4.9 ps in func there. Global route's 5 ps hold margin does not cover what routing moves on these ring paths. |
| rtl error, cause | Found in synthesis (record rtl-probe, runs rtl-12 and rtl-13): `wreduce` cut `pair_top[3]` and `pair_port[3]` of u_prep into bit 2 and `opt_dff` tied `last_step[0]` to 1, despite keep, so three RTL registers had no partner and stood under [[retimed]]. The synthesis of commit a855268 keeps them, the [[retimed]] entry is gone, and the check passed 7 of 7 on the stitched database of that synthesis; why the error appeared only from the scan stitch on was not found. |
| ECO setup guard | Closed by commit 08c8134 (record eco-4): the guard of the hold rounds read shift's setup in shift's rounds; it now always reads func setup. |
| views and reports without RVT models | Closed: since commit 0c9b8e6 `flow/views.tcl`, `flow/report.tcl`, `scripts/clock_groups.py` and, since 08c8134, `flow/eco.tcl` read the RVT views through `flow/rvt_libs.tcl`; run close-4's sign-off ran with Liberty models written that way. |
| ECO session's database | `extract_parasitics` rewrites every routed net's wire in the session that runs it (run eco-2: all 141,292 nets differed, and the GDS failed DRC). `flow/eco_apply.tcl` therefore applies the ECO's list of swaps to the routed database read afresh; any later script that extracts must not write its database either. |
| global route's hold estimate | The global route stage repairs hold and reports +5.0 ps with an estimate that puts wire on the nets between neighbouring hold buffers; a fresh read of its saved database gives those nets their load pin alone and reads -25.5 ps on ring_clk scan hops (run hold-probe, record hold-probe). The repair at the cause needs a new global route; the ECO stage's RVT swaps take what is left after routing. |
| lane band scan hop hold | Closed by commit f519e69 (record close-5): the hop from lane 14's `tap_operand[0]` QN into `tap_operand[1]` SI missed hold by 0.315 ps at FF in close-4, with the capture clock 50.6 ps after the launch clock; the launching flop as RVT, refused by the 20 ps setup guard, keeps 10.7 ps of setup, and the ECO stage now takes such a swap over a 5 ps floor. Hops whose clocks arrive that far apart remain; stitching the lane band's chains by clock leaf would avoid them (not tried). |
| ECO with rerouting on the routed database | A routed-database version of the SRAM clock leaves (a probe in the session of run close-4: one buffer, two nets' wires removed, incremental global route, `detailed_route`) had the router assign tracks to every net again and run pass 0 at the pace of a whole routing (10% after 4 min 44 s on 8 threads), so it was stopped and the change went before detailed routing. |
| incremental global route of the sram_clock stage | The stage's `global_route -end_incremental` gave new guides to 14,126 of 141,630 nets, not only to the 8 changed ones, and moved the global-route setup estimate from +0.1 to -4.1 ps (record close-4); the routed design then met setup after 13 SLVT swaps. Keeping the other nets' guides was not tried. |
| one make signoff from a clean checkout | Closed by run clean-3 (record clean-3): `make signoff THREADS=8` in a clone of commit 3087c45 with an empty build folder, started at the beginning of the session of 2026-12-25, ended in 5 h 54 min with exit status 0 and SIGNOFF PASS, every database byte-equal to close-5's and sign-off's figures equal to those in this README. The lock check was not applicable there (no specification folder beside the clone). The recipe changed after the run, to start sign-off before the reports (13.9 min lost in clean-3), and has not run as a whole since. |
| router memory margin | With jemalloc the router's peak was 42.2 GiB of the 47.2 GiB that the kernel reports (run close-3), so a larger design or more threads would leave the machine's memory again. |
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
