.. ===========================================================================
.. dfe_alone.rst : decision-feedback equalizer synthesized alone at SS
.. ===========================================================================

======================================
Run: decision-feedback equalizer alone
======================================

1 Run
=====

The equalizer ``cdr_dfe`` was synthesized alone at SS (0.63 V, 100 C) on the
ASAP7 LVT and SLVT libraries, with the technology LEF and the kit's layer
parasitics for the wires and registers kept, by the unit synthesis script
``tools/synth_unit.tcl`` and the unit constraints
``constraints/units/cdr_dfe.sdc``. These are the constraints of the phase
accumulator run: a 1000 ps clock, 30 ps setup uncertainty, 5% early and late
derates on cells and nets, and 100 ps at every port on a virtual clock. The
figures are those of the RTL of commit 96e9695 and the script of commit
dc079e0.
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
register, at about 100 ps a selection:

::

   Endpoint carry_last/D, slack 81.4
   Startpoint carry_last/CLK, rising edge of clk
     55.7    55.7 v   carry_last/CLK -> QN (DFFHQNx1_ASAP7_75t_SL)
     23.3    78.9 ^   _1679_/A -> Y (INVx2_ASAP7_75t_L)
     31.3   110.2 ^   _1680_/B2 -> Y (AO221x1_ASAP7_75t_L)
     48.4   158.6 ^   _1681_/C1 -> Y (OA331x2_ASAP7_75t_L)
     ...              the next AO221 and OA331 pairs
     20.9   833.9 ^   _1710_/A -> Y (NAND2x1_ASAP7_75t_L)
     37.1   871.0 ^   _2554_/B2 -> Y (AO332x1_ASAP7_75t_L)
            871.0     arrival at carry_last/D
            952.4     required
             81.4     slack (met)

The worst slack of each group of paths is given below.

====================================  ==========
Paths                                 Slack (ps)
====================================  ==========
carry to carry                        81.4
carry to decision registers           95.6
taps h1, h2 to compare registers      136.5
placed flags to carry                 676.1
registers to outputs                  808.3
====================================  ==========

The unit has 1,640 cells, 553 of them flip-flops, with 248.85 um2 of cell
area. 6 cells (0.4%) are SLVT. No net is over the slew, capacitance or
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
