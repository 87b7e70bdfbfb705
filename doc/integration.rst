.. ===========================================================================
.. integration.rst : integration notes for the chip
.. ===========================================================================

==================================
Usedom-CDR integration notes
==================================

1 Design
========

Usedom-CDR is the equalizing clock-recovery engine of one input channel. It
is delivered as one flat ASAP7 hard macro, ``usedom_cdr``, clocked at
1.1 GHz, and the ASIC places four of them. Its function, ports and registers
are given in the *Usedom-CDR engine specification* and the *Usedom-CDR
interface* documents. Figures that rest on the SRAM macros are estimates,
because the kit's views of those macros are typical-only.

These notes describe release 4.1, release 4.0 with a mend in the APB
bridge, laid out again in the footprint, pins, pin positions and feed
points of 4.0. A high-half table write cut by an APB reset now stores the
low half staged before the reset, if it is executed (*Usedom-CDR
interface*, section 5.2). Release 4.0 is a derivative of release 3.0 for a
chip that places its four engines in less area. It has the function and the ID
(0x55430102) of releases 3.0 and 2.1, the same ports, pin sides and pin
order, the same clocks and modes and the 1.1 GHz grade. The eight slot
tables are the kit's two-port register file ``fakeregfile_128x64`` in place
of the single-port ``fakeram7_128x64``, and the outline is derived again at
46% (*Usedom-CDR engine specification*, sections 17 and 18). What changes
for the chip with 4.0 is listed below. The views, clock insertion, power,
scan chains and SRAM factors give the figures of 4.1, and the other
sections hold for both.

- The footprint is 146.88 x 123.12 um (18,083.9 um2), 1,295 um2 or 6.7%
  smaller than that of 3.0 (section 3).
- The pins keep the sides and the order of 3.0 and are spread on the
  shorter sides, so every pin position changes (section 3).
- New views of every kind (section 2), with a new clock insertion
  (section 4).
- The feed points of the M7 supply pins move with the outline (section 6).
- The SRAM timing requirement covers the register file's pin classes
  (section 9).
- Standard-cell power at full load is 18.46 mW (4.0: 18.42 mW, 3.0:
  18.54 mW), and each table is taken at 3.3 mW as before (section 7).

Release 3.0 stays rebuilt from its own commit, 5925c6e, and drops into the
place of 2.1. Release 4.0 needs the new footprint, and 4.1 drops into the
place of 4.0.

2 Views
=======

The views of release 4.1 come from the release run of commit 3fe2575
(*Run: release 4.1*), where ``make release`` builds them into
``build/handoff`` and reads each of them back. Those of releases 1.0, 1.1,
2.0, 2.1, 3.0 and 4.0 are rebuilt from their own commits, ec0916a, 25484f9,
9489651, 6aa6aa7, 5925c6e and 1929a5b. Every pin of the 4.1 abstract has
the name, layer, direction, size and side of the 3.0 abstract, and the pins
of each side stand in the same order. The views are listed below.

===========================  ==============================================
File                         Content
===========================  ==============================================
``usedom_cdr.gds``           layout
``usedom_cdr.lef``           abstract: pins, obstructions on M1 to M7, M7
                             supply pins
``usedom_cdr_func_ss.lib``   timing model, functional mode, SS
``usedom_cdr_func_ff.lib``   timing model, functional mode, FF
``usedom_cdr_shift_ss.lib``  timing model, scan shift, SS
``usedom_cdr_shift_ff.lib``  timing model, scan shift, FF
``usedom_cdr.v``             netlist, without taps, fill and decap cells
``usedom_cdr_ss.spef``       parasitics for SS (max RC)
``usedom_cdr_ff.spef``       parasitics for FF (min RC)
``usedom_cdr_func.sdc``      constraints of the functional mode
``usedom_cdr_shift.sdc``     constraints of scan shift
===========================  ==============================================

Each timing model holds one cell, ``usedom_cdr``, in a library named as its
file. It was written with only its own corner loaded and without port
drivers, so its arcs start at the block's pins and include the clock
insertion inside the block. The SS and FF SPEF files carry the same values,
because the kit has one set of extraction rules. The SDC files name the
register at the mean clock arrival of the final clock tree as the reference
of every port delay, and need no other script. The netlist with these
SPEF and SDC files gives the slack of the sign-off run within 1 ps.

3 Outline and pins
==================

The die is 146.880 x 123.120 um (3.0: 152.064 x 127.440 um), with the long
side west to east, and the core is 142.560 x 118.800 um, placed 2.160 um
inside the die on every side. Every signal pin lies on the die edge,
0.084 um deep and 0.024 um wide, and pins are at least 0.384 um apart and at
least 5 um from the corners. Each pin's position along its side is that of
3.0 scaled by the ratio of the side lengths and put on its layer's track.
The sides are listed below (*Run: two-port tables in a smaller outline*),
with positions measured from the south-west corner.

=====  =====  ==================================  ====  ======================
Side   Layer  Ports                               Pins  Span (um)
=====  =====  ==================================  ====  ======================
west   M4     ``adc_data``, ``adc_valid``         129   y 43.692 to 97.116
east   M4     ``ui_center``, ``ui_decision``,     128   y 20.316 to 73.308
              ``ui_valid``, ``ui_phase``
north  M5     ``pclk``, ``presetn``, ``clk``,     4     x 67.884 to 79.164
              ``rst_n``
north  M5     ``apb_*``                           85    x 83.340 to 141.756
south  M5     ``scan_en``, ``scan_in``,           17    x 5.004 to 73.308
              ``scan_out``
south  M5     ``cap_*``, ``trig_*``               68    x 97.932 to 141.756
=====  =====  ==================================  ====  ======================

The abstract blocks M1 to M7 over the whole die, so the chip reaches the
signal pins from outside the outline. M8 and M9 over the block are the
chip's own.

4 Clocks and resets
===================

The chip provides the clocks below. ``clk`` and ``pclk`` are asynchronous to
each other, and the block needs no phase relation between them. The only
crossing is the APB bridge, which synchronizes its own request and
acknowledge.

=========  ==============  ==============  =======================================
Clock      Functional      Scan shift      Ports timed against it
=========  ==============  ==============  =======================================
``clk``    1.1 GHz         100 MHz         ``adc_*``, ``ui_*``, ``cap_*``,
                                           ``trig_*``, ``scan_in[6:0]``,
                                           ``scan_out[6:0]``
``pclk``   100 MHz         100 MHz         ``apb_*``, ``scan_in[7]``,
                                           ``scan_out[7]``
=========  ==============  ==============  =======================================

The clock insertion from each clock pin to the block's registers is given by
the timing models, and the chip's tree must balance against it. At the
sharpest clock edge the models of release 4.1 give the figures below (*Run:
release 4.1*), from the earliest to the latest clock pin inside the block.
The earliest ``clk`` pins are the SRAM clock pins, which are clocked ahead of
their registers. Release 4.0 gave 138.0 to 192.9 ps at SS and 80.9 to
121.2 ps at FF for ``clk``, and 55.5 to 67.3 ps and 36.6 to 41.2 ps for
``pclk``.

=========  ==================  ==================
Clock      SS (ps)             FF (ps)
=========  ==================  ==================
``clk``    130.2 to 194.7      78.2 to 121.1
``pclk``   62.8 to 70.1        37.5 to 40.6
=========  ==================  ==================

The timing models give the shortest ``clk`` period between registers at SS
as 889.1 ps, 19.9 ps under the 909 ps of the grade. With the port budgets
the sign-off run leaves 8.9 ps at SS, on the path from ``cap_ready``.

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous, and
each may rise and fall at any time relative to either clock. Inside the
block each passes a two-flop synchronizer of its own domain and then acts as
a synchronous reset, so its clock must run while it is low. Each must be
held low for at least 4 cycles of its own clock. The two resets are
independent, and either may be released first: the effect of each alone, and
of an APB transfer across a core reset, is given in section 5 of the
*Usedom-CDR interface* document. The core leaves reset 10 ``clk`` cycles
after ``rst_n`` is first sampled high.

5 Port timing budgets
=====================

The port budgets of the specification are counted from the mean clock
arrival at the block's registers, with an RVT ``BUFx4`` driving each input
and 5 fF on each output. They keep their picosecond values at 1.1 GHz, so
the chip keeps what it had with release 2.1, and the block's part of each
port path is 91 ps shorter. The timing models turn them into arcs at the
pins.
An input budget is the time after the clock edge by which the chip must
present the data, and an output budget is the time that the chip keeps for
itself before the next edge. The minimum delay of every port is 0: the block
assumes that an input may change at the mean clock arrival at its
registers, and its hold repair meets that with 5% OCV on both clock paths
and 8 ps of uncertainty. The chip can check its neighbours against that
assumption. About 300 of the block's hold buffers sit behind its inputs,
most of them two for each ``adc_data`` bit, and a neighbour that guarantees
about 20 ps of minimum input delay at the mean would make most of them
unnecessary in a later release.

===========================================  =========  ===========  ==================
Ports                                        Clock      Direction    Budget
===========================================  =========  ===========  ==================
``adc_data``, ``adc_valid``                  ``clk``    in           400 ps
``ui_center``, ``ui_decision``,              ``clk``    out          450 ps
``ui_valid``, ``ui_phase``
``cap_ready``, ``trig_event``, ``trig_run``  ``clk``    in           550 ps
``cap_data``, ``cap_valid``                  ``clk``    out          550 ps
``apb_*``                                    ``pclk``   in and out   4.0 ns
``scan_in``, ``scan_out`` (shift only)       ``clk``,   in and out   4.0 ns of 10 ns
                                             ``pclk``
===========================================  =========  ===========  ==================

``rst_n`` and ``presetn`` are bounded only by one period of their own clock
from the pin to the first synchronizer stage. ``scan_en`` is held by the
mode and is not timed as data.

6 Power grid
============

The block's supply pins are its M7 straps, which run north to south from
y = 2.151 to 120.969 um. They are 0.288 um wide and alternate between VDD
and VSS every 2.7 um, and every 1.35 um over the six macro columns, which
gives 37 VDD and 36 VSS straps. Every macro sits at the north or south end of
these straps and draws its current from there.

The chip feeds the block from its own M8 straps, which run west to east
across the M7 pins, a VDD and a VSS strap at each position. The straps must
be at most 25 um apart, and the outermost must lie within 10 um of the north
and south die edges (*Usedom-CDR engine specification*, section 9). The
static drop inside the block was computed from the points where the M8
straps cross the M7 pins (*Run: IR-drop feed points*), with 3.3 mW for each
table and 4.4 mW for each capture bank (the 1.0 GHz figures scaled with the
clock) on top of the macros' own views at the workload's activity, as listed
below (*Run: two-port tables in a smaller outline*). Release 3.0 read 0.89%
and 1.42%.

==========================================  ======  ===================  ============
M8 straps                                   Pairs   Drop                 Limit
==========================================  ======  ===================  ============
sparsest set within the rule: y 10.00 to    6       0.88% (6.19 mV)      2% per rail
113.12 um, pitch 20.62 um
the same set shifted north by half a        5       1.15% (8.04 mV)      2% per rail
pitch, outermost 20.31 um from the edges
==========================================  ======  ===================  ============

The drops of the chip and the block add. The chip's own drop at the
crossings, the chip's share of the 2%, must therefore stay within 0.85% of
the supply (0.58% with release 3.0). The block's cells then see at most 2%
even with the straps placed as in the shifted set, which lies outside the
rule, and the sparsest set within the rule leaves 1.12%.

7 Power
=======

The workload is the sustained PRBS31 stream of the testbench at 2 samples
a UI, 8.8 Gb/s at 1.1 GHz, and idle is the same bench with ``trig_run`` low
and the readout drained. The figures below are at the typical corner with
extracted parasitics and are estimates, because the SRAM views are
typical-only. The macro figure at full load includes the specification's
3.3 mW for each table and 4.4 mW for each capture bank on top of the
macros' own views (3 mW and 4 mW for release 2.1).

=====================  ===========  ===========  ===========  ===========
Item                   Full load    Idle         Full load    Idle
                       (4.1)        (4.1)        (4.0)        (4.0)
=====================  ===========  ===========  ===========  ===========
standard cells         18.46 mW     1.32 mW      18.42 mW     1.29 mW
macros                 66.11 mW     1.29 mW      66.11 mW     1.29 mW
total, one engine      84.56 mW     2.61 mW      84.52 mW     2.58 mW
=====================  ===========  ===========  ===========  ===========

The full-load figures come from the power check of the whole sign-off run
(*Run: release 4.1*, *Run: release 4.0*), the idle ones from the idle power
check, whose own full-load figure comes from a simulation of the netlist and
differs from the sign-off command's. The standard cells take 2.10 pJ a bit
at full load (4.0: 2.09). Each table's view draws 3.09 mW at full load,
because the write gate keeps ``wclk`` still while the engine runs. The idle
macro figure is that of the macros' own views, without the specification's
allowance. The standby budget counts all four engines, about 10.4 mW idle.

The idle limit of 15% is judged at SS (0.63 V, 100 C) on the workload at a
1.0 ns ``clk`` period, 8 Gb/s, where the standard cells draw 13.70 mW at
full load and 1.19 mW idle, 8.7%, of which 0.25 mW is leakage. At 0.909 ns
the same corner gives 15.17 and 1.28 mW, 8.4% (*Run: idle power*,
section 3).

8 Scan
======

The block holds full scan in 8 chains of one clock each, 5,321 flip-flops in
all (*Run: release 4.1*). ``scan_en`` high selects
shift and also opens every clock gate through its test enable, and it must
be held low in functional operation. Both clocks run at 100 MHz in shift.
The 96 spare flip-flops are on no chain.

The chains are listed below. They are ordered leaf by leaf after the clock
tree, as in release 2.0. Every scan flip-flop has only QN, so a chain whose
flip-flops and stitching inverters add up to an odd count gives the
complement of ``scan_in`` at its ``scan_out``. The ``clk`` chains have the
lengths of release 3.0, and the ``pclk`` chain holds the 32 flip-flops that
4.1 adds to the bridge.

=====  =========  ====================  ==========================
Chain  Clock      Flip-flops            ``scan_out``
=====  =========  ====================  ==========================
0-5    ``clk``    739 each              inverted
6      ``clk``    733                   inverted
7      ``pclk``   154                   true to ``scan_in``
=====  =========  ====================  ==========================

Each chain runs from ``scan_in[k]`` to ``scan_out[k]``. No chain crosses
between the clocks, so the block holds no lockup latch. The shift models and
the shift SDC time the scan ports at 4.0 ns of the 10 ns period.

9 SRAM timing requirement
=========================

Every path into or out of the ten SRAM macros is timed with the kit's
typical-only views of ``fakeregfile_128x64`` (tables) and ``fakeram_256x64``
(capture banks), whose delays the constraints derate by 10%. The SRAM margin
run scales every delay and check of one group's view at once until the first
path of the final layout fails. The tables' pin classes are those of both
ports: read address and enable on ``rclk``, write address, data and enable
on ``wclk``, both clocks' minimum period and the read data. The mask is tied
high on all 512 pins and has no path. The factors below are those of release
4.1 at 0.909 ns (*Run: release 4.1*). Release 4.0 gave 2.03 (tables) and
2.30 (banks) at SS and 1.22 and 1.24 at FF. A production view
must stay within its typical figures times the factors below, in both modes.

=======  =========================  =====================  =====================
Corner   Need (kit's cells)         Tables                 Capture banks
=======  =========================  =====================  =====================
SS       1.43                       2.18                      2.35
FF       1.00                       1.23                      1.26 (1.25 in shift)
=======  =========================  =====================  =====================

The binding figures are hold into the macros at FF, where the tables' write
enable and the banks' data limit them, and the write data's hold at SS.
With the typical 50 ps hold check, a production FF view may ask for at most
61 ps of hold on a table input and 62 ps on a bank input. The
kit's flip-flops hold for 3 to 6% less time at FF than at TT, which suggests
that the FF views will not ask for more than the typical one, but this is an
estimate until those views exist. In the margin run, setup into the macros
keeps at least 291 ps at SS (table write data), and the read data at least
459 ps (capture banks).

10 Spare cells
==============

The block holds 48 groups of spare cells for metal-only changes after
tape-out (*Usedom-CDR engine specification*, section 8.4). Every point of the
logic area lies within 15 um of a group, in a straight line. Each group
holds two scan flip-flops (``SDFHx1``), two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, a ``BUFx2``, an ``AOI21x1`` and an ``OAI21x1``, all RVT, with every
input on the group's own ``TIELOx1`` and every output open. They are named
``spare_c<column>_r<row>_<cell><n>`` and take 72.8 um2. A spare flip-flop
is unclocked, so timing reports list its clock pin as unclocked. Their
leakage is part of the power figures of section 7, and they are counted
apart from the function's cells in every table of the run records.

Release 4.0 places the groups by the rule of release 2.0 on its own core and
uses none of them: all 576 keep their inputs tied and their outputs open, so
a metal-only change can be made on 4.0 as release 2.1 was made on 2.0. ID is
changed in metal by gating the response bits with its read decode
(*Usedom-CDR engine specification*, sections 8.4 and 15).

11 Restrictions
===============

The chip must not:

- place cells, fill or wires of its own on M1 to M7 inside the outline;
- feed the supply other than through M8 straps that cross the M7 pins as in
  section 6;
- drive ``scan_en`` high in functional operation, or run a clock faster than
  section 4 gives for the mode;
- release a reset that was held low for fewer than 4 cycles of its clock.
- use production SRAM views outside the limits of section 9 without timing
  the block again.

A scan test clocks the tables with their enables shifting, so it leaves the
table contents undefined. Software must load the tables again after a scan
test.

12 Estimates
============

The figures below rest on views or models that are not final, and are
estimates.

=========================================  ==============================================
Figure                                     Reason
=========================================  ==============================================
slack of every path through an SRAM        typical-only macro views, derated by 10%
(sections 5 and 9)
SRAM timing limits (section 9)             need at SS and FF taken from the kit's cells
macro power and the IR drop (sections 6    the specification's 3.3 mW per table and
and 7)                                     4.4 mW per bank on top of typical-only views
full-load and idle power (section 7)       typical corner and the bench's workload
DRC of the GDS                             the sign-off command judges 39 of the die's
                                           195 windows in a run, as it chooses
=========================================  ==============================================
