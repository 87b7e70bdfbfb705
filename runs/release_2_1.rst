.. ===========================================================================
.. release_2_1.rst : release run of Usedom-CDR 2.1
.. ===========================================================================

=====================
Run: release 2.1
=====================

1 Run
=====

``make release`` ran in a fresh clone of commit 7ce6f6c, with an empty build
folder and an empty HOME, on 8 threads for the layout and 4 for the checks.
It synthesized the RTL, proved the netlist equal to it, built the 2.0 layout
to GDS, its hand-off views and the 2.1 ECO layout on it, and ran the whole
sign-off of 2.0 under the release bars with every own check. The final DEF
of 2.0 is identical, byte for byte, to that of the release 2.0 run and of
the recording run, and so is the final DEF of the ECO layout to that of the
ECO's recording run (*Run: TRIGGER_MISSED metal-only ECO*).

The sign-off of the ECO configuration then stopped on its first check:

::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/usedom_cdr.v

The ECO layout is made from the 2.0 database and never needs the synthesis
of the patched RTL, which the ECO configuration names as its netlist, and
no rule of ``make release`` built it before the sign-off. The working folder
of the recording run had it from earlier steps. The run was stopped there,
and commit 5e6929a makes the two ECO sign-off targets build that netlist
first. It changes the Makefile alone.

In the same clone, brought to 5e6929a, the 2.1 steps of ``make release``
were then run as the release runs them: ``make -k SIGNOFF_FLAGS=--release
eco-signoff`` (the ECO configuration's whole run under the release bars, the
IR drop with shifted straps and every own check on the ECO layout) and
``make eco-handoff``. The layouts were not built again. The ECO configuration's whole
run under the release bars gave SIGNOFF PASS (30 passed, record 24 of 24)
in 57 minutes. To finish within the session, the own checks on the ECO layout
and ``make eco-handoff`` were then run in the same clone beside the IR run
with shifted straps, each as its own make call with the release flags
(``make -k SIGNOFF_FLAGS=--release eco-checks eco-check-layout eco-lef-check
eco-abstract-check eco-equiv-final``), and all passed. The IR run with shifted straps then passed as well (power and ir, 1.30%). The rest of the sequential make, which would have run the same own checks again, was stopped.

A ``make release`` of 5e6929a from a clean checkout, which runs both parts
in one call, was not run, for want of time in the session (about 3 hours).

2 Verdicts
==========

The sign-off command's last lines, release 2.0 from the clean run of
7ce6f6c and release 2.1 from the ECO steps in the same clone:

::

   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS usedom_cdr-eco-aligned: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in the clone, which has no locked files
beside it. In the project's own folder ``signoff lock`` passed. Both record
checks compare the release's figures with ``runs/signoff.csv``.

3 Own checks and hand-off
=========================

The own checks of release 2.0 in the clean run gave:

::

   SIGNOFF PARTIAL usedom_cdr-shifted: power and ir passed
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
   idle                      1.199 mW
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

   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        13 of 13 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       24 of 24 items passed

The own checks of release 2.1 and its hand-off views in the same clone:

::

   MACRO MARGIN PASS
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
   EQUIVALENT /var/cache/rel21/build/eco/final/usedom_cdr.def
   HANDOFF VIEWS PASS
   HANDOFF CORNERS PASS
   HANDOFF NETLIST PASS (four sessions)
   HANDOFF GDS PASS

4 Not checked
=============

The items that the README lists as unchecked apply to this run as well.
Still to be run: a one-call ``make release`` of 5e6929a from a clean
checkout.
