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

Release 2.1 adds STATUS bit 5 TRIGGER_MISSED and reads ID 0x55430102. It is
a metal-only change of the release 2.0 layout: every cell of 2.0 keeps its
master and its place, and the new logic is built from twelve of 2.0's spare
cells, with only 31 nets routed again. Release 2.0 laid out the function of
release 1.1 again, with the same outline, pins and pin order, hold designed
into the clock and scan plans, setup slack spent for power, and 48 groups of
spare cells spread over the logic area.

The sources on main (`rtl/`, `model/` and `tb/`) hold the function of release
2.1, and `eco/` holds no patch. A layout built from main is that function
laid out afresh, which is no release: until the next release is named below,
every signed-off figure here is that of a release, rebuilt from its own
commit.

![Routed block, release 2.1](runs/release_2_1_routed.png)

## Releases

Each release is named by the commit on which `make release` ran from a clean
checkout. The repository holds no tags.

| Release | Commit | Content | Run |
|---|---|---|---|
| 1.0 | ec0916a | the engine, from RTL to GDS | `runs/release_1_0.rst` |
| 1.1 | 25484f9 | 1.0 with the lock detector, as an ECO of its layout | `runs/release_1_1.rst` |
| 2.0 | 9489651 | the function of 1.1, laid out again for power and area, with spare cells | `runs/release_2_0.rst` |
| 2.1 | 6aa6aa7 | 2.0 with STATUS.TRIGGER_MISSED and ID 0x55430102, as a metal-only ECO of its layout | `runs/release_2_1.rst` |

Every release is rebuilt from its own commit, where its patches, ECO stage
and sign-off configuration are kept: `git checkout ec0916a && make release`
builds and signs off 1.0, `git checkout 25484f9 && make release` builds 1.0,
applies the 1.1 ECO to its layout and signs off both, `git checkout 9489651
&& make release` rebuilds 2.0, and `git checkout 6aa6aa7 && make release`
builds 2.0, applies the 2.1 ECO to its layout and signs off both. On main,
`make release` would sign off a fresh layout of the 2.1 sources, which no
release has named yet.

## Targets and results

The table gives each target of the specification and each goal of releases
2.0 and 2.1 against the results of releases 1.1, 2.0 and 2.1. The figures of
1.1 come from its release run (`runs/release_1_1.rst`), those of 2.0 from
the release run of 9489651 (`runs/release_2_0.rst`, with
`runs/reimplementation.rst`), and those of 2.1 from the recording run of the ECO
(`runs/eco_trigger_missed.rst`), which the release run of 6aa6aa7 repeated
(`runs/release_2_1.rst`), unless another record is named.
Every figure that depends on the SRAM macros is an estimate, because their
Liberty views are typical-only.

| Target | Limit or goal | 1.1 | 2.0 | 2.1 |
|---|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +86.9 / +184.6 / +232.2 ps | +36.6 / +154.4 / +213.1 ps | +36.7 / +154.3 / +213.2 ps |
| Setup slack, shift, SS | >= 0 | +763.7 ps | +591.4 ps | +591.4 ps |
| Hold slack, func and shift, worst (FF) | >= 0; 2.0 and 2.1 goal >= +8 ps | +8.2 ps | +12.0 ps | +10.9 ps |
| Cells added, removed, resized, moved (2.1 goal) | 0 each | 354 added | laid out again | 0, 0, 0, 0 |
| Nets rerouted (2.1 goal) | at most 93 | 579 | laid out again | 31 |
| Spare cells used (2.1) | | none | none | 12 of 576 (SDFH 1, NAND2 4, NOR2 6, INV 1) in 3 groups |
| Wire added (2.1) | | | | 379.3 um, 181 vias, M2 to M7 |
| Hold buffers (2.0 goal) | at most 800 | 1,730 | 539 | 539 |
| Standard-cell power, full load (2.0 goal) | at most 17.0 mW | 17.861 mW | 16.813 mW | 16.816 mW |
| Idle power, standard cells | <= 15% of full load | 7.1% (1.266 mW) | 7.1% (1.199 mW) | 7.1% (1.201 mW) |
| Leakage at the typical corner (2.0 goal) | not above 1.1 | 0.054 mW | 0.018 mW | 0.018 mW |
| Standard-cell area without spares (2.0 goal) | below 4,439.76 um2 | 4,439.8 um2 | 4,312.1 um2 | 4,312.1 um2 |
| Spare cells (2.0 goal) | 1% to 2% of the area, every row point within 15 um | none | 48 groups, 576 cells, 72.8 um2 (1.69%), 12.8 um at most | the same groups |
| clk chain lengths | within 1% (2.0 goal) | 727 to 774 | 738 each | 738, and 739 in chain 4 (0.14%) |
| Outline, pins and pin order | equal to 1.1 (2.0), to 2.0 (2.1) | reference | equal (433 pins) | equal to 2.0 and 1.1 (433 pins) |
| Sustained line rate, workload | >= 8.0 Gb/s | 8.000 Gb/s | 8.000 Gb/s | 8.000 Gb/s |
| Phase loop latency | <= 20 cycles | 13 cycles | 13 cycles | 13 cycles |
| Lock on the workload | <= 800 cycles | cycle s + 269 | cycle s + 269 | cycle s + 269 |
| Clock insertion, skew at SS (registers) | <= 300 ps, <= 30 ps | 224.0 ps, 24.4 ps | 231.9 ps, 24.2 ps | 231.9 ps, 24.1 ps |
| SRAM clock ahead of its branch at SS (2.0 plan) | 15 to 60 ps | not planned | 22.0 to 35.6 ps | 22.0 to 35.6 ps |
| Static IR drop, aligned / shifted M8 straps | <= 2% per rail | 0.81% / 1.30% | 0.81% / 1.30% | 0.81% / 1.30% |
| SLVT share | <= 28% of cells | 5.7% | 1.9% (535 of 27,803) | 1.9% (535 of 27,803) |
| Die area, aspect ratio | <= 19,400 um2, 1.18 to 1.22 | 19,379 um2, 1.193 | 19,379 um2, 1.193 | 19,379 um2, 1.193 |
| Standard cells | ceiling 56,000 | 24,620 synthesized, 28,472 placed | 24,620 synthesized, 27,227 placed and 576 spare | 24,590 synthesized (patched RTL), the 27,803 cells of 2.0 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| APB bridge crossings (own check) | assertions hold in every run, fail on each seeded fault | 12 of 12 runs, 3 of 3 faults | 12 of 12 runs, 3 of 3 faults | 12 of 12 runs, 3 of 3 faults |
| SRAM timing margin (own check) | every factor at least 1.43 at SS, 1.00 at FF | 2.48 at SS, 1.32 at FF | 2.44 at SS, 1.24 at FF | 2.44 at SS, 1.24 at FF |
| Equivalence with its RTL | proved | proved | proved | proved (sign-off equiv and rtl; the equivalence checker in two steps) |
| DRC, LVS, routing | clean | 0 judged markers, clean, 0 violations | 0 judged markers, clean, 0 violations | 0 judged markers, clean, 0 violations |

## Sources and testbench

The three patches of release 2.1 are folded into `rtl/`, `model/` and `tb/`
(67f7b92), and the ECO stage of 2.1 and its sign-off configuration stay at
6aa6aa7. The testbench runs each of its twelve runs in a block of its own,
which took the compile of its C++ in the sign-off command's bench check from
21 minutes to under 2 (dd90df9).

The testbench now takes any `clk` period from 0.8 to 1.0 ns with `pclk` at
10 ns (`runs/bench_clock_period.rst`). The bench of 2.1 placed its timed APB
accesses on a grid of ten `clk` cycles per `pclk` cycle and failed three
runs at 0.909 and 0.8 ns. Each access placed in a given core cycle is now
planned from the clock edges as simulated, and every check of 2.1 keeps its
condition and message. In the sign-off command's bench check all twelve runs
pass at 1.0, 0.909 and 0.8 ns (`make bench`, `make bench-periods`, on
1c417f6), and the crossing check passes at each period. Of eight further
periods probed, 0.875 and 0.984 ns fail the restart run on checks that
depend on the data at the engine's start (see Open). Coverage (615 of 615
lines, 248 of 248 branches) and mutants (30 of 30, 19 of 20 in control) are
those of 2.1. The eight seeded faults of TRIGGER_MISSED and ID, and the
three of the bridge's crossings, are [[fault]] entries of the sign-off
configuration. The resets run gained the case that 2.1 listed as missing: an
APB reset that cuts a STATUS write while TRIGGER_MISSED is set, checked
against the interface document's outcome (sections 5.2 and 5.3). A fresh
review of the bench diff against 2.1 found eleven items. Seven were fixed
and one in part, and three were kept, with their reasons in the record.

## Release 2.1

Release 2.1 adds STATUS bit 5 TRIGGER_MISSED, set in every cycle in which
MISSED_TRIGGERS counts a missed trigger and cleared by writing 1 to it, and
reads ID 0x55430102. The interface document, the specification (section 15,
the plan of the change) and the patches of RTL, model and testbench in
`eco/` came first, with `rtl/`, `model/` and `tb/` those of 2.0 at 6aa6aa7.
The sources now hold the change (section "Sources and testbench" below). The plan
was reviewed before the layout was taken: its five findings, S21-1 to S21-5,
each have a fix and a covering run (`doc/design_review.rst`, section 7). The
testbench gained directed checks of the flag and ID in three runs, and eight
seeded faults each fail it (`runs/trigger_missed_bench.rst`).

The ECO stage is a set of readable scripts on the final database of 2.0:

- The signals that the change reads are found on nets of 2.0 by their
  function, in simulations of random register states and of states with the
  register decodes held true.
- Each changed response bit is cut where the setup slack pays for the spare
  gates that the old signal then passes: bit 1 at its `D` pin, bits 5 and 0
  further down their `D` cones.
- Twelve spare cells from the three nearest groups take the logic. The
  flag's flip-flop is clocked from the nearest leaf of the ungated `clk`
  branch and spliced into a hop of chain 4 on that leaf.
- The connections are made by query, and only the 31 touched nets are
  routed again. No cell is added, removed, resized or moved, and the fill
  stays.

The ECO configuration's whole run, `make eco-signoff SIGNOFF_FLAGS=--record`,
gave SIGNOFF PASS (30 passed) with the 2.0 layout frozen, and every own
check passed beside it (`runs/eco_trigger_missed.rst`). The equivalence of
the ECO netlist with the patched RTL is proved by the sign-off command, and
by the equivalence checker in two steps: the synthesized patched RTL against the RTL, and the
ECO netlist against that netlist register by register.

Release 2.1 is commit 6aa6aa7. `make release` ran on it in one call from a
clean checkout, with an empty build folder and an empty HOME, in 2 hours 45
minutes: it built the 2.0 layout and the ECO layout byte for byte as
recorded, and gave `SIGNOFF PASS usedom_cdr-aligned: 29 passed` (record 25
of 25) and `SIGNOFF PASS usedom_cdr-eco-aligned: 30 passed` (record 24 of
24) under the release bars, with every own check and the hand-off views of
both layouts read back. The IR drop with shifted straps read 1.30% on both.
An earlier clean run of 7ce6f6c stopped at the ECO sign-off for want of the
patched RTL's synthesis, which 5e6929a builds (`runs/release_2_1.rst`).

At 6aa6aa7, CI ran two bench checks, on the sources of 2.0 and on the
patched sources of 2.1, and took 25.3 minutes on a clean clone of 796e428.

The review of 2.0 asked for two corrections. The abstract of release 1.1 in
`tests/cases` opens with the project's own line, written by the hand-off
rule, and the setup loss of 2.0 on the NCO phase recurrence has its cause on
record (`runs/setup_loss_2_0.rst`): 42 of the 54.6 ps went to threshold
voltages that the repair after the tree and the power recovery changed in
the phase register's fan-in cone. Wires and the clock tree were not the
cause. The worst path of 1.1 was another one, kp to the loop filter at
+86.9 ps, with the recurrence at +91.2 ps.

## Release 2.0

Release 2.0 (9489651) laid out the function of 1.1 again with the outline,
pins and pin order of 1.1: SRAM clock pins one tree level ahead of their
registers, scan chains ordered leaf by leaf after the tree, hold repair kept
to the ends that miss, power recovery by threshold voltage, and 48 spare
groups placed by query at the floorplan. Its plan review (S1 to S11) is in
`doc/design_review.rst`, section 6, the record of the re-implementation in
`runs/reimplementation.rst`, and its release run, which gave SIGNOFF PASS
(29 passed) on a clean checkout in 74 minutes, in `runs/release_2_0.rst`.

## Closed, open and unchecked

Closed: the sources of release 2.1 in `rtl/`, `model/` and `tb/`, with no
patch in `eco/`; the testbench at any `clk` period, shown at 1.0, 0.909 and
0.8 ns; the APB reset that cuts a STATUS write with bit 5 set; coverage,
mutants and the seeded faults as in 2.1; one bench check in CI, which took
6.6 minutes (396 s, `bash .ci/run` with an empty HOME and no other run on
the machine) on a clean clone of 5217194, against 25.3 minutes at 796e428.
Release 2.1, its goals and every earlier release stay as closed before.

Open: a layout of main is the 2.1 function laid out afresh and is no
release; it has not been signed off as one. The restart run fails at 0.875
and 0.984 ns, two of eight further periods that were probed: three of its
checks depend on where the engine's start falls in the PRBS, which the APB
set-up moves with the period, and the bench does not fix it
(`runs/bench_clock_period.rst`, section 3). `signoff/pending` has no rows.

Unchecked, or checked only in part:

- Every figure through the SRAM macros (their paths, power and IR drop)
  rests on the kit's typical-only views, derated by 10% for timing.
  Production views must keep to the SRAM timing requirement of the
  integration notes.
- The SRAM clock lead is planned and checked at SS. At FF on routed wires it
  is near 0 for some tables, whose 50 ps hold then rests on repair (worst
  +10.9 ps at sign-off in 2.1).
- The ECO stage finds the signals it reads by simulation and proves its
  choice only through the equivalence checks of the result. A signal that no
  net carries would stop it, and the change would need gates built from
  spares or a new layout (specification, section 15.3).
- The equivalence of an ECO netlist is proved by the equivalence checker in two steps,
  through the synthesized netlist of the patched RTL, since the equivalence checker gave no
  answer against the RTL directly in 20 minutes. CI makes the patch on the
  placed layout, where cuts are chosen on placement estimates, so its netlist
  is not the released one. The sign-off command proves the released one.
- The sign-off mutant draw on the RTL puts no mutant into the flag
  TRIGGER_MISSED or the ID constant; eight seeded faults stand in for them
  (`runs/trigger_missed_bench.rst`).
- The testbench ran at 1.0, 0.909 and 0.8 ns only. A planned access's setup
  cycle is checked, and its execution cycle is predicted from an offset read
  on a quiet bus. Transfers that are not planned are not kept off `clk`
  edges. The window-6 LOCK_CFG case runs `pclk` at ten `clk` periods below
  1.0 ns, faster than 100 MHz (`runs/bench_clock_period.rst`, section 5).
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
placed design. `make bench-periods` runs the bench checks and the crossing
check at other `clk` periods (`BENCH_PERIODS`, 0.909 and 0.8 ns by default)
from a copy of `design.json` with that period. `make` builds the layout of
the sources from the committed files, the hand-off views included, and `make
signoff` runs the whole sign-off and every own check on it. `make release`
runs the same steps under the release bars, which compare the figures with
`runs/signoff.csv`.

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
