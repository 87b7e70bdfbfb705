.. ===========================================================================
.. place.rst : floorplan and placement of the whole engine
.. ===========================================================================

==========================
Run: floorplan and place
==========================

1 Run
=====

The engine was taken from its netlist through global placement, scan
stitching and detailed placement by ``make place``, with the RTL, the
constraints, the synthesis script and the flow of commit 0df25d5, on 6
threads. The netlist was synthesized by that script into the flow's own
build folder and has 24,223 cells, 5,247 of them flip-flops, as in the run
record of the first synthesis.

Timing is that of the placed design at SS with ideal clocks and wires
estimated from placement, with the scan flip-flops and the three root clock
gates in place, 5% early and late derates and 30 ps setup and 8 ps hold
uncertainty from the functional constraints.

2 Floorplan
===========

The outline is derived from the netlist at 46% utilization, counting every
flip-flop at the area of its scan twin, and the core height is rounded to
8 rows so that the macro edges stay on the M4 pin pitch. The figures of the
floorplan are listed below.

==================================  ============================
Item                                Value
==================================  ============================
cell area, scan flip-flops counted  4,037.6 um2
macro area                          4,293.7 um2
core                                147.74 x 123.12 um (1.200:1)
die                                 152.06 x 127.44 um
utilization at the floorplan        45.80%
rows, after cutting at macros       1,398
taps and end caps                   677 and 2,796
==================================  ============================

The macros were found by master and instance name and placed as follows
(lower-left corners in um).

==========  ==================  ======  ================  =================
Macro       Instance            Orient  Place             Edge
==========  ==================  ======  ================  =================
T0 to T3    ``u_slot[k]...``    R0      8.046 + 24.624 k  north, y 103.680
T4 to T7    ``u_slot[k]...``    R0      8.046 + 24.624 k  south, y 2.160
C0          ``u_capture...0``   MY      102.654           south, y 2.160
C1          ``u_capture...1``   MY      126.252           south, y 2.160
==========  ==================  ======  ================  =================

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um and 0.288 um M7
straps, which are the supply pins. These alternate between VDD and VSS
every 2.7 um, and every 1.35 um over the six macro columns. Macro grids put
M5 straps at 2.7 um across each macro's M4 supply pins. The pin placer put
all 431 signal pins on their sides.

3 Placement and timing
======================

The placed design meets the clock with 94.5 ps to spare. The figures of the
run are listed below.

====================================  ==========================
Item                                  Value
====================================  ==========================
placed cells (no taps)                26,083
cell area                             4,204.9 um2
utilization after placement           46.72%
worst setup slack, SS                 +94.5 ps
total negative slack, SS              0
worst setup slack, FF                 +241.5 ps
worst hold slack, FF (before tree)    -7.9 ps
SLVT share                            5.8%
global placement overflow             0.099
====================================  ==========================

The worst paths at SS are those of the phase accumulator loop, which are
also the worst register-to-register paths:

::

   registers, clk to clk (ps)   94.5 (u_nco.phase_q[29]$_DFF_P_/D)
   u_nco.phase_q[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.57  853.09   94.48 (MET)
   u_nco.phase_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  945.11  844.56  100.54 (MET)
   u_nco.phase_q[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  945.70  842.95  102.75 (MET)

Synthesis timed the same netlist at -59.2 ps with ideal clocks. The timing
repair of the floorplan and placement steps sizes cells and swaps them to
SLVT, which took the SLVT share from 5.2% to 5.8%. The picture of this run is
``runs/placed.png``.

The early sign-off run on the placed DEF passed the taps, the constraints
and the exceptions, and failed the constraints of the shift mode:

::

   PASS  placement    2 of 2 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 131 s
   PASS  constrained  19 of 19 items passed, 131 s
   FAIL  sdc          19 of 21 items passed, 131 s
           fail input_delay/shift: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)

4 M7 straps and their vias
==========================

The first grid widened the M7 straps over the macro columns to 0.544 um.
The V5 and V6 rules of the kit's DRC deck were run in KLayout on the
floorplan DEF, read with the technology and cell LEFs. Every V6 cut under a
0.544 um strap broke the rule that a V6 cut spans the full width of its M7
strap, because the grid generator can only fill such a strap with square
cuts, and the kit has a bar via for 0.288 um straps alone. The M7 straps
are now all 0.288 um, with a second pair in every pitch over the macro
columns, which gives the same M7 metal there. The faults found are listed
below.

=============================  ============  ============
Rule                           0.544 um M7   0.288 um M7
=============================  ============  ============
V6.M7.AUX.2 (cut spans M7)     21,252        0
V6.S.1-2-3 (45 nm spacing)     0             0
V5.S.1-2-3 (33 nm spacing)     0             0
V5.M6.AUX.2 (cut spans M6)     2             2
=============================  ============  ============

The two V5 faults lie inside the kit's own M5 to M6 bar via cell, which the
stock grid of the platform uses as well. This check used abstract views
only and stands in for the full deck, which runs at sign-off.

A static drop estimate at SS (0.2 activity, 40 mW, the chip's M8 straps
every 25 um as sources) gave 3.5 mV at the macros and no more than that
anywhere away from the root clock gates. At the gate ``u_cg_slots`` it gave
55 mV, because before the tree that gate alone drives the whole slot clock
net. The drop of the routed design is judged at sign-off.

5 Placement density
===================

The first settings packed the cells at a fixed density of 60% and put the
pins two tracks apart, which gathered the 129 ADC pins in 14 um of the west
edge. The density now follows the design, a quarter of the way from the
even spread to full, and the pins are at least 0.4 um apart, which spreads
the ADC pins over 55 um. On the netlist of this run both settings gave the
same slack, as listed below.

====================================  ============  ============
Setting                               Slack, SS     I/O wire
====================================  ============  ============
density 60%, pins 2 tracks apart      +94.0 ps      30,934 um
density lower bound + 25%, 0.4 um     +94.5 ps      33,605 um
====================================  ============  ============

On two earlier netlists the same change gave +61.2 to +90.1 ps and +74.0
to +82.6 ps. The gain is therefore of the order of the spread between runs,
and the setting is kept because it spreads cells and pins evenly.

6 Scan
======

Every flip-flop was swapped to its scan twin after the floorplan (5,247,
none behind a data inverter) and stitched after the first global placement.
The chains are listed below.

=========  =====  ===========  ===========================================
Chain      Clock  Flip-flops   Order
=========  =====  ===========  ===========================================
0 to 5     clk    733 each     strips of equal count, west to east
6          clk    727          the east strip
7          pclk   122          the APB side of the bridge
=========  =====  ===========  ===========================================

Each chain runs up the west half of its strip and down the east half in
bands of ten rows, so that it starts and ends near the south edge. The mean
distance between neighbours in a chain was 3.1 um after placement.
``scan_en`` drives 8 chain buffers and one buffer for the three clock gates'
test enables, and the chain buffers drive 223 leaf buffers of 24 flip-flops
each. No chain ends on a synchronizer's first stage.

7 Unmet and unchecked
=====================

- Hold is not repaired before the clock tree, so the -7.9 ps at FF stands
  until then.
- 18 endpoints are unconstrained in the functional mode: the 8 scan
  outputs, the 8 first scan inputs of the chains and the first stages of
  the two reset synchronizers. The early sign-off run accepted the last two
  as bounded by their maximum delays. It failed the constraints of the
  shift mode, because the specification's limits give no budget for the
  scan ports. That run used a design description of the flow's own,
  since the project had none yet.
- The static drop of section 4 is an estimate before the tree.
- The clock tree, routing and the later steps were not run.
- The netlist has about half the 50,000 cells of the plan.
