.. ===========================================================================
.. reset_x.rst : four-state reset check, passing and failing
.. ===========================================================================

=============================
Run: four-state reset check
=============================

1 Check
=======

The simulator runs the engine in four states from X, once from the RTL and
once from the netlist of the layout with the kit's cell models and no timing.
``clk`` runs at 1.0 ns and ``pclk`` at 10 ns, and every input is known. Both
resets are held low, and from the sixth ``pclk`` edge on, when both have
acted, ``ui_valid``, ``cap_valid``, ``apb_ready`` and ``apb_slverr`` are
sampled on every falling edge of either clock. None may be unknown. The run
then goes on with transfers after both resets, a core reset alone with a
transfer inside it (refused with ``apb_slverr``), and an APB reset alone,
each followed by a transfer. A transfer that hangs or ends with the wrong
``apb_slverr`` also fails the check.

``make reset-x`` runs both, the netlist from the final layout.

2 Passing runs
==============

The RTL, the netlist of the placed design of commit 0df25d5 and the netlist
of the routed layout of commit 7e610ff all passed:

::

   687 samples of ui_valid, cap_valid, apb_ready and apb_slverr, 0 unknown; 0 transfer errors
   RESET X PASS

With the sampling started at time 0 instead, the RTL run showed the outputs
unknown before the APB reset had acted (``apb_ready x`` up to 5 ns), and the
routed netlist showed all four unknown at first (29 samples, ``ui_valid
xxxxxxxx`` at 0 ns), so both runs do start from X.

3 Seen failure
==============

In a copy of the RTL, the reset of the capture output register was removed
(the line ``out_valid <= 1'b0;`` under ``if (rst)`` in ``cdr_capture``).
``cap_valid`` then stayed unknown through the whole run:

::

   56.00 ns (clk): ui_valid 00000000 cap_valid x apb_ready 0 apb_slverr 0
   687 samples of ui_valid, cap_valid, apb_ready and apb_slverr, 687 unknown; 0 transfer errors
   ERROR: scripts/reset_x_tb.sv:189: RESET X FAIL

A first attempt removed the reset of ``ui_valid`` in ``cdr_ui_output``
instead, and the RTL run passed. The register takes ``valid_next`` in its
else branch, and an ``if`` on an unknown ``rst`` takes the else branch in
RTL, so ``ui_valid`` became 0 before the reset was even known. This is why
the check also runs on the netlist, whose cells do not have that optimism.

====================================  ===============  ==================
Case                                  RTL              netlists
====================================  ===============  ==================
as designed                           pass, 0 of 687   pass, 0 of 687
``out_valid`` reset removed           fail, 687        not run
``ui_valid`` reset removed            pass (optimism)  not run
====================================  ===============  ==================

4 Not covered
=============

The faults were planted in the RTL only, because a netlist with a fault
needs its own synthesis.
