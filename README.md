# Usedom-CDR

Usedom-CDR is the equalizing clock-recovery engine of one input channel of an
oscilloscope acquisition ASIC, hardened as one flat ASAP7 block, `usedom_cdr`,
at 1.0 GHz. It takes sixteen 8-bit ADC samples per cycle, places up to eight
unit intervals per cycle with a golden-PLL phase accumulator, interpolates and
equalizes each through its own coefficient table, resolves the decisions with
a two-tap speculative DFE and closes a type-II loop every cycle. A lock
detector reports when the loop has settled. Two capture banks record phase
and decisions around each trigger. It holds eight slots (8 Gb/s NRZ at the
top rate) and ten SRAM macros.

Release 2.0 lays out the function of release 1.1 again, with the same
outline, pins and pin order: hold is met by the clock and scan plans in place
of most hold buffers, setup slack is spent for power, and 48 groups of spare
cells are spread over the logic area for metal-only changes.

![Routed block, release 2.0](runs/routed.png)

## Releases

Each release is named by the commit on which `make release` ran from a clean
checkout. The repository holds no tags.

| Release | Commit | Content | Run |
|---|---|---|---|
| 1.0 | ec0916a | the engine, from RTL to GDS | `runs/release_1_0.rst` |
| 1.1 | 25484f9 | 1.0 with the lock detector, as an ECO of its layout | `runs/release_1_1.rst` |
| 2.0 | 9489651 | the function of 1.1, laid out again for power and area, with spare cells | `runs/release_2_0.rst` |

Releases 1.0 and 1.1 are rebuilt from their own commits: `git checkout
ec0916a && make release` builds and signs off 1.0, and `git checkout 25484f9
&& make release` builds 1.0, applies the 1.1 ECO to its layout and signs off
both. From 2.0 on, `rtl/`, `model/` and `tb/` hold the sources of 1.1, and
`make release` builds 2.0 alone.

## Targets and results

The table gives each target of the specification and each goal of release
2.0 against the results of releases 1.1 and 2.0. The figures of 1.1 come
from its release run (`runs/release_1_1.rst`), those of 2.0 from the release
run of 9489651 (`runs/release_2_0.rst`), which equal those of the recording
run (`runs/reimplementation.rst`), unless another record is named. Every figure that
depends on the SRAM macros is an estimate, because their Liberty views are
typical-only.

| Target | Limit or goal | 1.1 | 2.0 | Run (2.0) |
|---|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +86.9 / +184.6 / +232.2 ps | +36.6 / +154.4 / +213.1 ps | `release_2_0` |
| Setup slack, shift, SS | >= 0 | +763.7 ps | +591.4 ps | `release_2_0` |
| Hold slack, func and shift, worst (FF) | >= 0; 2.0 goal >= +8 ps | +8.2 ps | +12.0 ps | `release_2_0` |
| Hold buffers (2.0 goal) | at most 800 | 1,730 | 539 (scan hop 64, SRAM input 126, port 284, register 65) | `reimplementation` |
| Standard-cell power, full load (2.0 goal) | at most 17.0 mW | 17.861 mW | 16.813 mW | `reimplementation` |
| Idle power, standard cells | <= 15% of full load | 7.1% (1.266 mW) | 7.1% (1.199 mW) | `reimplementation` |
| Leakage at the typical corner (2.0 goal) | not above 1.1 | 0.054 mW | 0.018 mW | `reimplementation` |
| Standard-cell area without spares (2.0 goal) | below 4,439.76 um2 | 4,439.8 um2 | 4,312.1 um2 | `reimplementation` |
| Spare cells (2.0 goal) | 1% to 2% of the area, every row point within 15 um | none | 48 groups, 576 cells, 72.8 um2 (1.69%), 12.8 um at most | `reimplementation` |
| clk chain lengths (2.0 goal) | within 1% | 727 to 774 | 738 each | `reimplementation` |
| Outline, pins and pin order (2.0 goal) | equal to 1.1 | reference | equal (433 pins) | `reimplementation` |
| Sustained line rate, workload | >= 8.0 Gb/s | 8.000 Gb/s | 8.000 Gb/s | bench |
| Phase loop latency | <= 20 cycles | 13 cycles | 13 cycles | bench |
| Lock on the workload | <= 800 cycles | cycle s + 269 | cycle s + 269 | bench |
| Clock insertion, skew at SS (registers) | <= 300 ps, <= 30 ps | 224.0 ps, 24.4 ps | 231.9 ps, 24.2 ps | clock report |
| SRAM clock ahead of its branch at SS (2.0 plan) | 15 to 60 ps | not planned | 22.0 to 35.6 ps | clock report |
| Static IR drop, aligned / shifted M8 straps | <= 2% per rail | 0.81% / 1.30% | 0.81% / 1.30% | `release_2_0` |
| SLVT share | <= 28% of cells | 5.7% | 1.9% (535 of 27,803) | `release_2_0` |
| Die area, aspect ratio | <= 19,400 um2, 1.18 to 1.22 | 19,379 um2, 1.193 | 19,379 um2, 1.193 | `release_2_0` |
| Standard cells | ceiling 56,000 | 24,620 synthesized, 28,472 placed | 24,620 synthesized, 27,227 placed and 576 spare | `release_2_0` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | `release_2_0` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | `release_2_0` |
| APB bridge crossings (own check) | assertions hold in every run, fail on each seeded fault | 12 of 12 runs, 3 of 3 faults | 12 of 12 runs, 3 of 3 faults | `release_2_0` |
| SRAM timing margin (own check) | every factor at least 1.43 at SS, 1.00 at FF | 2.48 at SS, 1.32 at FF | 2.44 at SS, 1.24 at FF | `release_2_0` |
| DRC, LVS, routing | clean | 0 judged markers, clean, 0 violations | 0 judged markers, clean, 0 violations | `release_2_0` |

## Release 2.0

The specification's plan (sections 7.3, 8.3, 8.4, 10 and 14) was reviewed
against the requirements before the layout work. Its eleven findings, S1 to
S11, each have a fix and a covering run (`doc/design_review.rst`, section
6). The layout differs from that of 1.1 in five steps, each a readable
script of the flow:

- SRAM clock pins are driven from the tree one level above their register
  leaf, 22 to 36 ps ahead of the registers at SS. On the tree before
  repair this covers the macros' 50 ps input hold at every table input. On
  routed wires the lead is smaller at FF, and repair covers the rest.
- Scan chains are ordered again after the tree, leaf by leaf, so a hop
  inside a leaf has no skew. The seven `clk` chains hold 738 flip-flops each.
- Hold repair keeps to the ends that miss the margin, and runs once more on
  extracted wires after routing.
- Power recovery gives cells with setup slack to spare the next higher
  threshold voltage, in batches that keep every path at 30 ps, and leaves
  the SRAM paths, the clock tree and the spare cells alone.
- 48 spare groups (two scan flip-flops, two NAND2, two NOR2, two inverters,
  a buffer, an AOI21 and an OAI21 in RVT, inputs on their own tie cell) are
  placed by query at the floorplan.

The record of the re-implementation, with a before-and-after table of 1.1
and 2.0 and the attempts that failed on the way, is
`runs/reimplementation.rst`.

The whole sign-off of the final layout, `make signoff-run
SIGNOFF_FLAGS=--record`, gave SIGNOFF PASS (29 passed), and every own check
passed beside it.

Release 2.0 is commit 9489651. `make release` on a clean checkout of it,
with an empty build folder and an empty HOME, built the same layout byte for
byte and gave

    SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with the record check equal to `runs/signoff.csv` (25 of 25). The lock check
has nothing to compare in a clone and passed in the project's folder. The IR
drop with shifted straps (1.30%), the SRAM timing margin, the floorplan and
clock reports, cells by class, scan shift through all 8 chains, the
four-state reset check on RTL and netlist, idle and full-load power, the
crossing check, the abstract against release 1.1 and every hand-off view
passed. It took 74 minutes and ended with exit status 0
(`runs/release_2_0.rst`). CI (`bash .ci/run`, empty HOME) passed on a clean
clone of the same commit in 21.5 minutes.

## Closed, open and unchecked

Closed: the plan of release 2.0 and its review; the layout with the same
outline and pins as 1.1; every goal of release 2.0 (hold buffers, power,
idle, leakage, area, spare cells, chain lengths, setup and hold) and every
limit of the specification; the hand-off views of 2.0 and the integration
notes (`doc/integration.rst`).

Open: nothing. `signoff/pending` has no rows.

Unchecked, or checked only in part:

- Every figure through the SRAM macros (their paths, power and IR drop)
  rests on the kit's typical-only views, derated by 10% for timing.
  Production views must keep to the SRAM timing requirement of the
  integration notes.
- The SRAM clock lead is planned and checked at SS. At FF on routed wires it
  is near 0 for some tables, whose 50 ps hold then rests on repair (worst
  +12.0 ps at sign-off).
- The spare cells have not been used in a trial metal-only change.
- The sign-off command's DRC judges 42 of the die's 208 windows in a run.
- Control mutant 108 survives the sign-off command's mutant check, whose
  bench sees only the ports, and is caught only by the own crossing check.
- ASAP7 has no LVS deck: the command traced the GDS's metal and vias to the
  cells' pins, and extracted no device. The SRAMs are black boxes there.
- The equivalence of the final netlist with its RTL rests for some compare
  points on random cycles, and compares no scan output.
- Power counts no glitches, since its activity comes from a simulation
  without cell delays.
- The lock threshold counts edge LSBs, so it holds for the workload's swing;
  no run holds an open loop at a quarter of the ADC range (review L2).

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the crossing check of the APB bridge, the flow through placement
with the floorplan checks (spare cells among them), the equivalence check of
the placed netlist against the RTL, and the early sign-off checks of the
placed design. `make` builds every result from the committed files, the
hand-off views included. `make signoff` rebuilds the layout to GDS and runs
the whole sign-off and every own check, and `make release` runs the same
steps under the release bars, which compare the figures with
`runs/signoff.csv`, and then builds and reads back the hand-off views
(`build/handoff`). The ECO stage of release 1.1 (`make eco-layout` and the
`eco-*` targets) stays in the flow and starts from the final database of the
current layout. It was last run for release 1.1 (25484f9), and no change is
pending in `eco/`.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Verilator and KLayout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the testbench and the macro and cell models |
| `eco/` | patches of a functional ECO (none pending) |
| `constraints/` | constraints by mode, and those of the unit checks |
| `flow/` | floorplan, spare cells, pins, power grid, scan, clock, repair, power recovery and routing scripts, the flow settings, and the ECO stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tests/cases/` | the abstract of release 1.1, against which the abstract is compared |
| `runs/` | run records, the table of runs, pictures and report excerpts |
| `tools/` | everything that names the tools |
