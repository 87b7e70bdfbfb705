.. ===========================================================================
.. scan_shift.rst : scan shift through every chain, passing and failing
.. ===========================================================================

=========================
Run: scan shift
=========================

1 Check
=======

The layout is written out as a Verilog netlist and simulated in four states
with the kit's cell models (the platform's RVT models, renamed for LVT and
SLVT) and the project's SRAM models. ``scan_en`` is held at 1 and both clocks
run at 10 ns. Each chain is traced backwards from its ``scan_out`` through
the QN and SI pins of its scan flip-flops and through any buffer or inverter
on the way, which gives its length and its polarity. Every SDFH inverts,
since it has only QN. A pseudo-random pattern of 96 bits is then shifted
into every ``scan_in`` at once, and each bit must leave ``scan_out`` exactly
one chain length later, inverted where the chain holds an odd number of
inversions.

The check fails when the trace does not reach ``scan_in``, when a scan
flip-flop is on no chain, or when any checked bit is wrong or unknown.
``make scan-shift`` runs it on the final layout.

2 Passing run
=============

The placed design of commit 0df25d5 (``CHECKS_DEF`` set to the flow's placed
DEF) and the routed layout of commit 7e610ff both passed with the same
chains. The whole check, netlist, trace and simulation, takes under a
minute. From the routed run:

::

   chain  flip-flops  inverters  scan_out
       0         733         32  inverted
       6         727         10  inverted
       7         122          0  true
   SCAN CHAINS PASS: 5247 flip-flops on 8 chains

   chain  length  polarity  bits checked  wrong
       0     733  inverted            96      0
       7     122      true            96      0
   SCAN SHIFT PASS: 8 chains, 5247 flip-flops

The inverters on chains 0 and 2 to 6 come in pairs from placement repair,
so the polarity of every ``clk`` chain is that of its odd length.

3 Seen failure
==============

In a copy of the same DEF, the SI pin of the 300th flip-flop before
``scan_out[3]`` (``u_slot[2].u_core.product_sum[8]``) was taken off its net
and tied low. The trace stopped at the tie cell, and the simulation, given
the chain lengths of the intact design, saw chain 3 fail. The results are
in the table below.

::

       3         300          0  broken: meets cut_tie (TIELOx1_ASAP7_75t_L/L)
   4814 of 5247 scan flip-flops are on a chain
   SCAN CHAINS FAIL

   chain 3, edge 733: scan_out 0, expected 1
       3     733  inverted            96     47
   ERROR: scripts/scan_shift_tb.sv:152: SCAN SHIFT FAIL: 1 of 8 chains

A length one too long for chain 0, given by hand, failed as well (45 of 96
bits wrong), so a chain that is one flip-flop short or long is seen.

=========================  ==============  ===============
Case                       Trace           Shift
=========================  ==============  ===============
placed design              pass            pass, 0 wrong
routed layout              pass            pass, 0 wrong
chain 3 cut                broken at 300   47 of 96 wrong
chain 0 length + 1         not traced      45 of 96 wrong
=========================  ==============  ===============

4 Not covered
=============

Capture through the scan flip-flops (``scan_en`` 0 for one cycle) is not
simulated.
