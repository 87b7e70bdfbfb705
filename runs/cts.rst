.. ===========================================================================
.. cts.rst : clock tree of the whole engine
.. ===========================================================================

==================
Run: clock tree
==================

1 Run
=====

The clock tree was built by ``make final`` at commit a0fb9f2, which holds
the flow of commit 7e610ff, the clock report of commit f23b2e4 and the make
include of commit eb072fe, on 8 threads. The netlist was synthesized from the
RTL of that commit (24,223 cells). The placed design is the one of the
placement record: at 8 threads its summary came out identical to the run on
6 threads, at +94.5 ps and 26,083 cells.

Timing in this record is at SS and FF with wires estimated from placement
(clock wires as on M5), clocks propagated, and the functional and shift
modes read together.

2 Tree
======

The three root gates are found as the clock gates fed by the ``clk`` port.
They are moved side by side to the die center (76.0, 63.7 um), legalized and
kept under dont_touch, and the tree builder is told to copy no gate. Their
places after the run are listed below.

==================================  ===============  =========
Gate                                Place (um)       Cell
==================================  ===============  =========
``u_clock_control.u_cg_slots``      74.034, 63.990   ICGx4, L
``u_clock_control.u_cg_loop``       75.600, 63.990   ICGx4, L
``u_clock_control.u_cg_capture``    76.734, 63.450   ICGx4, L
==================================  ===============  =========

The tree builder was given a skew limit of 20 ps. It built ``clk`` with 290
buffers (latency 217.0 to 222.8 ps, 8,149 um of wire) and ``pclk`` with 8.
The ten SRAM clock pins are taken off their nets before the tree is built,
so that they get no tree of their own. Afterwards each pin gets a twin of
the leaf buffer nearest to it below its own root gate, driven from the same
net, and the tree is evened out once more with the macros on it:

::

   Macro u_slot\[0\].u_core.u_table.u_ram     on a twin of clkbuf_leaf_64__05889_       26.9 um away
   Macro u_capture.u_bank0.u_ram              on a twin of clkbuf_leaf_0__05890_        4.7 um away
   [INFO CTS-0903] Estimated: skew of clk 36.5 ps, slew 44.1 ps, ...
   [INFO CTS-0904] Round 2 kept: skew of clk 29.8 ps, slew 44.2 ps, ...

The skew in these lines is the tree builder's own, derates included. The
project's clock report measures the late arrival at every register and SRAM
clock pin at SS.

3 Insertion delay and skew
==========================

The clock report (``make check-clock``, run by the cts and final targets)
gave the figures below at SS, after the tree and again on the routed design
with extracted wires.

====================  =====  ==================  ==================
Branch                Sinks  After the tree      Routed
====================  =====  ==================  ==================
ungated               429    224.2 ps, 7.9 ps    218.1 ps, 9.6 ps
``u_cg_capture``      227    230.4 ps, 14.7 ps   214.7 ps, 15.3 ps
``u_cg_loop``         1,252  225.9 ps, 10.2 ps   216.4 ps, 12.0 ps
``u_cg_slots``        3,227  234.5 ps, 18.4 ps   224.0 ps, 20.5 ps
all sinks             5,135  234.5 ps, 18.8 ps   224.0 ps, 24.6 ps
====================  =====  ==================  ==================

Each entry is the insertion delay (latest arrival) and the skew (latest less
earliest). The targets are 300 ps and 30 ps. The SRAMs arrive at 212.8 to
214.7 ps (banks) and 219.3 to 224.0 ps (tables) on the routed design, within
the spread of their registers.

4 SRAM clock pins
=================

Three ways of hanging the SRAMs on the register tree were tried on the same
placed design, with the root gates in another order. The figures are from
the clock report after the tree, at SS.

==============================================  ==============  ========  ==========
Macro clock pins                                Macro arrival   Skew      Verdict
==============================================  ==============  ========  ==========
on the nearest leaf net                         253 to 276 ps   43.3 ps   fails
on the nearest leaf net, tree evened out        233 to 247 ps   27.0 ps   passes
on a twin of the nearest leaf buffer, evened    228 to 238 ps   18.6 ps   kept
==============================================  ==============  ========  ==========

A macro clock pin loads 25 fF, as much as some 50 flip-flops, and the tables'
pins lie up to 27 um from the nearest leaf buffer at the core edge. On the
leaf net itself the pin slowed the leaf's registers and the macro alike, and
the slot branch failed the skew target. With a buffer of its own the macro's
load is off the registers' leaf.

5 Repair
========

Setup and hold were repaired over both modes at SS and FF with a hold margin
of 10 ps. Hold repair found 704 ends short, the worst at -29.7 ps on a scan
input in shift mode, and added 1,066 buffers. The figures after the tree are
listed below.

==========================  ============  ============
Item                        SS            FF
==========================  ============  ============
setup WNS, functional       +83.2 ps      +228.2 ps
hold WNS, functional        +23.2 ps      +9.5 ps
hold WNS, shift             +23.2 ps      +10.0 ps
TNS, setup and hold         0             0
==========================  ============  ============

The design then has 27,457 cells (no taps or fill) on 4,338.2 um2, 48.01%
utilization and 5.73% SLVT. The worst setup path is the phase accumulator's,
from ``u_nco.phase_q[0]`` to ``u_nco.phase_q[29]``.

6 Clock report failing
======================

With the skew target lowered to 20 ps (``make check-clock
CLOCK_SKEW_TARGET=20``) the report fails on the routed design and make stops
with exit code 2:

::

   FAIL  u_clock_control.u_cg_slots.u_icg        3227 sinks  insertion  224.0 ps  skew  20.5 ps
   FAIL  all sinks                               5135 sinks  insertion  224.0 ps  skew  24.6 ps
   clock_report: 2 over target

7 Unmet and unchecked
=====================

- The macro views are typical only, so the SRAM arrivals and the hold at
  their inputs are estimates.
- The tree is built at SS and FF from the slow and fast libraries only. The
  clock report measures SS alone.
- The skew rose from 18.8 ps to 24.6 ps between the tree and the routed
  design, which leaves 5.4 ps to the target.
