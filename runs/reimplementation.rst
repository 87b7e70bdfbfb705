.. ===========================================================================
.. reimplementation.rst : release 2.0 laid out again from the 1.1 sources
.. ===========================================================================

==========================================
Run: re-implementation (release 2.0)
==========================================

1 Run
=====

Release 2.0 lays out the RTL of release 1.1 again with the plan of the
specification (sections 7.3, 8.3, 8.4, 10.1, 10.3 and 14). The final layout
is trial v11 below, built by ``make final`` from an empty flow folder at
commit 675e5ff on 8 threads. The whole sign-off ran on it with ``make
signoff-run SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``, and
every own check of ``make signoff`` ran beside it. Trial v8 and the first
whole sign-off run built their layouts from empty folders with the same
scripts, and the two final DEF files were identical byte for byte, so the
flow repeats exactly at a fixed thread count. The sign-off figures below
come from the sign-off command's report, the cell classes from
``6_final_classes.rpt`` of the flow, and the power groups from the idle
power check, which reads the sign-off command's typical SPEF as in release
1.1. The 1.1 figures come from its release run and from the same scripts
run on its final DEF.

2 Trials
========

Each idea was judged at the tree and on global routes, with the hold buffers
by class and, for power, a netlist simulation of the workload with the
flow's own extraction. The trials are listed below in order. ``base`` is
the RTL of 1.1 through the scripts of 1.0.

=====  ================================================  ===========  =========  =========  =======  ==========
Trial  Change                                            Hold bufs    Setup SS   Hold FF    Area     Power
                                                                      (final)    (final)    (um2)    (mW)
=====  ================================================  ===========  =========  =========  =======  ==========
base   1.0 scripts on the 1.1 RTL                        1,736        +61.7      +8.3       4,418.9  17.951
v1     spare cells, chains by clock leaf, SRAM clock     791          +28.7      +9.6       4,331.1  17.681
       one level up
v2     capture banks' clock at their root gate           stopped: the gate's registers came 25 ps late, skew
                                                         30.9 ps at the tree; the router's own power
                                                         recovery changed no cell (805 hold buffers on
                                                         global routes)
v3     hold repair without padding, repair on global     521          +25.1      +5.5       4,307.1  17.607
       routes in the flow's hook
v4     workload power priced in placement (router's      stopped: the global route came out identical to v3
       flow variable)
v5     power recovery by threshold voltage               516          +18.4      +5.7       4,307.9  16.979
v6     trunk buffer beside the capture gate for the      stopped: the banks' lead fell from 27 to 18 ps
       banks
v7     hold repair on extracted wires after routing      529          +18.4      +10.5      4,308.6  not run
v8     scan outputs keep their port buffers              520          +35.2      +10.5      4,309.6  17.005
v9     signal pins fixed where release 1.1 has them      525          +30.3      +10.3      4,311.3  17.008
v10    power recovery down to 40 ps of slack             525          +29.5      +10.2      4,311.3  17.003
v11    routed hold repair aims at 13 ps                  539          +30.3      +13.4      4,312.1  not run
=====  ================================================  ===========  =========  =========  =======  ==========

Setup and hold are the flow's own figures on extracted wires, area is the
standard-cell area without taps, fill and spare cells, and power is the
standard-cell power at full load with the flow's extraction, which reads
about 1% above the sign-off command's at the typical corner.

The spare cells first took the grid points alone, in one row of 5.6 um. A
group west of the tables and one in the 2.9 um channel between the capture
banks did not fit, and the floorplan check failed on the reach:

::

   FAIL  row point 149.0 2.3 um lies 44.2 um from the nearest spare group, over 15.0 um
   FAIL  row point 121.4 2.3 um lies 25.5 um from the nearest spare group, over 15.0 um

Stacked in four rows of at most 1.62 um, every group fits, and the farthest
row point lies 12.8 um from a group.

Up to v8 the pin placer placed the signal pins from the placement, within
their sides and spans. The abstract check against release 1.1 then failed:

::

   pin adc_data[0] changed: ['RECT 0 67.248 0.084 67.272 ;', 'RECT 0 68.976 0.084 69 ;']
   ABSTRACT PINS FAIL: 338 differences in outline or pins

v9 places every signal pin where the 1.1 abstract has it before the pin
placer runs (``flow/pin_positions.tcl``, generated from that abstract), and
the pin placer then has nothing left to place. The 516 pin shapes of the
placed design equal those of the 1.1 layout.

In v1 the setup slack of the phase recurrence fell from +61.7 to +28.7 ps.
The path is the same (``u_nco.length_q`` to ``u_nco.phase_q``, about 900 ps
of logic) and came out 28 ps slower after the tree, where placement had lost
8 ps. It came back to +30 to +35 ps in v8 and v9. The phase recurrence
stays the worst path of every trial.

The hold repair of the router pads ends that meet the margin narrowly, and
more so under planned skew: 805 buffers in v2 against 521 in v3 with the
padding off. Without it, extraction read the final hold at FF 4 to 5 ps below
the global route's figure (+5.5 ps in v3), on the capture banks' write data.
The repair on extracted wires after routing (v7) added 13 buffers and
brought it to +10.5 ps.

The router's power recovery (``repair_timing -recover_power``) rebuilt 353
cones of logic and resized no cell at a margin of 10 ps, and changed nothing
at 25 ps, so the project's own recovery by threshold voltage took its place
(v5): 0.63 mW less at full load. Batches down to 40 ps of slack (v10)
swapped 7,000 more cells and saved 5 uW more, so the batches stop at 70 ps.

The first whole sign-off of the v9 layout passed every check but one goal:

::

   FAIL  goals        8 of 9 items passed
           fail hold_slack_ns: 0.007754 (at least 0.008)

The path is a table's address, launched by ``u_slot[3].u_core.position_addr``
through one OAI22. At FF the table's own buffer, which drives the wire to
the macro pin, takes about as long as the two tree levels it skips, so the
lead that the plan gives at SS (28 to 38 ps) is near 0 at FF, and repair
alone meets the 50 ps hold there. The router's extraction read that end at
+10.3 ps. v11 aims the repair on the routed layout at 13 ps, for 14 more
hold buffers.

3 Before and after
==================

The table compares release 1.1 with release 2.0. Cells and area leave out
taps, fill and decap cells, and the spare cells are counted on their own.
Power is the standard-cell power of the idle power check, by the method of
release 1.1 (the workload's load window and its idle window, typical corner,
the sign-off command's typical SPEF).

=====================================  ==========================  ==========================
Item                                   Release 1.1                 Release 2.0
=====================================  ==========================  ==========================
function logic                         19,179 cells, 2,153.4 um2   19,234 cells, 2,160.8 um2
flip-flops                             5,288, 1,927.9 um2          5,288, 1,927.8 um2
clock tree                             311, 49.5 um2               228, 50.5 um2
hold buffers                           1,730, 141.7 um2            539, 43.4 um2
other repair (setup, ports, scan_en)   1,964, 167.3 um2            1,938, 129.6 um2
spare cells                            none                        576 in 48 groups, 72.8 um2
taps                                   3,473, 101.3 um2            3,473, 101.3 um2
standard-cell area without spares      4,439.8 um2                 4,312.1 um2
hold buffers: scan hop, SRAM input,    611, 617, 322, 180          64, 126, 284, 65
port, register
power at full load: sequential,        9.443, 5.290, 3.127,        9.255, 4.427, 3.131,
combinational, clock, leakage (mW)     0.054                       0.018
power at full load, standard cells     17.861 mW                   16.813 mW
power idle: sequential,                0.661, 0.277, 0.328,        0.643, 0.191, 0.365,
combinational, clock, leakage (mW)     0.068                       0.022
power idle, standard cells             1.266 mW (7.1%)             1.199 mW (7.1%)
setup at SS, TT, FF (functional)       +86.9, +184.6, +232.2 ps    +36.6, +154.4, +213.1 ps
setup at SS (shift)                    +763.7 ps                   +591.4 ps
hold at SS, TT, FF (worst mode)        +25.1, +14.8, +8.2 ps       +32.2, +21.1, +12.0 ps
clk chains                             733 (0-3, 5), 774, 727      738 each
pclk chain                             122                         122
signal wire                            215,845 um                  203,750 um
cells by threshold voltage: LVT,       26,853 (94.3%), 1,619          5,373 (19.7%), 535 (2.0%),
SLVT, RVT (without spares)             (5.7%), 0                   21,319 (78.3%)
=====================================  ==========================  ==========================

Standard-cell power at full load fell by 1.05 mW (5.9%). The power
recovery gave 38,624 cells a higher threshold voltage (4,062 flip-flops and
17,257 other cells end in RVT) and saved about 0.6 mW, mostly in the
flip-flops' and gates' internal power. The 1,191 fewer hold buffers and
shorter scan wires saved about 0.35 mW, and the clock tree stayed at 3.1 mW,
since its 5,288 flip-flop clock pins are most of its load. Leakage at the
typical corner fell from 54 to 18 uW.

4 Setup slack spent
===================

Of release 1.1's +86.9 ps of setup at SS, release 2.0 keeps +36.6 ps. The
worst path is the same in both, the phase recurrence of the NCO
(``u_nco.length_q`` to ``u_nco.phase_q``). The recovery does not touch it,
since its slack stays under the 30 ps margin on global routes. It lost its
slack to the new placement: 8 ps at placement and 28 ps more after the tree
in the first trial, with the spare groups and the new scan order in place.
The recovery spent slack on every other path that had 70 ps or more, down
to 30 ps by the router's estimate, in the batches below (trial v9, equal to
the final layout).

===============================  =========  =========
Cells with at least this slack   Swapped    Worst setup after
===============================  =========  =========
300 ps                           20,237     +25.5 ps
200 ps                           5,746      +26.2 ps
150 ps                           4,678      +25.4 ps
100 ps                           4,155      +25.4 ps
70 ps                            3,808      +25.4 ps
===============================  =========  =========

A cell may count twice, SLVT to LVT and then LVT to RVT. The 1,922 cells
between the SRAM pins and their registers kept their cells, and the SRAM
margin run on the final layout gives factors of at least 2.44 at SS and
1.24 at FF (needs 1.43 and 1.00), against 2.48 and 1.32 in release 1.1.

5 Hold buffers that remain
==========================

The 539 hold buffers of the final layout fall into the classes below, each
with its cause. Before any repair, the tree had 83 SRAM inputs, 27 scan hops
(34 in the shift mode) and 218 other ends below the 10 ps margin at FF
(``hold_plan.rpt``).

==============  ======  ======  ====================================================
Class           1.1     2.0     Cause of those that remain
==============  ======  ======  ====================================================
scan hop        611     64      hops between clock leaves, most between root gates,
                                and the first flip-flop after each ``scan_in``
SRAM input      617     126     the capture banks' write data, launched by the
                                ungated east output registers, and table inputs
                                whose lead is near 0 at FF on routed wires
port            322     284     the port budgets let an input change at the mean
                                clock arrival: each ``adc_*`` and ``apb_*`` bit
                                needs about 20 ps at FF before its register
register        180     65      transport between root gates (NCO to slots) and
                                skew between leaves
total           1,730   539     goal at most 800
==============  ======  ======  ====================================================

6 Checks seen to fail
=====================

Each new own check was run once on an input that must fail it:

===========================================  ===============================================
Check and input                              Result
===========================================  ===============================================
spare cells, first placement (one row)       ``row point 149.0 2.3 um lies 44.2 um from the
                                             nearest spare group``
spare cells, one input taken off its tie     ``spare_c3_r3_nand0/A is not on the group's tie
                                             cell``
frozen outline, a core 0.216 um taller       ``core ... differ from the frozen ...``
cells, hold buffers, area, spares on the     ``FINAL CELLS FAIL: hold buffers, area, spare
release 1.1 layout                           share``
clk chain lengths on the release 1.1 layout  ``clk chains: 727 to 774 flip-flops, 6.46%
                                             apart`` and ``SCAN CHAINS FAIL``
power goals on the release 1.1 layout        ``full load 17.861 mW``, ``IDLE POWER FAIL``
abstract, one supply strap 1 nm longer       ``ABSTRACT PINS FAIL: 1 differences``
abstract of the first 2.0 layout             ``ABSTRACT PINS FAIL: 338 differences``
===========================================  ===============================================

7 Unchecked and weak
====================

- The SRAM lead is planned and checked at SS only. At FF on routed wires it
  is near 0 for some tables, so their hold rests on repair, which the repair
  on the routed layout aims at 13 ps by the router's extraction.
- The power recovery judges slack by the router's estimate on global
  routes, and sign-off reads the final slack (section 3).
- The spare cells were not used in a trial metal-only change, so the steps
  that the specification gives for it (section 8.4) are untried.
- The router's workload-priced placement and its own power recovery were
  tried and changed nothing (trials v2 to v4), so neither is used.
- Power counts no glitches, since its activity comes from a simulation
  without cell delays, as in release 1.1.
