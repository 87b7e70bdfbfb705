# Usedom-CDR

Usedom-CDR is the equalizing clock-recovery engine of one input channel of an
oscilloscope acquisition ASIC, hardened as one flat ASAP7 block, `usedom_cdr`,
at 1.0 GHz. It takes sixteen 8-bit ADC samples per cycle, places up to eight
unit intervals per cycle with a golden-PLL phase accumulator, interpolates and
equalizes each through its own coefficient table, resolves the decisions with
a two-tap speculative DFE and closes a type-II loop every cycle. Two capture
banks record phase and decisions around each trigger. It holds eight slots
(8 Gb/s NRZ at the top rate) and ten SRAM macros. Release 1.1 adds a lock
detector (STATUS.LOCKED and LOCK_LOST, LOCK_CFG), built as a functional ECO
on the routed layout of release 1.0: 28,472 placed cells, 354 more than 1.0,
with every cell of 1.0 in its place.

![Routed block, release 1.1](runs/eco_routed.png)

## Releases

Each release is named by the commit on which `make release` ran from a clean
checkout. The repository holds no tags.

| Release | Commit | Content | Run |
|---|---|---|---|
| 1.0 | ec0916a | the engine, from RTL to GDS | `runs/release_1_0.rst` |
| 1.1 | 25484f9 | 1.0 with the lock detector, as an ECO of its layout | `runs/release_1_1.rst` |

## Targets and results

The table below gives each target of the specification against the results
of both releases. The figures of 1.0 come from its release run, those of 1.1
from `make release` on a clean checkout of 25484f9 (`runs/release_1_1.rst`),
unless another run record in `runs/` is named. Every
figure that depends on the SRAM macros is an estimate, because their Liberty
views are typical-only.

| Target | Limit | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +91.3 / +184.9 / +232.2 ps | +86.9 / +184.6 / +232.2 ps | `release_1_0`, `release_1_1` |
| Hold slack, func and shift, worst (FF) | >= 0 | +8.5 ps | +8.2 ps | `release_1_0`, `release_1_1` |
| Setup slack, shift, SS | >= 0 | +764.0 ps | +763.7 ps | `release_1_0`, `release_1_1` |
| Sustained line rate, workload | >= 8.0 Gb/s | 8.000 Gb/s | 8.000 Gb/s | bench |
| Phase loop latency | <= 20 cycles | 13 cycles | 13 cycles | bench |
| Lock on the workload (1.1 goal) | before the load window, <= 800 cycles | not applicable | cycle s + 269 | bench, `lock_detect_bench` |
| Clock insertion, skew at SS | <= 300 ps, <= 30 ps | 224.0 ps, 24.6 ps | 224.0 ps, 24.4 ps | `cts`, `eco_lock_detect` |
| Static IR drop, aligned / shifted M8 straps | <= 2% per rail | 0.81% / 1.30% | 0.81% / 1.30% | `release_1_0`, `release_1_1` |
| Idle power, standard cells | <= 15% of full load | 6.8% (1.202 of 17.744 mW) | 7.1% (1.266 of 17.861 mW) | `idle_power`, `release_1_1` |
| SLVT share | <= 28% of cells | 5.6% (1,577 of 28,118) | 5.7% (1,619 of 28,472) | `release_1_0`, `release_1_1` |
| Utilization at the floorplan | 46% | 45.80% | unchanged | `place` |
| Outline | 1.2:1, long side west to east | core 147.74 x 123.12 um, die 152.06 x 127.44 um | unchanged | `place` |
| Die area, aspect ratio | <= 19,400 um2, 1.18 to 1.22 | 19,379 um2, 1.193 | 19,379 um2, 1.193 | `release_1_0`, `release_1_1` |
| Standard cells | ceiling 56,000 | 24,223 synthesized, 28,118 placed | 24,620 synthesized, 28,472 placed | `release_1_0`, `release_1_1` |
| Size of the ECO (1.1 goals) | at most 1.25 cells added per synthesized cell added, none moved, at most 1,000 nets routed again | not applicable | 0.89 (354 for 397), 0 moved, 579 nets | `eco_lock_detect` |
| Abstract view | 1.1 equal to 1.0 | not applicable | equal, 3,583 lines, 433 pins | `eco_lock_detect` |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | `release_1_0`, `lock_detect_bench` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | `release_1_0`, `lock_detect_bench` |
| APB bridge crossings (own check) | assertions hold in every run, fail on each seeded fault | 12 of 12 runs, 3 of 3 faults | 12 of 12 runs, 3 of 3 faults | `crossing_check`, `release_1_1` |
| SRAM timing margin (own check) | every factor at least 1.43 at SS, 1.00 at FF | 2.48 at SS, 1.32 at FF | 2.48 at SS, 1.32 at FF | `macro_margin`, `release_1_1` |
| DRC, LVS, routing | clean | 0 judged markers, clean, 0 violations | 0 judged markers, clean, 0 violations | `release_1_0`, `release_1_1` |

The cell count is half the plan's 50,000 with eight slots, the most that the
specification allows, so nothing argues for fewer slots.

## Release 1.1

Release 1.1 changes the register map only (*Usedom-CDR interface*, section
3): STATUS bit 3 LOCKED and bit 4 LOCK_LOST, LOCK_CFG at 0x002C and ID
0x55430101. LOCKED is 1 once 2^LOCK_WINDOW spans with a counted transition
have had a span error within LOCK_THRESHOLD, and LOCK_LOST records a loss of
lock while running. The reset values (threshold 256, window 256 spans) are
derived from the workload's error (spec 2.8). No port, east output, capture,
table access or loop behaviour changes, and the phase loop latency stays 13
cycles.

The RTL, model and testbench of release 1.0 are unchanged. The change is
three patches in `eco/`, which `make` applies to a copy of the sources under
`build/eco`. The patched RTL is synthesized alone, and a scripted ECO stage
(`flow/eco_*.tcl`) takes the changed register cones into the routed 1.0
database, places the new cells with every 1.0 cell held, makes the 41 new
flip-flops scan flip-flops in chain 4, clocks them from the nearest leaf of
their own branch, repairs and routes only the new nets and fills the rows
again (`runs/eco_lock_detect.rst`). Its sign-off configuration,
`signoff/usedom_cdr_eco.toml`, includes the same locked limits, takes bench,
RTL and netlist from the patched copy, and freezes ports, pins, pin order,
outline, placement and clock tree against the 1.0 layout.

The change was reviewed against the requirements and the specification
alone, and the review's seven findings, with two more that the testbench
found, are fixed and covered by tests (`doc/design_review.rst`, section 5;
`runs/lock_detect_bench.rst`).

Release 1.1 is commit 25484f9. `make release` on a clean checkout of it,
with an empty build folder and an empty HOME, rebuilt the 1.0 layout
(identical to that of the 1.0 release run), ran the ECO stage on it, and
gave for the two configurations

    SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS usedom_cdr-eco-aligned: 31 passed; not applicable: antenna, rebuilt, levels

It took 105 minutes and ended with exit status 0. The IR checks with shifted
straps (1.30% for both layouts), every own check on both layouts and the
hand-off checks of both sets of views passed (`runs/release_1_1.rst`).

The same run on a clean checkout of 63a1fe2, on another machine, gave the
same verdicts and figures in 109 minutes (`runs/release_1_1.rst`, section 5).

## Release 1.0

Release 1.0 is commit ec0916a. `make release` on a clean checkout of it, with
an empty build folder and an empty HOME, gave

    SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every own check passing (`runs/release_1_0.rst`). The 1.0 layout scripts
are unchanged since, so `make` rebuilds the same database, on which the ECO
of release 1.1 starts.

## Closed, open and unchecked

Closed: the specification, interface and design review of both releases;
the reference model and the RTL of every unit; the testbench with its twelve
runs, coverage and mutants, for 1.0 and for the patched 1.1; synthesis with
the netlist proved equal to the RTL; floorplan, power grid, scan chains,
clock tree, routing and GDS of 1.0, and the ECO stage of 1.1 on that layout;
the whole sign-off run of both configurations; the own checks on both
layouts (scan shift, four-state reset, idle power, SLVT share, floorplan,
clock insertion and skew, IR drop with shifted straps, SRAM timing margin,
the crossing check of the APB bridge, and for 1.1 the abstract compared with
that of 1.0); the hand-off views of both releases and the integration notes
(`doc/integration.rst`).

Open: nothing. `signoff/pending` has no rows.

Unchecked, or checked only in part:

- Every figure through the SRAM macros (their paths, power and IR drop)
  rests on the kit's typical-only views, derated by 10% for timing.
  Production views must keep to the SRAM timing requirement of the
  integration notes.
- The sign-off command's DRC judges 42 of the die's 208 windows in a run, as
  it draws them, and does not list them.
- Control mutant 106 (108 in the draw on the patched RTL) survives the
  sign-off command's mutant check, whose bench sees only the ports, and is
  caught only by the own crossing check.
- ASAP7 has no LVS deck: the command traced the GDS's metal and vias to the
  cells' pins, and extracted no device. The SRAMs are black boxes there.
- The equivalence of each final netlist with its RTL rests for some compare
  points (109 of 16,712 in 1.0, 109 of 16,835 in 1.1) on 20,000 random
  cycles, and compares no scan output.
- Power counts no glitches, since its activity comes from a simulation
  without cell delays.
- The lock threshold counts edge LSBs, so it holds for the workload's swing;
  no run holds an open loop at a quarter of the ADC range (review L2). A
  fault that compares slot 0 with a sign carried from the previous span was
  not tried on the testbench.
- The margins left are 8.2 ps of hold at FF and about 5.6 ps of clock skew.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks for both configurations, the crossing check of the APB bridge on the
1.0 and the patched RTL, the flow through placement with the floorplan
checks, the equivalence check of the placed netlist against the RTL, and the
early sign-off checks of the placed design. `make` builds every result from
the committed files, both layouts and both sets of hand-off views included.
`make signoff` rebuilds the 1.0 layout to GDS and runs its whole sign-off
and own checks, and `make eco-signoff` does the same for the ECO layout of
1.1. `make release` runs both under the release bars, which compare the
figures with `runs/signoff.csv`, and then builds and reads back the hand-off
views of both releases (`build/handoff`, `build/eco/handoff`).

## Tools

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Verilator and KLayout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL of release 1.0, one module per file |
| `model/` | the reference model of release 1.0 |
| `tb/` | the testbench of release 1.0 and the macro and cell models |
| `eco/` | the RTL, model and testbench changes of release 1.1, as patches |
| `constraints/` | constraints by mode, and those of the unit checks |
| `flow/` | floorplan, pins, power grid, scan, clock and routing scripts, the flow settings, and the ECO stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both releases, locked limits and pending items |
| `runs/` | run records, the table of runs, pictures and report excerpts |
| `tools/` | everything that names the tools |
