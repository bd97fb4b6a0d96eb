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

The picture shows the final database of run `final-1`, drawn from its
cells (wires, fillers and taps are not drawn): the lane registers in their
slots along the north edge (yellow), the datapath (blue), the control
group (green), the periphery (magenta), logic that synthesis left without
a unit name (grey) and the six SRAMs in their columns (white). The picture
of the placed design of run `place-3` is `runs/layout_place.png`.

**Status: not signed off.** The design has been routed to a final
database and GDS (runs `route-3` and `final-1`: no router violation, no
antenna violation), and full sign-off runs in both modes were made on it:
the second (`signoff-2`) ends SIGNOFF OPEN, with 22 checks passing and
every miss listed in `signoff/pending`.
The final netlist fails the gate-level bench in every run, because the cts
stage put both luma-map SRAMs on the leaf of a clock gate; the flow was
fixed after the run (commit c39ba99) but the tree, global route and
routing have not been rebuilt with the fix. Hold at FF is short by up to
87.0 ps in the flow's own report (14.2 ps in the sign-off run's timing),
mostly from the clock tree's latency balancing, which puts the ungated
registers about 137 ps behind the gated ones. The design holds 141,059
cells against about 48,000 planned.

## Targets and results

The table below gives each target against the measured figure, with the run
(under `runs/`) and the commit that produced it.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| sustained CTU interval | at most 16,000 clk cycles | 14,912 (`bench_ctu_cycles`) | bench | b501ddb |
| bench against the model | every run passes | 11 of 11 runs pass | bench | b501ddb |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | mutants | 3708396 |
| RTL coverage | 90% of lines and branches | 99.53% of lines, 98.76% of branches | coverage | 5cb70fa |
| four-state reset simulation | no unknown control output | pass | xcheck | 745a2dc |
| scan shift through every chain | every chain shifts | 16 of 16 chains (fresh stitch of synth-2) | scan-shift | 474584d |
| planned size | about 48,000 placed cells | 121,690 placed (not met) | place-3 | b501ddb |
| synthesized size bar | at most 1.5 x 96,000 logic cells | 121,780 | synth-3 | b501ddb |
| outline | 1.3:1 at 54% | 239.8 x 183.6 um core, 52.7% | place-3 | b501ddb |
| setup at SS, placed, func | WNS >= 0 (-50 ps for this milestone) | +2.6 ps, TNS 0 | place-3 | b501ddb |
| setup at SS, placed, shift | WNS >= 0 | +303.6 ps | place-3 | b501ddb |
| SLVT share | at most 28% of cells | 0.1% | place-3 | b501ddb |
| lane registers in slots | every register, held through routing | 2,312 registers in slots, FIRM | place-3 | b501ddb |
| north ports | one buffer per port beside its register | inputs: one buffer, +260.7 ps; outputs: inverter and two buffers, +43.4 ps | place-3 | b501ddb |
| signal routing | M1 to M7 | no signal shape above M7 at placement | place-3 | b501ddb |
| constraints | sdc, constrained, exceptions clean | `signoff --early` passes | early-3 | b501ddb |
| hold at FF | WNS >= 0 | -285.7 ps, not repaired before the clock tree | place-3 | b501ddb |
| setup at SS, global route, func | WNS >= 0 | +0.3 ps, TNS 0 | grt-1 | b501ddb (flow 23ec371) |
| setup at SS, global route, shift | WNS >= 0 | +107.4 ps | grt-1 | b501ddb (flow 23ec371) |
| hold at FF, global route | WNS >= 0 | -31.3 ps func, -23.3 ps shift (not met) | grt-1 | b501ddb (flow 23ec371) |
| cells by class at global route | about 48,000 placed | 138,503, of which 12,921 hold buffers and 3,844 clock tree (not met) | grt-1 | b501ddb (flow 23ec371) |
| global route overflow | none | none reported | grt-1, grt-2 | b501ddb (flows 23ec371, 0091cc7) |
| setup at SS, global route, route layers by layer | WNS >= 0 | +0.1 ps (stage's own report, flow SDC) | grt-2 | b501ddb (flow 0091cc7) |
| hold at FF, global route, route layers by layer | WNS >= 0 | -8.0 ps (stage's own report, flow SDC; not met) | grt-2 | b501ddb (flow 0091cc7) |
| cells by class, route layers by layer | about 48,000 placed | 141,059, of which 15,484 hold buffers and 3,844 clock tree (not met) | grt-2 | b501ddb (flow 0091cc7) |
| detailed routing | no violation | 52,550 violations after the router's pass 0, out of memory in pass 1 | route-1 | b501ddb (flow ef7b846) |
| detailed routing | no violation | 36,516 violations after the router's pass 0, 8 after pass 6 (M2-M4 spacing, M3 shorts); stopped in pass 7, no routed database | route-2 | b501ddb (flow 0091cc7) |
| detailed routing | no violation | 0 after the router's pass 7; 0 antenna violations | route-3 | b501ddb (flow 4619e00) |
| scan shift through every chain | every chain shifts | 16 of 16 chains on the final database | final-1 | b501ddb (flow 3389c0f) |
| lane registers in slots | every register, held through routing | 2,312 registers in the floorplan's slots, FIRM, on the final database | final-1 | b501ddb (flow 3389c0f) |
| signal routing | M1 to M7 | no signal wire above M7 | final-1 | b501ddb (flow 3389c0f) |
| SLVT share, final | at most 28% of cells | 0.2% | final-1 | b501ddb (flow 3389c0f) |
| cells by class, final | about 48,000 placed | 141,059, of which 15,484 hold buffers and 3,844 clock tree (not met) | final-1 | b501ddb (flow 3389c0f) |
| setup at SS, routed, flow report | WNS >= 0 | +53.5 ps func, +106.9 ps shift | final-1 | b501ddb (flow 3389c0f) |
| hold at FF, routed, flow report | WNS >= 0 | -87.0 ps func on 2,819 end points, -23.7 ps shift (not met) | final-1 | b501ddb (flow 3389c0f) |
| north ports after routing (DR-11) | met at SS, func | inputs +90.4 ps; outputs +104.8 ps | final-1 | b501ddb (flow 3389c0f) |
| sign-off slack | not negative in every mode and corner | setup -22.3 ps func, -344.5 ps shift at SS; hold -14.2 ps at FF (not met) | signoff-1 | 3389c0f |
| gate-level bench on the final netlist | every run passes | 0 of 11 (luma-map SRAMs on a gated clock leaf; flow fixed in c39ba99, not rebuilt) | signoff-1 | 3389c0f |
| DRC, LVS, routing, antenna, placement, grid, macros | no violation | pass | signoff-1 | 3389c0f |
| power, IR drop | within limits | not computed: the workload fails on the final netlist | signoff-1 | 3389c0f |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL: every miss listed, but rows under which nothing failed were left in pending | signoff-1 | 3389c0f |
| full sign-off run, both modes | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; gatesim, equiv, rtl, power, ir, slack, clocks and electrical open, each miss in `signoff/pending` | signoff-2 | 596c486 |

## RTL freeze

The RTL is frozen at commit b501ddb. Its synthesized area (synthesis
report of run grt-1) is 21,247.6 um2 including the six SRAMs. The outline
that the target of 54% utilization at 1.3:1 gives, rounded to whole
multiples of the floorplan's step of 8 rows and 45 M4 tracks, is a core of
239.76 x 183.60 um (1.306:1, 52.7% at the floorplan) in a die of
244.08 x 187.92 um. A later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit message. The freeze does
not close the size miss: the frozen RTL holds about 2.9 times the planned
cell count (see `signoff/pending`).

## Building and testing

The project needs the `signoff` command of this machine, which is its
sign-off tool, together with Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

Detailed routing at this size needs about 48 GB: runs `route-2` and
`route-3` peaked at 47.8 GB at their pinned 12 threads and used up to 4 GB
of swap on a machine of 47 GB, and run `route-1`, without swap, was killed
out of memory. From an empty build folder the flow takes about 4.5 hours
to GDS on this machine (75 minutes to global route, 3 h 16 min of detailed
routing in run `route-3`), and the full sign-off run about 53 minutes at
`-j 8` (run `signoff-1`).

The test command, which CI runs, is:

    make test

It runs the model's self-test, the bench, mutants and coverage through
`signoff`, the four-state reset simulation, the flow through global
placement, `signoff --early` on the placed database and the floorplan check.
Other targets: `make cases` regenerates the bench cases from the model,
`make place` runs the flow through detailed placement, and `make signoff`
rebuilds everything to GDS, makes the views, runs the own checks on the
final database and then the full sign-off. It has not been run in one go
from a clean checkout; its steps were run one by one on a kept build folder
for runs `route-3`, `final-1` and `signoff-1`.

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface, unit design, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator, tracer and self-test |
| `tests/` | generated bench cases, reset-simulation bench, cell models, planted faults |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD stage scripts, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, their records, the layout pictures and `signoff.csv`, the main figures that `signoff run --record` wrote in run signoff-1 |
