.. ===========================================================================
.. release_4_0.rst : release run of Usedom-CDR 4.0
.. ===========================================================================

=====================
Run: release 4.0
=====================

1 Run
=====

Release 4.0 is commit 1929a5b. ``make release`` ran in a fresh clone of that
commit, with an empty build folder and an empty HOME, on 8 threads for the
layout and 4 for the checks, in 79 minutes, and ended with exit status 0. It
synthesized the RTL at 0.909 ns, proved the netlist equal to it, built the
layout to GDS and the hand-off views, and then ran the whole sign-off under
the release bars (``signoff run --release``) twice, with the chip's M8
straps aligned and shifted by half their pitch, then every own check, and
read every hand-off view back. The clone sat beside the locked files, so the
lock check ran in it. A clean clone of the same commit passed ``bash
.ci/run`` with an empty HOME in 408 s while the release run shared the
machine.

The final DEF of the release run is identical, byte for byte, to that of
trial t6, on which ``runs/signoff.csv`` was recorded (*Run: two-port tables
in a smaller outline*), so the release compares with those figures:

::

   0bbe343034c67fdc158b5514660345f92e340a1d5f2f35b7db8a0e2767d550c7  build/flow/final/usedom_cdr.def

2 Verdict
=========

The sign-off command's last lines:

::

   SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS usedom_cdr-shifted: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check of the aligned run, notes left out (the shifted run gave the
same list, with the IR drop of its straps):

::

   PASS  lock         3 of 3 items passed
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
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       25 of 25 items passed

3 Own checks and hand-off
=========================

The own checks of the release run gave the lines below, in the order that
``make release`` ran them, and the hand-off views were read back (one
timing session for each mode and corner).

::

   MACRO MARGIN PASS
   check_floorplan: all passed at stage floorplan
   clock_report: all within target
   slvt_share                  2.6 %  (limit 28%)
   hold buffers                767     (goal at most 800)
   area without spares     4373.30 um2 (goal below 4439.76 um2)
   spare cells                 576     72.8 um2, 1.66% (goal 1.0% to 2.0%)
   FINAL CELLS PASS
   clk chains: 733 to 739 flip-flops, 0.82% apart (at most 1%)
   SCAN CHAINS PASS: 5289 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5289 flip-flops
   RESET X PASS
   RESET X PASS
   full load                18.695 mW  (goal at most 19.4 mW)
   idle                      1.293 mW
   idle_power_ratio            6.9 %  (limit 15%)
   IDLE POWER PASS
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   ABSTRACT PINS PASS: 433 pins, 431 signal pins (west 129, east 128, south 85, north 89) in the reference's order and 2 supply pins, size 146.88 x 123.12 um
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
the recording runs.

==========================================  ==========================
Figure                                      Release 4.0
==========================================  ==========================
``clk`` period                              0.909 ns
setup slack, func, SS / TT / FF             +21.2 / +113.8 / +151.7 ps
setup slack, shift, SS                      +555.4 ps
hold slack at FF, func / shift              +11.2 / +11.2 ps
standard-cell power at full load (sign-off  18.42 mW
power check)
total power with the macros                 84.52 mW
IR drop, aligned / shifted straps           0.88% / 1.15%
clock skew and latency (sign-off)           18.3 ps, 199.6 ps
placed cells, with 576 spare cells          28,725
signal wire                                 205,465 um
workload line rate, loop latency            8.801 Gb/s, 13 cycles
die                                         146.88 x 123.12 um, 18,084 um2
==========================================  ==========================

5 Not checked
=============

The items that the README lists as unchecked apply to this run as well: the
typical-only SRAM views, the DRC windows that the command draws, the missing
LVS deck, mutant 108, which only the crossing check catches, the 110
compare points of the equivalence that rest on random cycles, the read
enable through writes that the testbench does not see, and power without
glitches.
