.. ===========================================================================
.. macro_margin.rst : timing margin of the SRAM paths
.. ===========================================================================

=====================================
Run: SRAM timing margin
=====================================

1 Method
========

Every path into or out of the ten SRAM macros is timed with the kit's
typical-only macro views, whose delays the constraints derate by 10%.
``make macro-margin`` times the final layout once per mode and corner
(func and shift, SS with maximum RC and FF with minimum RC), on the SPEF
files that the sign-off run extracted, with the mode's constraints
(``scripts/macro_margin.tcl``). For each macro group (the eight tables,
``fakeram7_128x64``, and the two capture banks, ``fakeram_256x64``) and
each pin class it reports the worst setup and hold slack.

The margin factor of a path is the factor by which the macro's own part of
that path may grow before its slack reaches 0. That part is the setup or
hold check on an input path (50 ps in both views) and the clock-to-output
delay, as derated, on a read path (239.8 ps late, 196.2 ps early). A slower
macro only adds to the hold slack of a read path, which therefore gets no
factor. The clock pin has no setup or hold check, so its row gives the
minimum-period check of 157 ps. The smallest factor of each group was then
confirmed by timing again with the macro cells' delays and checks scaled by
it, early and late, on top of the constraints' derates. In all eight
sessions the first path then stood at 0.000 ps.

The factor that a slow macro needs is taken from the kit's cells, since the
macros have no SS view. The largest SS to TT ratio at 40 ps clock slew and
5.76 fF is that of ``DFFHQNx1_ASAP7_75t_L`` clock-to-QN, 1.43 (90.19 against
63.02 ps); ``BUFx2_ASAP7_75t_L`` gives 1.38 and 1.33. The SS sessions are
held to 1.43. At FF the same flip-flop's hold time is 0.94 to 0.97 of TT
and its clock-to-output 0.74, so the FF sessions are held to the typical
view, a factor of 1.00. ``scripts/macro_margin.py`` prints MACRO MARGIN PASS
only when every factor reaches its need, every table was read whole, and
every scaled session lands at 0 ps within 1 ps.

2 Results
=========

The run on the layout of commit 9117757, with the parasitics of
``signoff run --only parasitics,slack`` on that layout, gave the figures
below for the functional mode (setup and hold slack of the worst path of
the class, and the smallest factor of the class).

=======  ==========  =================  =================  ===============  =============
Group    Pins        Setup SS / FF      Hold SS / FF       Factor SS / FF   Limited by
=======  ==========  =================  =================  ===============  =============
tables   address     434.9 / 673.9 ps   88.4 / 18.8 ps     2.77 / 1.38      hold
tables   write data  422.3 / 646.9 ps   82.9 / 16.8 ps     2.66 / 1.34      hold
tables   enables     546.3 / 726.3 ps   88.2 / 24.1 ps     2.76 / 1.48      hold
tables   clock       843.0 ps           none               6.37             min period
tables   read data   619.1 / 665.8 ps   177.0 / 180.2 ps   3.58 / 3.78      setup
banks    address     528.4 / 711.9 ps   88.0 / 21.0 ps     2.76 / 1.42      hold
banks    write data  397.4 / 644.2 ps   74.1 / 15.8 ps     2.48 / 1.32      hold
banks    enables     583.7 / 742.6 ps   91.4 / 19.4 ps     2.83 / 1.39      hold
banks    clock       843.0 ps           none               6.37             min period
banks    read data   530.8 / 634.3 ps   198.2 / 191.0 ps   3.21 / 3.65      setup
=======  ==========  =================  =================  ===============  =============

Shift mode gave the same factors within 0.02 (the shift period is 10 ns, so
its read paths have factors above 40). Every factor meets its need, and the
summary ended in MACRO MARGIN PASS. The worst slack of all paths in each
session equalled the sign-off run's within 0.1 ps (func SS setup 91.330 ps,
func FF hold 8.483 ps).

.. code-block:: text

   banks    data     func   SS         397.4      74.1    2.48  1.43  hold
   banks    data     func   FF         644.2      15.8    1.32  1.00  hold
   banks    func   FF      1.317     0.000  setup 232.2 ps, hold 8.5 ps
   MACRO MARGIN PASS

3 Reading
=========

At SS every group keeps at least 2.48 times its macro delays and checks,
well above the 1.43 that the kit's cells slow down by, so a slow macro
leaves every path met. What limits is hold into the macros at FF. The
write data of the capture banks hold by 15.8 ps against the views' 50 ps,
so their hold check may grow to 65.8 ps, a factor of 1.32. That is below
the SS ratio of 1.43 but above the need at FF, where the kit's flip-flops
hold for less time than at TT. A production FF view that asks for more
than 65.8 ps of hold on any SRAM input would need the inputs repaired again.

4 Checks and limits
===================

- The summary failed, as it must, on a session table with one slack set to
  -3.0 ps (``MACRO MARGIN FAIL banks (data hold func FF slack -3.0 ps)``), on
  a table cut short, on a missing table and on a row with no factor.
- The factor takes the macro's part of a path to grow in proportion. The
  platform's macro tables do not vary with slew or load, so a production
  view whose delays do would shift the figures.
- Write-data bits 49 and 50 of each capture bank are tied low and are
  untimed.
- The need at SS comes from standard cells, not from a slow view of these
  macros, which the kit does not have.
