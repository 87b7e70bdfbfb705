# Usedom-CDR

Usedom-CDR is the equalizing clock-recovery engine of one input channel of an
oscilloscope acquisition ASIC, hardened as one flat ASAP7 block, `usedom_cdr`,
at 1.1 GHz. It takes sixteen 8-bit ADC samples per cycle (17.6 GS/s), places
up to eight unit intervals per cycle with a golden-PLL phase accumulator,
interpolates and equalizes each through its own coefficient table, resolves
the decisions with a two-tap speculative DFE and closes a type-II loop every
cycle. A lock detector reports when the phase error has stayed within a
threshold. Two capture banks record phase and decisions around each
trigger. It holds eight slots (8.8 Gb/s NRZ at the top rate) and ten SRAM
macros.

Release 4.1 is release 4.0 with a mend in the APB bridge: the staged low
half of a table write now travels with the request, so that an APB reset
that cuts a high-half write can no longer store it over a cleared low
half. It is laid out again in the outline, pins and feed points of 4.0 and
drops into its place. Release 4.0 is a derivative of release 3.0 for a
chip that places its four engines in less area: the same function and ID
(0x55430102), ports, pin sides and pin order, clocks and modes at 1.1 GHz,
with the eight slot tables in the kit's two-port register file
`fakeregfile_128x64` and the outline derived again at 46% (die 146.88 x
123.12 um). Release 3.0 stays the drop-in for 2.1.

![Routed block, release 4.1](runs/routed.png)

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
| 4.0 | 1929a5b | 3.0 with the tables in the two-port register file, laid out again in a smaller outline | `runs/release_4_0.rst` |
| 4.1 | 3fe2575 | 4.0 with the bridge's staged low half held with the request, laid out again in the outline and pins of 4.0 | `runs/release_4_1.rst` |

Every release is rebuilt from its own commit, where its patches, ECO stage
and sign-off configuration are kept: `git checkout ec0916a && make release`
builds and signs off 1.0, `git checkout 25484f9 && make release` builds 1.0,
applies the 1.1 ECO to its layout and signs off both, `git checkout 9489651
&& make release` rebuilds 2.0, `git checkout 6aa6aa7 && make release`
builds 2.0, applies the 2.1 ECO to its layout and signs off both, `git
checkout 5925c6e && make release` builds and signs off 3.0, `git checkout
1929a5b && make release` builds and signs off 4.0, and `git checkout
3fe2575 && make release` builds and signs off 4.1. On main, `make release`
signs off the 4.1 layout until the next release is named here.

## Targets and results

The table gives each target of the specification at the 1.1 GHz grade and
each goal of releases 4.0 and 4.1 against the results of both. The figures
of 4.1 come from its recording and release runs (`runs/release_4_1.rst`),
those of 4.0 from its release run (`runs/release_4_0.rst`) and the record
of the derivative (`runs/derivative.rst`), unless another record is named.
The row at 1.0 GHz is computed, not run: each 0.909 ns setup figure plus
the 91 ps of period. Every figure that depends on the SRAM macros is an
estimate, because their Liberty views are typical-only.

| Target | Limit or goal | 4.0 | 4.1 |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 at 0.909 ns | +21.2 / +113.8 / +151.7 ps | +8.9 / +102.9 / +152.2 ps |
| The same at 1.0 GHz (computed: + 91 ps, no run) | | +112.2 / +204.8 / +242.7 ps | +99.9 / +193.9 / +243.2 ps |
| Setup slack, shift, SS | >= 0 | +555.4 ps | +541.5 ps |
| Hold slack, func and shift, FF / SS / TT | >= 0; goal >= +8 ps at FF | +11.2 / +31.8 / +19.4 ps | +11.4 / +33.0 / +19.2 ps |
| Hold buffers (goal) | at most 800 | 767 (296 at data ports) | 768 (321 at data ports) |
| Standard-cell power, full load (goal) | at most 19.4 mW, 2.2 pJ a bit | 18.42 mW, 2.09 pJ a bit | 18.46 mW, 2.10 pJ a bit |
| Idle power, standard cells, SS, 8 Gb/s at 1.0 ns (estimate) | <= 15% of full load | not measured (6.9% at TT, 0.909 ns) | 8.7% (1.188 of 13.698 mW) |
| The same at 0.909 ns, SS / TT (estimate) | | 6.9% at TT | 8.4% / 7.0% |
| SLVT share | <= 28% of cells | 2.6% (736 of 28,725) | 2.3% (653 of 28,960) |
| Die area, aspect ratio | <= 18,100 um2, 1.18 to 1.22 | 18,084 um2, 1.193 | 18,084 um2, 1.193 |
| Macro area | | 3,651.6 um2 | 3,651.6 um2 |
| Utilization at the floorplan (goal) | 46% +/- 1 point | 46.3% with the spare cells | 46.4% with the spare cells |
| Pins and pin order (goal) | sides and order of 3.0 | sides and order of 3.0 (433 pins) | sides and order of 3.0 (433 pins) |
| clk chain lengths (goal) | within 1% | 739 and 733 (0.82%) | 739 and 733 (0.82%) |
| Spare cells (goal) | 48 groups, 1% to 2% of the area, every row point within 15 um | 48 groups, 576 cells, 72.8 um2 (1.66%), 12.6 um at most | 48 groups, 576 cells, 72.8 um2 (1.65%), 12.6 um at most |
| Clock insertion, skew at SS (registers) | <= 300 ps, <= 30 ps | 224.0 ps, 19.9 ps | 227.3 ps, 25.7 ps |
| SRAM clock pins ahead of their branch at SS | 15 to 60 ps | 16.2 to 33.0 ps (`wclk` 16.2 to 26.6 ps) | 20.0 to 34.6 ps (`wclk` 20.0 to 29.2 ps) |
| Sustained line rate, workload | >= 8.8 Gb/s | 8.801 Gb/s | 8.801 Gb/s |
| Phase loop latency | <= 20 cycles | 13 cycles | 13 cycles |
| Static IR drop, aligned / shifted M8 straps | <= 2% per rail | 0.88% / 1.15% | 0.88% / 1.14% |
| Standard cells | ceiling 56,000 | 24,566 synthesized, 28,725 placed | 24,613 synthesized, 28,960 placed |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Seeded faults (sign-off fault check) | every one fails its check | 14 of 14 | 15 of 15 |
| APB bridge crossings (own check) | assertions hold in every run, fail on each seeded fault | 12 of 12 runs, 3 of 3 faults | 12 of 12 runs, 3 of 3 faults |
| SRAM timing margin (own check) | every factor at least 1.43 at SS, 1.00 at FF | 2.03 at SS, 1.22 at FF | 2.18 at SS, 1.23 at FF |
| Equivalence with its RTL | proved | proved | proved |
| DRC, LVS, routing | clean | 0 judged markers, clean, 0 violations | 0 judged markers, clean, 0 violations |

## Release 4.1

The bridge took the staged low half of a high-half table write from the
staging register when the core side accepted the request, two `clk` edges
behind the request level. An APB reset clears that register at the edge
that drops the request, and after a core reset the bridge's settle count
can put the accept into that lag, so the word could read the new high half
over zeros. The low half now loads into a held register at the accepted
setup, with the address and data, and the locked testbench's check of this
case, which failed at two of seven offsets at 0.8, 0.909 and 1.0 ns, passes
at all three (`runs/apb_table_take.rst`). The crossing waiver names the
held register, and a new seeded fault, the low half taken from the staging
register again, fails the bench. The crossing fault that took the low half
on the synchronized request alone became harmless with the held register
and now takes it at every edge.

The idle-power check now judges the ratio at SS (0.63 V, 100 C) with SS
parasitics on the 8 Gb/s workload at 1.0 ns, the full load of the
specification, where the cells leak about eight times as much as at the
typical corner: 8.7% against 7.0% at the typical corner on the same layout
(`runs/idle_power.rst`, section 3).

The first layout of 4.1 (trial t1) ended with 903 hold buffers. The repair
on the global routes had padded the ADC inputs before power recovery made
their paths RVT, which left them 28 ps of hold at FF. Global routing now
repairs hold only after recovery, and t2 ended with 768
(`runs/release_4_1.rst`, section 2). Setup at SS kept 8.9 ps (4.0: 21.2 ps)
on the port path from `cap_ready`, and the register skew grew from 19.9 to
25.7 ps, both within their limits.

A whole `make signoff` with `--record` on t2 (commit 338692f) renewed
`runs/signoff.csv` and passed: `SIGNOFF PASS usedom_cdr-aligned` and
`SIGNOFF PASS usedom_cdr-shifted` (29 passed each, faults 15 of 15) and
every own check. `make release` then ran on 3fe2575 from a clean checkout
with an empty build folder and an empty HOME in 52 minutes: `SIGNOFF PASS`
at both strap positions (30 passed each, record 25 of 25) under the release
bars, every own check passed and every hand-off view read back
(`runs/release_4_1.rst`, section 5). Its final DEF equals that of the
recording run byte for byte. The bench and the crossing check also pass at
1.0 and 0.8 ns (`make bench-periods`).

CI: `bash .ci/run` with an empty HOME passed on a clean clone of 3fe2575 in
299 s, while the release run shared the machine.

## Release 4.0

The specification's section 17 plans the derivative: the table wrapper on
the register file's two ports, the macro timing at 0.909 ns, the outline at
46% (core 142.56 x 118.80 um), the tables at the east end of their slot
columns with the north row mirrored so that the register files' clock,
enable and address pins face the middle band, the pins of 3.0 spread on
the shorter sides, the power grid, the clock taps of both table clocks, and
the spare, scan, hold and threshold-voltage plans. A review of that plan by
reading found thirteen faults, R40-1 to R40-13, each with its fix and
covering run (`doc/design_review.rst`, section 9).

Only `rtl/cdr_table_ram.v` changed. A table reads on `rclk` except in write
cycles, so its two ports never meet on one address, and writes on `wclk`
through a write gate enabled by the write strobe, which keeps the write
clock still while the engine runs (by the register file's view an ungated
`wclk` would add 23.7 mW for the eight tables). The mask is tied high. The
testbench has its own model of the register file, and three seeded faults
of the wrapper each fail the bench.

Six trials led to the release layout (`runs/derivative.rst`, section 3).
Tables in R0 left the north row's clock pins 21.7 to 31.5 um from their
leaves. A mask driven by the write enable, and any short path under ideal
clocks, made the floorplan's repair move some 21,000 cells to RVT, so that
repair now runs without threshold-voltage swaps. Copies of the leaf buffers
as macro twins slowed the slots branch by 14 ps, so the twins are small
buffers. The end pins are kept 5 um from the corners. A finer clock design
for the ADC input registers (trial p1) moved them 13 ps earlier, saved 15
hold buffers for 5.5 ps more skew and was not taken; the port hold need
comes mostly from the interface's minimum input delay of 0 ps at the mean
arrival with 5% OCV on both clock paths.

A whole `make signoff` with `--record` on the release layout (trial t6, at
commit aaf6255) renewed `runs/signoff.csv`. `make release` then ran on
1929a5b from a clean checkout with an empty build folder and an empty HOME
in 79 minutes. It built the layout, gave `SIGNOFF PASS usedom_cdr-aligned`
and `SIGNOFF PASS usedom_cdr-shifted` (30 passed each, record 25 of 25)
under the release bars, passed every own check and read every hand-off view
back (`runs/release_4_0.rst`). Its final DEF equals that of the recording
run byte for byte.

CI: `bash .ci/run` with an empty HOME passed on a clean clone of 1929a5b in
6.8 minutes (408 s), while the release run shared the machine (3.0: 6.7
minutes at 3174fb4).

## Sources and testbench

The sources hold the function of release 2.1 with the tables of 4.0 and
the bridge of 4.1, and the testbench runs at any `clk` period from 0.8 to 1.0 ns with `pclk` at
10 ns (`runs/bench_clock_period.rst`). The model, the testbench (all of
`tb/` but the seeded faults and the register file's model) and the
specification's limits are held equal to their locked copies by the
sign-off command's lock check. At 0.909 ns all twelve runs pass, with
8.801 Gb/s on the workload, lock at cycle s + 270 and a loop latency of 13
cycles. Coverage (100% of lines and branches) and mutants (30 of 30, 19 of
20 in control) hold, and the fifteen seeded faults of TRIGGER_MISSED, ID,
the table wrapper, the bridge's staged low half and its crossings each fail
their check.

## Earlier releases

Release 3.0 (5925c6e) laid out the function of 2.1 again at 1.1 GHz in the
outline and pins of 2.1, with no RTL change (`runs/speed_grade.rst`,
`runs/release_3_0.rst`, specification section 16). Release 2.1 (6aa6aa7)
added STATUS bit 5 TRIGGER_MISSED and ID 0x55430102 as a metal-only change
of the 2.0 layout on twelve of its spare cells, with 31 nets routed again
(`runs/eco_trigger_missed.rst`, `runs/release_2_1.rst`, specification
section 15). Release 2.0 (9489651) laid out the function of 1.1 again with
the outline, pins and pin order of 1.1, hold designed into the clock and
scan plans, setup slack spent for power and 48 spare groups
(`runs/reimplementation.rst`, `runs/release_2_0.rst`). The setup loss of
2.0 on the NCO phase recurrence has its cause on record
(`runs/setup_loss_2_0.rst`), which the threshold-voltage plan of 3.0 and
4.0 uses.

## Closed, open and unchecked

Closed: release 4.1 and its goals, as in the table above: the bridge's
held low half with its test and seeded fault, the idle-power check at SS
on the full load of the specification, the layout in the outline of 4.0 and
its release run at both strap positions with every own check and
hand-off view. Release 4.0 and every earlier release stay as closed before.
`signoff/pending` has no rows.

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
  integration notes, which 4.0 gives for the register file's pin classes.
- The SRAM clock lead is planned and checked at SS. The write clocks lead
  by 20.0 to 29.2 ps, above the floor of 15 ps, after every write gate's
  twin took its one allowed move up; the hold of the macro inputs at FF
  rests partly on repair.
- The testbench does not see a read enable left on through table writes,
  since the read data of a write cycle is never used; the register file's
  model writes on an unknown `wclk` edge as on a clean one.
- The port hold buffers were not reduced by the clock design: the finer
  design tried on 4.0 (trial p1) saved 15 buffers for 5.5 ps more skew and
  was not taken. The ADC inputs still carry the buffers that the repair
  after the tree placed before power recovery, and keep more hold at FF
  than the margin asks.
- Setup at SS keeps 8.9 ps, on the port path from `cap_ready`, against
  21.2 ps in 4.0.
- Since release 2.1 only the table wrapper (4.0) and the APB bridge (4.1)
  changed; the sign-off command proves the final netlist against the RTL,
  and no unit was proved alone.
- The equivalence of the final netlist with its RTL rests for 109 of 17,518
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
- The sign-off command's DRC judges 39 of the die's 195 windows in a run.
- Control mutant 108 survives the sign-off command's mutant check, whose
  bench sees only the ports, and is caught only by the own crossing check.
- ASAP7 has no LVS deck: the command traced the GDS's metal and vias to the
  cells' pins, and extracted no device. The SRAMs are black boxes there.
- Power counts no glitches, since its activity comes from a simulation
  without cell delays.
- LOCKED reports only that the span error has stayed within the threshold.
  An input of noise alone can read LOCKED, and a lost signal is seen only
  when the input is held constant or marked invalid. The reset threshold
  suits 2 samples a UI and an edge value of 90 LSBs at the data center, so
  software scales it by 2/T and for swing and edge gain. No run of the
  testbench checks LOCKED with an open loop at a quarter of the ADC range or
  at 6 samples a UI, or on an input of noise alone (review L2).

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
| `tests/cases/` | the abstract of release 3.0, whose pin names, sides and order the abstract keeps |
| `runs/` | run records, the table of runs, pictures and report excerpts |
| `tools/` | everything that names the tools |
