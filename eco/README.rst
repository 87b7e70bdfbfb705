.. ===========================================================================
.. README.rst : patches of a functional ECO
.. ===========================================================================

==============
Functional ECO
==============

A functional change to a released layout is made here as patches of the RTL,
model and testbench. ``make eco-source`` applies them, in name order, to a
copy of the sources under ``build/eco``, and the ECO stage of the flow makes
the change on the final database of the current layout (*Usedom-CDR engine
specification*, section 15).

The patches below make release 2.1, STATUS bit 5 TRIGGER_MISSED and ID
0x55430102, a metal-only change of the release 2.0 layout on its spare
cells.

===============================  =============================================
Patch                            Change
===============================  =============================================
``trigger_missed_rtl.patch``     ``cdr_regs``: the flag, its STATUS bit and ID
``trigger_missed_model.patch``   the model's STATUS and ID
``trigger_missed_tb.patch``      directed checks of the flag and ID
===============================  =============================================

The patches of release 1.1, the lock detector, are part of the sources since
release 2.0. They are kept at commit 25484f9, from which release 1.1 is
rebuilt.
