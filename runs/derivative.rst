.. ===========================================================================
.. derivative.rst : release 4.0, two-port tables in a smaller outline
.. ===========================================================================

==================================================
Run: two-port tables in a smaller outline (4.0)
==================================================

1 Run
=====

Release 4.0 lays out the function of release 3.0 again with the eight slot
tables in the two-port register file ``fakeregfile_128x64`` and the outline
derived again at 46% (specification, section 17). Each trial below ran the
flow on 8 threads from the synthesized netlist at 0.909 ns. The layout of
trial t6 is the release layout, with the flow scripts of commit a1258a9, and
a whole ``make signoff`` with ``--record`` ran on it at commit aaf6255, whose
layout scripts are those of a1258a9.
Figures by register group come from ``flow/path_groups.tcl`` with the
router's extraction on routed layouts, and the sign-off figures from that
run's report.

Only the table wrapper changed in the RTL. The difference of ``rtl/``
against release 3.0 (``git diff --stat 5925c6e -- rtl/``) is this:

::

   rtl/cdr_table_ram.v | 39 +++++++++++++++++++++++++++++++--------
   1 file changed, 31 insertions(+), 8 deletions(-)

The sign-off command's equivalence checks prove the final netlist against
the synthesized one and against the RTL (``equiv`` and ``rtl``).

2 Synthesis and floorplan
=========================

Synthesis at 0.909 ns gave 24,566 cells (3.0: 24,631), 6.7% SLVT, with the
worst path -115.8 ps by ideal clocks and fan-out wires (``cap_ready`` into
the capture control, before repair). The floorplan counted 4,117.7 um2 of
cells at the area of their scan twins and 3,651.6 um2 of macros:

::

   Floorplan: cells 4117.7 um2, macros 3651.6 um2, core 142.56 x 118.80 um, utilization 45.87%
   pass  core and die equal the outline of release 4.0
   pass  utilization 46.30% (cells 4117.7 um2, macros 3651.6 um2) at the floorplan
   pass  slot table 0 in MX, 0.024 um from the north core edge
   pass  1940 macro signal pins on M4 tracks

3 Trials
========

The table gives each trial, the change that it made and its figures at SS
(setup) and FF (hold) by the router's estimate or extraction at the stage
named.

=====  ==============================================  ==========  ==========  ==========================
Trial  Change                                          Stage       Setup,      Outcome
                                                                   hold (ps)
=====  ==============================================  ==========  ==========  ==========================
t1     north tables in R0, one twin on both clocks,    tree        n/a         stopped: slot 0's table
       mask driven by the write enable                                         17.2 ps behind its branch
t2     north tables in MX, write gate on a twin of     global      +11.9,      floorplan repair moved
       its own                                         route       +10.1       24,081 cells to RVT
t3     mask tied high                                  floorplan   n/a         repair still moved 22,058
                                                                               cells to RVT, stopped
t4     floorplan repair without threshold-voltage      tree        n/a         stopped: registers 33.1 ps
       swaps                                                                   apart
t5     twins are ``BUFx6f``, ``BUFx4f`` at a write     final       +10.5,      sign-off +19.6 ps at SS,
       gate, no longer copies of their leaves                      +13.1       the westmost south pin
                                                                               4.86 um from its corner
t6     end pins kept 5 um from the corners             final       +13.9,      release layout
                                                                   +13.0
p1     t6, with the ADC input register leaves on       global      +12.3,      not taken (section 5)
       light buffers of their own                      route       +10.0
=====  ==============================================  ==========  ==========  ==========================

In t1 the north tables stood in R0 as the single-port tables had. A
register file's clock pins sit at the top of its west side, so those of the
north row were at the north edge, 21.7 to 31.5 um from the nearest leaf of
the slots branch. The one-level twins gave slot 0 -0.6 ps and slot 2
14.4 ps of lead, and after the move up slot 0's twin, beside its new tap's
driver at the die center, drove the long wire itself:

::

   Macro u_slot\[0\].u_core.u_table.u_ram     on a twin of clkbuf_leaf_45__05931_       31.5 um away
   FAIL    macro u_slot\[0\].u_core.u_table.u_ram/rclk clock pin at  261.4 ps, -17.2 ps ahead of the branch mean

In t2 the north row was mirrored (MX), which turns the clocks, enables and
addresses of both rows to the middle band, and every read clock then led by
28.9 to 36.2 ps. The write gate's delay into the 0.025 pF ``wclk`` pin took
the write clocks to -13.2 to -4.6 ps at one level, and one move up gave
16.0 to 26.5 ps. The floorplan's repair, however, read the write enable's
66 loads (64 mask pins, ``wen_in`` and the gate) on one unbuffered gate as
466 ps short and answered by moving 24,081 cells to RVT at once:

::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -466.135 |  -135942.5 |    555 | u_slot\[1\].u_core.u_table.u_ram/ren_in
       1s |       0 |   22533 |        0 |      0 |     1 |    +0.1% | -367.423 |    -3469.3 |     38 | u_slot\[1\].u_core.u_table.u_ram/ren_in
   [INFO RSZ-0051] Resized 24555 instances: 474 up, 0 up match, 0 down, 24081 VT

t3 tied the mask high, so that only ``wen_in`` selects a write. The repair
then found 39.3 ps on ``cap_ready`` and still moved 22,058 cells, so the
swap answers any short path under ideal clocks, which release 3.0's netlist
happened not to have. In t4 the floorplan's repair ran without threshold
swaps (``tools/layout.mk``) and sized 3,943 cells up instead, and the
netlist kept the thresholds of synthesis. Its tree, however, put the
registers 33.1 ps apart: disconnecting the 18 macro twins in a copy of the
database showed that they had slowed the slots branch by 17 to 29 ps and
the capture branch by 13 ps, the eight write-gate twins (copies of
``BUFx12f`` and ``BUFx16f`` leaves, 2.3 fF each) on the slots branch's first
net alone by 14 ps:

::

   twins connected      clknet_0__05931_  3219 sinks  243.0 .. 259.2 ps
   twins disconnected   clknet_0__05931_  3219 sinks  225.7 .. 230.1 ps
   write-gate twins off clknet_0__05931_  3219 sinks  229.4 .. 246.3 ps

From t5 on each twin is a ``BUFx6f`` (``BUFx4f`` at a write gate), and the
registers came 22.9 ps apart at the tree. t5 was routed and signed off in a
whole run, which passed every check but the IR drop, whose feed points were
still those of the old outline (section 6), and the record, whose figures
were those of 3.0. Its pins were checked against the plan afterwards: the
westmost south pin lay 4.86 um from the corner, and t6 keeps the end pins
5 um in.

The pictures of the release layout's placement and of its global routes'
congestion are ``placed.png`` and ``congestion.png`` in this folder, and the
routed layout is ``routed.png``. The tables stand at the east end of their
slot columns, the north row mirrored, and the capture banks in the south of
the east third. The congestion map is hottest along the history bus in the
west half of the middle band, where the window selections tap it. No gcell
edge overflowed after global routing, and the tightest area, at 92.3,
100.3 um over table T3, used 92% of what detailed routing can fill.
Trials t2 to t5 had the same floorplan. The picture of t1, with the north
tables in R0, was not kept.

.. image:: placed.png

.. image:: congestion.png

4 Clock of the release layout
=============================

At the final stage of t6 (the project's clock report, SS, extracted wires)
the registers and macro clock pins stand as below. Every write gate's twin
moved up once.

::

   pass  ungated                                  469 sinks  insertion  210.1 ps  skew   4.6 ps
   pass  u_clock_control.u_cg_capture.u_icg       225 sinks  insertion  215.6 ps  skew   4.4 ps
   pass  u_clock_control.u_cg_loop.u_icg         1254 sinks  insertion  208.9 ps  skew   4.9 ps
   pass  u_clock_control.u_cg_slots.u_icg        3219 sinks  insertion  224.0 ps  skew   6.2 ps
   pass  all registers                           5167 sinks  insertion  224.0 ps  skew  19.9 ps

==============================  ================
Macro clock pins                Ahead of branch
==============================  ================
``rclk`` of the eight tables    28.3 to 33.0 ps
``wclk`` behind the write gate  16.2 to 26.6 ps
``clk`` of the capture banks    31.2 to 31.9 ps
==============================  ================

5 Port hold buffers
===================

The review of release 3.0 traced most port hold buffers to the ADC inputs,
two a bit, because the input registers sit on the deepest leaves, later
than the mean arrival from which their minimum input delay counts. In t6
the input registers arrive 5.0 ps after the mean of all registers at SS
(234.0 against 229.0 ps before repair), and 295 hold buffers stand at data
ports. A worst ADC path at FF shows where the rest of the need comes from:

::

    0.0  115.2 v input external delay                      (mean arrival, early derate)
   14.2  130.3 v input663/Y (BUFx2_ASAP7_75t_L)
   15.6  145.9 v _44043_/Y (AND2x2_ASAP7_75t_L)
         146.1   data arrival time
    1.0  135.2 ^ u_input.input_word[5]$_SDFF_PP0_/CLK     (late derate)
    8.0  143.2   clock uncertainty
    6.3  149.5   library hold time
         -3.5   slack (VIOLATED)

The reference register's clock is taken with the early derate and the
capture register's with the late one, and no common path is credited across
the port's reference, so about 12 ps of the 20 ps between the two clock
arrivals is the 5% derate on each side.

Trial p1 tried a design finer than a tree level. Each of the eight leaves
that clock input registers was driven from its grandparent net by a light
``BUFx4f`` of its own beside it, in place of its loaded parent (a ``BUFx16f``
with several leaves), which skips about half a stage. The figures at the
tree, before and after:

===============================  =========  =========
At the tree                      t6         p1
===============================  =========  =========
input registers, mean at SS      234.0 ps   220.8 ps
all registers, mean at SS        229.0 ps   229.7 ps
register skew at SS              20.9 ps    26.4 ps
hold buffers at data ports       295        261
hold buffers between registers   136        153
hold buffers in all              651        636
setup at SS, global route        +10.6 ps   +12.3 ps
===============================  =========  =========

The input registers moved 13 ps earlier and overshot the mean by 9 ps, the
port buffers fell by 34 and those between the input and history registers
rose by 17, so the whole count fell by 15 for 5.5 ps more skew. p1 was not
taken. The port need is set mostly by the interface's hold assumption
(minimum input delay 0 ps at the mean register arrival) with the 5% derate
on both clock paths and the 8 ps uncertainty, and a chip that guarantees
about 20 ps of minimum input delay at the mean would remove most of these
buffers. The integration notes state the assumption.

6 IR-drop feed points
=====================

The Makefile named the feed points' files as prerequisites of the sign-off
runs before it defined them, so make read an empty list and never wrote them
again from a new layout. t5's first sign-off run found the points of the old
outline:

::

   ERROR ir           0 of 2 items passed, 1351 s
           error drop/VDD: power.sources: ['M7', 12.81, 10.0] lies on no wire of VDD

The list now stands ahead of those rules, and ``make ir-sources`` wrote the
points of the new outline: six M8 strap pairs 20.62 um apart from 10 um
inside the north and south edges, and five shifted by half a pitch, on 37
VDD and 36 VSS M7 straps. With them t5 read 0.89% with the straps aligned.

7 Sign-off of the release layout
================================

The recording run (``make signoff SIGNOFF_FLAGS=--record``) renewed
``runs/signoff.csv`` and gave, with the straps aligned and shifted:

::

   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS usedom_cdr-shifted: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its main figures are below (functional mode unless named).

======================================  ==========================================
Figure                                  Release layout (t6)
======================================  ==========================================
setup at SS / TT / FF                   +21.2 / +113.8 / +151.7 ps
setup in shift at SS                    +555.4 ps
hold at FF / SS / TT, both modes        +11.2 / +31.8 / +19.4 ps
standard-cell power at full load        18.42 mW (2.09 pJ a bit at 8.801 Gb/s)
macro power, total                      66.11 mW, 84.52 mW
IR drop, straps aligned / shifted       0.88% (6.19 mV) / 1.15% (8.04 mV)
clock at SS (sign-off)                  latency 199.6 ps, skew 18.3 ps, slew
                                        24.3 ps
cells                                   24,566 synthesized, 28,725 placed
coverage, mutants                       100% of lines and branches, 30 of 30,
                                        19 of 20 in control
seeded faults                           14 of 14 fail their check
DRC, routing                            0 judged markers (39 of 195 windows),
                                        0 router violations
======================================  ==========================================

Each table's view draws 3.09 mW at full load, 2.96 mW of it at ``rclk``;
the gated ``wclk`` adds nothing in the workload's load window, which writes
no table, so the macros take 66.11 mW as in 3.0. The equivalence of the
final netlist with the RTL rests for 110 of 17,422 compare points on 20,000
random cycles.

8 Release 3.0 against release 4.0
=================================

The table compares the release runs of 3.0 with the recording run of 4.0
(own checks from each run's ``make signoff`` steps).

======================================  =====================  =====================
Figure                                  3.0                    4.0
======================================  =====================  =====================
die                                     152.06 x 127.44 um,    146.88 x 123.12 um,
                                        19,379 um2             18,084 um2
macros                                  4,293.7 um2            3,651.6 um2
utilization at the floorplan            46.5%                  46.3%
setup at SS, func                       +19.2 ps               +21.2 ps
hold at FF                              +11.3 ps               +11.2 ps
hold buffers (at data ports)            697 (302)              767 (296)
standard-cell power at full load        18.54 mW               18.42 mW
idle power                              7.0%                   6.9%
total power with the macros             84.65 mW               84.52 mW
IR drop, aligned / shifted straps       0.89% / 1.42%          0.88% / 1.15%
cells by threshold voltage (LVT, RVT,   7,153, 18,923, 1,366   8,365, 19,048, 736
SLVT), spares apart
cells placed (spares apart)             27,442                 28,149
cell area                               4,398.8 um2            4,446.1 um2
clock insertion, skew at SS             234.2 ps, 19.6 ps      224.0 ps, 19.9 ps
SRAM lead at SS                         21.8 to 49.7 ps        16.2 to 33.0 ps
SRAM margin, SS / FF                    2.32 / 1.23            2.03 / 1.22
clk chains                              733 to 739 (0.82%)     733 to 739 (0.82%)
wire length                             205,333 um             205,465 um
======================================  =====================  =====================

The worst register groups at SS of the final layout, by the router's
extraction (``6_final_groups.rpt``):

::

      slack   ends   pins  from                                         to
       13.9     10     48  u_nco.phase_q                                u_nco.phase_q
       15.3     69     30  u_slot.u_core.product_carry                  u_slot.u_core.y
       15.3     29     42  u_regs.kp                                    u_loop_filter.k_offset
       20.9     12     50  u_nco.length_q                               u_nco.phase_q
       21.4      2     40  u_dfe.carry_second                           u_dfe.decision
       21.9      8     22  cap_ready                                    u_capture.armed_words
       21.9    211     17  u_slot.u_core.window_s1                      u_slot.u_core.product_sum
       22.1     10     51  u_loop_filter.k_offset                       u_nco.phase_q
       22.5      8     18  cap_ready                                    u_capture.read_addr
       22.9      1     40  u_dfe.above                                  u_dfe.carry_last
       26.3      2     20  cap_ready                                    u_capture.read_done
       26.4     21     37  u_regs.h2                                    u_dfe.above

9 Abstract
==========

The abstract check compares the 4.0 abstract with release 3.0's, kept in
``tests/cases``:

::

   size: reference 152.064 x 127.44 um, candidate 146.88 x 123.12 um
   ABSTRACT PINS PASS: 433 pins, 431 signal pins (west 129, east 128, south 85, north 89) in the reference's order and 2 supply pins, size 146.88 x 123.12 um

A copy of the 4.0 abstract with the rectangles of ``adc_data[0]`` and
``adc_data[1]`` exchanged was refused, with exit status 1:

::

   west side out of order at pin 56 from the south end: adc_data[1], reference adc_data[0]
   ABSTRACT PINS FAIL: 1 fault in outline or pins, the first: west side out of order at pin 56 from the south end: adc_data[1], reference adc_data[0]

Copies with ``pclk`` moved to the south side and with ``ui_valid[7]``
removed were refused too. In the final DEF neighbouring pins stand 0.384 or
0.432 um apart on every side, and the end pins 5.004 to 43.692 um from the
corners.

10 Not done or not checked
==========================

- The testbench does not see a read enable left on through writes, since
  the read data of a write cycle is never used. Only the fault check's three
  wrapper faults are caught, each by some runs: the mask bit by 9 of the 12
  runs, the shifted write data by 11 and the reserved mask by the registers
  and restart runs.
- The register file's model writes on an unknown edge of ``wclk`` with
  ``wen_in`` at 1 as on a clean one.
- The trials were judged at the tree and on global routes; t1 to t4 and p1
  were not routed.
- The mirrored tables stand 0.024 um below the north core edge, so that
  their pins lie on the M4 tracks.
- Every figure through the SRAM macros rests on their typical-only views.
