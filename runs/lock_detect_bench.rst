.. ===========================================================================
.. lock_detect_bench.rst : testbench of the release 1.1 lock detector
.. ===========================================================================

==========================================
Run: lock detector testbench (release 1.1)
==========================================

1 Checks
========

The model and testbench of release 1.1 are patches in ``eco/``, applied with
the RTL patch to a copy of the release 1.0 sources. The model predicts
LOCKED, LOCK_LOST and the detector's counts cycle by cycle from spec 3.4, and
every STATUS and LOCK_CFG read of every run is compared with the values that
the model held during the transfer. The directed checks below were added
within the twelve runs of release 1.0. A planned start places one APB
transfer so that it executes in a known cycle s + k, found by reading PHASE
(nine cycles after the setup phase in every run), which brackets a rise or a
fall to one cycle at the ports.

=============  ===================================================================
Run            Directed checks
=============  ===================================================================
``latency``    rise in exactly s + 2^W + 11 for windows 0, 4 and 15 (LOCKED 0 one
               cycle before); rise again 2^W good spans after a bad span; the
               fall on a one-sample phase step, LOCKED alone in the bad span's
               cycle and LOCK_LOST in the next; threshold equal to the step's
               error keeps the lock and one below loses it; thresholds 0 and
               4,095; a clearing write of LOCK_LOST in the cycle of the loss
               (set wins) and one cycle later (cleared); a stop in the cycle
               whose end would set LOCKED and one cycle after the rise;
               LOCK_CFG written while counting (count kept, new window used);
               window 15 on a clean 1010 input and with an 8 LSB level offset,
               with 65 invalid words giving one bad span and a relock 2^15
               spans later
``restart``    falls on a 0.95 sample phase step and on a 3,000 ppm frequency
               step with LOCK_LOST set; stops by ``trig_run`` and by ENABLE
               while locked read RUNNING 0 and LOCKED 0
``resets``     a core reset in mid-traffic while locked, with LOCK_LOST set and
               LOCK_CFG not at its reset value, and an APB reset alone in
               mid-traffic while locked, each followed by a STATUS read or a
               LOCK_CFG write as the first access after the reset ends
``registers``  ID 0x55430101, LOCK_CFG reset value and field mask, 0x002C
               mapped
``invalid``    an input marked invalid while locked loses the lock on the 64th
               span without a transition; ``adc_valid`` 0 from the start,
               inputs held at 0, 50 and -50 (the last two with h1 = 120, so
               that the DFE alternates on its own) never lock
``slip``       29 STATUS reads give LOCKED alone while SLIP_COUNT rises from 0
               to 5, and LOCK_LOST stays 0
``workload``   LOCKED held and LOCK_LOST 0 at the end of the load window; the
               rise bracketed by STATUS reads; ``FIGURE lock_rise_cycles``
=============  ===================================================================

2 Seen to fail
==============

Each directed check was run on the release 1.0 RTL and on copies of the 1.1
RTL with one fault each, and each failed on at least one of them. The RTL of
the detector changed twice during this work (review findings L8 and L9), so
the faults were seeded in the version current at the time, as the table
gives. Those of the second group were run again on the final RTL and were
still caught by the same checks.

======================  ==========  ==================================================
Fault                   RTL         Edit
======================  ==========  ==================================================
release 1.0 RTL         1.0         no detector, 0x002C unmapped, ID 0x55430100
late_rise               first       window complete one span late
warmup_counted          first       spans of the warm-up counted
stop_kept               first       LOCKED kept through a stop
stop_sets_lost          first       a stop sets LOCK_LOST
status_unmasked         first       STATUS bit 3 reads the detector without RUNNING
clear_wins              first       a clearing write wins over a loss in its cycle
write_bit               first       LOCK_LOST cleared by another bit of the write
strict_threshold        first       abs(err_j) < LOCK_THRESHOLD in place of <=
count_kept              first       the count not cleared by a bad span
cfg_no_reset            first       LOCK_CFG not reset by a core reset
lost_no_reset           first       LOCK_LOST not reset by a core reset
apb_reset_clears        first       the APB reset clears the detector
quiet_ignored           first       spans without a transition never break the lock
early_rise              second      window complete one span early
window_wrap             second      window 15 never completes
cfg_at_start            second      a LOCK_CFG write used only from the next start
cfg_clears_count        second      a LOCK_CFG write clears the count
slip_resets_lock        second      a dropped UI resets the detector
transition_ignored      final       a span without a transition counts as good
sign_ignored            final       every transition counts, whatever the signs of y
slot0_counted           final       the transition into slot 0 counts without the
                                    sign test
edge rule               second      the second RTL itself, which counted transitions
                                    with a nonzero edge value (L8, L9)
======================  ==========  ==================================================

The first RTL counted every transition (the fix of L1), the second only
those with a nonzero edge value (the first fix of L8), and the final one
those across which the filter output changes sign. The check ``adc_valid 0
from the start`` failed only in its form with window 0, on
``transition_ignored``. With the reset window it was not seen to fail,
because the 64th span without a transition ends the count in every RTL
tried.

3 Sign-off bench
================

The sign-off command's lock, design, bench, coverage and mutant checks on the
patched design gave the figures below.

===================================  ==============================================
Figure                               Result
===================================  ==============================================
bench                                12 runs pass, 11.3 s together in Verilator
coverage, lines and branches         608 of 608, 244 of 244 (100%, 100%)
mutants, all modules                 30 of 30 caught (one proved equivalent and
                                     replaced)
mutants, control                     19 of 20 caught; 108 survives
throughput_gbps                      8.000
loop_latency_cycles                  13
lock_rise_cycles                     269 (spec 2.8: locked from s + 269)
===================================  ==============================================

Survivor 108 holds ``u_apb_bridge.accept`` at 1 in the load of
``request_write``, the same crossing fault as release 1.0's mutant 106. No
port shows it. The crossing check on the patched RTL fails in 12 of 12 runs
with it (``make crossing-check-eco``), and the configuration's seeded fault of
it is caught by that check.

4 Not checked
=============

- The threshold's dependence on signal swing (review L2) is stated, not run:
  no run holds an open loop at a quarter of the ADC range.
- The workload's spans without a transition were not listed one by one. Only
  the rise in s + 269 was compared with the model and bracketed at the ports.
- A fault that compares slot 0 with a sign carried from the previous span
  was not tried.
