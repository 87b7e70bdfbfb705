.. ===========================================================================
.. setup_loss_2_0.rst : setup slack of the phase recurrence, 1.1 and 2.0
.. ===========================================================================

=====================================
Run: setup loss of release 2.0
=====================================

1 Run
=====

The worst setup slack at SS in the functional mode fell from +86.9 ps in
release 1.1 to +36.6 ps in release 2.0. In release 2.0 the worst path is the
phase recurrence of the NCO (``u_nco.phase_q`` to ``u_nco.phase_q``, the p
update of the specification, section 2.3), which release 1.1 passes at
+91.2 ps. This record compares the two final layouts on that group of paths.
The worst path of release 1.1 is another one (section 5).

Both layouts were timed again by ``scripts/path_compare.tcl`` in OpenROAD,
read as the sign-off command reads them: the kit's SS libraries of RVT, LVT
and SLVT with the two SRAM views, the final DEF, the sign-off run's SS SPEF
and ``constraints/usedom_cdr_func.sdc``, which is the same at 25484f9 and
9489651. The sign-off command reads copies of the SEQ libraries that differ
only in the clock gates' power conditions. The inputs were the files
below.

=======  ===================================================================
Release  Layout and parasitics
=======  ===================================================================
1.1      ``build/eco/final/usedom_cdr.def`` of the release 1.1 build (its
         ECO stage) and
         ``build/signoff/usedom_cdr-eco-aligned/parasitics/SS.spef`` of its
         sign-off run
2.0      ``build/flow/final/usedom_cdr.def`` of the recording run of
         9489651's layout (equal byte for byte to the release run's) and
         ``build/signoff/usedom_cdr-aligned/parasitics/SS.spef`` of its
         sign-off run
=======  ===================================================================

Each session ran on 4 threads as

::

   LEF_FILES="<tech LEF, L, R, SL and SRAM cell LEFs, fakeram7_128x64, fakeram_256x64>" \
   LIB_FILES="<AO, INVBUF, OA, SEQ and SIMPLE at SS in RVT, LVT and SLVT, fakeram7_128x64, fakeram_256x64>" \
   DEF_FILE=<final DEF> SPEF_FILE=<SS.spef> SDC_FILE=constraints/usedom_cdr_func.sdc \
   SYNTH_NETLIST=<synthesized netlist> PATH_PAIRS="<start pin> <end pin> ..." \
   openroad -no_splash -no_init -threads 4 -exit scripts/path_compare.tcl

with ``NETLIST_FILE=<synthesized netlist>`` in place of the DEF and SPEF for
the synthesized netlists. The synthesized netlist of release 1.1 is that of
1.0, whose NCO the ECO kept cell for cell. Both sessions give the sign-off
figures exactly (+86.9366 ps and +36.5965 ps against 0.0869 and 0.0366 ns in
the sign-off command's ``setup.rpt``).

2 Cause
=======

The 54.6 ps were lost in the cells of the phase register's fan-in cone,
mostly to their threshold voltage. Wires and the clock tree did not cost
them.

- The synthesized netlists are equal in speed. With ideal clocks and no
  wires, 2.0's NCO is 4.5 ps faster than 1.0's.
- The cone was placed in an area of about the same size, with the same wire
  per net. It spans 31 by 38 um in 2.0 against 39 by 38 um in 1.1. Its 2,416 nets have 11.1 mm of
  routed wire (4.60 um a net), against 2,476 nets and 11.3 mm (4.58 um).
  Wires take 31.1 ps of the slack in 2.0 and 32.8 ps in 1.1, mostly as
  load on the cells, since the worst paths themselves have only 3 to 5 ps
  of wire delay.
- The clock tree costs the group 2.0 ps in 2.0 and 11.5 ps in 1.1, so the
  tree of 2.0 gives back 9.5 ps. Launch and capture sit under the same loop gate, 6
  levels deep, in both.
- In 1.1, 61% of the cone is SLVT and none is RVT. In 2.0, 23% is SLVT and
  23% is RVT, and 13 of the 29 stages of the worst path are LVT where 1.1
  has 31 SLVT stages. Putting each cone cell back to its synthesized
  threshold voltage on the final wires costs 1.1 32.3 ps and gives 2.0
  9.7 ps back, so the threshold voltage accounts for 42.0 ps of the loss.
- The rest, about 28 ps, lies in the sizes and repair buffers of the cone
  (278 repair cells in 1.1, 176 in 2.0), taken by difference in section 6.

No hold buffer lies on the worst paths of either layout.

The cells changed during the layout of 2.0, not in synthesis. In the placed
DEF of its flow (``build/flow/usedom_cdr.placed.def``) every logic stage of the final worst path is SLVT, as in 1.1. The
post-tree repair of 2.0 found no setup violation (worst +44.3 ps by the
router's estimate) and still resized 1,637 cells (1,002 of them to another
threshold voltage, 211 down a size), took out 113 buffers and left +19.5 ps.
In the DEF after the tree (``usedom_cdr.cts.def``) 10 of the path's stages
are LVT. Global routing (its repair
and the power recovery, which this record does not tell apart) made 3 more
LVT and the capture flip-flop of ``phase_q[23]`` RVT. The same repair step
of release 1.0 started at +83.2 ps and kept no change. The power recovery
accepts a batch while the worst path stays within 1 ps of its start (+25.5
ps, under the 30 ps margin), so it brought the other recurrence paths down
toward the worst one. In 2.0, all 32 phase bits end under +100 ps and 9
under +60 ps, against 3 and none in 1.1, and the mean loss over the 32
endpoints is 52.7 ps (20.1 to 87.6 ps).

A faster speed grade should therefore start from the cone's cells as
placed. Keeping the phase register's cone out of the post-tree sizing and
the power recovery, as the SRAM paths are kept, is expected to bring back
most of the 42 ps, but it was not tried.

3 Slack by what is counted
==========================

The table gives the worst slack of the p-to-p group as each part of the
timing is added. The path named is the worst one at that step.

========================================  ==================  ==================  =======
Counted                                   1.1                 2.0                 Change
========================================  ==================  ==================  =======
synthesized netlist, ideal clocks         +91.6 (to [29])     +96.1 (to [24])     +4.5
final cells, ideal clocks, no wires       +135.5 (to [29])    +69.7 (to [23])     -65.8
and extracted wires                       +102.7 (to [29])    +38.6 (to [23])     -64.1
and propagated clocks (sign-off)          +91.2 (to [29])     +36.6 (to [24])     -54.6
final, cone at synthesized voltage        +58.9 (to [29])     +46.3 (to [20])     -12.6
========================================  ==================  ==================  =======

Every path starts at ``phase_q[0]``. The last row changed 641 cells of the
1.1 cone and 749 of the 2.0 cone. Slacks are in ps.

4 Worst paths
=============

4.1 Side by side
----------------

The worst p-to-p path runs from ``phase_q[0]`` (SDFHx1 SLVT) to
``phase_q[29]`` (SDFHx1 LVT) in release 1.1, and from ``phase_q[0]``
(SDFHx1 SLVT) to ``phase_q[24]`` (SDFHx1 LVT) in release 2.0. The table
gives the parts of its slack. Each stage is rounded to 0.1 ps, so the sums
agree to 0.3 ps.

==================================  ====================  ====================  ==============
Item                                1.1                   2.0                   Slack change
==================================  ====================  ====================  ==============
launch clock, late                  211.3 ps              214.3 ps              -3.0
clock to output                     62.2 ps               58.7 ps               +3.5
other cells                         783.8 ps, 30 stages   839.3 ps, 28 stages   -55.5
wires                               5.3 ps, 60.2 um       3.4 ps, 32.5 um       +1.9
capture clock, early                177.0 ps              185.2 ps              +8.2
reconvergence pessimism             22.5 ps               22.8 ps               +0.3
uncertainty                         30.0 ps               30.0 ps               0
setup time                          15.6 ps (D falls)     25.4 ps (D rises)     -9.8
slack                               +91.2 ps              +36.6 ps              -54.6
stages by voltage                   31 SL                 16 SL, 13 L
==================================  ====================  ====================  ==============

Cells and nets carry the late derate of 1.05 and the capture clock the early
derate of 0.95. The two paths are not the same logic, since synthesis built
the adders of 1.0 and 2.0 apart. Each pair timed in the other layout shows
the same loss: ``phase_q[0]`` to ``phase_q[29]`` has +58.4 ps in 2.0
(-32.8 ps) and ``phase_q[0]`` to ``phase_q[24]`` has +115.7 ps in 1.1
(-79.1 ps).

4.2 Release 1.1
---------------

The stages of the worst path, from the script's output, with output pins
only and the cell names shortened (cell, place in um, cell delay in ps and
routed length of the driven net in um):

::

   u_nco.phase_q[0]$_DFF_P_/QN     SDFHx1_SL   114.75  77.22   62.2   1.4
   _28814_/Y                       OR2x2_SL    116.10  77.22   29.6   0.5
   _28815_/CON                     FAx1_SL     116.64  77.49   31.9   0.4
   _28817_/CON                     FAx1_SL     116.75  78.03   26.2   0.9
   _28853_/Y                       INVx1_SL    116.96  78.30   20.2   0.8
   _28855_/Y                       MAJx2_SL    116.59  78.84   27.3   1.8
   _28878_/Y                       XNOR2x2_SL  116.42  80.73   50.3   5.3
   _29482_/CON                     FAx1_SL     114.10  82.35   38.3   0.5
   ...
   _29494_/Y                       INVx2_SL    108.22  85.59   11.7   4.2
   _29496_/Y                       INVx2_SL    103.30  85.59   14.6   5.4
   ...
   rebuffer1694/Y                  BUFx6f_SL    98.82  82.89   22.0  22.9
   _31154_/Y                       AO32x1_SL    97.36  83.97   32.9   3.2
   _31180_/Y                       AO221x1_SL   96.88  81.00   28.4   0.2
   _31687_/Y                       OA21x2_SL    97.20  80.73   22.6   0.3
   sums: cells 846.0 ps (clock-to-output included), wires 5.3 ps, 60.2 um routed, stages SL 31 L 0 R 0

The launch leaf is ``clkbuf_leaf_27__05888_`` (BUFx10 L at 112.59, 76.41)
and the capture leaf ``clkbuf_leaf_35__05888_`` (BUFx6f L at 93.91, 83.70),
both below ``clkbuf_2_2__f__05888_`` and the loop gate
``u_clock_control.u_cg_loop``.

4.3 Release 2.0
---------------

::

   u_nco.phase_q[0]$_DFF_P_/QN     SDFHx1_SL   111.08  81.00   58.7   2.1
   _29150_/Y                       OR2x2_SL    112.37  81.27   28.2   0.6
   _29151_/CON                     FAx1_SL     112.00  81.81   31.9   0.4
   _29153_/CON                     FAx1_SL     111.24  81.81   23.4   0.8
   _29256_/Y                       INVx1_SL    111.46  82.08   19.8   0.5
   _29257_/SN                      FAx1_SL     111.02  82.62   49.5   0.2
   rebuffer1998/Y                  INVx2_SL    111.40  82.89   27.8   3.0
   rebuffer1997/Y                  INVx4_L     110.97  83.97   21.4   6.7
   _29276_/CON                     FAx1_L      110.21  85.59   40.7   0.4
   _29280_/CON                     FAx1_L      109.46  85.59   36.5   0.6
   _29284_/CON                     FAx1_L      108.54  85.59   46.5   0.5
   _29287_/CON                     FAx1_SL     107.89  85.86   28.1   0.4
   ...
   _29314_/CON                     FAx1_L       96.71  88.29   30.5   0.4
   _31904_/CON                     FAx1_L       95.80  88.29   40.3   0.3
   _31909_/CON                     FAx1_L       95.69  88.02   34.7   0.8
   _31951_/Y                       AO21x1_L     94.77  88.02   38.4   0.5
   _31952_/CON                     FAx1_L       93.96  87.75   35.2   0.5
   _31953_/Y                       XNOR2x1_L    93.26  87.75   15.0   1.6
   _31956_/Y                       OA222x2_L    92.83  86.40   35.7   0.3
   _31961_/Y                       OA211x2_SL   93.47  86.40   35.8   0.2
   _31993_/Y                       AOI21x1_L    93.31  86.67   14.1   0.3
   sums: cells 898.0 ps (clock-to-output included), wires 3.4 ps, 32.5 um routed, stages SL 16 L 13 R 0

The 13 LVT stages take 400 ps of the 898 ps. The launch leaf is
``clkbuf_leaf_10__05929_`` (BUFx10 L at 113.83, 80.46) and the capture leaf
``clkbuf_leaf_7__05929_`` (BUFx10 L at 96.66, 86.13), both below
``clkbuf_2_1__f__05929_`` and the loop gate. The next paths of the group
end at ``phase_q[23]`` (+37.1 ps, SDFHx2 R), ``phase_q[31]`` (+41.9 ps)
and ``phase_q[30]`` (+44.6 ps), all from ``phase_q[0]`` along the same carry
chain.

5 The worst path of release 1.1
===============================

In release 1.1 the worst path is ``u_regs.kp[0]`` to
``u_loop_filter.k_offset[27]`` (the K offset of the loop filter) at +86.9 ps,
4.3 ps below the recurrence. It is launched from the ungated tree (7 levels,
220.9 ps) and captured under the loop gate (184.9 ps, 6 levels), and has 20
SLVT and 7 LVT stages, 829.1 ps of cells and 4.0 ps of wire. In release
2.0 the same pair has +78.6 ps (12 SLVT and 10 LVT stages), so it lost
8.3 ps. The records of release 2.0 name the recurrence as the worst path of
both releases, but in release 1.1 it comes second by 4.3 ps.

6 Where the 54.6 ps went
========================

The table splits the loss of the worst p-to-p slack. The threshold voltage
is measured on the final layouts (section 3, last row), wires and clocks
from the steps of section 3 with the final cells, and synthesis from the
synthesized netlists. Sizes and buffers are what is left, since the parts
are measured on different bases and do not add exactly.

=================================================  ==========
Part                                               Slack (ps)
=================================================  ==========
threshold voltage of the cone                      -42.0
sizes and repair buffers of the cone (the rest)    -28.3
wires                                              +1.7
clock tree                                         +9.5
synthesized netlist                                +4.5
total, sign-off                                    -54.6
=================================================  ==========

7 Not checked
=============

- Sizes and repair buffers were not separated from each other, and their
  share is only the rest of the table in section 6.
- The changes of global routing were not split between its repair and the
  power recovery, since the flow writes no database between them.
- Only SS in the functional mode was timed. The other corners and the
  shift mode were not compared.
- The cone was not kept out of the sizing and recovery in a trial layout,
  so the slack that this would bring back is an estimate.
