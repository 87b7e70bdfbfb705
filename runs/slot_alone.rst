.. ===========================================================================
.. slot_alone.rst : one slot synthesized alone at SS
.. ===========================================================================

====================
Run: one slot alone
====================

1 Run
=====

One slot, ``cdr_slot`` with SLOT = 0, was synthesized alone at SS (0.63 V,
100 C) on the ASAP7 LVT and SLVT libraries by the unit synthesis script
``tools/synth_unit.tcl`` and the unit constraints
``constraints/units/cdr_slot.sdc``. Slot 0 has the widest window selection
(18 starts). The constraints give a 1000 ps clock, 30 ps setup uncertainty
and 5% early and late derates on cells and nets. The table macro
``fakeram7_128x64`` has a typical view only, so its delays carry 1.155 late
(10% on top of the 5%) and its setup and hold checks 10%. Its read takes
218 ps in the view and 252 ps derated. The inputs arrive 100 ps after the
edge, the history bus 150 ps and the table access 300 ps, and the outputs
leave 100 ps before it. Slacks are timed with ideal clocks and wires
estimated from the technology LEF and the kit's layer parasitics. The
figures are those of the RTL of commit 492cee1, the constraints of commit
b131210 and the script of commit dc079e0.

The design review (finding R3) put the SRAM read, the pair decode and an
8x8 multiply into one stage and found 1.04 to 1.24 ns. In this RTL the
table word is registered at the end of S1, S2 forms the six products as
Baugh-Wooley rows compressed to two vectors each, and S3 adds the eight
center vectors and the four edge vectors with one constant that holds the
rounding and the row biases, then shifts and saturates.

2 Result
========

Every path of the unit meets the clock. The worst path is in S3, from a
product vector through the sum of the center filter and the saturation to
``y``:

::

   Endpoint y[0]/D, slack 104.4
   Startpoint product_sum[17]/CLK, rising edge of clk
     63.7    63.7 ^   product_sum[17]/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
     51.6   115.3 ^   _2594_/B -> SN (FAx1_ASAP7_75t_L)
     ...              carry-save levels and the carry network
     41.6   604.5 ^   _4102_/B -> Y (OR2x2_ASAP7_75t_L)
     ...              saturation test and select
     32.2   847.0 ^   _4129_/A2 -> Y (AO32x1_ASAP7_75t_L)
            847.0     arrival at y[0]/D
            951.4     required
            104.4     slack (met)

The worst slack of each stage is given below.

========  ==========================================  ==========
Stage     Worst path                                  Slack (ps)
========  ==========================================  ==========
N2        reset input to position registers           683.8
S0        position to window register                 442.8
S1        table macro read to pair decode register    658.9
S2        pair select to product vector               235.5
S3        product vector to ``y``                     104.4
outputs   table word register to ``table_word``       740.9
========  ==========================================  ==========

The unit has 2,097 cells, 357 of them flip-flops, and the table macro, with
310.60 um2 of cell area. One cell (0.05%) is SLVT. Synthesis reports that a
build for speed would have about 490 ps to spare, because it builds each
path to its aim and no faster.

3 Cause and fix
===============

The first run (commit b1bbb2b) decoded the three-bit pair code in S2 from
the table word register. Each code bit then drove the 16 pair multiplexers
and the ``table_word`` port from one flip-flop, with a clock-to-output of
182 ps. The decode was moved into S1, where the macro leaves 650 ps, and S2
now starts from five one-hot registers. The table below compares the two
runs.

====================  ============  ============
Figure                b1bbb2b       492cee1
====================  ============  ============
S2 slack (ps)         126.1         235.5
S3 slack (ps)         98.1          104.4
cells                 2,078         2,097
flip-flops            352           357
SLVT cells            5 (0.2%)      1 (0.05%)
====================  ============  ============

4 Stage budget
==============

The specification allows at most 700 ps of logic per stage with ideal
clocks. At 1000 ps synthesis builds for area wherever a path has slack, so
the run above does not show how short a stage can be. The same RTL and
constraints with the period set to 730 ps (700 ps plus the uncertainty)
met every path:

========  ==========
Stage     Slack (ps)
========  ==========
S0        191.2
S1        388.9
S2        83.3
S3        53.4
========  ==========

The S2 path arrives at 596 ps and the S3 path at 629 ps, clock-to-output
included, with 2,189 cells of which 15 (0.7%) are SLVT. This constraint
variant is not kept in the repository.

5 Checks and open items
=======================

A unit simulation, which is not kept in the repository, loaded 128 random
table words (16 of them with every tap at -128 or +127) through the table
access path and read them back, then ran 60,000 spans with random positions,
samples, extreme samples and valid flags. It compared ``y``, the edge value
and the valid flag with the formulas of the specification, section 2.4, for
each of the eight values of SLOT, with no mismatch. About 4,000 of the spans
saturated ``y``.

Six nets are over the 320 ps slew limit in the 1000 ps run. They are the
decoded window starts of S0, each driving about 80 pins, and are left to
the buffering of layout. Hold was not timed, and no layout was run. The
table macro figures rest on its typical view and are estimates.
