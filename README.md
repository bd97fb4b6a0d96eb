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

The picture shows the final database of run `mend-2`, drawn from its
cells by `scripts/layout_picture.py` (byte-equal to the drawing of run
`mend-1`'s, since the ECO stage's threshold swaps change no outline) (wires, fillers and taps are not
drawn): the lane registers in their slots along the north edge (yellow),
the datapath (blue), the control group (green), the periphery (magenta),
cells without a unit name, hold buffers among them (grey), and the six
SRAMs in their columns (white).

**Status: signed off (SIGNOFF PASS), run `mend-2` at commit c2d9c59.**
Commit d3cbb5a mends three breaks of the functional and interface
specifications in the RTL (RTL freeze section); the database signed off
before it (run `close-5`, release 1.1) holds RTL that the specifications
reject. Run `mend-1` (record `runs/mend-1.rst`) laid out the mended RTL
from synthesis with the flow and constraints unchanged, on 2026-12-26;
detailed routing ended with no violation, but its ECO stage left three scan
hops with hold -1.2 ps at FF (sign-off: SIGNOFF OPEN, slack open). Their
launching flops were SLVT, which the ECO stage's hold rule did not take.
Commit 48f6fd8 lets it step SLVT cells back to LVT, and run `mend-2`
(record `runs/mend-2.rst`) reran the ECO stage on mend-1's routed
database: func setup +5.6 ps at SS, hold +3.0 ps at FF. `make signoff
THREADS=8 SIGNOFF_JOBS="12 --record"` at commit c2d9c59 ran the reports and
own checks (all pass) beside the full sign-off run, which ended **SIGNOFF
PASS** with 30 checks passing and frozen, antenna, levels and record not
applicable (`runs/signoff-mend-2.txt`); `runs/signoff.csv` was recorded
from it. `signoff/pending` is empty. The release run on the same database
ended SIGNOFF PASS, and release 1.2 is declared (Release section).
Commit 9ed0866 adds bench sequences and a planted fault, which passed the
bench, mutants, coverage and faults checks run alone but have not been
through a full sign-off run (open items).

## Targets and results

The table below gives each target against the measured figure of the
mended RTL (commit d3cbb5a) and its database: run `mend-1` from synthesis
through routing (record `runs/mend-1.rst`), and run `mend-2` from the ECO
stage on (record `runs/mend-2.rst`), with the commit that produced it. Figures of earlier
databases are in their run records under `runs/`.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| sustained CTU interval | at most 16,000 clk cycles | 14,912 (`bench_ctu_cycles`) | mend-2 sign-off | c2d9c59 |
| bench against the model | every run passes | 16 of 16 items (12 runs), and 16 of 16 with the three framing sequences that end the `directed` case since 9ed0866 (`make bench`); the cases `edge_roots`, `core_reset` and `ring_reset` fail on the RTL before d3cbb5a (a total of 4 East words, a write met by a core reset answered DONE, a read at a new address not answered) | mend-2 sign-off; `make bench`; `make bench` for the RTL before | c2d9c59, 9ed0866, 54cc75e |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30 and 19 of 20 (the survivor of the verification plan, section 7), the same with the cases of 9ed0866 (`make mutants`) | mend-2 sign-off; `make mutants` | c2d9c59, 9ed0866 |
| planted faults | each fails the check that it names | faults 3 of 3: `stray_pic_start_ignored.patch` (no framing error for a word with pic_start set and ctu_start clear) caught by the `directed` case, `quad_after_binary.patch` by the bench, `lmap_ready_unreset.patch` by the four-state reset simulation (verification plan, section 7; `runs/tests-9ed0866.txt`) | `make faults` | 9ed0866 |
| RTL coverage | 90% of lines and branches | lines 99.53%, branches 98.76%, the same with the cases of 9ed0866 (`make coverage`) | mend-2 sign-off; `make coverage` | c2d9c59, 9ed0866 |
| four-state reset simulation | no unknown control output | XCHECK PASS | mend-2 own checks | c2d9c59 |
| test command (`.ci/run`, `make test`) | passes with an empty HOME | pass in 15 min in a clean clone, faults check included (02:16 to 02:31 UTC on 2026-12-27, nothing else running); 14 min at 54cc75e | CI clone | 9ed0866, 54cc75e |
| size | at most 1.5 x 96,000 cells, buffers and ties aside | size 2 of 2 in sign-off; 122,122 cells synthesized, 140,409 in the final database with buffers and ties | mend-1 | d3cbb5a |
| outline | 54% at 1.3:1 on the row grid, die at most 45,000 um2 | core 237.60 x 181.44 um, die 44,939.1 um2 | mend-1 | d3cbb5a |
| floorplan, lane slots, north registers, scan replacement | check_floorplan | 22 of 22 on the final database (utilization at floorplan 54.2%, 2,384 lane registers in their slots and FIRM, 21 of 21 north output registers within 24.3 um, 16 chains of 170 to 1,732 flops) | mend-2 | c2d9c59 |
| scan shift through every chain | every chain shifts | 16 of 16 on the final database (1,796 shift cycles at 10 ns) | mend-2 | c2d9c59 |
| SLVT share | at most 28% of cells | 0.2% (284 of 140,409 cells; 142 RVT from the ECO) | mend-2 | c2d9c59 |
| setup and hold, global route | WNS >= 0 | setup 0.0 ps at SS, hold +5.0 ps at FF (flow SDC), no overflow reported; the report stage with the func sign-off SDC read hold -12.6 ps at FF (its 300 ps ring_clk hold uncertainty), left to the ECO stage | mend-1 | d3cbb5a |
| detailed routing | no violation | 0 after pass 7 (39,426 after pass 0), 3 h 19 min, 966,024 um, 1,512,327 vias, router peak 42,729 MB, no swap used | mend-1 | d3cbb5a |
| timing ECO on the routed database | repairs slack and clock slew | 166 swaps: 20 cells to SLVT (setup -17.2 to +5.6 ps at SS), 4 SLVT to LVT and 142 LVT to RVT (hold at FF -4.0 to +3.0 ps); worst register clock pin slew 50.5 ps at TT, no clock driver swapped; no path left without a candidate (mend-1's rule, LVT to RVT alone, left three scan hops at -1.2 ps) | mend-2 | 48f6fd8 |
| flow's own timing, final database | WNS >= 0 | func setup +5.6 ps SS, hold +3.0 ps FF, TNS 0; shift +194.8 / +3.1 ps; every port within its budget (worst: north input setup +20.3 ps, ring input hold +4.6 ps) | mend-2 | c2d9c59 |
| hold buffers | counted by class | 15,446: 12,097 scan hops, 768 port inputs, 639 SRAM inputs, 240 ring, 1,664 data, 38 port outputs (hold_buffers 3 of 3) | mend-2 | c2d9c59 |
| clock arrival by group | together | clock_groups 2 of 2: 26,369 sinks in 7 groups, worst pair 68.3 ps at SS and 51.1 ps at FF | mend-2 | c2d9c59 |
| sign-off slack | not negative in every mode and corner | 42 of 42: func setup +5.607 ps at SS, hold +3.002 ps at FF; shift setup +87.0 ps at SS, hold +3.002 ps at FF (the same end point); mend-1's three scan hops read hold +4.36, +4.73 and +4.80 ps at FF (`flow/probes/hold_twin.tcl` on this run's sign-off parasitics) | mend-2 sign-off | c2d9c59 |
| clock pin slew, port skew | at most 60 ps at TT | clocks 16 of 16 | mend-2 sign-off | c2d9c59 |
| signal slew, capacitance | within limits | electrical 13 of 13 | mend-2 sign-off | c2d9c59 |
| gate-level bench, equivalence, RTL against the final netlist | pass | gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 | mend-2 sign-off | c2d9c59 |
| IR drop | at most 3% per rail | 1.07% VDD, 1.28% VSS (static, ir 2 of 2) | mend-2 sign-off | c2d9c59 |
| power | computed at TT from the workload | power 4 of 4, 61.076 mW at TT (estimate, typical-only SRAM views) | mend-2 sign-off | c2d9c59 |
| DRC, LVS, routing, placement, grid, macros, crossings, structure, SDC, exceptions | no violation | DRC 3 of 3, LVS 7 of 7, placement 4 of 4, grid 7 of 7, macros 15 of 15, crossings 8 of 8, structure 6 of 6, SDC 23 of 23, exceptions 3 of 3, routing 5 of 5 | mend-2 sign-off | c2d9c59 |
| hand-off views held equal to a rebuild | rebuilt passes | 3 of 3 (both Liberty files renewed at c2d9c59, the LEF unchanged) | mend-2 sign-off | c2d9c59 |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, frozen, antenna, levels and record not applicable (`runs/signoff-mend-2.txt`) | mend-2 sign-off | c2d9c59 |
| make signoff from a clean checkout | reproduces the README's figures | not run on the mended RTL: run mend-1 built from an empty build folder at d3cbb5a, and run mend-2 reran the ECO stage and what follows in the same folder with commit 48f6fd8; run clean-3 reproduced close-5 (the RTL before the mend) from a clean clone of 3087c45 in 5 h 54 min | clean-3 | 3087c45 |
| release run (`--release`) | nothing open | SIGNOFF PASS, 31 checks pass (record 16 of 16), nothing open (`runs/release-1.2.txt`); release 1.2 | mend-2 release run | 238dedd |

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
| synthesized, mended RTL (commit d3cbb5a) | 122,122 (26,143 flip-flops at the tree) | mend-1 |
| after the tree, at global route and in the final database (d3cbb5a) | 133,997, 140,404 and 140,409 | mend-1 |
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

It runs the model's self-test, the bench, mutants, coverage and the
planted faults (each patch under `tests/faults` must fail the check that it
names) through `signoff`, the four-state reset simulation, and then, in `build/ci`, the
flow through global placement without timing-driven placement,
`signoff --early` on the stitched database and the floorplan check.
Other targets: `make cases` regenerates the bench cases from the model,
`make bench`, `make mutants`, `make coverage` and `make faults` run those
sign-off checks alone,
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
`make test THREADS=8`, passed in a clean clone of commit 9ed0866 with an
empty HOME in 15 min on 2026-12-27, and in a clean clone of commit a855268
in 19 min on 2026-12-24 (the flow of run `close-2` was running beside it).

## Release

Release 1.2 is the commit that adds this section. Its design, flow,
constraints, views and sign-off configuration are those of commit c2d9c59,
and between the two only `README.md`, `doc/integration.rst`,
`runs/` files and the committed record `runs/signoff.csv` changed. Its
hand-off views come from the final database of run `mend-2` (the mended RTL
of commit d3cbb5a). The full sign-off run at commit c2d9c59 signed that
database off (**SIGNOFF PASS**, record `runs/mend-2.rst`). `signoff run
signoff/gerenuk_cpe.toml -j 12 --release --out build/signoff/release` ran
on the same database at commit 238dedd from 08:57 to 09:50 UTC on
2026-12-26, with the edits of commit 9ebb933 (README, integration notes,
run records) made in the working tree during it. It ended **SIGNOFF
PASS**: 31 checks passed (record 16 of 16 against `runs/signoff.csv`
among them), frozen, antenna and levels were not applicable, and nothing
was open (`runs/release-1.2.txt`, the run's output). `make signoff` from a
clean checkout of release 1.2 has not been run (open items). Since release
1.2 main has changed only documents under `doc/`, this README,
`runs/tests-9ed0866.txt` and the tests: commit 9ed0866 ends the bench case
`directed` with three framing sequences (`model/generate.py`,
`tests/cases/directed`), adds the planted fault
`tests/faults/stray_pic_start_ignored.patch` with its entry in
`signoff/gerenuk_cpe.toml`, and makes `make test` run the faults check
(`Makefile`). No RTL, flow, constraint or view changed; the full sign-off run has
not been made with these cases (open items).

Release 1.1 (commit 86f2d30) holds the RTL before commit d3cbb5a, which
the functional and interface specifications reject in the three cases of
the RTL freeze section; release 1.2 supersedes it. Its design, flow,
constraints, views and sign-off configuration are those of commit 986b99d
(between the two only `README.md`, `doc/integration.rst`,
`flow/README.md` and `runs/` files changed). Its hand-off views come from
the final database of run `close-5`, which the full sign-off run at commit
f519e69 signed off (**SIGNOFF PASS**, record `runs/close-5.rst`). `signoff
run signoff/gerenuk_cpe.toml -j 12 --release --out build/signoff/release`
ran on the same database at commit 986b99d, with the edits of its release
section and of the integration notes and flow README in the working tree, from
05:30 to 06:22 UTC on 2026-12-25, and ended **SIGNOFF PASS**: 31 checks
passed (record 16 of 16 against `runs/signoff.csv` among them), frozen,
antenna and levels not applicable, nothing open (`runs/release-1.1.txt`).
Release 1.1 was signed off, and `make signoff` from a clean checkout (run
`clean-3`) rebuilt the same databases and views and ended SIGNOFF PASS.

Release 1.0 is commit 64a1577, whose views came from run `clean-2`; its
release run ended SIGNOFF FAIL with rtl, slack, clocks, electrical and
record failing (record `runs/clean-2.rst`), so release 1.0 is not signed
off and release 1.1 replaced it.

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

`signoff/pending` is empty (status). The next table lists what is known to
be open, and items closed since the last release with the commit that closed
them.

| item | state |
|---|---|
| full sign-off with the cases of 9ed0866 | `make bench`, `make mutants`, `make coverage` and `make faults` passed on the RTL with the cases of commit 9ed0866 (16 of 16, 30 of 30 and 19 of 20, 99.53% and 98.76%, 3 of 3). The full sign-off run, whose gatesim check runs every bench run on the synthesized and the final netlist, has not been made with these cases: this machine holds no final database, and rebuilding it takes about 6 h. Run mend-2's sign-off at c2d9c59 passed gatesim 24 of 24 with the `directed` case before them. |
| tests of the mended breaks, limits | Found by the testbench helpers' probes on the RTL before d3cbb5a (commits 48e645e, 2b4ccfd, 1c67bce). No case shows a stale above line or left column read by a later CTU: the first node of a CTU is offered only after the previous CTU has finished, and in about 1,700 trial CTUs every failing CTU had a stale commit of its own. Bottom CTUs one unit high did not fail there either. `edge_roots` biases its maps, so it fails in 18 of 72 CTUs on the old RTL rather than the 2 to 4% of random legal maps. `core_reset` is at the testbench's 16 phases, so only one write offset inside the window between CHECK and the clk side's write (2 ns after CHECK) and one read offset between OP and REG are run. The read that kills mutant 20 (`u_core_active_sync.stage1` stuck at 1) has about 3 ns of margin against the reset synchronizer's release. |
| duplicated reference storage | The reference data are held three times: in the reference store, in the staging set of the reference preparation and in the two component reference sets. In run synth-1 these held 17,064 of 28,048 flip-flops (61%), in the synthesis of run close-2 14,197 of 26,134 (54%). Holding them once is the largest known area recovery; the frozen RTL does not take it. |
| scan hop hold buffers | 12,761 of the 15,971 hold buffers of run close-1 lie on scan hops between neighbouring flops (1,415 of them on the 159 ring_clk hops). Stitching each chain by clock leaf after the tree would remove most of them; not tried. |
| combinational cells by unit | not recorded by any run; flat synthesis names most combinational cells anonymously. Flip-flops by unit of the frozen netlist are in the functional specification, section 11.1 (close-2's synthesis) |
| ECO by inserted buffers | The ECO that inserted hold buffers and rerouted their nets did not converge: in run clean-2 detailed placement moved 5,370 cells and the router reached 2,175,818 violations in pass 0; in run eco-1 only 169 cells moved, yet the router reached 1,665,674 violations at 30% of pass 0 with the memory full (records clean-2, eco-1). The ECO stage now only swaps cells for their twins of another threshold voltage (SLVT for setup and clock slew; for hold, SLVT to LVT and LVT to RVT), which cannot repair a miss that needs more delay than a slower twin gives. |
| ring scan hold through routing | The hold path from `scan_in[15]` into the ring chain's first flop, repaired to +5.0 ps at global route in shift mode, read -13.9 ps in the flow's report on the routed database of run close-1 (19 ps moved by routing); `scan_out[15]` and `ring_in` into `u_ring.ring_index[0]` miss hold by 8.2 and 4.9 ps in func there. Global route's 5 ps hold margin does not cover what routing moves on these ring paths. |
| rtl error, cause | Found in synthesis (record rtl-probe, runs rtl-12 and rtl-13): `wreduce` cut `pair_top[3]` and `pair_port[3]` of u_prep into bit 2 and `opt_dff` tied `last_step[0]` to 1, despite keep, so three RTL registers had no partner and stood under [[retimed]]. The synthesis of commit a855268 keeps them, the [[retimed]] entry is gone, and the check passed 7 of 7 on the stitched database of that synthesis; why the error appeared only from the scan stitch on was not found. |
| ECO setup guard | Closed by commit 08c8134 (record eco-4): the guard of the hold rounds read shift's setup in shift's rounds; it now always reads func setup. |
| views and reports without RVT models | Closed: since commit 0c9b8e6 `flow/views.tcl`, `flow/report.tcl`, `scripts/clock_groups.py` and, since 08c8134, `flow/eco.tcl` read the RVT views through `flow/rvt_libs.tcl`; run close-4's sign-off ran with Liberty models written that way. |
| ECO session's database | `extract_parasitics` rewrites every routed net's wire in the session that runs it (run eco-2: all 141,292 nets differed, and the GDS failed DRC). `flow/eco_apply.tcl` therefore applies the ECO's list of swaps to the routed database read afresh; any later script that extracts must not write its database either. |
| global route's hold estimate | The global route stage repairs hold and reports +5.0 ps with an estimate that puts wire on the nets between neighbouring hold buffers; a fresh read of its saved database gives those nets their load pin alone and reads -25.5 ps on ring_clk scan hops (run hold-probe, record hold-probe). The repair at the cause needs a new global route; the ECO stage's RVT swaps take what is left after routing. |
| scan hops from SLVT flops | Closed by commit 48f6fd8 (record mend-2): run mend-1's three scan hops from `u_cost_compare.term[48]`, `[49]` and `[50]` QN into `u_satd_sum.result_satd` SI missed hold by 0.83 to 1.22 ps at FF; their launching flops were SLVT from setup repair before routing, and the ECO stage took only LVT cells for hold. It now steps SLVT cells back to LVT under the same setup guard; the hops read +4.36 to +4.80 ps in mend-2. Setup repair before routing still makes flops on scan hops SLVT, which eats hold margin that global route's repair has counted. |
| lane band scan hop hold | Closed by commit f519e69 (record close-5): the hop from lane 14's `tap_operand[0]` QN into `tap_operand[1]` SI missed hold by 0.315 ps at FF in close-4, with the capture clock 50.6 ps after the launch clock; the launching flop as RVT, refused by the 20 ps setup guard, keeps 10.7 ps of setup, and the ECO stage now takes such a swap over a 5 ps floor. Hops whose clocks arrive that far apart remain; stitching the lane band's chains by clock leaf would avoid them (not tried). |
| ECO with rerouting on the routed database | A routed-database version of the SRAM clock leaves (a probe in the session of run close-4: one buffer, two nets' wires removed, incremental global route, `detailed_route`) had the router assign tracks to every net again and run pass 0 at the pace of a whole routing (10% after 4 min 44 s on 8 threads), so it was stopped and the change went before detailed routing. |
| incremental global route of the sram_clock stage | The stage's `global_route -end_incremental` gave new guides to 14,126 of 141,630 nets, not only to the 8 changed ones, and moved the global-route setup estimate from +0.1 to -4.1 ps (record close-4); the routed design then met setup after 13 SLVT swaps. Keeping the other nets' guides was not tried. |
| one make signoff from a clean checkout | Closed by run clean-3 (record clean-3): `make signoff THREADS=8` in a clone of commit 3087c45 with an empty build folder, started at the beginning of the session of 2026-12-25, ended in 5 h 54 min with exit status 0 and SIGNOFF PASS, every database byte-equal to close-5's and sign-off's figures equal to those in this README. The lock check was not applicable there (no specification folder beside the clone). The recipe changed after the run, to start sign-off before the reports (13.9 min lost in clean-3); it ran as a whole on the databases of runs mend-1 and mend-2, with `SIGNOFF_JOBS="12 --record"`, but not from a clean checkout of the mended RTL (open). |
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
