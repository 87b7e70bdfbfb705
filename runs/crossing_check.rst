.. ===========================================================================
.. crossing_check.rst : assertions of the APB bridge's qualified crossings
.. ===========================================================================

==============================================
Run: crossing check of the APB bridge
==============================================

1 Rule and check
================

The APB bridge crosses between ``pclk`` and ``clk`` with a four-phase
handshake. Address, direction and data are held on the ``pclk`` side while
the request is high and are taken in ``clk`` only when the synchronized
request finds the bridge idle. The response is held on the ``clk`` side
while the acknowledge is high and is taken in ``pclk`` only on the
synchronized acknowledge. The sign-off configuration states this rule for
its crossing check, which judges the structure alone.

Control mutant 106 of the sign-off command's draw holds ``accept`` at 1 in
the load of ``request_write``, so that register samples ``hold_write`` in
every ``clk`` cycle. The held field is stable whenever the core reads it,
so no output differs in simulation, and the mutant survived every bench
run. In silicon the register would sample a field in the cycle in which
``pclk`` changes it.

``tb/cdr_bridge_crossing_check.sv`` is bound into every ``cdr_apb_bridge``
and asserts the rule at each edge:

- ``request_addr``, ``request_write``, ``request_wdata`` and
  ``request_low`` change only at a ``clk`` edge at which the synchronized
  request was high, the bridge not busy, the acknowledge low and the
  post-reset hold-off over;
- ``table_low`` changes only on the synchronized acknowledge or an APB
  reset, ``apb_rdata`` only on the synchronized acknowledge or to 0, and
  ``apb_slverr`` rises only on the synchronized acknowledge or with a
  refusal (``apb_ready`` 1, ``apb_rdata`` 0).

The sign-off bench may not reach inside the design, and the sign-off
command failed its design check (item ``bench/inside``) when the bound file
was listed among the bench files. The command's mutants are also drawn in a
flattened copy of the RTL, which has no ``cdr_apb_bridge`` to bind to. The
assertions therefore run as an own check, ``make crossing-check``, which
runs all twelve bench runs on the RTL in the four-state simulator with the
bound file added, and passes when every run ends in BENCH PASS, reports the
check bound in ``usedom_cdr_tb.dut.u_apb_bridge`` and fires no assertion
(``scripts/crossing_verdict.py``). It is part of ``make ci`` and
``make signoff``.

2 Results
=========

On commit ee20901 the check passed all 12 runs in 26 s. Three seeded faults
of the rule are listed as ``[[fault]]`` entries of the sign-off
configuration, and the command's fault check saw the crossing check fail on
each (3 of 3 items passed). Run by hand on a scratch copy, each fault left
the bench's own verdict at BENCH PASS in every run, as expected of a fault
that no port shows, while the assertions fired as listed below.

==============================  ====================================  ============  ==================
Fault                           Change                                Runs failed   Assertions fired
==============================  ====================================  ============  ==================
``mutant_106.patch``            ``accept`` stuck at 1 in the load     12 of 12      1 to 99 a run
                                of ``request_write``
``request_low_unqualified``     ``request_low`` taken on the          12 of 12      791 to 1,588 a run
                                synchronized request level alone
``table_low_unqualified``       ``table_low`` taken without the       12 of 12      791 to 1,588 a run
                                synchronized acknowledge
==============================  ====================================  ============  ==================

The verdict script also failed, as it must, when given a folder without
logs (``run workload: FAIL, no log or exit status``) and when given no run.

For mutant 106 the first assertion in run ``registers`` reads:

.. code-block:: text

   bridge crossing: request register changed without an accepted request
   (addr 000a write 1 wdata 00000000 low 00000000, was 000a 0 00000000 00000000)

3 Mutant scores
===============

``signoff run --only mutants`` on commit 9117757 (the bench unchanged)
caught 30 of 30 mutants over all modules and 19 of 20 in control logic. The
survivor is still 106, since that check runs only the sign-off bench. With
the crossing check added, 20 of 20 control mutants are caught by one of the
two, and 106 by the crossing check alone.

4 Limits
========

- In runs ``latency``, ``invalid`` and ``saturation`` the check fires on
  mutant 106 only at the first load of ``request_write`` from its unknown
  start value, before any request. In the other nine runs it fires on a
  change between two defined values (``registers`` 98 times).
- The check sees a load only when it changes the register. A load repeated
  with the same value, as while the request is held high, is not seen.
- Netlist runs have no ``cdr_apb_bridge`` module, so the check runs on the
  RTL only.
