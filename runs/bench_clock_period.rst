.. ===========================================================================
.. bench_clock_period.rst : testbench at any clk period
.. ===========================================================================

==============================================
Run: testbench at any clk period
==============================================

1 Cause
=======

The testbench of release 2.1 places some APB transfers so that they are
executed in a given core cycle s + k: the lock detector's rise brackets, the
window and LOCK_CFG accesses, the TRIGGER_MISSED brackets and the first
access after a core reset. It did so on a grid of ten ``clk`` cycles per
``pclk`` cycle. ``planned_start`` put the first setup phase ten cycles on
from the current one, ``access_at`` required each later one to lie on that
grid, and a PHASE read gave the offset from the setup phase to the execution
(9 cycles at 1.0 ns). At any other ``clk`` period the setup phases fall off
the grid, so the planned cycle and the offset are both wrong.

With the bench of release 2.1 (commit 67f7b92, whose runs dd90df9 only
moved into blocks of their own), the four-state simulator gave the results
below on dd90df9. Its halves of ``clk`` were rounded to 1 ps each, so 0.909
ns ran as 0.910 ns.

=========  ===============  ===================================================
clk (ns)   Runs passed      Failing runs (errors)
=========  ===============  ===================================================
1.0        12 of 12
0.909      9 of 12          latency (43), capture (15), resets (2)
0.8        9 of 12          latency (43), capture (16), resets (2)
=========  ===============  ===================================================

The first errors at 0.909 ns were:

::

    latency  ERROR 33549.6 ns cycle 36868: lock: transfer to 0x0018 set up in cycle 36813, planned 36812
    capture  ERROR 49859.6 ns cycle 54791: lock: transfer to 0x0018 set up in cycle 54736, planned 54733
    resets   ERROR 77419.6 ns cycle 85076: core reset while TRIGGER_MISSED, first access to 0x0018: first transfer set up 100 cycles after rst_n rose

The resets failure has a second cause. The core reset of that case fell 83
cycles into background traffic, which at 1.0 ns found a transfer whose
request had been acknowledged. That transfer ended during the reset. At
0.909 ns the same cycle found a request raised and not yet acknowledged, and
at 0.8 ns a transfer about to start. Either one waits through the reset and
holds the bus after it (interface, section 5.1), so the first access came 100
or 112 cycles after ``rst_n`` rose.

2 Change
========

Commits e6a0b91 and 1c417f6 change only ``tb/usedom_cdr_tb.sv`` and
``tb/usedom_cdr_tb_tests.svh``.

- The clock generators record the time of each ``clk`` rising edge and each
  ``pclk`` edge and the periods as simulated. The halves of ``clk`` are
  rounded to the 1 ps precision so that they add up to the period. Before
  this, 0.909 ns was simulated as 0.910 ns.
- A plan takes the next ``pclk`` falling edge at which a setup phase can be
  driven. Its setup cycle, and the ``clk`` rising edge that follows the
  ``pclk`` rising edge sampling the setup, are predicted from the recorded
  edges. A plan skips any edge within 2 ps of a ``clk`` rising edge, whose
  order would then be a race, and fails the run after 1,000 such edges.
- The offset is now counted from that sampling edge (3 cycles in every run).
  It is read twice through PHASE at two phases of ``pclk`` against ``clk``.
  The two reads must agree, and each must also meet the bound of release 2.1
  (fewer than 20 cycles after its setup cycle).
- ``planned_start`` chooses the first plan whose execution lies ahead of the
  start and starts the engine so that it is executed in s + k. A second
  access of the same start (``plan_before``) takes the reachable execution
  cycle nearest to its own. Where no setup phase is early enough, the plan is
  marked not placed and the run fails.
- In ``lock_cfg_while_running`` the read is placed exactly and the write is
  taken as near to s + 106 (or s + 107) as 7 ``pclk`` cycles before the read
  allow. The rise in s + 267 holds for any write from s + 11 on. The window-6
  case needs its write in s + 100 and its read in s + 160, 6 ``pclk`` cycles
  apart. With ``pclk`` at 10 ns that is possible only at 1.0 ns. At other
  periods ``pclk`` runs at ten ``clk`` periods for that case alone (9.09 ns
  at 0.909 ns, 8.0 ns at 0.8 ns), from an edge a fifth of a period clear of
  ``clk``, which gives the cycles of 1.0 ns. A new window-7 case writes near
  s + 160 and reads in s + 250, and holds at every period with 10 ns.
- In ``core_reset_missed`` ``rst_n`` falls in the ready cycle of a background
  transfer, from cycle 83 of the traffic on, so that no request waits through
  the reset. The first access must be set up at the first ``pclk`` falling
  edge after ``rst_n`` rises. The bound is one ``pclk`` period, with 2 ps of
  tolerance for an edge that meets the rise.
- New cases in the resets run cut a STATUS write with an APB reset while
  TRIGGER_MISSED is set (interface, sections 5.2 and 5.3). ``presetn`` falls
  2.5, 7.5, 17.5 or 37.5 ns after a write of 0x20 is set up, and 7.5 or
  17.5 ns after a write of 0x12, and is held low for more than four ``pclk``
  cycles. A write without bit 5 must leave the flag set. Where ``presetn``
  falls more than a cycle after the write's planned execution, the write
  must have cleared the flag. Otherwise either value is allowed. A read after
  a stop must agree with the first read after the reset.

Every check of release 2.1 keeps its condition and its message. At 1.0 ns
every planned access lands in the cycle that it had in release 2.1, with the
exception of the ``core_reset_missed`` fall point (section 4, F4).

3 Results
=========

The bench checks ran in the sign-off command on the working tree of 1c417f6,
which differs from that commit in one comment. At 1.0 ns this was ``make
bench`` (lock, design, bench, coverage, mutants). At 0.909 and 0.8 ns it was
``make bench-periods`` (lock, design, bench, then the crossing check at that
period). Every run passed at every period. The table gives cycles and
directed checks per run.

==============  ====================  ====================  ====================
Run             1.0 ns                0.909 ns              0.8 ns
==============  ====================  ====================  ====================
``workload``    pass, 37,113, 18      pass, 41,300, 18      pass, 42,746, 17
``latency``     pass, 335,552, 76     pass, 340,365, 77     pass, 342,310, 77
``rate_2p5``    pass, 40,702, 8       pass, 44,985, 8       pass, 46,355, 8
``rate_6p0``    pass, 40,702, 8       pass, 44,985, 8       pass, 46,355, 8
``slip``        pass, 38,792, 12      pass, 43,115, 12      pass, 44,543, 12
``restart``     pass, 78,107, 25      pass, 86,914, 25      pass, 90,118, 25
``nco``         pass, 33,132, 15      pass, 37,505, 15      pass, 38,980, 15
``capture``     pass, 56,873, 177     pass, 62,014, 177     pass, 64,738, 177
``registers``   pass, 137,160, 147    pass, 144,640, 147    pass, 148,857, 147
``resets``      pass, 87,092, 143     pass, 96,063, 143     pass, 104,293, 143
``invalid``     pass, 48,392, 20      pass, 53,148, 20      pass, 55,043, 20
``saturation``  pass, 35,634, 1       pass, 39,956, 1       pass, 41,402, 1
==============  ====================  ====================  ====================

The workload reads STATUS every few ``pclk`` cycles until span 400, so its
count of directed checks depends on the period. Latency has one more at
0.909 and 0.8 ns, for the ``pclk`` change of the window-6 case.

The sign-off command's figures at each period were:

=====================  ==========  ==========  ==========
Figure                 1.0 ns      0.909 ns    0.8 ns
=====================  ==========  ==========  ==========
throughput_gbps        8           8.801       10
lock_rise_cycles       269         270         268
loop_latency_cycles    13          13          13
bench_cycles           37,113      41,300      42,746
=====================  ==========  ==========  ==========

The lock rise differs by one span because the engine is started by APB
writes, whose number of ``clk`` cycles depends on the period. The start s
then falls at another place in the PRBS, and a span without a transition
moves. The rise matches the model in every run. Spec 2.8 gives s + 269 for
the workload at 1.0 ns.

The bench was also run with the four-state simulator at eight further
periods (0.82, 0.85, 0.875, 0.9, 0.95, 0.97, 0.984 and 0.99 ns), 96 runs on
1c417f6. 94 passed. The restart run failed at 0.875 and 0.984 ns, and the
sign-off command's bench check (``make bench-period-0.875``, ``make
bench-period-0.984``) failed it at both periods as well:

::

    0.875 ns  ERROR 37263.7 ns cycle 42587: restart: step -0.95 not locked within 600 cycles
    0.984 ns  ERROR 41320.5 ns cycle 41992: phase step of 0.95 samples: STATUS 0x00000001 before the step, expected LOCKED alone

At 0.875 ns the restart 0.95 samples late of the settled phase took 1,498
cycles, with bit errors up to cycle 1,482 (222 to 247 cycles at 1.0, 0.909
and 0.8 ns). At 0.984 ns the start before the phase step had bad spans
every 100 spans or so up to span 1,330 and never set LOCKED. The other two
errors of that run follow from it. None of these is an access that the
bench plans. The data pattern at each engine start depends on where the
start falls in the PRBS, and so on the number of ``clk`` cycles that the
APB set-up before it takes, which changes with the period. The bench does
not control it. A probe at 1.0 ns, with the data phase moved by 0 to 1.9
samples in steps of 0.1 just before the phase-step case, failed that case at
0.2 and 1.2 samples (``STATUS 0x00000009 after the step, expected LOCK_LOST
alone``), since a step of 0.95 samples from there stays within the
threshold. These checks of release 2.1 hold for the data positions that the
three required periods give, and not for every position.

CI (``bash .ci/run`` with an empty HOME, no other run on the machine) passed
on a clean clone of 5217194 in 396 s (6.6 minutes), with one bench check
beside the layout strand. At 796e428, with two bench checks, it took 25.3
minutes.

The crossing check (``make crossing-check``, ``BENCH_PERIOD`` 1.0, 0.909 and
0.8) passed all 12 runs at each period:

::

    CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge

Coverage and mutants, from the sign-off command's report at 1.0 ns:

==========================  ==============================  ==============================
Figure                      Release 2.1 bench               This bench
==========================  ==============================  ==============================
lines                       615 of 615                      615 of 615
branches                    248 of 248                      248 of 248
mutants, all modules        30 of 30                        30 of 30 (1 proved equivalent)
mutants, control            19 of 20, 108 survives          19 of 20 (1 proved equivalent),
                                                            108 survives
==========================  ==============================  ==============================

The release 2.1 figures are those of its bench record
(``runs/trigger_missed_bench.rst``, section 4). Survivor 108 is drawn again:
``u_apb_bridge.accept`` stuck at 1 in the load of ``request_write``. The
held field is stable whenever the core reads it, so no port shows it in a
zero-delay simulation and no bench test can. The crossing check catches it,
and its seeded fault (``tb/faults/mutant_106.patch``) is one of the
configuration's faults.

The seeded faults ran in the sign-off command (``signoff run
signoff/usedom_cdr.toml --only bench,faults``) on the working tree of
1c417f6, and each was caught:

::

    PASS  faults       11 of 11 items passed, 624 s

======================================  ========================================
Fault                                   First failing run, or check
======================================  ========================================
``mutant_106``                          crossing check (CROSSING CHECK FAIL)
``request_low_unqualified``             crossing check (CROSSING CHECK FAIL)
``table_low_unqualified``               crossing check (CROSSING CHECK FAIL)
``trigger_missed_clear_wins``           capture
``trigger_missed_saturated_ignored``    registers
``trigger_missed_stop_clears``          capture
``trigger_missed_apb_reset_clears``     resets
``trigger_missed_id_unchanged``         registers
``trigger_missed_reset_lost``           capture
``trigger_missed_late_set``             capture
``trigger_missed_any_write_clears``     capture
======================================  ========================================

The new checks were each seen to fail on a bad copy of the RTL, run with the
simulator:

- TRIGGER_MISSED cleared by ``presetn`` low (``apb_reset_clears``), resets at
  0.909 ns: ``APB reset 7.5 ns into a STATUS write of 0x00000012 while
  TRIGGER_MISSED: first read gave 0x00000001, apb_slverr 0, expected
  TRIGGER_MISSED kept``, and the same at 17.5 ns.
- A write of bit 5 that does not clear the flag, resets at 0.909 ns: ``APB
  reset 17.5 ns into a STATUS write of 0x00000020 while TRIGGER_MISSED: first
  read gave 0x00000021, apb_slverr 0, expected TRIGGER_MISSED cleared by the
  executed write``, and the same at 37.5 ns. This fault left every other check
  of the resets run passing.
- A LOCK_CFG write that restarts the count and takes the new window one cycle
  late, latency at 1.0 and 0.8 ns. At 0.8 ns, where ``pclk`` ran at 8 ns for
  the window-6 case, the run gave ``LOCK_CFG window 6 written in cycle s +
  100: STATUS 0x00000001 in cycle s + 160`` and ``LOCK_CFG window 7 written
  in cycle s + 163: STATUS 0x00000001 in cycle s + 250``, and at 1.0 ns the
  same two with the window-7 write in s + 160.

4 Review of the bench diff
==========================

The diff was reviewed afresh, from the specification, the interface document
and ``git diff -W 67f7b92 e6a0b91 -- tb/`` alone, with no earlier sight of
the bench and nothing run. The findings, and what was done with each in
1c417f6, are below.

====  ========  ===============================================  ===============================================
Id    Severity  Finding                                          Action
====  ========  ===============================================  ===============================================
F1    high      The second calibration read, five ``pclk``       Fixed. The second read follows the first at
                cycles after the first ends, can be executed     once. The reads lay in s + 106 to 108 and
                past s + 256 at 0.8 ns, where PHASE wraps, and   s + 176 to 195 at the three periods.
                then fails falsely.
F2    high      The window-6 case was skipped below 0.984 ns     Fixed. The case runs at every period, with
                with a note only, so BENCH PASS hid its loss.    ``pclk`` at ten ``clk`` periods where 10 ns
                                                                 cannot place it. A case that still cannot be
                                                                 placed fails the run.
F3    low       The window-7 case had 3 to 4 cycles of margin    Fixed. It reads in s + 250 with its write near
                at 0.8 ns. The gaps of 6 and 7 ``pclk`` cycles   s + 160 (s + 163 at 0.8 ns). A gap
                are not explained. ``plan_before`` returned a    of 6 stays for the window-6 case alone, as in
                plan that missed the gap.                        release 2.1, where every transfer on a quiet
                                                                 bus took 5 ``pclk`` cycles. Plans that miss
                                                                 the gap are marked and fail the run.
F4    medium    ``core_reset_missed`` moved its reset to the     Kept, with the reason in its comment. The old
                ready cycle of a transfer, also at 1.0 ns, so    fall point holds only at some phases of
                that the case no longer cuts a transfer in       ``pclk`` (section 1). A transfer in flight
                flight. The bound ``<`` one period can fail on   across a core reset is run by the 15 handshake
                an edge that meets the rise.                     phases and 3 widths of ``core_reset_pulse``,
                                                                 unchanged. The bound is now one period plus
                                                                 2 ps.
F5    medium    The APB reset of the new cases was low for only  Fixed. It is held for five falling edges,
                3.5 ``pclk`` cycles, below the 4 cycles of spec  more than four whole cycles. The comment is
                7.2, and the comment misplaced the fall.         corrected.
F6    low       The strict branch of the new cases rests on the  Kept. The offset is itself checked at two
                bench's calibration, not on the documents.       phases of ``pclk``. Listed in section 5.
F7    medium    Only a plan's setup cycle is checked. Its        Partly fixed. The gap is now enforced
                execution cycle is inferred, and a request held  (F3). The inferred execution is listed in
                back by an earlier acknowledge would shift it    section 5.
                silently.
F8    medium    The loop that skips edges near ``clk`` has no    Fixed for the bound (1,000 edges, and a check
                bound. Transfers that are not planned can still  of a measured period). The comment now says
                meet a ``clk`` edge at some periods.             that only planned accesses skip such edges.
                                                                 Unplanned transfers are listed in section 5.
F9    low       The measured ``pclk`` period is stale for one    Every ``pclk`` change is followed by four
                cycle after a change, and ``high`` names the     falling edges before a plan. Renamed to
                low phase.                                       ``pclk_low_time``.
F10   low       The calibration bound counted from the sampling  Fixed. The release 2.1 bound from the setup
                edge admits 25 cycles after setup where 2.1      cycle is checked with its message, and the
                admitted 19, and one message covered three       setup cycle and ``apb_slverr`` have a check
                conditions.                                      and message of their own.
F11   low       Moving each run into its own initial block can   Not changed. The simulator's random sequences
                change the random sequences even at 1.0 ns.      did change at 1.0 ns (section 5).
====  ========  ===============================================  ===============================================

The review found unchanged at 1.0 ns the rise brackets for windows
0, 4 and 15 and after a bad span, the STATUS checks at the loss, the
threshold cases, the LOCK_LOST clearing writes, the stop-at-rise checks, the
window-15 checks, the TRIGGER_MISSED brackets and clearing writes, the
workload's LOCKED bracket, and every check in the runs with no changed lines.
The review had no RTL, model or stimulus source, so it did not judge the
bridge's transfer length, the offset or the time precision.

5 Not checked, and weaknesses
=============================

- The required periods are 1.0, 0.909 and 0.8 ns. Of eight further periods,
  0.875 and 0.984 ns fail the restart run (section 3). Three of its checks
  (the lock time of a restart 0.95 samples late, LOCKED 500 spans after a
  start, and the loss on a 0.95-sample step) depend on the data position at
  the engine's start, which the bench does not fix. This is a listed miss,
  not fixed. Other periods were not run.
- A plan predicts the execution cycle from the offset read on a quiet bus.
  The setup cycle of each planned transfer is checked, but its execution
  cycle is not. A request held back by an earlier acknowledge would be
  executed one ``pclk`` cycle late, and only the checked value would show it.
- The strict branch of the APB-reset cases (a write of bit 5 counted as
  executed) relies on that prediction. In every run every cut write of bit 5
  had cleared the flag, so the case in which the flag is kept was never seen.
- Transfers that are not planned (register set-up, background traffic) are
  not moved off ``clk`` edges. At some periods their ``pclk`` edges can meet
  a ``clk`` edge within 1 ps, where the design and the model see the race in
  the same order only if the simulator orders them alike.
- The window-6 case runs with ``pclk`` at 9.09 or 8.0 ns at the two shorter
  periods, faster than the interface document's 100 MHz. The table loads
  already run ``pclk`` at 1.3 ns.
- The ``core_reset_missed`` fall point moved at 1.0 ns as well (F4).
- The random sequences of the stimulus differ from those of release 2.1 at
  1.0 ns, because the runs and their processes were restructured. With the
  four-state simulator the saturation run counted 552 saturated values
  instead of 493, and the capture run 3,464 capture words instead of 3,465.
  Both runs pass.
- Control mutant 108 survives the sign-off command's mutant check (section 3).
