.. ===========================================================================
.. signoff_clean.rst : make signoff from a clean checkout
.. ===========================================================================

======================================
Run: make signoff from a clean checkout
======================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
2e408a0 with an empty build folder and an empty HOME, in 35 minutes. It
synthesized the RTL, took the layout from floorplan to GDS, ran the whole
sign-off with the IR feed points of the aligned M8 straps, the power and IR
checks again with the straps shifted by half their pitch, and the own checks.
The figures file ``runs/signoff.csv`` comes from this run.

2 Sign-off command
==================

Every check passed but ``record``, which failed only because its pending row
was still listed while the run recorded the figures. The row was removed
afterwards.

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row usedom_cdr:record: remove the row
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults

The main figures of the run are listed below.

==================================  ==================================
Figure                              Value
==================================  ==================================
setup slack, func, SS / TT / FF     +91.3 / +184.9 / +232.2 ps
hold slack, func and shift, FF      +8.5 ps
setup slack, shift, SS              +764.0 ps
clock latency, skew (sign-off)      193.4 ps, 16.8 ps
port skew                           7.8 ps
clock slew at TT                    25.8 ps
power, workload window, TT          77.94 mW (60.21 mW macros, estimate)
IR drop, aligned straps             0.81% (5.69 mV, VSS at slot table 7)
IR drop, shifted straps             1.30% (9.09 mV, VDD at slot table 5)
coverage, lines and branches        100% and 100%
mutants caught                      30 of 30, and 19 of 20 in control logic
DRC markers judged                  0 (14,749 in rules that stock blocks break)
router violations                   0
placed cells, utilization           28,118, 48.3%
core, die                           147.74 x 123.12 um, 152.06 x 127.44 um
==================================  ==================================

The DRC deck ran on 42 of the die's 208 windows, as the command chooses, so
the other windows were not checked. The SRAM views are typical-only, so
power, IR drop and every path through a macro are estimates.

3 Own checks
============

Each own check of ``make signoff`` passed on the final layout:

::

   check_floorplan: all passed at stage floorplan
   pass  all sinks     5135 sinks  insertion  224.0 ps  skew  24.6 ps
   SLVT 1577 of 28118 cells (5.6%)
   SCAN CHAINS PASS: 5247 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5247 flip-flops
   RESET X PASS   (RTL)
   RESET X PASS   (final netlist)
   idle_power_ratio            6.8 %  (limit 15%)

4 Survivor and open points
==========================

The one control mutant that survived, number 106, holds
``u_apb_bridge.accept`` at 1 where the clock side of the bridge loads
``request_write``. The register is then loaded in every cycle from the held
value, which the APB side keeps stable for the whole request, so no port
sees the change while the APB protocol is kept. It stays listed as a
weakness of the bench: a test would need a protocol violation on the APB
port to reach it.

5 Confirming run
================

After the pending row of the figures record was removed (commit b0d5430), the
whole sign-off ran again on the same build, with ``signoff run
signoff/usedom_cdr.toml``, in 20 minutes. Every check passed, the record
among them, with the main figures within 2% of ``runs/signoff.csv``:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 Signed-off run
================

``make signoff`` then ran once more in a fresh clone of commit a35bf28, with
an empty build folder and an empty HOME, in 37 minutes. It rebuilt the
layout to GDS and the hand-off views, and ended with exit status 0:

::

   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL usedom_cdr-shifted (not signed off): 2 passed (power, ir only)
   check_floorplan: all passed at stage floorplan
   pass  all sinks     5135 sinks  insertion  224.0 ps  skew  24.6 ps
   FINAL CELLS PASS
   SCAN CHAINS PASS: 5247 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5247 flip-flops
   RESET X PASS   (RTL and final netlist)
   idle_power_ratio            6.8 %  (limit 15%)
   IDLE POWER PASS

The layout was identical to that of commit 2e408a0, so the figures of
section 2 stand for this run too.

7 Run with the review checks
============================

The bench gained the directed checks of design review R9 to R11 (commit
e790e0e), with the RTL unchanged. ``make signoff SIGNOFF_FLAGS=--record`` ran
in a fresh clone of commit 120958d, with an empty build folder and an empty
HOME, in 48 minutes, and ended with exit status 0. It rebuilt the same
layout, the figures written to ``runs/signoff.csv`` equalled those already
there, and the own checks gave the lines of section 6 again. The whole
sign-off then ran once more on that build, with the record compared:

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL usedom_cdr-shifted (not signed off): 2 passed (power, ir only)

Coverage stayed at 100% of lines (575) and branches (226), the mutant scores
at 30 of 30 and 19 of 20 with the same survivor 106, and the twelve bench
runs took 9.3 s of RTL simulation together.

8 Run with the outline goals and the crossing check
===================================================

The locked limits gained two goals on the outline (die area at most
19,400 um2, aspect ratio between 1.18 and 1.22) and a cell ceiling of 56,000
in place of 100,000. The own checks gained the crossing check of the APB
bridge, and the sign-off configuration three seeded faults of the bridge's
crossings, which only that check sees (*Run: crossing check of the APB
bridge*). The RTL and the layout scripts are unchanged.

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
ee20901, with an empty build folder and an empty HOME, in 52 minutes, and
ended with exit status 0. It rebuilt the same layout. The record gained the
new figure ``die_aspect_ratio`` and every other figure equalled the one
already there.

::

   PASS  goals        5 of 5 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge

The figures before and after are listed below.

===================================  ====================  ====================
Figure                               Commit 120958d        Commit ee20901
===================================  ====================  ====================
die area                             19,379 um2            19,379 um2 (goal
                                                           at most 19,400)
die aspect ratio                     not a figure          1.1932 (goal 1.18
                                                           to 1.22)
synthesized cells                    24,223 (ceiling       24,223 (ceiling
                                     100,000)              56,000)
setup SS, hold FF                    +91.3 ps, +8.5 ps     +91.3 ps, +8.5 ps
IR drop, aligned / shifted straps    0.81% / 1.30%         0.81% / 1.30%
idle power, SLVT share               6.8%, 5.6%            6.8%, 5.6%
faults of the configuration          none (not             3 of 3 caught
                                     applicable)
control mutants                      19 of 20              19 of 20, and 106
                                                           caught by the
                                                           crossing check
===================================  ====================  ====================

Faults was the check that was not applicable before, and record is the one
that is not applicable here, because ``--record`` writes the file instead of
comparing it. The whole sign-off on the main working copy's build of the
same layout (``signoff run --release``, started before the faults were
listed) compared the other 21 figures with the record and failed only on
the missing ``die_aspect_ratio``, which this run then wrote.
