.. ===========================================================================
.. README.rst : patches of a functional ECO
.. ===========================================================================

==============
Functional ECO
==============

A functional change to a released layout is made here as patches of the RTL,
model and testbench, which make applies to a copy of the sources, and as a
scripted stage on the final database of the current release, with a sign-off
configuration of its own (*Usedom-CDR engine specification*, section 15).

No change is open, so this folder holds no patch.

The patches of release 1.1, the lock detector, and of release 2.1,
STATUS.TRIGGER_MISSED and ID 0x55430102, are part of the sources. Each
release is rebuilt from its own commit, where its patches and ECO stage are
kept:

=========  ========  =============================================
Release    Commit    ECO
=========  ========  =============================================
1.1        25484f9   cells added on the release 1.0 layout
2.1        6aa6aa7   metal-only, on the spare cells of release 2.0
=========  ========  =============================================
