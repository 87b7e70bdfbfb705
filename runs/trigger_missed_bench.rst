.. ===========================================================================
.. trigger_missed_bench.rst : testbench of the release 2.1 TRIGGER_MISSED flag
.. ===========================================================================

==============================================
Run: TRIGGER_MISSED testbench (release 2.1)
==============================================

1 Model
=======

Release 2.1 adds STATUS bit 5 TRIGGER_MISSED and reads ID 0x55430102
(*Usedom-CDR interface*, sections 3 and 5.3, *Usedom-CDR engine
specification*, section 5.2). The model and testbench changes are the
patches ``eco/trigger_missed_model.patch`` and ``eco/trigger_missed_tb.patch``,
applied with ``eco/trigger_missed_rtl.patch`` to a copy of the release 2.0
sources by ``make eco-source``. rtl/, model/ and tb/ are unchanged.

The model sets the flag at the edge at which it counts a missed trigger,
saturated count included, and clears it on a core reset. A write of 1 to bit
5 clears it, unless the model saw a miss during that transfer, in which case
the flag is held as a range (0 or 1) as SLIP and LOCK_LOST already are,
because the port does not tell in which cycle of the transfer the write was
executed. A write cut by an APB reset leaves the same range. The APB reset
and a stop do not touch it. Every STATUS read of every run is compared with
the values that the model held during the transfer, so bit 5 is checked in
all twelve runs, and ID is compared with 0x55430102 in every read of it.

2 Checks
========

The directed checks below were added to three of the twelve runs of release
2.0. They use the planned start of release 1.1, which places one transfer so
that it is executed in a known cycle s + k (9 cycles after its setup phase in
every run, found by reading PHASE). The capture checks run on zero input
data, so that no other STATUS bit moves and each expected value is exact. A
trigger pulse on span j is tested in cycle s + j + 10, and its miss reads 1
from cycle s + j + 11.

=============  ===================================================================
Run            Directed checks and expected values
=============  ===================================================================
``capture``    each cause, with STATUS read in the cycle of the miss and in the
               next: PRE_DEPTH 100 and a trigger on span 20 (0x01 in s + 30,
               0x21 in s + 31); PRE_DEPTH 16 and triggers on spans 20 and 40
               (0x01 in s + 50, 0x21 in s + 51); PRE_DEPTH 0 with ``cap_ready``
               low and triggers on spans 0, 256 and 520, the last with both
               banks closed (0x05 in s + 530, 0x25 in s + 531). The model's own
               miss is in the same cycle, MISSED_TRIGGERS reads 1 and STATUS
               0x20 after the stop.
               With the first cause, a clearing write 0x20 executed in s + 30,
               the cycle of the miss: 0x20 afterwards (set wins); in s + 31:
               0x00; 0xFFFFFFDF in s + 31: 0x20.
               Trigger on span 30 with s + 40 the first cycle without run,
               which still carries a span: MISSED_TRIGGERS 1, STATUS 0x20.
               Trigger on span 31, in s + 41 without a span: MISSED_TRIGGERS 0,
               STATUS 0x00.
               Stop by ENABLE written 0 while set: 0x20; next start: 0x21.
               STATUS 0x00 after 30 trigger pulses that follow a core reset.
``registers``  ID 0x55430102 at reset and after a write. After a miss with
               SLIP and CAPTURE_PENDING set: 0x26; after writing 0x5: 0x26;
               0x2: 0x24; 0xFFFFFFDF: 0x24; 0x20: 0x04. With MISSED_TRIGGERS
               at 65535, STATUS cleared to 0x00, then one miss: MISSED_TRIGGERS
               0xFFFF, STATUS 0x20.
``resets``     core reset of 80 cycles in mid-traffic while running with the
               flag set: STATUS 0x00 then ID 0x55430102, and ID then STATUS.
               APB reset of 4 ``pclk`` cycles in mid-traffic while running
               with the flag set: STATUS with bits 5 and 0 set then ID
               0x55430102, and ID then STATUS; bit 5 still set after the stop.
               The first read of each of the 16 APB resets of release 2.0
               gives ID 0x55430102.
=============  ===================================================================

The first transfer after the core reset is set up in the first ``pclk`` cycle
after ``rst_n`` rises (6 cycles after it). The core is then still leaving its
reset, so that transfer is answered ``apb_slverr``, and the values are checked
on the first one accepted. The reset lasts 80 cycles so that the background
transfer in progress at the fall has ended before the rise. The first read
after the APB reset is set up in the first ``pclk`` cycle after ``presetn``
rises and is accepted.

The count of 65535 is reached by the preload that the registers run already
has: both banks closed with PRE_DEPTH 0 and ``cap_ready`` low, and
``trig_event`` held high for 65,600 cycles, so that every active cycle
misses. The flag is cleared once the count is saturated, so only the miss
that follows can set it again.

Six expected values of release 2.0 changed with the function, and no check
was removed or loosened: ID 0x55430101 became 0x55430102 in three places of
the registers and resets runs, and the STATUS reads of the registers run
after its miss gained bit 5 (0x6 to 0x26 twice, 0x4 to 0x24).

3 Seen to fail
==============

Each fault below was seeded in a scratch copy of the patched ``cdr_regs.v``
(the APB reset fault also in ``usedom_cdr.v``, to bring ``presetn`` to the
register). The bench was built outside the sign-off command with its
simulator and options, the C++ at a lower optimization to save build time,
and all twelve runs were run. Every fault failed the bench. The table gives
the first directed check that failed in each run that failed.

=====================  ======================================  ==============================================
Fault                  Edit                                    Failing check (run)
=====================  ======================================  ==============================================
``clear_wins``         the clear before the set                cleared in the cycle of a miss: 0x00, expected
                                                               0x20 (capture)
``saturated_ignored``  no set while the count is 65535         after a miss at 65535: 0x00, expected 0x20
                                                               (registers)
``stop_clears``        cleared in every cycle without run      STATUS after the stop, each cause (capture);
                                                               0x06 after the miss (registers); bit 5 after
                                                               the stop, APB reset cases (resets)
``apb_reset_clears``   cleared by ``presetn`` low              first read of STATUS after the APB reset:
                                                               0x01 (resets)
``id_unchanged``       ID left at 0x55430101                   ID at reset (registers); first read after
                                                               each APB reset (resets)
``reset_lost``         no core reset of the flag               STATUS after triggers that follow a core
                                                               reset: 0x20 (capture); first read of STATUS
                                                               after the core reset (resets)
``late_set``           set one cycle after the miss            STATUS in s + j + 11 without bit 5, each
                                                               cause; clear in the cycle after a miss left
                                                               0x20 (capture)
``any_write_clears``   cleared by any STATUS write             0x26 expected after writing 0x5 (registers);
                                                               after writing 0xFFFFFFDF (capture)
=====================  ======================================  ==============================================

With the simulator's random start values, ``reset_lost`` began at 0, so the
reset value check of the registers run did not see it. The checks after a
core reset did.

4 Sign-off bench
================

The figures below are from ``make eco-bench ECO_DIR=build/eco_tb`` on the
working tree of commit a2cff89 with the three patches (report in
``build/eco_tb/signoff-bench``; lock, design, bench, coverage and mutants
passed), and ``make crossing-check-eco ECO_DIR=build/eco_tb`` (verdict in
``build/eco_tb/checks/crossings/verdict.log``).

=================================  ==============================================
Figure                             Result
=================================  ==============================================
bench                              12 runs pass, 15.2 s of simulation together
coverage, lines and branches       615 of 615, 248 of 248 (100%, 100%)
mutants, all modules               30 of 30 caught (17 proved equivalent and
                                   replaced)
mutants, control                   19 of 20 caught (105 proved equivalent and
                                   replaced); 108 survives
throughput_gbps                    8.000
loop_latency_cycles                13
lock_rise_cycles                   269
crossing check                     12 of 12 runs pass
=================================  ==============================================

Survivor 108 is drawn again: ``u_apb_bridge.accept`` stuck at 1 in the load
of ``request_write``, the fault of ``tb/faults/mutant_106.patch``. No port
shows it. With that patch on the patched RTL, the crossing check fails in 12
of 12 runs (``request register changed without an accepted request``).

The runs that gained checks grew as follows (release 2.0 bench on the 2.0 RTL
against the release 2.1 bench on the patched RTL). The other nine runs are
unchanged.

=============  ==============  ==============  ================  ================
Run            Cycles 2.0      Cycles 2.1      Directed 2.0      Directed 2.1
=============  ==============  ==============  ================  ================
``capture``    48,992          56,803          124               173
``registers``  136,312         137,160         142               147
``resets``     75,782          80,402          96                114
=============  ==============  ==============  ================  ================

Repeated one by one, the longest runs take 6.8 s (latency), 2.5 s
(registers) and 1.3 s (resets).

5 Not checked
=============

- No mutant of the sign-off draw falls in the new flag or the ID constant.
  The bench's hold on them rests on the eight seeded faults of section 3.
- Where a clearing write meets a miss in one transfer, the per-read
  comparison accepts 0 or 1. The exact outcome is checked only by the
  directed writes at s + 30 and s + 31.
- An APB reset that cuts a STATUS write with bit 5 set (interface, section
  5.3) is not run. The background traffic writes only bit 1 of STATUS, and the
  model would accept either value.
- After the APB reset only bits 5 and 0 of STATUS are compared with fixed
  values, because SLIP and LOCKED depend on the acquisition. The other bits
  are compared with the model.
- A stop in the cycle of a clearing write, and a core reset in the cycle of
  a miss, are not run.
