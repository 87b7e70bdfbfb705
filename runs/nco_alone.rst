.. ===========================================================================
.. nco_alone.rst : phase accumulator synthesized alone at SS
.. ===========================================================================

==============================
Run: phase accumulator alone
==============================

1 Run
=====

The phase accumulator ``cdr_nco`` was synthesized alone at SS (0.63 V,
100 C) on the ASAP7 LVT and SLVT libraries, with the technology LEF and the
kit's layer parasitics for the wires and registers kept, by the unit
synthesis script ``tools/synth_unit.tcl`` and the unit constraints
``constraints/units/cdr_nco.sdc``: a 1000 ps clock, 30 ps setup uncertainty,
5% early and late derates on cells and nets, and 100 ps at every port on a
virtual clock, as if each port were registered in the neighbouring unit. The
figures are those of the RTL of commit 96e9695 and the script of commit
dc079e0. Slacks are timed with ideal clocks and wires estimated by fan-out.

The unit holds the p and T recurrence, which is a single-cycle loop by
architecture. Every candidate r(n) = p + n*T + K is written as its own sum
of three words, so that synthesis builds each as one carry-save tree with a
single carry network. The placement signs come from the slot position sums
on a parallel path, and the selection by n comes last. The lower-limit test
is needed for r(8) alone, because r(n) >= -1.0 for every smaller n.

2 Result
========

Every path of the unit meets the clock. The worst path runs from the phase
register to the phase register:

::

   Endpoint phase_q[30]/D, slack 91.1
   Startpoint phase_q[16]/CLK, rising edge of clk
     81.6    81.6 ^   phase_q[16]/CLK -> QN (DFFHQNx2_ASAP7_75t_SL)
     62.1   438.8 ^   _4871_/A -> CON (FAx1_ASAP7_75t_L)
     21.7   795.8 v   _4897_/CON -> SN (FAx1_ASAP7_75t_L)
     44.4   840.2 v   _5427_/A1 -> Y (OA33x2_ASAP7_75t_SL)
     19.2   859.4 ^   _5437_/B -> Y (NAND3x1_ASAP7_75t_SL)
            859.4     arrival at phase_q[30]/D
            950.6     required
             91.1     slack (met)

Synthesis builds to the aim and no faster. It reports that a build for
speed would have about 320 ps to spare, far from the 1.3 ns that the design
review (finding R1) gives for two carry chains in series.

The worst slack of each group of paths is given below.

====================================  ==========
Paths                                 Slack (ps)
====================================  ==========
p register to p register              91.1
T register to p register              99.5
K input to p register                 98.0
Tcorr input to T register             154.5
p and T registers to drop mark        218.6
p and T registers to span registers   120.0
registers to outputs                  649.4
====================================  ==========

The unit has 2,921 cells, 203 of them flip-flops, with 353.11 um2 of cell
area. 209 cells (7.2%) are SLVT. No net is over the slew, capacitance or
fan-out limit.

3 Synthesis settings
====================

The first build used the default settings, without LEF. Synthesis trades
all spare time for area, so it met the clock by 5 ps on its layout estimate
and missed it by 3.5 ps with ideal clocks, and a third of the cells were
SLVT, although a build for speed would have had about 300 ps to spare. The
script now aims at 90% of the period, to leave room for layout, and counts
an SLVT cell as 30% larger than its LVT twin. It also reads the technology
LEF and the layer parasitics, and keeps to the flip-flops that have a scan
twin. The RTL was not changed.

The table compares the builds.

=======================  ===========  ===========  ===========
Figure                   Default      Aim, Vt      Now, LEF
=======================  ===========  ===========  ===========
worst slack (ps)         -3.5         90.7         91.1
cells                    2,628        2,835        2,921
cell area (um2)          328.4        345.0        353.1
SLVT share               33.0%        6.1%         7.2%
=======================  ===========  ===========  ===========

4 Checks
========

A unit simulation, which is not kept in the repository, compared the unit
with the recurrence of the specification, section 2.3, over 40 starts and
120,000 cycles, with random corrections and UI periods that include the
clamp limits and 1,694 dropped UIs. Every span register, the phase and
UI-length registers and the slip flag matched in every cycle. Hold was not
timed, and no layout was run.
