.. ===========================================================================
.. apb_table_take.rst : staged low half cut by an APB reset
.. ===========================================================================

============================================
Run: APB reset at the take of a table write
============================================

1 Failure
=========

The resets run of the testbench places an APB reset at seven offsets
(-3 to +3 ``clk`` cycles) around the edge at which the core side takes a
high-half table write that waited through a core reset. The word must read
as before, or as the new high half over the low half staged before the
reset (interface, sections 4 and 5.2). On the bridge of release 4.0 the run
failed at offsets 0 and 1 at every period tried:

::

   ERROR 89321.8 ns cycle 98264: APB reset 0 cycles from the take of a table write waiting
     through a core reset: word 0xf97cd7ea00000000, before 0xb36a2b1cfb311dfd,
     written 0xf97cd7ea over 0xb618710b staged
   REPORT directed checks: 150, 2 failed
   BENCH FAIL (6 errors)

2 Cause and fix
===============

The core side took the staged low half from ``table_low`` when it accepted
the request on the synchronized level, two ``clk`` edges behind the request.
The APB reset clears ``table_low`` at the same ``pclk`` edge at which it drops
the request. After a core reset the bridge's settle count holds the accept
back by 31 cycles, so the accept can fall into that lag and take the cleared
register, or in silicon any mix of its old bits and zeros. The address, the
direction and the data could not change there, because they load only at an
accepted setup, which needs the request low.

The staged low half now travels with the request: ``hold_low`` loads
``table_low`` at the accepted setup, with the address and data, and the
core side takes ``request_low`` from it. No reset clears the held fields.
The response registers that the ``pclk`` side takes on the synchronized
acknowledge are ``clk`` registers without a reset, loaded only on an
acknowledge, so they had no such cause. The crossing waiver of the request
now names ``hold_low``.

3 Runs
======

The resets run with the crossing assertions bound in the bridge, on the RTL
of commit d88d846 against that of 51aa2df:

==========  ====================  ====================
Period      Before (51aa2df)      After (d88d846)
==========  ====================  ====================
0.8 ns      2 of 7 offsets fail   pass, 0 assertions
0.909 ns    2 of 7 offsets fail   pass, 0 assertions
1.0 ns      2 of 7 offsets fail   pass, 0 assertions
==========  ====================  ====================

The sign-off fault check applies ``tb/faults/request_low_from_staging.patch``,
which takes ``request_low`` from ``table_low`` again, and requires the bench
to fail. The three crossing faults of the bridge were rebased on the new
lines. The layout and sign-off figures of the change are in the release
record.
