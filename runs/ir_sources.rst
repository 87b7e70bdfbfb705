.. ===========================================================================
.. ir_sources.rst : IR-drop feed points, placed and routed
.. ===========================================================================

==========================
Run: IR-drop feed points
==========================

1 Generator
===========

The block is fed where its M7 supply pins cross the chip's M8 straps
(specification, section 9). The integration notes allow those straps at
most 25 um apart, the outermost within 10 um of the north and south edges.
``scripts/ir_sources.tcl`` takes the sparsest such set: the outermost straps
exactly 10 um inside the die, and the fewest straps evenly between them. The
second set is the first shifted north by half a pitch, less any strap that
then leaves the die. One pair of M8 straps (VDD and VSS) is taken at each
position, so both nets are fed at the same heights.

The generator reads the M7 straps of each supply net from the DEF and writes
one point on the strap's center line at each M8 height that the strap spans.
The two files are included by the sign-off configuration, the aligned one by
default and the shifted one with ``-D straps=shifted``. ``make ir-sources``
writes them again from the final DEF.

2 Runs
======

The placed design of commit 0df25d5 has a die of 152.06 x 127.44 um and M7
straps from y = 2.15 to 125.29 um. The generator gave the sets below, and
the routed layout of commit 7e610ff gave the same straps and points, so the
committed files differ only in the DEF that their header names.

========  ======  =======================================  ==================
Set       Straps  M8 heights (um)                          Feed points
========  ======  =======================================  ==================
aligned   6       10.00 to 117.44, pitch 21.49              VDD 258, VSS 252
shifted   5       20.74 to 106.70, pitch 21.49              VDD 215, VSS 210
========  ======  =======================================  ==================

VDD has 43 M7 straps and VSS 42, twice as dense over the macro columns as
elsewhere. In the shifted set the outermost straps are 20.74 um from the
south and north edges, where the macros sit.

3 Not covered
=============

The IR drop itself has not been computed. A first trial of the sign-off
command's power and IR checks on the placed design stopped at extraction,
since nothing was routed. On the routed layout, the shifted variant
(``-D straps=shifted --only power,ir``) stopped one step later, at the
workload's clock periods:

::

   ERROR ir           0 of 1 items passed, 463 s
           error run: the workload's power is not known (period/pclk: the workload
           test=workload runs pclk at 1.3 ns, and the mode func signs it off at 10 ns;
           pass the bench that period in power.workload)
   FAIL  power        3 of 4 items passed, 463 s

The bench loads the coefficient tables with ``pclk`` at 1.3 ns and returns it
to 10 ns before the load window, but the command holds the whole run to the
constraints' periods. The bench needs a plusarg that keeps ``pclk`` at 10 ns,
named in ``power.workload``. Until then neither strap position has a drop,
and it is not known whether the command accepts every point as lying on its
net's wires.
