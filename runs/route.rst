.. ===========================================================================
.. route.rst : routing, fill and GDS of the whole engine
.. ===========================================================================

==========================
Run: routing to GDS
==========================

1 Run
=====

The engine was taken from its clock tree to a filled, routed GDS by ``make
final`` at commit a0fb9f2 on 8 threads, in the same run as the clock tree
record. Two runs from the tree on gave the same final DEF, bit for bit, and
the placement at 8 threads equalled that of the placement record at 6. The
flow from the floorplan to the GDS took 2 min 38 s.

The routed block is shown below, with signal wires and without the supply
grid.

.. image:: routed.png

2 Global route
==============

Global routing ran on M2 to M7 with the platform's layer adjustment. The
first routes overflowed 5,515 tracks, and the router's own rounds removed
all of it:

::

   [INFO GRT-9038] Overflow of the first routes: 5515 tracks on 2364 gcell edges, 1923 edges short of tracks.
   [INFO GRT-9011] Tightest area (62.7, 67.3) (65.0, 69.5) um: 82% of what detailed routing can fill; 0.0% of the die is above 100%.
   Total          2307331        372055           16.12%             0 /  0 /  0

The final overflow is 0 on every layer, and the router stops with an error
on any other outcome. The congestion map below shows the use of the routing
grid after global routing: it is highest along the history bus, which runs
west to east through the middle of the slots, and lowest in the north-east
corner beside the APB bridge.

.. image:: congestion.png

Repair on the global routes, over both modes at SS and FF, resized 3 cells
for slew and added 660 hold buffers for 89 ends. The gate to detailed
routing, a setup slack of at least -20 ps at each corner, passed at +79.9 ps.

3 Detailed route, antennas and fill
===================================

The router reached 0 violations in its sixth iteration, in 6 s. It found no
antenna violations, since the kit has no antenna rules, and added no diodes.
Fill then put 49,666 filler and decap cells into every free site. The
routed figures are listed below.

=====================================  ====================
Item                                   Value
=====================================  ====================
signal wire, M2 to M7                  211,727 um
wire on M2, M3, M4                     30,330, 50,846, 45,346 um
wire on M5, M6, M7                     34,043, 38,568, 12,593 um
wire on M8 and M9                      0
vias                                   265,412
router DRC markers                     0
antenna violations                     0
=====================================  ====================

4 Timing, cells and area
========================

The routed design was timed with extracted wires at SS and FF in both modes.
Its figures are listed below, beside those at the earlier stages.

========================  ==========  ==========  ==========  ==========
Item                      Placed      Tree        Global      Routed
========================  ==========  ==========  ==========  ==========
setup WNS, SS             +94.5 ps    +83.2 ps    +79.9 ps    +85.0 ps
setup WNS, FF             +241.5 ps   +228.2 ps   +226.8 ps   +229.1 ps
hold WNS, SS              (ideal)     +23.2 ps    +27.5 ps    +23.6 ps
hold WNS, FF              -7.9 ps     +9.5 ps     +10.0 ps    +9.0 ps
setup and hold TNS        0           0           0           0
cells, no taps or fill    26,083      27,457      28,118      28,118
cell area                 4,204.9     4,338.2     4,396.4     4,396.4 um2
utilization               46.72%      48.01%      48.33%      48.33%
SLVT share                5.8%        5.73%       5.61%       5.61%
========================  ==========  ==========  ==========  ==========

The die is 152.06 x 127.44 um (19,379 um2) and the core 147.74 x 123.12 um.
Of the 1,726 hold buffers, about 500 lie before the SRAM inputs, which need
50 ps of hold, about 600 on the scan paths and about 480 before data inputs.
The worst setup path at SS is an input, from ``cap_ready`` through seven
gates to the capture control:

::

   Startpoint: cap_ready (input port clocked by clk)
   Endpoint: u_capture.armed_words[1]$_DFFE_PP_
                         210.0  210.0   clock network delay (propagated)
                         550.0  760.0 v input external delay
                                1037.2   data arrival time
                         169.1 1169.1   clock network delay (propagated)
                                1122.3   data required time
                                  85.0   slack (MET)

The worst register path at SS is the phase accumulator's, from
``u_nco.phase_q[0]`` to ``u_nco.phase_q[29]``. The worst setup path at FF is
the same input path, at +229.1 ps. The worst hold path at FF is a scan
connection between two slots, a flip-flop's output straight into the next
one's scan input:

::

   Startpoint: u_slot[5].u_core.product_sum[45]$_DFF_P_
   Endpoint: u_slot[4].u_core.window_s1[21]$_DFF_P_
                         104.6  104.6   clock network delay (propagated)
                                 135.0   data arrival time
                         121.5  121.5   clock network delay (propagated)
                          -9.6  119.9   clock reconvergence pessimism
                                 126.1   data required time
                                   9.0   slack (MET)

The worst hold path at SS runs from ``u_nco.slot_int[8]`` to
``u_regs.ui_period[20]`` at +23.6 ps. The full reports are
``6_final_paths.rpt`` in the flow's report folder.

5 Files
=======

The final database is written as DEF and GDS where the sign-off
configuration reads them, ``build/flow/final/usedom_cdr.def`` and
``usedom_cdr.gds``. Every stage also leaves a DEF beside its database
(``usedom_cdr.cts.def``, ``.grt.def``, ``.route.def``). The GDS is merged
from the cells' layouts with the flow's layer map, in which pins lie on
datatype 251 over the drawn metal on datatype 0, which the deck reads. The
drawn metal covers every pin shape but those of ``apb_addr[0]`` and
``apb_addr[1]``, which have no load in the netlist and so no wire. No pin
shape was copied to another datatype. Signal wires stay on M2 to M7, and the
supply pins are the M7 straps.

6 Layout sign-off checks
========================

``make signoff-layout`` ran the checks slack, electrical, clocks, placement,
routing and antenna on the final DEF, into ``build/signoff-layout``. All ran
checks passed:

::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  routing      6 of 6 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 436 s
   figures: ... setup_slack_ns=0.09133 hold_slack_ns=0.008483
   SIGNOFF PARTIAL usedom_cdr-aligned (not signed off): 5 passed; not applicable: antenna; ...

Sign-off read +91.3 ps of setup slack at SS, +8.5 ps of hold at FF, a clock
skew of 16.8 ps and a port skew of 7.8 ps.

The first routed run had repaired the functional mode alone, on a flow
otherwise equal to that of commit 7e610ff. Sign-off then failed hold in the
shift mode at every corner:

::

   fail hold/shift/SS: -0.024842 ns (at least 0), scan_in[0] to u_slot[4].u_core.word_s1[21]$_DFF_P_/SI; 6 of 11216 endpoints miss

The functional constraints cut the scan inputs, so the repair never saw the
path from ``scan_in[0]`` to the first flip-flop of its chain. The flow now
reads the shift constraints as a second mode beside the functional one,
from the tree on, and each repair covers both. The figures before and after
are listed below.

==========================  =================  =================
Item (sign-off)             Functional only    Both modes
==========================  =================  =================
hold WNS, shift, SS         -24.8 ps           +25.0 ps
hold WNS, shift, FF         -21.0 ps           +8.5 ps
setup WNS, functional, SS   +99.5 ps           +91.3 ps
slack check                 33 of 36 items     36 of 36 items
==========================  =================  =================

By the flow's own figures, about 3 ps of the lower setup slack came with the
repair of both modes (+94.8 to +91.5 ps) and the rest with the tree, which
the later run built from the root gates in another order (+85.0 ps).

7 Table of runs
===============

This record adds two runs to the table of runs: the first routed run
(trial-1) and the run of commit a0fb9f2 (layout-1), one row a stage. WNS and
TNS are those of setup at SS, hold is the worst over both modes and
corners, and area is that of the standard cells. The hold of trial-1 is
sign-off's, since its flow timed the functional mode alone. Its commit is
the one that its scripts were written on, before they were committed.

8 Unmet and unchecked
=====================

- DRC and LVS on the GDS were not run here, nor were the power, IR, grid
  and timing-constraint checks of the sign-off command.
- The paths through the SRAMs rest on their typical-only views and are
  estimates.
- The router's own check is the DRC count of this record. The kit's deck
  reads the GDS at sign-off.
