.. ===========================================================================
.. signoff_routed.rst : first whole sign-off run on the routed layout
.. ===========================================================================

======================================
Run: sign-off on the routed layout
======================================

1 Run
=====

The sign-off command ran once in full on the routed layout of commit 7e610ff
(``signoff run signoff/usedom_cdr.toml -j 4``, 42 minutes), with the IR feed
points of the aligned M8 straps. The shifted variant ran its power and IR
checks alone. The verdict was FAIL, with 20 checks passed and 5 not
applicable:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  power        3 of 4 items passed
   ERROR ir           0 of 1 items passed
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.09133 hold_slack_ns=0.008483 core_area_um2=18190 cell_area_um2=4396.4

2 Misses and what followed
==========================

The table below gives each miss, its cause and what was done.

===========  ==========================================  ==========================================
Check        Cause                                       Action
===========  ==========================================  ==========================================
structure    ``apb_addr[1:0]`` unread, which the         listed under ``[[allow]]`` with that
             interface specifies                         reason, and passed on a second run
crossings    149 crossings with no ``[[crossing]]``      open item; the drafts of the run name
             entry                                       the schemes to be written
power        the bench loads the tables with ``pclk``    open item; the bench needs a plusarg that
             at 1.3 ns, faster than mode func's 10 ns    keeps ``pclk`` at 10 ns
ir           follows from power, for both positions      open item
record       no row in the figures file yet              open item, until a run passes the bench
bench and    the run ``test=slips`` was renamed in       passed on a second run of the bench;
three more   the middle of the run                       coverage and mutants not judged yet
===========  ==========================================  ==========================================

The open items stand in the pending list of the sign-off configuration. The
failures of bench, coverage, mutants and gatesim all came from the one run
name that changed while the command was running. A second run of design and
bench on the same tree passed 16 of 16 bench items.

3 Own checks on the same layout
===============================

The own checks of ``make signoff`` all passed on the same layout. Their
figures are given in the table below.

========================  ==================  ==================
Check                     Figure              Target
========================  ==================  ==================
SLVT share                5.6%                at most 28%
utilization               45.8% floorplan     46% +/- 1 point
scan shift                8 chains, 0 wrong   every chain
four-state reset          0 unknown of 687    none unknown
idle power                6.8%                at most 15%
clock insertion, skew     224.0 ps, 24.6 ps   300 ps, 30 ps
========================  ==================  ==================

The idle power was computed with the typical-corner SPEF of this run. The
utilization is that of the
floorplan check on the same run of the flow (47.8% once routed), and the
clock figures are those of the layout flow's clock report on the final
database.
