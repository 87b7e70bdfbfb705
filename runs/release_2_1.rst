.. ===========================================================================
.. release_2_1.rst : release run of Usedom-CDR 2.1
.. ===========================================================================

=====================
Run: release 2.1
=====================

1 Run
=====

``make release`` ran in one call in a fresh clone of commit 6aa6aa7, with an
empty build folder and an empty HOME, on 8 threads for the layout and 4 for
the checks, with no other run on the machine. It took 2 hours 45 minutes
(2:44:50 elapsed, 375% CPU) and ended with exit status 0. In that call it:

- synthesized the RTL, proved the netlist equal to it, built the 2.0 layout
  to GDS and its hand-off views, each read back;
- applied the 2.1 ECO stage to the final database of 2.0 and built the ECO
  layout to GDS;
- ran the whole sign-off of 2.0 under the release bars, the IR drop with
  shifted straps and every own check of 2.0;
- ran the whole sign-off of the ECO configuration under the release bars,
  the IR drop with shifted straps and every own check on the ECO layout;
- built the hand-off views of both layouts and read each of them back.

The final DEF of 2.0 is identical, byte for byte, to that of the release
2.0 run and of the recording run, and the final DEF of the ECO layout to
that of the ECO's recording run (*Run: TRIGGER_MISSED metal-only ECO*).

Commit 6aa6aa7 builds as 5e6929a does: the commits between them change the
README, the integration notes and run records alone.

Earlier attempts
----------------

A ``make release`` of 7ce6f6c on a clean checkout gave SIGNOFF PASS for 2.0
(29 passed, record 25 of 25) and built the ECO layout, and then stopped at
the first check of the ECO sign-off:

::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/usedom_cdr.v

The ECO layout is made from the 2.0 database and never needs the synthesis
of the patched RTL, which the ECO configuration names as its netlist, and
no rule of ``make release`` built it before the sign-off. Commit 5e6929a
makes the two ECO sign-off targets build that netlist first. In the same
clone, brought to 5e6929a, the 2.1 steps then passed as separate make calls
(SIGNOFF PASS, 30 passed, record 24 of 24; every own check and hand-off
view). The run above repeats all of it in one call from a clean checkout.

2 Verdicts
==========

The sign-off command's last lines in the run:

::

   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS usedom_cdr-eco-aligned: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in the clone, which has no locked files
beside it. In the project's own folder ``signoff lock`` passed. The record
checks compare the release's figures with ``runs/signoff.csv``: 25 of 25 for
2.0 and 24 of 24 for 2.1. Setup slack at SS is +36.6 ps (2.0) and +36.7 ps
(2.1), hold slack +12.0 ps and +10.9 ps.

3 Own checks and hand-off
=========================

Release 2.0, from the run's log:

::

   SIGNOFF PARTIAL usedom_cdr-shifted: power and ir passed (IR drop 1.30%)
   MACRO MARGIN PASS
   check_floorplan: all passed at stage floorplan
   clock_report: all within target
   slvt_share                  1.9 %  (limit 28%)
   FINAL CELLS PASS
   SCAN CHAINS PASS: 5288 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5288 flip-flops
   RESET X PASS
   RESET X PASS
   full load                16.813 mW  (goal at most 17.0 mW)
   idle_power_ratio            7.1 %  (limit 15%)
   IDLE POWER PASS
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   ABSTRACT PINS PASS: outline equal, 433 pins equal in order, shape and layer
   HANDOFF VIEWS PASS
   HANDOFF CORNERS PASS
   HANDOFF NETLIST PASS (four sessions)
   HANDOFF GDS PASS

The checks of the ECO configuration's run under the release bars, notes and
times left out:

::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       24 of 24 items passed

Release 2.1, own checks on the ECO layout and its hand-off views (the
clone's folder left out of one path):

::

   SIGNOFF PARTIAL usedom_cdr-eco-shifted: power and ir passed (IR drop 1.30%)
   MACRO MARGIN PASS
   slvt_share                  1.9 %  (limit 28%)
   FINAL CELLS PASS
   SCAN CHAINS PASS: 5289 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5289 flip-flops
   RESET X PASS
   RESET X PASS
   full load                16.816 mW  (goal at most 17.0 mW)
   idle_power_ratio            7.1 %  (limit 15%)
   IDLE POWER PASS
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   check_floorplan: all passed at stage place
   clock_report: all within target
   ABSTRACT UNCHANGED PASS: 3587 lines, 433 pins
   ABSTRACT PINS PASS: outline equal, 433 pins equal in order, shape and layer
   EQUIVALENT build/eco/synth/usedom_cdr.v
   EQUIVALENT build/eco/final/usedom_cdr.def
   HANDOFF VIEWS PASS
   HANDOFF CORNERS PASS
   HANDOFF NETLIST PASS (four sessions)
   HANDOFF GDS PASS

The timing models of both releases are written one corner and one mode a
session, from an SDC without port drivers, and ``HANDOFF CORNERS`` checks
that every FF clock-to-output arc is faster than its SS twin.

4 Not checked
=============

The items that the README lists as unchecked apply to this run as well.
