.. ===========================================================================
.. dfe_alone.rst : decision-feedback equalizer synthesized alone at SS
.. ===========================================================================

======================================
Run: decision-feedback equalizer alone
======================================

1 Run
=====

The equalizer ``cdr_dfe`` was synthesized alone at SS (0.63 V, 100 C) on the
ASAP7 LVT and SLVT libraries, with registers kept, by the unit synthesis
script ``tools/synth_unit.tcl`` and the unit constraints
``constraints/units/cdr_dfe.sdc``. These are the constraints of the phase
accumulator run: a 1000 ps clock, 30 ps setup uncertainty, 5% early and late
derates on cells and nets, and 100 ps at every port on a virtual clock. The
figures are those of commit 72fe0f3, with the script of commit 46c3f12.
Slacks are timed with ideal clocks and wires estimated by fan-out.

The unit holds the decision carry, the second single-cycle loop of the
engine. D0 registers four compares per slot against the thresholds
y >= h1*s(d(k-1)) + h2*s(d(k-2)), so D1 is left with a chain of eight 4:1
selections, each steered by the two decisions before it, and the selection
of the carry by the last placed slot.

2 Result
========

Every path of the unit meets the clock. The worst path is the carry loop,
from the carried d(-1) through the eight selections back to the carry
register, at about 95 ps a selection:

::

   Endpoint carry_last/D, slack 87.4
   Startpoint carry_last/CLK, rising edge of clk
     67.2    67.2 v   carry_last/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
     29.5    96.7 ^   _1703_/A -> Y (INVx1_ASAP7_75t_SL)
     ...              eight AO221 and OA331 pairs
     30.5   840.5 v   _1734_/C1 -> Y (OA331x1_ASAP7_75t_L)
     20.7   861.2 ^   _2600_/B2 -> Y (AOI221x1_ASAP7_75t_L)
            861.2     arrival at carry_last/D
            948.6     required
             87.4     slack (met)

The worst slack of each group of paths is given below.

====================================  ==========
Paths                                 Slack (ps)
====================================  ==========
carry to carry                        87.4
carry to decision registers           97.3
taps h1, h2 to compare registers      133.1
placed flags to carry                 686.9
registers to outputs                  808.3
====================================  ==========

The unit has 1,662 cells, 553 of them flip-flops, with 249.57 um2 of cell
area. 7 cells (0.4%) are SLVT. No net is over the slew, capacitance or
fan-out limit. Synthesis reports that a build for speed would have about
420 ps to spare, so the chain can be made faster if layout asks for it.

3 Checks
========

A unit simulation, which is not kept in the repository, compared the unit
with the equalizer of the specification, section 2.5, over 30 starts of 400
spans, with random taps, samples, flags and placed counts, and with random
stale spans in the pipeline before each start. Decisions, delayed values,
flags and the carried decision and flag matched for every span. With the
carry cleared one cycle too early the same simulation failed on the first
span after a start. Hold was not timed, and no layout was run.
