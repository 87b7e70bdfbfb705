.. ===========================================================================
.. README.rst : patches of a functional ECO
.. ===========================================================================

==============
Functional ECO
==============

A functional change to a released layout is made here as patches of the RTL,
model and testbench. ``make eco-source`` applies them to a copy of the sources
under ``build/eco``, and the ECO stage of the flow takes the changed register
cones into the final database of the current layout (*Usedom-CDR engine
specification*, section 13). No change is pending.

The patches of release 1.1, the lock detector, are part of the sources since
release 2.0. They are kept at commit 25484f9, from which release 1.1 is
rebuilt.
