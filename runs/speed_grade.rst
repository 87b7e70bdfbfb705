.. ===========================================================================
.. speed_grade.rst : release 3.0, the 2.1 function at 1.1 GHz
.. ===========================================================================

==========================================
Run: 1.1 GHz speed grade (release 3.0)
==========================================

1 Run
=====

Release 3.0 lays out the RTL of release 2.1 again at a ``clk`` period of
0.909 ns, in the outline and with the pins of 2.1 (specification, section
16). The RTL is unchanged. Each trial below ran ``make final`` on 8 threads
from the synthesized netlist at 0.909 ns, and the layout of trial t3 is the
release layout: its flow scripts are those of commit da61862, and a second
build of it from the tree stage on gave a final DEF equal byte for byte to
the first (sha256 ``a13fe944...``). A whole ``make signoff`` ran on it at
commit 4db3d67, and the sign-off figures below come from that run's report.
The figures by register group come from ``flow/path_groups.tcl``, which
each stage report runs, with the router's extraction on routed layouts.

2 Release 2.1 at 0.909 ns
=========================

The routed layout of release 2.1 was rebuilt from commit 6aa6aa7 (``make
eco-layout``, 7.8 minutes) and timed with the 0.909 ns constraints of this
release. Every register path loses exactly 91 ps, so the worst path goes
from +30.3 to -60.7 ps by the router's extraction (sign-off read +36.7 ps
at 1.0 GHz). The 26 groups that miss are listed in the specification,
section 16.3. The groups within 120 ps of the 1.0 GHz worst path that still
meet at 0.909 ns are these (slack at 0.909 ns, endpoints, launch and
capture):

::

     0.7     2  cap_ready                   u_capture.read_done
     1.4    18  u_phase_detector.err        u_loop_filter.k_offset
     1.5    23  u_clock_control.rst         u_regs.resp_rdata
     2.5     1  u_dfe.above                 u_dfe.carry_last
     4.0     4  trig_run                    u_clock_control.warm_count
     7.3    13  u_clock_control.rst         u_capture.out_data
    15.4     4  u_regs.access_index         u_regs.resp_rdata
    18.7     2  u_dfe.above                 u_dfe.decision
    20.6     1  cap_ready                   u_capture.read_active
    23.1     1  u_nco.phase_q               u_nco.drop_q
    24.6    16  u_capture.write_bank        u_capture.segment_last
    24.6     4  u_regs.access_register      u_regs.resp_rdata
    28.6     1  cap_ready                   u_capture.fetch_last
    30.2     2  u_capture.write_bank        u_capture.segment_incomplete
    31.8     2  u_capture.write_bank        u_capture.closed
    32.0     1  u_capture.armed_words       u_regs.missed_count
    32.5     1  u_phase_detector.err        u_lock_detect.locked
    36.3     1  u_capture.out_valid         cap_valid
    36.6    50  u_slot.u_core.position_int  u_slot.u_core.window_s0
    39.3     1  trig_run                    u_clock_control.capture_enable
    40.7     1  cap_ready                   u_capture.write_active
    40.9     4  u_regs.missed_count         u_regs.missed_count
    42.6     1  cap_ready                   u_capture.skid_valid
    43.2     4  u_nco.length_q              u_nco.slot_placed

3 Trials
========

Synthesis at 0.909 ns gave 24,631 cells, 7.5% SLVT, with the worst path
-105.5 ps by ideal clocks and fan-out wires (``cap_ready`` into the skid
buffer, before repair). Placement and its repair brought every path to
+36.4 ps at SS, the worst register path to +47.6 ps (``k_offset`` to
``phase_q``). The placement was the same in every trial, and the trials
changed the steps from the tree on.

=====  ===============================================  =========  ========  =======  =========
Trial  Change                                           Setup SS   Hold FF   Hold     Outcome
                                                        (tree)     (tree)    buffers
                                                                             (tree)
=====  ===============================================  =========  ========  =======  =========
t1     flow of release 2.1 at 0.909 ns, power           +17.0      +10.0     606      stopped
       recovery keeps the recurrence cones
t2     a twin under 15 ps of lead taps one level up,    +19.0      +10.0     577      stopped
       at its macro
t3     such a twin stands beside its new tap's driver   +16.4      +10.1     611      taken
t4     t3, and leaves of input and history registers    +6.9       +10.0     495      not taken
       one level up
=====  ===============================================  =========  ========  =======  =========

t1 stopped at the clock check after the tree: five macros were 10.9 to
13.0 ps ahead of their branch against the plan's 15 to 60 ps.

::

   FAIL    macro u_capture.u_bank0.u_ram            clock pin at  224.9 ps,  12.1 ps ahead of the branch mean
   FAIL    macro u_capture.u_bank1.u_ram            clock pin at  226.1 ps,  10.9 ps ahead of the branch mean
   FAIL    macro u_slot\[0\].u_core.u_table.u_ram   clock pin at  230.9 ps,  11.5 ps ahead of the branch mean

The release 2.1 flow on this netlist put a buffer right behind the capture
gate, so the banks' one-level tap was that buffer's output and not the
gate's, as in 2.1. Slot 0's nearest leaf lay 32 um from its pin. In t2 a
twin under 15 ps moved its input up one level: the leads became 16.4 to
57.4 ps, but the twin of slot 0, on the slots branch's first net and at
its macro, hung 32 um of wire on that net, which slowed the whole branch by
6 ps, and the register skew came to 30.4 ps against 30. In t3 the twin
that climbs stands beside its new tap's driver, so the wire loads the twin:
leads 19.9 to 37.8 ps and skew 20.6 ps at the tree, and on the routed layout
21.8 to 49.7 ps and 19.6 ps.

::

   pass    macro u_capture.u_bank0.u_ram            clock pin at  184.5 ps,  39.3 ps ahead of the branch mean
   pass    macro u_slot\[0\].u_core.u_table.u_ram   clock pin at  176.6 ps,  49.7 ps ahead of the branch mean
   pass  all registers                           5167 sinks  insertion  234.2 ps  skew  19.6 ps

t3 went on to global route with +9.5 ps at SS. Power recovery found the
worst path under its 30 ps margin (9.8 ps) and ended at 9.5 ps; it made
36,284 swaps to a higher threshold voltage, a count of swaps and not of
cells, since a cell can be swapped in more than one batch, and kept 1,939
cells of the SRAM paths and 2,661 of the recurrence cones. The final layout
holds 7,153 LVT, 18,923 RVT and 1,366 SLVT cells, spare cells apart (count
of the release run's final DEF):

::

   Power recovery: 17002 of 17002 cells with over 300 ps of slack swapped, worst setup 9.8 ps
   Power recovery: 3745 of 5642 cells with over 70 ps of slack swapped, worst setup 9.5 ps
   Power recovery: 36284 swaps to a higher threshold voltage, 1939 cells kept for the SRAM paths, 2661 for the recurrences

The routed layout read +10.9 ps at SS and +13.3 ps at FF by the router's
extraction, with no router DRC marker, and the sign-off run gave +19.2 ps.

4 Port hold buffers
===================

The review of release 2.0 found 284 hold buffers at the ports. In t3 there
are 302 at the tree and in the final layout; tracing each back to its port,
255 sit behind ``adc_data`` (two for each bit), 24 behind ``scan_in`` and 2
behind ``apb_wdata``. The ADC inputs may change at the mean clock arrival,
and the input registers are on the slots branch, the deepest of the tree.

t4 tried to design the input registers' clock for them. The 8 leaves that
clock only input and history registers (256 of them) tapped one level
higher, so that the input register and the two history words behind it
moved ahead together:

===============================  =========  =========
At the tree                      t3         t4
===============================  =========  =========
hold buffers at data ports       301        147
hold buffers between registers   64         102
hold buffers in all              611        495
slots branch skew at SS          13.9 ps    38.8 ps
setup at SS                      +16.4 ps   +6.9 ps
===============================  =========  =========

It was not taken. The early leaves are a whole tree level (about 30 ps at
SS) ahead, so the register skew broke the plan's 30 ps, and the input
registers, which are port registers, sat about 29 ps ahead of the mean
arrival, at the edge of the sign-off command's window for them. No finer
step than a tree level exists at a leaf without new buffers, and the hold
buffer goal (at most 800) holds without it (697). The port hold buffers stay
at 302 against 2.0's 284.

5 Worst paths before and after
==============================

The worst register groups at SS, release 2.1's layout at 0.909 ns against
release 3.0's, by the router's extraction:

===========================================  ============  =========
Group                                        2.1 at 0.909  3.0
===========================================  ============  =========
``u_nco.phase_q`` to ``u_nco.phase_q``       -60.7         +21.9
``u_nco.length_q`` to ``u_nco.phase_q``      -60.0         +19.0
``cap_ready`` to ``u_capture.armed_words``   -58.7         +20.5
``product_carry`` to ``y``                   -55.5         +10.9
``u_regs.kp`` to ``u_loop_filter.k_offset``  -51.7         +33.9
``slot_error`` to ``err``                    -48.0         +13.5
``window_s1`` to ``product_sum``             -45.8         +22.8
``u_nco.length_q`` to ``u_nco.length_q``     -37.1         +41.8
``u_regs.h2`` to ``u_dfe.above``             -19.7         +37.1
``u_dfe.above`` to ``u_dfe.carry_last``      +2.5          +39.0
===========================================  ============  =========

6 Release 2.1 against release 3.0
=================================

The 2.1 figures come from its release run (``runs/release_2_1.rst``), those
of 3.0 from the whole sign-off run of t3 and the own checks of ``make
signoff``. The 1.0 GHz figures of 3.0 are its 0.909 ns slacks plus 91 ps,
since every register path gains the 91 ps of period and nothing else.

======================================  =====================  =====================
Figure                                  2.1 (1.0 GHz)          3.0 (0.909 ns)
======================================  =====================  =====================
setup at SS / TT / FF, func             +36.7 / +154.3 /       +19.2 / +110.6 /
                                        +213.2 ps              +152.9 ps
the same at 1.0 GHz                     as above               +110.2 / +201.6 /
                                                               +243.9 ps
setup at SS, shift                      +591.4 ps              +514.2 ps
hold at FF, func / shift                +10.9 ps               +11.3 / +11.6 ps
hold buffers                            539                    697
standard-cell power, full load          16.68 mW (8.0 Gb/s)    18.54 mW (8.8 Gb/s)
energy a bit                            2.08 pJ                2.11 pJ
idle power (own check)                  7.1%                   7.0%
total power with the macros             76.89 mW               84.65 mW
IR drop, aligned / shifted straps       0.81% / 1.30%          0.89% / 1.42%
SLVT share                              1.9%                   4.9%
cells placed (spares apart)             27,227                 27,442
cell area                               4,384.9 um2            4,398.8 um2
clock insertion, skew at SS             231.9 ps, 24.1 ps      234.2 ps, 19.6 ps
SRAM lead at SS                         22.0 to 35.6 ps        21.8 to 49.7 ps
SRAM margin, SS / FF                    2.44 / 1.24            2.32 / 1.23
clk chains                              738, 739               733 to 739 (0.82%)
wire length                             204,129 um             205,333 um
======================================  =====================  =====================

7 Outline and pins
==================

The own abstract check (``make abstract-check``) compares the abstract with
that of release 1.1, which release 2.1 equals. The 3.0 abstract of the t3
layout was also compared with that of release 2.1 itself, built from commit
6aa6aa7 (``make eco-lef-check`` there), by the same script:

::

   other differences: 0 lines
   ABSTRACT PINS PASS: outline equal, 433 pins equal in order, shape and layer

A copy of the 3.0 abstract with one pin (``adc_data[5]``) moved north by
1 nm was refused, with exit status 1:

::

   pin adc_data[5] changed: ['RECT 0 91.008 0.084 91.032 ;', 'RECT 0 91.009 0.084 91.033 ;']
   ABSTRACT PINS FAIL: 1 differences in outline or pins

8 Not done or not checked
=========================

- The RTL was not changed, so no unit was proved against its 2.1 RTL with
  the equivalence checker; the sign-off command proves the final netlist
  against the RTL as for every release.
- SLVT in the recurrence cones was kept in reserve and not tried.
- The trials were judged at the tree and on global routes; t1, t2 and t4
  were not routed.
- The port hold buffers were not reduced (section 4).
- Every figure through the SRAM macros rests on their typical-only views.
