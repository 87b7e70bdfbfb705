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

**Status: signed off.** `make signoff` on a clean checkout of commit
ee20901 gave SIGNOFF PASS with the outline goals, passed the IR check with the
chip's straps shifted, and passed every own check, the crossing check of the
APB bridge included (`runs/signoff_clean.rst`, section 8). The RTL is frozen
at commit 492cee1.

## Targets and results

The figures below come from the sign-off runs of `make signoff` on commits
2e408a0, a35bf28, 120958d and ee20901, which built the same layout (`runs/signoff_clean.rst`),
unless another run record in `runs/` is named. Every
figure that depends on the SRAM macros is an estimate, because their Liberty
views are typical-only.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +91.3 / +184.9 / +232.2 ps | `signoff_clean` |
| Hold slack, func and shift, worst (FF) | >= 0 | +8.5 ps | `signoff_clean` |
| Setup slack, shift, SS | >= 0 | +764.0 ps | `signoff_clean` |
| Sustained line rate, workload | >= 8.0 Gb/s | 8.000 Gb/s | `signoff_clean` (bench) |
| Phase loop latency | <= 20 cycles | 13 cycles | `signoff_clean` (bench) |
| Clock insertion, skew at SS | <= 300 ps, <= 30 ps | 224.0 ps, 24.6 ps | `signoff_clean`, `cts` |
| Static IR drop, aligned / shifted M8 straps | <= 2% per rail | 0.81% / 1.30% | `signoff_clean` |
| Idle power, standard cells | <= 15% of full load | 6.8% (1.202 of 17.744 mW) | `idle_power` |
| SLVT share | <= 28% of cells | 5.6% (1,577 of 28,118) | `signoff_clean` |
| Utilization at the floorplan | 46% | 45.80% | `place` |
| Outline | 1.2:1, long side west to east | core 147.74 x 123.12 um, die 152.06 x 127.44 um | `place` |
| Die area, aspect ratio | <= 19,400 um2, 1.18 to 1.22 | 19,379 um2, 1.193 | `signoff_clean` (section 8) |
| Standard cells | ceiling 56,000 (twice the placed cells of eight slots) | 24,223 synthesized, 28,118 placed | `synth`, `signoff_clean` |
| Coverage, lines and branches | >= 90% | 100%, 100% | `signoff_clean` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; 106 caught by the crossing check | `signoff_clean`, `crossing_check` |
| APB bridge crossings (own check) | assertions hold in every run, fail on each seeded fault | 12 of 12 runs, 3 of 3 faults | `crossing_check` |
| SRAM timing margin (own check) | every factor at least 1.43 at SS, 1.00 at FF | 2.48 at SS, 1.32 at FF (hold into the capture banks) | `macro_margin` |
| DRC, LVS, routing | clean | 0 judged markers, clean, 0 violations | `signoff_clean` |

The cell count is half the plan's 50,000 with eight slots, the most that the
specification allows, so nothing argues for fewer slots.

## Closed and open

Closed: the specification, interface and design review; the reference model
and the RTL of every unit (frozen); the testbench with its twelve runs,
coverage and mutants; synthesis with the netlist proved equal to the RTL;
floorplan, power grid, scan chains, clock tree, routing and GDS; the whole
sign-off run and the own checks (scan shift, four-state reset, idle power,
SLVT share, floorplan, clock insertion and skew, IR drop with shifted straps).

The design review's cases R9 to R11 (a table access while running, the start
values of p and T, a stop inside a capture segment) were already closed by
the specification. Directed checks in the bench runs `registers`,
`restart` and `capture` now show each one, and each check was seen to fail
with its fix taken out of a copy of the RTL (`runs/review_cases.rst`).

The hand-off views (GDS, abstract LEF, Liberty at SS and FF for both modes,
netlist, SPEF, SDC) are built by `make handoff` and read back
(`runs/handoff.rst`), and `doc/integration.rst` holds the integration notes.

The APB bridge's qualified crossings are asserted in every bench run by an
own check, since the sign-off bench may not reach inside the design. It
catches control mutant 106 and two faults made by hand, which the sign-off
command's fault check confirms (`runs/crossing_check.rst`).

Open: nothing of the sign-off. Weaknesses: control mutant 106 in the APB
bridge survives the sign-off command's mutant check, whose bench sees only
the ports, and is caught only by the crossing check; the DRC deck checks 42 of the die's 208 windows,
as the command chooses; the margins left are 8.5 ps of hold at FF and 5.4 ps
of skew; every figure through the SRAMs rests on typical-only views.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the flow through placement with the floorplan checks, the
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
