.. ===========================================================================
.. release_2_0.rst : release run of Usedom-CDR 2.0
.. ===========================================================================

=====================
Run: release 2.0
=====================

1 Run
=====

Release 2.0 is commit 9489651. ``make release`` ran in a fresh clone of that
commit, with an empty build folder and an empty HOME, on 8 threads for the
layout and 4 for the checks, in 74 minutes, and ended with exit status
0. It synthesized the RTL, proved the netlist equal to it, built the
layout to GDS and the hand-off views, and then ran the whole sign-off under
the release bars (``signoff run --release``), the IR check with the chip's
M8 straps shifted by half their pitch and every own check, and read every
hand-off view back. The working copy was unchanged afterwards.

The final DEF of the release run is identical, byte for byte, to that of the
layout on which ``runs/signoff.csv`` was recorded (*Run: re-implementation*),
so the release compares with those figures.

2 Verdict
=========

The sign-off command's last line:

::

   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check is not applicable in the clone, which has no locked files
beside it. In the project's own folder the same configuration passed it
(3 of 3 items, *Run: re-implementation*). Every other check, notes left out:

::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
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
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       25 of 25 items passed

3 Own checks and hand-off
=========================

The own checks of the release run gave the lines below, in the order that
``make release`` ran them: the IR drop with shifted straps, the SRAM margin,
the floorplan and clock reports, the cells by class, the scan chains and
their shift, the four-state reset check on the RTL and the netlist, idle and
full-load power, the crossing check, the abstract against release 1.1, and
the hand-off views read back (one timing session for each mode and corner).

::

   SIGNOFF PARTIAL usedom_cdr-shifted: power and ir passed, IR drop 1.30% with the straps shifted
   MACRO MARGIN PASS
   check_floorplan: all passed at stage floorplan
   clock_report: all within target
   slvt_share                  1.9 %  (limit 28%)
   hold buffers                539     (goal at most 800)
   area without spares     4312.12 um2 (goal below 4439.76 um2)
   spare cells                 576     72.8 um2, 1.69% (goal 1.0% to 2.0%)
   FINAL CELLS PASS
   clk chains: 738 to 738 flip-flops, 0.00% apart (at most 1%)
   SCAN CHAINS PASS: 5288 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5288 flip-flops
   RESET X PASS
   RESET X PASS
   full load                16.813 mW  (goal at most 17.0 mW)
   idle                      1.199 mW
   idle_power_ratio            7.1 %  (limit 15%)
   IDLE POWER PASS
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   ABSTRACT PINS PASS: outline equal, 433 pins equal in order, shape and layer
   HANDOFF VIEWS PASS
   HANDOFF CORNERS PASS
   HANDOFF NETLIST PASS
   HANDOFF NETLIST PASS
   HANDOFF NETLIST PASS
   HANDOFF NETLIST PASS
   HANDOFF GDS PASS

4 Figures
=========

The main figures of the release run are listed below. They equal those of
the recording run.

==========================================  ====================
Figure                                      Release 2.0
==========================================  ====================
setup slack, func, SS / TT / FF             +36.6 / +154.4 / +213.1 ps
setup slack, shift, SS                      +591.4 ps
hold slack, func and shift, FF              +12.0 ps
standard-cell power at full load (sign-off  16.68 mW
power check)
IR drop, aligned / shifted straps           0.81% / 1.30%
clock skew and latency (sign-off)           21.4 ps, 206.3 ps
placed cells, with 576 spare cells          27,803
signal wire                                 203,750 um
==========================================  ====================

5 Not checked
=============

The items that the README lists as unchecked apply to this run as well: the
typical-only SRAM views, the DRC windows that the command draws, the missing
LVS deck, mutant 108, which only the crossing check catches, and power
without glitches.
