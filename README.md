# Usedom-CDR

Usedom-CDR is the equalizing clock-recovery engine of one input channel of an
oscilloscope acquisition ASIC, hardened as one flat ASAP7 block, `usedom_cdr`,
at 1.1 GHz. It takes sixteen 8-bit ADC samples per cycle (17.6 GS/s), places
up to eight unit intervals per cycle with a golden-PLL phase accumulator,
interpolates and equalizes each through its own coefficient table, resolves
the decisions with a two-tap speculative DFE and closes a type-II loop every
cycle. A lock detector reports when the loop has settled. Two capture banks
record phase and decisions around each trigger. It holds eight slots
(8.8 Gb/s NRZ at the top rate) and ten SRAM macros.

Release 3.0 is the 1.1 GHz speed grade of release 2.1: the same function,
ID (0x55430102), outline, pins and pin order, laid out again from the
unchanged RTL and signed off at SS with a `clk` period of 0.909 ns. It drops
into the place of 2.1 in the chip. Release 2.1 stays the 1.0 GHz grade.

![Routed block, release 3.0](runs/routed.png)

## Releases

Each release is named by the commit on which `make release` ran from a clean
checkout. The repository holds no tags.

| Release | Commit | Content | Run |
|---|---|---|---|
| 1.0 | ec0916a | the engine, from RTL to GDS | `runs/release_1_0.rst` |
| 1.1 | 25484f9 | 1.0 with the lock detector, as an ECO of its layout | `runs/release_1_1.rst` |
| 2.0 | 9489651 | the function of 1.1, laid out again for power and area, with spare cells | `runs/release_2_0.rst` |
| 2.1 | 6aa6aa7 | 2.0 with STATUS.TRIGGER_MISSED and ID 0x55430102, as a metal-only ECO of its layout | `runs/release_2_1.rst` |
| 3.0 | 5925c6e | the function of 2.1 at 1.1 GHz, laid out again in the same outline and pins | `runs/release_3_0.rst` |

Every release is rebuilt from its own commit, where its patches, ECO stage
and sign-off configuration are kept: `git checkout ec0916a && make release`
builds and signs off 1.0, `git checkout 25484f9 && make release` builds 1.0,
applies the 1.1 ECO to its layout and signs off both, `git checkout 9489651
&& make release` rebuilds 2.0, `git checkout 6aa6aa7 && make release`
builds 2.0, applies the 2.1 ECO to its layout and signs off both, and `git
checkout 5925c6e && make release` builds and signs off 3.0. On main, `make
release` signs off the 3.0 layout until the next release is named here.

## Targets and results

The table gives each target of the specification at the 1.1 GHz grade and
each goal of release 3.0 against the results of releases 2.1 and 3.0. The
figures of 3.0 come from its release run (`runs/release_3_0.rst`) and the
record of the speed grade (`runs/speed_grade.rst`), those of 2.1 from its
release run and ECO record (`runs/release_2_1.rst`,
`runs/eco_trigger_missed.rst`), unless another record is named. 2.1 was
signed off at 1.0 GHz against the limits of that grade (8.0 Gb/s, 3 mW and
4 mW a macro). The 1.0 GHz setup figures of 3.0 are its 0.909 ns figures
plus the 91 ps of period. Every figure that depends on the SRAM macros is an
estimate, because their Liberty views are typical-only.

| Target | Limit or goal | 2.1 (1.0 GHz) | 3.0 (1.1 GHz) |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 at the grade's period | +36.7 / +154.3 / +213.2 ps | +19.2 / +110.6 / +152.9 ps |
| The same at 1.0 GHz | | as above | +110.2 / +201.6 / +243.9 ps |
| Setup slack, shift, SS | >= 0 | +591.4 ps | +514.2 ps |
| Hold slack at FF, func / shift | >= 0; 3.0 goal >= +8 ps | +10.9 ps | +11.3 / +11.6 ps |
| Hold buffers (3.0 goal) | at most 800 | 539 | 697 (302 at data ports) |
| Standard-cell power, full load (3.0 goal) | at most 19.4 mW, 2.2 pJ a bit | 16.68 mW at 8.0 Gb/s | 18.54 mW at 8.8 Gb/s, 2.11 pJ a bit |
| Idle power, standard cells | <= 15% of full load | 7.1% (1.201 mW) | 7.0% (1.322 mW) |
| SLVT share | <= 28% of cells | 1.9% | 4.9% (1,366 of 28,018) |
| Outline, pins and pin order (3.0 goal) | equal to 2.1 | equal to 2.0 and 1.1 (433 pins) | equal (433 pins) |
| clk chain lengths (3.0 goal) | within 1% | 738, and 739 in chain 4 | 739 and 733 (0.82%) |
| Spare cells (3.0 goal) | 48 groups, 1% to 2% of the area, every row point within 15 um | 48 groups, 576 cells, 12 used | 48 groups, 576 cells, 72.8 um2 (1.68%), 12.8 um at most |
| Clock insertion, skew at SS (registers) | <= 300 ps, <= 30 ps | 231.9 ps, 24.1 ps | 234.2 ps, 19.6 ps |
| SRAM clock ahead of its branch at SS | 15 to 60 ps | 22.0 to 35.6 ps | 21.8 to 49.7 ps |
| Sustained line rate, workload | >= 8.8 Gb/s (3.0), >= 8.0 Gb/s (2.1) | 8.000 Gb/s | 8.801 Gb/s |
| Phase loop latency | <= 20 cycles | 13 cycles | 13 cycles |
| Static IR drop, aligned / shifted M8 straps | <= 2% per rail | 0.81% / 1.30% | 0.89% / 1.42% |
| Die area, aspect ratio | <= 19,400 um2, 1.18 to 1.22 | 19,379 um2, 1.193 | 19,379 um2, 1.193 |
| Standard cells | ceiling 56,000 | 24,590 synthesized, 27,803 placed | 24,631 synthesized, 28,018 placed |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| APB bridge crossings (own check) | assertions hold in every run, fail on each seeded fault | 12 of 12 runs, 3 of 3 faults | 12 of 12 runs, 3 of 3 faults |
| SRAM timing margin (own check) | every factor at least 1.43 at SS, 1.00 at FF | 2.44 at SS, 1.24 at FF | 2.32 at SS, 1.23 at FF |
| Equivalence with its RTL | proved | proved | proved |
| DRC, LVS, routing | clean | 0 judged markers, clean, 0 violations | 0 judged markers, clean, 0 violations |

## Release 3.0

The specification's section 16 plans the grade: the 909 ps stage budget at
SS, every register group of the 2.1 layout timed at 0.909 ns (26 groups
missed by up to 61 ps, the NCO phase recurrence worst), the port paths with
their picosecond budgets kept, the fixes, the threshold-voltage plan and the
goals. A review of that plan by reading found six faults, S30-1 to S30-6,
each with its fix and covering run (`doc/design_review.rst`, section 8).

No RTL changed. Synthesis and repair at 0.909 ns took every group back, and
the routed layout keeps at least 10.9 ps on each by the router's extraction
and +19.2 ps at SS by sign-off. Power recovery keeps the fan-in cones of the
NCO recurrences, the DFE carry and the loop filter's correction, where the
threshold voltages of release 2.0 had cost its phase recurrence 42 ps. An SRAM clock twin whose lead
falls under the plan's 15 ps taps one tree level higher and stands beside its
new tap's driver. Clocking the input and history registers a tree level
ahead halved the hold buffers at the ADC inputs, but broke the 30 ps skew of
the plan and was not taken; the port hold buffers stay at 302 (2.0: 284).
The trials and the figures before and after are in `runs/speed_grade.rst`.

`make release` ran on 5925c6e from a clean checkout with an empty build
folder and an empty HOME in 80 minutes. It built the layout, gave
`SIGNOFF PASS usedom_cdr-aligned` and `SIGNOFF PASS usedom_cdr-shifted`
(the whole configuration with the chip's M8 straps shifted by half their
pitch) under the release bars, passed every own check and read every
hand-off view back (`runs/release_3_0.rst`). Its final DEF equals that of
the recording run byte for byte.

CI runs at the new period: `bash .ci/run` with an empty HOME passed on a
clean clone of eb5db2a in 5.5 minutes (329 s) and on one of 2c76b21, which
adds the release's documents, in 6.8 minutes (405 s), and the CI run of
main at 3174fb4 passed in 6.7 minutes (401 s), against 6.6 minutes at
5217194. `make bench-periods` passes the bench and the crossing check at
1.0 and 0.8 ns (on 517d279).

## Sources and testbench

The sources hold the function of release 2.1, and the testbench runs at any
`clk` period from 0.8 to 1.0 ns with `pclk` at 10 ns
(`runs/bench_clock_period.rst`). The model, the testbench (all of `tb/` but
the seeded faults) and the specification's limits are held equal to their
locked copies by the sign-off command's lock check. At 0.909 ns all twelve
runs pass, with 8.801 Gb/s on the workload, lock at cycle s + 270 and a
loop latency of 13 cycles. Coverage (615 of 615 lines, 248 of 248 branches)
and mutants (30 of 30, 19 of 20 in control) are those of 2.1, and the
eleven seeded faults of TRIGGER_MISSED, ID and the bridge's crossings each
fail their check.

## Earlier releases

Release 2.1 (6aa6aa7) added STATUS bit 5 TRIGGER_MISSED and ID 0x55430102
as a metal-only change of the 2.0 layout on twelve of its spare cells, with
31 nets routed again (`runs/eco_trigger_missed.rst`, `runs/release_2_1.rst`,
specification section 15). Release 2.0 (9489651) laid out the function of
1.1 again with the outline, pins and pin order of 1.1, hold designed into
the clock and scan plans, setup slack spent for power and 48 spare groups
(`runs/reimplementation.rst`, `runs/release_2_0.rst`). The setup loss of 2.0
on the NCO phase recurrence has its cause on record
(`runs/setup_loss_2_0.rst`), which the threshold-voltage plan of 3.0 uses.

## Closed, open and unchecked

Closed: release 3.0 and its goals, as in the table above; CI at the 0.909 ns
period; the specification's speed-grade section and its review. Every
earlier release stays as closed before. `signoff/pending` has no rows.

Open: the restart run of the testbench fails at 0.875 and 0.984 ns, two of
eight further periods that were probed: three of its checks depend on where
the engine's start falls in the PRBS, which the APB set-up moves with the
period, and the bench, which is locked, does not fix it
(`runs/bench_clock_period.rst`, section 3). 0.909 ns, 1.0 ns and 0.8 ns are
not affected.

Unchecked, or checked only in part:

- Every figure through the SRAM macros (their paths, power and IR drop)
  rests on the kit's typical-only views, derated by 10% for timing.
  Production views must keep to the SRAM timing requirement of the
  integration notes, which 3.0 gives for the shorter cycle.
- The SRAM clock lead is planned and checked at SS. At FF on routed wires it
  is smaller, and the 50 ps hold of the macro inputs rests partly on repair
  (worst +11.3 ps at sign-off).
- The port hold buffers were not reduced: the one design tried moved the
  input registers a whole tree level ahead (`runs/speed_grade.rst`,
  section 4).
- The RTL is unchanged, so no unit was proved against its 2.1 RTL; the
  sign-off command proves the final netlist against the RTL.
- The equivalence of the final netlist with its RTL rests for 115 of 16,838
  compare points (the NCO phase register among them) on 20,000 random
  cycles, and compares no scan output.
- The sign-off mutant draw on the RTL puts no mutant into the flag
  TRIGGER_MISSED or the ID constant; eight seeded faults stand in for them
  (`runs/trigger_missed_bench.rst`).
- The testbench ran at 1.0, 0.909 and 0.8 ns. A planned access's setup
  cycle is checked, and its execution cycle is predicted from an offset read
  on a quiet bus. Transfers that are not planned are not kept off `clk`
  edges. The window-6 LOCK_CFG case runs `pclk` at ten `clk` periods below
  1.0 ns, faster than 100 MHz (`runs/bench_clock_period.rst`, section 5).
- The sign-off command's DRC judges 42 of the die's 208 windows in a run.
- Control mutant 108 survives the sign-off command's mutant check, whose
  bench sees only the ports, and is caught only by the own crossing check.
- ASAP7 has no LVS deck: the command traced the GDS's metal and vias to the
  cells' pins, and extracted no device. The SRAMs are black boxes there.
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
placed design. `make bench-periods` runs the bench checks and the crossing
check at other `clk` periods (`BENCH_PERIODS`, 1.0 and 0.8 ns by default)
from a copy of `design.json` with that period. `make` builds the layout of
the sources from the committed files, the hand-off views included, and `make
signoff` runs the whole sign-off, again with the straps shifted, and every
own check on it. `make release` runs the same steps under the release bars,
which compare the figures with `runs/signoff.csv`.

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
| `tb/` | the testbench, the macro and cell models, and the seeded faults |
| `eco/` | notes on functional ECOs; no patch is open, and those of 1.1 and 2.1 stay at their commits |
| `constraints/` | constraints by mode, and those of the unit checks |
| `flow/` | floorplan, spare cells, pins, power grid, scan, clock, repair, power recovery and routing scripts, and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tests/cases/` | the abstract of release 1.1, against which the abstract is compared |
| `runs/` | run records, the table of runs, pictures and report excerpts |
| `tools/` | everything that names the tools |
