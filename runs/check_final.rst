.. ===========================================================================
.. check_final.rst : SLVT share and utilization, placed and routed
.. ===========================================================================

=====================================
Run: SLVT share and utilization
=====================================

1 Check
=======

``scripts/check_final.tcl`` counts the cells of the final DEF by threshold
voltage, with taps, fill and decap cells left out, and fails when more than
28% of them are SLVT. It also reports the utilization of the final layout,
(cells + macros) / core, which has no bound after placement. The bound of
46% +/- 1 point at the floorplan is held by the floorplan check, which
``make signoff`` runs too, and the insertion delay and skew by the clock
report of the layout flow. ``make check-final`` runs the count.

2 Runs
======

The placed design of commit 0df25d5 and the routed layout of commit 7e610ff
gave the figures below. Both passed.

=====================  ===============  ===============
Figure                 Placed           Routed
=====================  ===============  ===============
cells                  26,083           28,118
LVT                    24,576           26,541
SLVT                   1,507 (5.8%)     1,577 (5.6%)
RVT                    0                0
cell area              4,204.9 um2      4,396.4 um2
macro area             4,293.7 um2      4,293.7 um2
core area              18,190.2 um2     18,190.2 um2
utilization            46.7%            47.8%
=====================  ===============  ===============

The clock tree and the repairs after placement added 2,035 cells, of which
70 are SLVT.
