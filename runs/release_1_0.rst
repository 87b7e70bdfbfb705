.. ===========================================================================
.. release_1_0.rst : release run of Usedom-CDR 1.0
.. ===========================================================================

=====================
Run: release 1.0
=====================

1 Run
=====

Release 1.0 is commit ec0916a. ``make release`` ran in a
fresh clone of that commit, with an empty build folder and an empty HOME, on
8 threads for the layout and 4 for the checks, in 48 minutes, and ended with
exit status 0. It synthesized the RTL, built the layout to GDS, ran the
whole sign-off under the release bars (``signoff run --release``), the IR
check with the chip's M8 straps shifted by half their pitch, every own check,
and then built the hand-off views and read each back. The working copy was
unchanged afterwards.

The first attempt, on commit 0ab743c, passed ``--release --record``, which
the sign-off command refused (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). The record had
already been written by ``make signoff`` with ``--record`` on commit ee20901
(*Run: make signoff from a clean checkout*, section 8), so ``make release``
now compares with it, and the run was repeated.

2 Verdict
=========

The sign-off command's lines, notes left out:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       23 of 23 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The IR run with shifted straps (power and ir only, 1.30% drop in its
report) and the own checks printed:

::

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL usedom_cdr-shifted (not signed off): 2 passed; not run: lock, design, ...
   MACRO MARGIN PASS
   check_floorplan: all passed at stage floorplan
   clock_report: all within target
   slvt_share                  5.6 %  (limit 28%)
   SCAN SHIFT PASS: 8 chains, 5247 flip-flops
   RESET X PASS
   idle_power_ratio            6.8 %  (limit 15%)
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   HANDOFF VIEWS PASS
   HANDOFF CORNERS PASS
   HANDOFF NETLIST PASS
   HANDOFF GDS PASS

3 Figures
=========

The main figures of the release run are listed below. Each equals that of
the ``make signoff`` runs on commits 120958d and ee20901, and the record
check found every recorded figure within its 2%.

=====================================  ==========================================
Figure                                 Release 1.0
=====================================  ==========================================
setup slack, func, SS / TT / FF        +91.3 / +184.9 / +232.2 ps
setup slack, shift, SS                 +764.0 ps
hold slack, worst (FF, both modes)     +8.5 ps
static IR drop, aligned / shifted      0.81% (5.69 mV) / 1.30% (9.09 mV)
power at full load, typical            77.94 mW, 60.21 mW of it in the macros
idle power, standard cells             6.8% of full load
synthesized / placed cells             24,223 / 28,118
SLVT share                             5.6%
die area, aspect ratio                 19,379 um2, 1.193
coverage, lines and branches           100%, 100%
mutants, all modules / control         30 of 30, 19 of 20
seeded faults caught                   3 of 3
SRAM margin factor, SS / FF            2.48 / 1.32 (hold into the capture banks)
DRC markers judged, router violations  0, 0
=====================================  ==========================================

The hand-off views were built from the release layout into
``build/handoff``, with the same sizes as in *Run: hand-off views* (GDS
38,948,214 bytes, abstract LEF 70,812, netlist 3,541,180, each SPEF
41,923,893, the four timing models 746,312 to 1,160,788), and each was read
back.

4 Unchecked and estimates
=========================

- Every figure through the SRAM macros rests on their typical-only views,
  derated by 10% for timing, and their power on the specification's
  allowance. The sign-off command notes these paths, the power and the IR
  drop as estimates.
- The DRC deck ran on 42 of the die's 208 windows, as the command draws
  them; 14,749 markers in 10 rules that stock blocks also break were not
  judged. Separate runs of ``signoff run --only drc`` with ``--seed`` 2 to 5
  on the same layout were clean too. The command does not list its windows,
  so how many distinct windows the five draws covered is not known.
- Control mutant 106 survives the command's mutant check and is caught only
  by the own crossing check (*Run: crossing check of the APB bridge*).
- ASAP7 has no LVS deck. The command traced the GDS's metal and vias to the
  cells' pins and extracted no device, with the SRAMs as black boxes.
- The final netlist's equivalence with the RTL rests for 109 of 16,712
  compare points on 20,000 random cycles, and no scan output is compared.
- The crossing check of shift mode was not searched, since that mode only
  shifts the scan chains. Power counts no glitches.
