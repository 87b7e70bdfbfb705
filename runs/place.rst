.. ===========================================================================
.. place.rst : floorplan and placement of the whole engine
.. ===========================================================================

==========================
Run: floorplan and place
==========================

1 Run
=====

The engine was taken from its netlist through global placement, scan
stitching and detailed placement by ``make place`` with the flow of commit
6e4956d, on 6 threads. The netlist was synthesized from the RTL of the same
commit by the synthesis script ``tools/synth.tcl``, which was not yet in the
repository, into the flow's own build folder, because the project's
synthesis output still held an earlier partial netlist. The functional
constraints ``constraints/usedom_cdr_func.sdc`` were read as they stood in
the working tree, where they were not yet committed. The netlist has 24,308
cells, 5,207 of them flip-flops.

Timing is that of the placed design at SS with ideal clocks and wires
estimated from placement, with the scan flip-flops and the three root clock
gates in place, 5% early and late derates and 30 ps setup and 8 ps hold
uncertainty from the constraints.

2 Floorplan
===========

The outline is derived from the netlist at 46% utilization, counting every
flip-flop at the area of its scan twin, and the core height is rounded to
8 rows so that the macro edges stay on the M4 pin pitch. The figures of the
floorplan are listed below.

=================================  ==========================
Item                               Value
=================================  ==========================
cell area, scan flip-flops counted 4,024.0 um2
macro area                         4,293.7 um2
core                               147.74 x 123.12 um (1.200:1)
die                                152.06 x 127.44 um
utilization at the floorplan       45.73%
rows, after cutting at macros      1,398
taps and end caps                  677 and 2,796
=================================  ==========================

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

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um and M7 straps
every 2.7 um, which are the supply pins. The M7 straps whose pair crosses a
macro column are 0.544 um wide and the others 0.288 um. Macro grids put M5
straps at 2.7 um across each macro's M4 supply pins. The pin placer put all
431 signal pins on their sides.

3 Placement and timing
======================

The placed design meets the clock with 82.6 ps to spare. The figures of the
run are listed below.

====================================  ==========================
Item                                  Value
====================================  ==========================
placed cells (no taps)                26,205
cell area                             4,185.7 um2
utilization after placement           46.62%
worst setup slack, SS                 +82.6 ps
total negative slack, SS              0
worst setup slack, FF                 +226.5 ps
worst hold slack, FF (before tree)    -5.4 ps
SLVT share                            6.1%
global placement overflow             0.099
====================================  ==========================

The worst paths at SS are those of the phase accumulator loop, which are
also the worst register-to-register paths:

::

   registers, clk to clk (ps)   82.6 (u_nco.phase_q[15]$_DFF_P_/D)
   u_nco.phase_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.28  864.65   82.63 (MET)
   u_nco.phase_q[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  951.60  867.35   84.26 (MET)
   u_nco.phase_q[29]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  939.95  855.14   84.81 (MET)

The placed DEF passed the taps, the constraints and the exceptions of the
early sign-off run. Its picture is ``runs/placed.png``.

4 Placement density
===================

The first settings packed the cells at a fixed density of 60% and put the
pins two tracks apart, which gathered the 129 ADC pins in 14 um of the west
edge. The density now follows the design, a quarter of the way from the
even spread to full, and the pins are at least 0.4 um apart, which spreads
the ADC pins over 55 um. On the same netlist the slack rose as listed below.

====================================  ============  ============
Setting                               Slack, SS     I/O wire
====================================  ============  ============
density 60%, pins 2 tracks apart      +74.0 ps      30,558 um
density lower bound + 25%, 0.4 um     +82.6 ps      29,714 um
====================================  ============  ============

On a netlist of an earlier working copy of the RTL the same change gave
+61.2 and +90.1 ps, and on that of commit e487266 +83.8 and +85.3 ps, so
the gain is real but of the order of the run-to-run spread.

5 Scan
======

Every flip-flop was swapped to its scan twin after the floorplan (5,207,
none behind a data inverter) and stitched after the first global placement.
The chains are listed below.

=========  ====  ===========  ===========================================
Chain      Clock Flip-flops   Order
=========  ====  ===========  ===========================================
0 to 5     clk   727 each     strips of equal count, west to east
6          clk   723          the east strip
7          pclk  122          the APB side of the bridge
=========  ====  ===========  ===========================================

Each chain runs up the west half of its strip and down the east half in
bands of ten rows, so that it starts and ends near the south edge. The mean
distance between neighbours in a chain was 3.0 um after placement.
``scan_en`` drives 8 chain buffers and one buffer for the three clock gates'
test enables, and the chain buffers drive 223 leaf buffers of 24 flip-flops
each. No chain ends on a synchronizer's first stage.

6 Unmet and unchecked
=====================

- Hold is not repaired before the clock tree, so the -5.4 ps at FF stands
  until then.
- 18 endpoints are unconstrained in the functional mode: the 8 scan
  outputs, the 8 first scan inputs of the chains and the first stages of
  the two reset synchronizers. The early sign-off run accepted the last two
  as bounded by their maximum delays. It failed the constraints of the
  shift mode, because the specification's limits give no budget for the
  scan ports. That run used a design description of the flow's own,
  since the project had none yet.
- A static drop estimate at SS (0.2 activity, 40 mW, M8 straps every 25 um
  as sources) gave 3.4 mV at the macros and up to 13.9 mV elsewhere, but
  46.6 mV at the root clock gate ``u_cg_slots``. Before the tree that gate
  alone drives the whole slot clock net, so the figure is not that of the
  routed design. The drop is judged at sign-off.
- The clock tree, routing and the later steps were not run.
- The netlist has about half the 50,000 cells of the plan.
