.. ===========================================================================
.. release_1_1.rst : release run of Usedom-CDR 1.1
.. ===========================================================================

=====================
Run: release 1.1
=====================

1 Run
=====

Release 1.1 is commit 25484f9. ``make release`` ran in a fresh clone of that
commit, with an empty build folder and an empty HOME, on 8 threads for the
layouts and 4 for the checks, in 105 minutes, and ended with exit
status 0. It synthesized the RTL of release 1.0 and built its
layout to GDS, applied the patches of ``eco/`` to a copy of the sources,
synthesized the patched RTL and proved it equal to that RTL, ran the ECO
stage on the 1.0 database, and built the hand-off views of both layouts.
Then it ran, for each release, the whole sign-off under the release bars
(``signoff run --release``), the IR check with the chip's M8 straps shifted
by half their pitch and every own check, and read every hand-off view back.
The working copy was unchanged afterwards.

The layout of release 1.0 came out identical to that of the release 1.0
run (the final DEF compares equal byte for byte), and the ECO layout
identical to that of the recording run of commit d756da8, so the release
compares with the figures recorded then.

2 Verdicts
==========

The sign-off command's last lines, for release 1.0 and release 1.1:

::

   SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS usedom_cdr-eco-aligned: 31 passed; not applicable: antenna, rebuilt, levels

Every check of the 1.1 configuration, notes left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS usedom_cdr-eco-aligned: 31 passed; not applicable: antenna, rebuilt, levels

The IR runs with shifted straps and the own checks printed:

::

   SIGNOFF PARTIAL usedom_cdr-shifted (not signed off): 2 passed; not run: lock, design, ...
   MACRO MARGIN PASS
   check_floorplan: all passed at stage floorplan
   clock_report: all within target
   slvt_share                  5.6 %  (limit 28%)
   SCAN SHIFT PASS: 8 chains, 5247 flip-flops
   RESET X PASS
   idle_power_ratio            6.8 %  (limit 15%)
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   SIGNOFF PARTIAL usedom_cdr-eco-shifted (not signed off): 2 passed; not run: lock, design, ...
   MACRO MARGIN PASS
   slvt_share                  5.7 %  (limit 28%)
   SCAN SHIFT PASS: 8 chains, 5288 flip-flops
   RESET X PASS
   idle_power_ratio            7.1 %  (limit 15%)
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   check_floorplan: all passed at stage place
   clock_report: all within target
   ABSTRACT UNCHANGED PASS: 3583 lines, 433 pins
   HANDOFF VIEWS PASS
   HANDOFF CORNERS PASS
   HANDOFF NETLIST PASS
   HANDOFF GDS PASS

The first eight lines after the first verdict are release 1.0's, the rest
release 1.1's. Each shifted-strap run reported 1.30% of drop in its report,
each reset check and each hand-off check printed its PASS line once for the
RTL or view set of each release, and the hand-off checks of both releases
passed (four netlist checks each).

3 Figures
=========

The main figures of both configurations are listed below.

=====================================  ========================  ========================
Figure                                 Release 1.0               Release 1.1
=====================================  ========================  ========================
setup slack, func, SS / TT / FF        +91.3 / +184.9 / +232.2   +86.9 / +184.6 / +232.2
                                       ps                        ps
setup slack, shift, SS                 +764.0 ps                 +763.7 ps
hold slack, worst (FF, both modes)     +8.5 ps                   +8.2 ps
static IR drop, aligned / shifted      0.81% / 1.30%             0.81% / 1.30%
power at full load, typical            77.94 mW                  78.06 mW
idle power, standard cells             6.8% of full load         7.1% of full load
synthesized / placed cells             24,223 / 28,118           24,620 / 28,472
cells added, moved, removed (ECO)      not applicable            354, 0, 0
nets routed again (ECO)                not applicable            579
SLVT share                             5.6%                      5.7%
die area, aspect ratio                 19,379 um2, 1.193         19,379 um2, 1.193
coverage, lines and branches           100%, 100%                100%, 100%
mutants, all modules / control         30 of 30, 19 of 20        30 of 30, 19 of 20
seeded faults caught                   3 of 3                    3 of 3
workload lock, loop latency, rate      not applicable, 13,       s + 269, 13, 8.000 Gb/s
                                       8.000 Gb/s
SRAM margin factor, SS / FF            2.48 / 1.32               2.48 / 1.32
DRC markers judged, router violations  0, 0                      0, 0
abstract LEF                           70,812 bytes              equal to 1.0, 3,583 lines
=====================================  ========================  ========================

The hand-off views of release 1.1 were built from the ECO layout into
``build/eco/handoff`` (GDS 39,689,160 bytes, abstract LEF 70,812, netlist
3,588,731, each SPEF 43,156,572, the four timing models 746,388 to
1,159,846), and each was read back.

4 Unchecked and estimates
=========================

- Every figure through the SRAM macros rests on their typical-only views,
  derated by 10% for timing, and their power on the specification's
  allowance. The sign-off command notes these paths, the power and the IR
  drop as estimates.
- The DRC deck ran on 42 of the die's 208 windows in each run, as the
  command draws them.
- Control mutant 108 of the draw on the patched RTL (106 in release 1.0)
  survives the command's mutant check and is caught only by the own
  crossing check.
- ASAP7 has no LVS deck. The command traced the GDS's metal and vias to the
  cells' pins and extracted no device, with the SRAMs as black boxes.
- The equivalence of each final netlist with its RTL rests for 109 compare
  points on 20,000 random cycles, and no scan output is compared.
- The crossing check of shift mode was not searched, since that mode only
  shifts the scan chains. Power counts no glitches.

5 Repeat on a later commit
==========================

``make release`` was run again on a clean checkout of commit 63a1fe2 (the
release 1.1 sources with later changes to the README, the run records, the
clean target and the CI order only), with an empty build folder and an empty
HOME, on a new machine with the same installed tools, on 8 threads for the
layouts and 4 for the checks. It took 109 minutes, printed no make error and
left the working copy unchanged. It gave the same two verdicts,

::

   SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS usedom_cdr-eco-aligned: 31 passed; not applicable: antenna, rebuilt, levels

with the record check passing (23 of 23 and 25 of 25 figures equal to
``runs/signoff.csv``), setup +91.3 and +86.9 ps, hold +8.5 and +8.2 ps, and
every own check and hand-off check of section 2 passing again. The hand-off
files of release 1.1 have the byte sizes given in section 3. The build
folder of the first run was not kept, so the layouts were compared by these
figures and sizes, not byte for byte.
