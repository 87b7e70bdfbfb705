# Usedom-CDR

Usedom-CDR is the equalizing clock-recovery engine of one input channel of an
oscilloscope acquisition ASIC, hardened as one flat ASAP7 block, `usedom_cdr`,
at 1.0 GHz. It takes sixteen 8-bit ADC samples per cycle, places up to eight
unit intervals per cycle with a golden-PLL phase accumulator, interpolates and
equalizes each through its own coefficient table, resolves the decisions with
a two-tap speculative DFE and closes a type-II loop every cycle. Two capture
banks record phase and decisions around each trigger. It holds eight slots
(8 Gb/s NRZ at the top rate), 28,118 placed cells and ten SRAM macros.

![Routed block](runs/routed.png)

## Targets and results

The table below gives each target against its result. The figures come
from `make release` on a clean checkout of release 1.0 (`runs/release_1_0.rst`),
which built the same layout as the earlier `make signoff` runs
(`runs/signoff_clean.rst`), unless another run record in `runs/` is named.
Every figure that depends on the SRAM macros is an estimate, because their
Liberty views are typical-only.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +91.3 / +184.9 / +232.2 ps | `release_1_0` |
| Hold slack, func and shift, worst (FF) | >= 0 | +8.5 ps | `release_1_0` |
| Setup slack, shift, SS | >= 0 | +764.0 ps | `release_1_0` |
| Sustained line rate, workload | >= 8.0 Gb/s | 8.000 Gb/s | `release_1_0` (bench) |
| Phase loop latency | <= 20 cycles | 13 cycles | `release_1_0` (bench) |
| Clock insertion, skew at SS | <= 300 ps, <= 30 ps | 224.0 ps, 24.6 ps | `signoff_clean`, `cts` |
| Static IR drop, aligned / shifted M8 straps | <= 2% per rail | 0.81% / 1.30% | `release_1_0` |
| Idle power, standard cells | <= 15% of full load | 6.8% (1.202 of 17.744 mW) | `idle_power` |
| SLVT share | <= 28% of cells | 5.6% (1,577 of 28,118) | `release_1_0` |
| Utilization at the floorplan | 46% | 45.80% | `place` |
| Outline | 1.2:1, long side west to east | core 147.74 x 123.12 um, die 152.06 x 127.44 um | `place` |
| Die area, aspect ratio | <= 19,400 um2, 1.18 to 1.22 | 19,379 um2, 1.193 | `release_1_0` |
| Standard cells | ceiling 56,000 (twice the placed cells of eight slots) | 24,223 synthesized, 28,118 placed | `synth`, `signoff_clean` |
| Coverage, lines and branches | >= 90% | 100%, 100% | `release_1_0` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; 106 caught by the crossing check | `release_1_0`, `crossing_check` |
| APB bridge crossings (own check) | assertions hold in every run, fail on each seeded fault | 12 of 12 runs, 3 of 3 faults | `crossing_check` |
| SRAM timing margin (own check) | every factor at least 1.43 at SS, 1.00 at FF | 2.48 at SS, 1.32 at FF (hold into the capture banks) | `macro_margin`, `release_1_0` |
| DRC, LVS, routing | clean | 0 judged markers, clean, 0 violations | `release_1_0` |

The cell count is half the plan's 50,000 with eight slots, the most that the
specification allows, so nothing argues for fewer slots.

## Release 1.0

Release 1.0 is commit ec0916a, tagged `v1.0`. `make release` on a clean
checkout of it, with an empty build folder and an empty HOME, rebuilt the
layout to GDS, ran the whole sign-off under the release bars, the IR check
with the chip's straps shifted and every own check, and built and read back
the hand-off views (`runs/release_1_0.rst`). The sign-off verdict:

    SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 48 minutes and ended with exit status 0. The IR check with shifted
straps and every own check passed, and so did the hand-off checks.

The RTL is frozen at commit 492cee1, and `signoff/pending` has no rows.

Closed: the specification, interface and design review, with the review's
cases R9 to R11 shown by directed bench checks (`runs/review_cases.rst`);
the reference model and the RTL of every unit; the testbench with its twelve
runs, coverage and mutants; synthesis with the netlist proved equal to the
RTL; floorplan, power grid, scan chains, clock tree, routing and GDS; the
whole sign-off run; the own checks (scan shift, four-state reset, idle power,
SLVT share, floorplan, clock insertion and skew, IR drop with shifted straps,
SRAM timing margin, and the crossing check of the APB bridge, which catches
control mutant 106 and two faults made by hand, as the sign-off command's
fault check confirms); the hand-off views (GDS, abstract LEF, Liberty at SS
and FF for both modes, netlist, SPEF, SDC) and the integration notes
(`doc/integration.rst`).

Open: nothing.

Unchecked, or checked only in part:

- Every figure through the SRAM macros (their paths, power and IR drop)
  rests on the kit's typical-only views, derated by 10% for timing.
  Production views must keep to the SRAM timing requirement of the
  integration notes, whose binding limit is 65.8 ps of hold on the inputs
  at FF (`runs/macro_margin.rst`).
- The sign-off command's DRC judged 42 of the die's 208 windows, as it
  draws them. Four more draws (`--seed` 2 to 5) were clean too, but the
  command does not list its windows, so how many distinct windows the five
  draws covered is not known.
- Control mutant 106 survives the sign-off command's mutant check, whose
  bench sees only the ports, and is caught only by the own crossing check.
- ASAP7 has no LVS deck: the command traced the GDS's metal and vias to the
  cells' pins, and extracted no device. The SRAMs are black boxes there.
- The equivalence of the final netlist with the RTL rests for 109 of 16,712
  compare points on 20,000 random cycles, and compares no scan output.
- Power counts no glitches, since its activity comes from a simulation
  without cell delays.
- The margins left are 8.5 ps of hold at FF and 5.4 ps of clock skew.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the crossing check of the APB bridge, the flow through placement with the floorplan checks, the
equivalence check of the placed netlist against the RTL, and the early
sign-off checks of the placed design. `make` builds every result from the
committed files, and `make signoff` rebuilds the layout to GDS and runs the
whole sign-off and the own checks. `make release` runs the same under the
release bars, which compare the figures with `runs/signoff.csv`, and then
builds and reads back the hand-off views (`doc/integration.rst`).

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
| `constraints/` | constraints by mode, and those of the unit checks |
| `flow/` | floorplan, pins, power grid, scan, clock and routing scripts, and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run records, the table of runs, pictures and report excerpts |
| `tools/` | everything that names the tools |
