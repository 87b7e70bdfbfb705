.. ===========================================================================
.. review_cases.rst : directed checks of design review R9 to R11
.. ===========================================================================

===========================================
Run: directed checks of review R9 to R11
===========================================

1 Checks
========

The design review's cases R9 to R11 (table access while running, the start
values of p and T, a stop inside a capture segment) each got directed checks
in an existing bench run. They are written from the specification and do not
use the reference model, which still compares every east output, capture
word and APB read in every cycle beside them.

=========  ===========  ==================================================================
Case       Run          Checks
=========  ===========  ==================================================================
R9         registers    18 table reads and writes of slot 3 word 10 and of every slot
                        over 1,400 cycles while running locked (PRBS checker on, 12,064
                        bits clean), each answered with ``apb_slverr`` and data 0; the
                        same with ENABLE 1 and ``trig_run`` low; a read right after
                        ENABLE is written 0 is served; all 1,024 table words read back
                        unchanged; a restart matches the model
R10        restart      spans 0 to 12 from p = 0 with T = UI_PERIOD and no correction,
                        worked out from the recurrence, at the first start after a core
                        reset (T 5.0), at the four restarts after lock (T 2.0) and at a
                        restart with T 4.9; lock at 5.0 within the bench's 600 cycles;
                        PHASE and UI_LENGTH unchanged by 14 table accesses while stopped
R11        capture      ``trig_run`` falling before a trigger, at the trigger word, 1,
                        2, 3, 120 and 237 to 240 words after it (PRE_DEPTH 16), and with
                        ``cap_ready`` low across the stop at 5 points (PRE_DEPTH 100);
                        two stops by ENABLE written 0; each checks the word count, the
                        span indices, bits 48 to 50, then ``cap_valid`` 0 and STATUS 0
=========  ===========  ==================================================================

2 Results
=========

The bench of commit e790e0e passed on the RTL in Verilator and in the
four-state simulator. The directed checks of each run:

===========  ================  ===================  =======================
Run          Directed checks   Failed               Verilator time (s)
===========  ================  ===================  =======================
registers    137               0                    2.39
restart      19                0                    1.38
capture      124               0                    0.65
===========  ================  ===================  =======================

The first start at 5.0 samples per UI locked in 199 cycles, and the restarts
at 2.0 in 90 to 235 cycles. ``signoff run --only bench,coverage`` on the same
commit passed both checks: 16 of 16 bench items, 575 of 575 lines and 226 of
226 branches, and 9.3 s of RTL simulation for the twelve runs together.

3 Seen to fail
==============

Each case was run once more on a scratch copy of the RTL with its fix taken
out. The copies were not committed.

=============================================  =========  ==========================  =========================
Fault in the copy                              Run        Directed checks failed      Also failed
=============================================  =========  ==========================  =========================
table reads accepted while ENABLE is 1         registers  26 of 137                   1,400 output mismatches
T kept at a start, UI_PERIOD not loaded        restart    8 of 19                     model comparison
corrections kept at a start                    restart    6 of 19 (4 in the           model comparison
                                                          four-state simulator)
capture gate without the cycle after run       capture    31 of 124                   readout not drained
=============================================  =========  ==========================  =========================

Some lines from the failing runs:

.. code-block:: text

   table access while running: read of 0x2c50 answered apb_slverr 0, read data 0x000443fe
   first start after a core reset, T 5.0: span 0 phase 0.0000000 valid 0xff, expected 0.0000000 0x0f
   restart 0.70 samples from the settled phase: span 1 phase 0.0026855 valid 0xff, expected 0.0000000 0xff
   trig_run falling at word 0 after the trigger word, PRE_DEPTH 16: 0 words read out, expected 17

4 Limits of the checks
======================

With table reads accepted while running, the PRBS checker saw no bit error,
so only the refusal and the model comparison show R9. A correction kept at a
start is seen only when the last error of the previous run was not 0. At the
restart with T 4.9 it was exactly 0 in the four-state simulator, so that
check alone did not fire there, and the restarts at 2.0 carry the case. The
DFE carry at a start and an untriggered bank staying the write bank are not
visible at the ports, and only the model comparison covers them.
