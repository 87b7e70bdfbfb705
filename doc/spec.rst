.. ===========================================================================
.. spec.rst : Usedom-CDR engine specification
.. ===========================================================================

==================================
Usedom-CDR engine specification
==================================

1 Design
========

Usedom-CDR is the equalizing clock-recovery engine of one input channel of the
acquisition ASIC. It is hardened as one flat ASAP7 block, ``usedom_cdr``,
clocked at 1.1 GHz from release 3.0 (section 16) and at 1.0 GHz up to release
2.1. Every cycle it takes sixteen 8-bit ADC samples (17.6 GS/s at 1.1 GHz),
places up to eight unit intervals (UI) in that 16-sample span with a
golden-PLL phase accumulator, interpolates and equalizes each UI through its
own coefficient table, resolves the eight decisions with a two-tap speculative
DFE and updates a type-II loop. The recovered stream leaves on the east edge.
Two capture banks record phase and decisions around each trigger and are read
out on the south edge. A 32-bit APB port on the north edge, in its own clock
domain, holds configuration, status and the coefficient tables.

The engine is sized by ``NUM_SLOTS`` (6 to 8). It is built with 8 slots, which
gives the top rate of eight UI a cycle, 8.8 Gb/s NRZ at 1.1 GHz (8 Gb/s at 1.0
GHz). The recurrence of section 2.3 relies on eight slots at T = 2.0: with
fewer slots the lower limit of T would have to be 16 / NUM_SLOTS, so 8 is the
only value that the RTL supports as written. The block holds ten SRAM macros
and, in release 1.0, 24,223 standard cells after synthesis and 28,118 placed
cells in the final layout (the release 1.0 run, record ``release_1_0``). The
plan's estimate of 50,000 cells was not reached because eight slots, the most
that the design allows, synthesize to half of it.

Release 1.1 adds a lock detector (2.8), which software reads before it arms
the eye histogram. It was added to the routed layout of release 1.0 as a
functional ECO (section 13), so every other function, port and the outline
are those of release 1.0.

Release 2.0 has the function of release 1.1 and lays it out again from the
RTL, with the same outline, pins and pin order (section 14). It has 24,620
standard cells after synthesis, 27,227 placed and 576 spare cells (run
record ``reimplementation``). Hold is met
mostly by the clock and scan plans (8.3, 7.3) in place of hold buffers,
setup slack is spent for power (10.3), and spare-cell groups are spread over
the logic area for metal-only changes (8.4).

Release 4.0 keeps the function, ID, pins and clocks of release 3.0 and moves
the eight slot tables to the kit's two-port register file, in an outline
derived again at 46% (section 17). Its die is 146.88 x 123.12 um, 6.7%
smaller than that of 3.0.

The ports and registers are specified in the *Usedom-CDR interface* document.

2 Number formats and algorithm
==============================

2.1 Formats
-----------

The formats below are used by the RTL and the reference model alike.

=================================  ==============================================================
Quantity                           Format
=================================  ==============================================================
sample, coefficient                8-bit two's complement; coefficients are s1.6 (value / 64)
filter output y, edge value        10-bit two's complement, see 2.4
phase p                            32-bit two's complement s4.27, in sample periods
slot position c_k                  34-bit two's complement s6.27
UI length T                        32-bit unsigned u5.27, in sample periods, 2.0 to 6.0
DFE taps h1, h2                    10-bit two's complement, scale of y
phase error err                    14-bit two's complement
phase correction Pcorr             s4.27, saturated to +/-1.0 sample (+/-2^27 LSB)
frequency correction Tcorr         signed, 27 fraction bits, saturated to +/-2^30 LSB
=================================  ==============================================================

2.2 Samples and spans
---------------------

The samples taken at clock edge e are written x(e) = x(e)[0..15], sample 0
being the oldest. When ``adc_valid`` is low at edge e, all sixteen samples of
x(e) are replaced by 0 and the word is marked invalid, so that no invalid or
unknown value reaches a decision, the error or an output. The input registers
also load while a table access holds the slot clock open; span 0 after a
start uses only words taken from the start on.

Each cycle one span of 16 samples is placed. The span of index j is cut from a
32-sample history H_j, which holds two consecutive input words:
H_j[0..15] is the older word and H_j[16..31] the newer one (their timing is
given in section 3). The span is H_j[8..23], so span sample s is H_j[s + 8].

2.3 Phase accumulator
---------------------

Span j has phase p_j and UI length T_j. Its slots lie at

    c_k = p_j + k * T_j,   k = 0 .. 7

measured from span sample 0. Slot k is placed when c_k < 16. The placed slots
form a prefix of n_j slots, and n_j >= 2 because p_j < 7 and T_j <= 6.

The recurrence uses the corrections Pcorr and Tcorr that are current for the
update (section 3.3):

    r_k = p_j + k * T_j - 16 - Pcorr,   k = 2 .. 9

    p_(j+1) = r_n        if r_n >= -2.0
    p_(j+1) = r_(n+1)    if r_n <  -2.0      (a dropped UI, or slip)

    T_(j+1) = clamp(T_j - Tcorr, 2.0, 6.0)

with n = n_j. The candidates are formed in s6.27, so no term wraps. A drop can
only occur with n = 8, at T near 2.0 and p near -2.0, that is when the data is
faster than 8 UIs per span. Each drop increments SLIP_COUNT, sets the sticky
STATUS.SLIP bit and marks span j+1, whose slot-0 error is then zeroed (2.6).
A drop in the update that writes p_(j+1) is an event of cycle s + j + 1.
The phase stays within -2.0 <= p < 7.0.

At a start (section 4) p is loaded with 0 and T with UI_PERIOD clamped to
2.0 .. 6.0.

2.4 Slot filters
----------------

For a placed slot at c = c_k, the integer part i = floor(c) lies in -2 .. 15.
The slot reads the six-sample window

    w[t] = H_j[i + 5 + t],   t = 0 .. 5   (span samples i-3 .. i+2)

and the table word W = TABLE_k[a], where the address a is the top seven
fraction bits of c (bits 26:20 of c in s6.27).

================  ==============================================================
Word bits         Field
================  ==============================================================
7:0               center tap C0, applied to w[2] (span sample i-1)
15:8              center tap C1, applied to w[3] (span sample i)
23:16             center tap C2, applied to w[4] (span sample i+1)
31:24             center tap C3, applied to w[5] (span sample i+2)
39:32             edge tap E0, applied to w[q]
47:40             edge tap E1, applied to w[q+1]
50:48             edge pair q; values 5, 6 and 7 select pair 4
63:51             reserved: stored and read back, not used by the datapath
================  ==============================================================

The outputs are

    y    = sat10((C0*w[2] + C1*w[3] + C2*w[4] + C3*w[5] + 32) >>> 6)
    edge = sat10((E0*w[q] + E1*w[q+1] + 32) >>> 6)

where >>> is the arithmetic shift (rounding half up) and sat10 saturates to
-512 .. 511.

The slot holds valid data (dv_k = 1) when every window sample comes from a
valid input word: the window touches the older word of H_j when i <= 10 and
the newer word when i >= 6.

2.5 Decision-feedback equalizer
-------------------------------

With s(1) = +1 and s(0) = -1, the decision of slot k is

    d_k = 1 when y_k - h1 * s(d_(k-1)) - h2 * s(d_(k-2)) >= 0, else 0

computed exactly in 12 bits. For k = 0 and 1 the earlier decisions are the two
decisions carried from the previous span, which are those of its last two
placed slots, d_(n-1) and d_(n-2). The data-valid flag of the last placed slot,
dv_(n-1), is carried with them. Decisions of slots holding invalid data are
computed like the others, from windows in which the invalid word's samples
are 0, and are carried on. Slots beyond n_j have no defined result and are
masked everywhere.
Span 0 after a start sees carried decisions and a carried valid flag of 0.

2.6 Phase detector and error
----------------------------

The error of slot k is

    e_k = edge_k * (d_k - d_(k-1))

(so e_k is +edge_k on a rising transition, -edge_k on a falling one, 0
otherwise). It is counted only when slot k is placed, dv_k = 1 and the previous
slot holds valid data (dv_(k-1), or for k = 0 the carried flag), and for k = 0
only when span j was not marked by a drop. Two consecutive spans are never
both marked, because abs(Pcorr) <= 1.0 keeps r_n >= -2.0 in the span after a
drop. The span error is

    err_j = sum over k of e_k

which lies within -4092 .. 4092 (eight edges of +511 or -(-512) at most,
alternating in sign) and is carried in 14 bits.

2.7 Loop filter
---------------

From err, the loop filter forms

    Pcorr = sat(floor(err * 2^(27 - KP)), -2^27, +2^27)
    Tcorr = sat(floor(err * 2^(27 - KI)), -2^30, +2^30)

in LSBs of 2^-27 sample, with KP and KI from the LOOP_GAIN register
(0 to 31; a shift by a negative amount is an arithmetic shift right). A
positive error means late sampling, so both corrections reduce p and T. The
saturation of Tcorr does not change T_(j+1), because T stays within 2.0 to 6.0.

2.8 Lock detector
-----------------

STATUS.LOCKED reports that the span error has stayed within a threshold
for a window of spans. The lock detector looks at the span error err_j and
at whether span j had at least one counted transition: an e_k counted by
2.6, for k >= 1, with d_k different from d_(k-1) and filter outputs y_k and
y_(k-1) of opposite sign (one negative, the other zero or positive).
A span with a counted transition is good when

    abs(err_j) <= LOCK_THRESHOLD

and bad otherwise. STATUS.LOCKED is 1 once 2^LOCK_WINDOW good spans of the
current run have followed each other, with no bad span between them. A span
without a counted transition (a run of equal bits, or invalid data) carries
no phase information, so it neither counts nor breaks the lock. The 64th such
span in a row counts as a bad span. Without this rule, an input held at a
constant level or marked invalid would give err_j = 0 in every span and reach
LOCKED. The detector measures the phase error only, so an input of noise
alone can read LOCKED, and a lost signal is seen only when the input is held
constant or marked invalid. The filter outputs must change
sign because on a zero or constant input the DFE alone alternates its
decisions when h1 is larger than the filter output, with edge values that
cancel. The edge value itself is not used for this test, because a clean
input sampled exactly at its crossings gives edge values of 0 on every
transition. The transition from the previous span into slot 0 is not used,
so no sign needs to be carried. PRBS31 has at most 31 equal bits in a row,
which take at most 12 spans at 6 samples a UI and 4 at 2.

LOCKED falls after the first bad span, in the first cycle without run and
on a core reset. A fall caused by a bad span while the engine runs sets the
sticky STATUS.LOCK_LOST bit, so that software sees a loss of lock during an
acquisition. A stop or a core reset never sets it. A dropped UI (2.3) does
not affect LOCKED or LOCK_LOST, so software reads SLIP and SLIP_COUNT
together with LOCKED. Both fields and the LOCK_CFG register are given in the
interface document, section 3.

The field sizes follow from the error format. abs(err_j) is at most 4,092
(2.6), so LOCK_THRESHOLD is 12 bits wide (0 to 4,095). A threshold of 4,092
or more accepts every span, and a threshold of 0 accepts only spans with no
error. LOCK_WINDOW is 4 bits wide (0 to 15), which gives windows of 1 to
32,768 spans (0.909 ns to 29.8 us at 1.1 GHz). The count is 15 bits wide. It is held and
unused while LOCKED is 1, so the span that completes a window of 2^15, which
leaves it at 0, has no effect.

The reset values are set from the sustained PRBS31 workload of section 11,
at 2 samples a UI, which must reach LOCKED and hold it to its end:

===========================================  ============  =============================
Quantity                                     Value         Source
===========================================  ============  =============================
largest abs(err_j), whole workload           142           first 200 spans (acquisition)
largest abs(err_j), after span 200           88            locked operation
LOCK_THRESHOLD at reset                      256           the next power of two above
                                                           1.5 x 142
LOCK_WINDOW at reset                         8             256 spans
===========================================  ============  =============================

The error figures were read from the err register in a simulation of the
workload run on the release 1.0 RTL. A threshold of 256 leaves a margin of 1.8
over the acquisition peak and 2.9 over locked operation. A window of 256
spans is about 20 loop latencies. With the reset values, the workload is
locked from cycle s + 269, 270 cycles after the start cycle m0 of section 4,
and holds it to the end. Two of its first 258 spans have no counted
transition, which puts the lock two spans after the earliest, s + 267.

The threshold counts LSBs of the edge values. The reset value suits the
workload at 2 samples a UI, whose edge value at the data center is about
90 LSBs (a settled level of 90 LSBs through edge taps of gain 1.0 to 1.14).
A span gives about 8/T counted transitions at T samples a UI, four at 2,
and a phase half a UI off gives about one full edge value on each, about
360 at the workload. Software scales LOCK_THRESHOLD from 256 by 2/T, and by
the edge value at the data center over 90 for another swing or edge gain.
With the reset value a swing of a quarter of the ADC range can stay below
the threshold at any phase, and at 6 samples a UI an open loop can read
LOCKED.

3 Pipeline and timing
=====================

3.1 Stages
----------

The engine is pipelined for the core clock, 1.1 GHz from release 3.0 and
1.0 GHz before. Span j is handled in the
stages below, each one clock cycle long. Cycle s + j + d is the cycle in
which the results of stage d are held in registers, where s is the first
cycle after a start (section 4).

=====  =====  ============================================================
Stage  d      Work
=====  =====  ============================================================
N0     0      p_j, T_j in the phase and UI-length registers
N1     1      slot positions c_k, placed flags, n_j and the drop mark
N2     2      slot positions carried west to each slot
S0     3      table address into the SRAM; window selected from H_j
S1     4      SRAM read; table word registered
S2     5      edge pair selected; six 8x8 products in carry-save form
S3     6      sums, rounding and saturation; y_k and edge_k registered
S4     7      y, edge and dv carried east to the loop region
D0     8      four speculative compares per slot
D1     9      resolve chain; decisions and the carry registered
P0     10     per-slot error e_k
P1     11     reduction to err_j
L0     12     Pcorr, Tcorr and K = -16 - Pcorr registered
N0     13     p_(j+13), T_(j+13) registered
=====  =====  ============================================================

The history H_j is on the history bus during cycle s + j + 2 and holds
x(s + j) as its older word and x(s + j + 1) as its newer word. The east
outputs carry span j during cycle s + j + 10.

3.2 Phase loop latency
----------------------

The phase loop latency is counted from the cycle in which p_j is registered
to the cycle in which the error of span j changes p. The error err_j is
registered in cycle s + j + 11, the corrections in s + j + 12, and they enter
the update that writes p_(j+13) in cycle s + j + 13. The latency is therefore
13 cycles, within the limit of 20. The margin of 7 cycles is kept for
transport stages that the layout may call for.

The p and T recurrence (N0) and the decision carry (D1) are single-cycle
loops by architecture. The recurrence forms all candidates r_2 .. r_9 in
parallel from p, a multiple of T and K, with the lower-limit test of each
candidate beside its adder and the placement signs of p + k*T - 16 on a
parallel path, and selects by n last. The DFE compares all four thresholds of
each slot in D0 and resolves the eight decisions with a chain of 4:1
selections in D1.

3.3 Corrections in use
----------------------

The update that writes p_(j+1) and T_(j+1) in cycle s + j + 1 uses the
corrections of err_(j-12). For j < 12 the corrections are 0, so p_0 to p_12
and T_0 to T_12 are formed without correction, and the update that writes
p_13 is the first to use one (that of err_0).

3.4 Lock detector timing
------------------------

The detector is clocked by the ungated ``clk`` and reads two registers of
stage P1, which hold err_j and its transition flag in cycle s + j + 11. The
flag is registered in P0 and P1 beside the slot errors, from the counted
transitions at k >= 1 across which the filter output changes sign. The detector takes
no part in the N0 recurrence or the D1 decision carry. A span is looked at
in cycle m when the engine runs in m and m >= s + 11, that is when P1 holds
a span of the current run. The detector keeps the count c of good spans and
the count q of spans without a transition. At the end of such a cycle:

- A good span sets q to 0 and c to c + 1 (c is held while LOCKED is 1), and
  LOCKED becomes 1 if c + 1 >= 2^LOCK_WINDOW.
- A span with a transition above the threshold, or a span without a
  transition while q = 63, is bad: c and LOCKED become 0, and LOCK_LOST is
  set if LOCKED was 1. q becomes 0 after a span with a transition and stays
  at 63 otherwise.
- Any other span without a transition sets q to q + 1 and keeps c and
  LOCKED.

At the end of a cycle in which the engine does not run, or that lies in the
warm-up (m <= s + 10), c, q and LOCKED become 0 and LOCK_LOST is kept. A core
reset clears c, q, LOCKED and LOCK_LOST. The latency from err_j to STATUS is
therefore one cycle: when span j completes the window, LOCKED is 1 from cycle
s + j + 12, and when span j is bad, LOCKED is 0 and LOCK_LOST is 1 from cycle
s + j + 12. A run whose spans are all good from span 0 on is locked from
cycle s + 2^LOCK_WINDOW + 11.

STATUS bit 3 reads the detector's LOCKED and RUNNING together, so it is 0 in
every cycle without run, including the first cycle of a stop, in which the
detector's register still holds 1.

LOCK_THRESHOLD and LOCK_WINDOW are read in every counted cycle. They are
meant to be written while the engine is stopped. A write while it runs takes
effect in some cycle of its transfer (section 4), keeps the count, and from
then on compares the count and the errors with the new values.

4 Run control, start and warm-up
================================

The engine runs in cycle m when ``trig_run`` was sampled high at edge m,
CTRL.ENABLE is 1 and the core is out of reset. This is written run(m).

- A start occurs in the first cycle m0 with run(m0) = 1 after a cycle
  without. The first cycle after the start is s = m0 + 1: p and T are loaded
  (2.3), the corrections and the DFE carry are cleared, and span 0 is placed.
- While the engine runs, every stage advances each cycle. In a cycle without
  run the datapath holds its state, and the east outputs are all 0 from the
  next cycle on. ``trig_run`` sampled low at edge m therefore gives zero
  outputs from cycle m + 1.
- After a start the east outputs stay 0 until span 0 reaches them in cycle
  s + 10 (a warm-up of the pipeline depth), and the loop uses the corrections
  of err_0 and later only (3.3).
- No loop state is carried from one run to the next. A table access while
  the engine is stopped clocks only the slots (7.1), so p and T, which PHASE
  and UI_LENGTH read, hold until the next start loads them.
- Changes of CTRL.ENABLE, LOOP_GAIN, DFE_TAPS and UI_PERIOD take effect in
  some cycle between the start and the end of their APB transfer. A
  cycle-exact start is made by raising ``trig_run`` with ENABLE already 1.
  The gains and taps are changed while the engine is stopped.

5 Capture
=========

5.1 Words
---------

In every cycle in which the east outputs carry a span (an active cycle) one
capture word is formed from those outputs:

==========  ================================================================
Bits        Field
==========  ================================================================
31:0        ``ui_phase``
39:32       ``ui_decision``
47:40       ``ui_valid``
48          trigger: this word is the accepted trigger word
49          segment end: last word of a segment (set at readout)
50          incomplete: the segment was closed by a stop (set at readout, on
            the last word)
63:51       span index j since the last start, modulo 8192
==========  ================================================================

5.2 Banks and triggers
----------------------

Two banks of 256 words each take the capture words. One of them at most is the
write bank, which stores every capture word in a ring. A bank is armed when it
becomes the write bank (after a core reset bank 0 is the write bank), and it
is armed again at every start.

- ``trig_event`` sampled high at edge m refers to the capture word of cycle m.
  It is accepted when cycle m is active, the write bank is armed and waiting,
  and at least PRE_DEPTH words (CAPTURE_CFG) have been written to it since it
  was armed. The word is then marked as the trigger.
- From the trigger word on, the bank takes 256 - PRE_DEPTH more words
  including the trigger word, and is then closed. Its segment is the
  PRE_DEPTH words before the trigger word, the trigger word, and the words
  after it, 256 in all.
- A trigger pulse in an active cycle that is not accepted (no write bank, too
  few words since arming, or a segment already triggered) increments
  MISSED_TRIGGERS, which saturates at 65535, and sets STATUS.TRIGGER_MISSED
  in the same cycle, also when the count is saturated (release 2.1 on).
  Pulses in other cycles are ignored.
- When the engine stops with a triggered segment still open, the segment is
  closed in the first cycle without run and marked incomplete. That cycle
  still carries a span on the east outputs, and its word is the last of the
  segment. A segment whose 256th word is that word is complete, and a trigger
  accepted in that cycle gives an incomplete segment unless PRE_DEPTH is 255. An armed bank
  that has seen no trigger stays the write bank and is armed again at the
  next start.
- When a bank closes, the other bank becomes the write bank if it is free,
  from the next capture word on. Otherwise no bank is written until a readout
  ends. If the other bank is freed at the same edge (5.3), it becomes the
  write bank.
- PRE_DEPTH is read when a trigger is tested, so a change while running acts
  on the next trigger.

5.3 Readout
-----------

Closed segments are read out on the ``cap_*`` port in the order in which they
closed, oldest word first, each word once, with bit 49 (and bit 50 if the
segment is incomplete) set on the last word. The port follows the valid/ready
rule: a word is transferred at an edge with ``cap_valid`` and ``cap_ready``
both high, and ``cap_data`` holds while ``cap_valid`` is high and ``cap_ready``
low. The first word of a segment is offered at most 8 cycles after the edge
that closes the segment or the edge that transfers the previous segment's last
word, whichever is later, and with
``cap_ready`` held high the words follow one per cycle. After each transfer
the next word of the segment is offered at once, so ``cap_valid`` stays 1
until the segment's last word is transferred.

A bank becomes free at the edge that transfers its last word. If no bank is
being written at that time, the freed bank becomes the write bank and is armed,
and it takes the capture words from the cycle that this edge begins.

6 Memories
==========

The ten macros are the ASAP7 kit's, which come with typical Liberty views
only. Every figure that depends on their timing or power is an estimate and
carries a derate of 10%.

=========================  ====================  ================  =========================
Instance                   Macro                 Size (um)         Use
=========================  ====================  ================  =========================
u_slot[k].u_core.u_table   fakeregfile_128x64    8.36 x 33.60      coefficient table, slot k
u_capture.u_bank<b>        fakeram_256x64        16.72 x 42.00     capture bank b (0, 1)
=========================  ====================  ================  =========================

The wrapper instances above hold the macro as ``u_ram``. Up to release 3.0
the tables were the single-port ``fakeram7_128x64`` (16.72 x 21.60 um), and
from release 4.0 they are the two-port register file (section 17.2).

Each macro sits behind a wrapper (``cdr_table_ram``, ``cdr_capture_ram``).
The kit ships no usable model of ``fakeregfile_128x64`` (its Verilog has
other ports), so the project has its own behavioural model of it. The
macros' clock pins are on the register clock tree of their domain.

The tables are written and read over APB only while CTRL.ENABLE is 0. An
access while ENABLE is 1, read or write, ends with ``apb_slverr`` and never
reaches the macro's port, because every slot reads its table in every running
cycle and a host access would take the place of that read.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

``clk`` (1.1 GHz from release 3.0, 1.0 GHz before) and ``pclk`` (100 MHz)
are asynchronous. The only crossing is
the APB bridge: a request level goes to ``clk`` through a two-flop synchronizer
with the held address, data and staged low half qualified by it, and an
acknowledge level returns the same way. The held fields load only when a
setup is accepted and no reset clears them, so an APB reset that clears the
staging register leaves the low half of a request already raised as it was.
The core-in-reset status crosses to ``pclk`` through its own synchronizer.

Three root clock gates sit near the die center and drive nearly the whole
``clk`` tree:

=================  =========================================  ==============================================
Gate               Registers                                  Enable
=================  =========================================  ==============================================
u_cg_slots         input, history, slots, tables              run, core reset, table access pending
u_cg_loop          NCO, transport, DFE, phase detector, loop  run, core reset
u_cg_capture       capture control and banks                  run or the cycle after, core reset, a closed
                                                              segment not yet read out, ``cap_valid``
=================  =========================================  ==============================================

An open segment is closed at the edge that ends the first cycle without run
(5.2), so ``u_cg_capture`` stays open for that cycle. After one cycle closed,
the gate is held open again by the closed segment until its last word is
transferred.

The enables come from registers on the ungated branch beside the gates. The
test enable of every gate is ``scan_en``. The run control, the register file,
the bridge's ``clk`` side, the east output registers and, from release 1.1,
the lock detector are ungated (about 400 flip-flops in release 1.0, and 39
more with the lock detector and LOCK_CFG).

7.2 Resets
----------

``rst_n`` and ``presetn`` are asynchronous inputs, each held low for at least
4 cycles of its own clock. Each is synchronized into its own domain by a
two-flop synchronizer and used as a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous reset.

A reset sequencer in ``clk`` stretches the synchronized core reset to at least
8 cycles and holds every root gate open for that time and one cycle beyond,
so that gated registers see the reset. When ``rst_n`` is first sampled low at
edge e, the outputs are reset from cycle e + 3. When it is first sampled high
again at edge r, the core is out of reset from cycle r + 10. The core is in
reset from cycle e + 2 to cycle r + 9, and the east outputs of cycles e + 1
and e + 2 are those of normal operation.

The effect of each reset alone is given in the interface document, section 5.

7.3 Modes
---------

==========  ==========  ===========  ===========  =============================
Mode        scan_en     clk period   pclk period  Use
==========  ==========  ===========  ===========  =============================
func        0           0.909 ns     10 ns        normal operation
shift       1           10 ns        10 ns        scan shift
==========  ==========  ===========  ===========  =============================

Scan is full, with 8 chains of one clock each. Chains 0 to 6 hold the ``clk``
flip-flops, split from west to east into strips: chains 0 to 5 take the
count divided by 7 and rounded up, and chain 6 the rest, so that with 5,167
``clk`` flip-flops (release 3.0) they hold 739 each and 733. The longest
chain, which sets the shift time, is as long as with an even split. Chain 7
holds the ``pclk`` flip-flops. No chain ends on the
first stage of a synchronizer, and the spare flip-flops (8.4) are on no
chain.

The chains are stitched by location after global placement, and ordered
again once the clock tree is built. A chain then takes its flip-flops leaf by
leaf, where a leaf is the buffer that drives their clock pins: the leaves run
up the west half of the strip and back down the east half, and inside a leaf
each hop goes to the nearest flip-flop not yet taken. A hop inside a leaf
has almost no skew, so it meets hold at FF in the shift mode from the
flip-flop's own clock-to-output. Only the hops between leaves, about one in
25, and the first flip-flop after ``scan_in`` can need a hold buffer. Where
the last flip-flop of a chain would be the first stage of a synchronizer,
the next one before it takes its place, and the floorplan check fails a
chain that ends on one.

8 Floorplan and clocking
========================

8.1 Outline
-----------

Utilization is (standard-cell area + macro area) / core area, 46% at the
floorplan. The macros take 8 x 361.2 + 2 x 702.2 = 4,294 um2. With the plan's
6,500 um2 of cells the core is (6,500 + 4,294) / 0.46 = 23,465 um2, or 168 x
140 um at 1.2:1 with the long side west to east. The outline is set from the
first full synthesis and frozen with the RTL.

Release 2.0 keeps that outline, because the chip's four instances stand on
it. With the lock detector's cells and the spare cells (8.4) the
utilization at the floorplan is 46.3%.

8.2 Placement
-------------

The floorplan follows the data flow from west to east:

::

   north: APB pins (east half), pclk, presetn, clk, rst_n (center)
   +-------------------------------------------------------------+
   | T0      T1      T2      T3      |  APB bridge, registers     |
   | slot0   slot1   slot2   slot3   |  NCO, loop filter          |
   |====== history bus, west to east =====|  DFE, detector        | east: ui_*
   | slot4   slot5   slot6   slot7   |  east output registers     |
   | T4      T5      T6      T7      |  C0  C1  capture control   |
   +-------------------------------------------------------------+
   south: scan ports (west half), trig_*, cap_* (east third)
   west: adc_* pins, input registers and history at the bus head

The tables T0 to T3 are flush with the north core edge and T4 to T7 with the
south edge, in R0, so that their pins (all on M4 at the macro's west side)
face the slot logic west of them. The capture banks are flush with the south
edge in the east third, in MY, with their pins facing the capture control to
the east. Slot k starts only at span samples 2k-2 to 15, so its window
selection is 18:1 for slot 0 and 4:1 for slot 7, and it taps the history bus
beside it.

8.3 Clock tree
--------------

The three root gates are placed near the die center. The SRAM clock pins are
on the register tree of their domain, not on a separate macro tree, because
scattered SRAMs on their own tree arrive up to 165 ps apart on this kit. The
targets for the registers are an insertion delay of at most 300 ps and a skew
of at most 30 ps at SS.

From release 2.0 each SRAM clock pin is clocked ahead of the registers that
launch its inputs. Its own buffer, a twin of the nearest leaf buffer of its
root gate, is driven from the tree one level above that leaf's driver. The
planned window is 15 to 60 ps ahead of the mean register arrival of the
branch at SS, which the clock report checks. A tap at the root gate itself
was tried and loaded the gate so much that its registers came 25 ps late.
The budget comes from the SRAM margin run of release 1.0 in the table below
(worst paths of each pin class at SS, functional mode).

=========================  ==============  ==============  ===================================
Path                       Setup at SS     Hold at SS      Effect of a clock 60 ps ahead
=========================  ==============  ==============  ===================================
into the tables            422 ps          83 ps           setup 362 ps, hold gains 60 ps
into the capture banks     397 ps          74 ps           setup 337 ps, hold gains 60 ps
read data out of a macro   531 ps          177 ps          setup gains 60 ps, hold 117 ps
=========================  ==============  ==============  ===================================

The inputs of every macro need 50 ps of hold. With the clock ahead, the
launching flip-flop's clock-to-output and wire cover it at FF for nearly
every input, where release 1.1 needed about 450 hold buffers in front of the
macros. Hold at FF is judged against the launching registers themselves, on
the tree before any repair: every table input then meets the repair margin
of 10 ps, and only the capture banks' write data misses it, by up to 14 ps,
because it comes mostly from the ungated east output registers, whose clock
at FF is about as early as the banks'. Repair covers those ends. On routed
wires the lead is smaller at FF than at SS, because the macro's own buffer
drives the wire to its pin and takes about as long at FF as the two levels
that it skips. There the worst table input holds by repair, and the repair
on the routed layout aims at 13 ps by the router's extraction for it. The SRAM timing margin of the
integration notes is kept: every factor at least 1.43 at SS and 1.00 at FF,
which power recovery does not spend (10.3).

8.4 Spare cells
---------------

Spare-cell groups are the resource for metal-only changes after tape-out.
They are placed at the floorplan, before the logic, by a script that lays an
8 x 6 grid over the core and puts one group at the free place nearest each
grid point, beside a macro where the point lies under one. Every point of the
rows is then within 15 um of a group, in a straight line to the nearest cell
of the group, which the floorplan check measures on the placed groups. Each group has the cells below, of
regular threshold voltage, stacked in four rows so that it fits the 2.9 um
channel between the capture banks.

===========================  =====  ==========================================
Cell                         Count  Use
===========================  =====  ==========================================
SDFHx1 (scan flip-flop)      2      a register, with its scan pins
NAND2x1, NOR2x1              2, 2   logic
INVx1, BUFx2                 2, 1   inversion, buffering
AOI21x1, OAI21x1             1, 1   complex gates
TIELOx1                      1      the group's inputs
===========================  =====  ==========================================

The 48 groups take about 73 um2, 1.6 to 1.8% of the standard-cell area. All
inputs of a group, the flip-flops' ``D``, ``SI``, ``SE`` and ``CLK`` among
them, are on the group's tie-low cell, and every output is open. The
instances are named ``spare_c<column>_r<row>_<cell><n>`` and are fixed in
place, and all but the flip-flops are marked dont_touch, so that repair
keeps them. The flip-flops are not marked, because the tree builder refuses
a flip-flop so marked, and repair leaves them as they have no load.

A spare flip-flop is unclocked and holds an unknown value in both modes. It
is on no scan chain, so the shift mode leaves it alone and the chain lengths
do not count it. A change that uses one connects its ``CLK`` to the nearest
leaf of the right root gate, its ``SE`` to the nearest ``scan_en`` buffer,
and either splices it into the nearest chain (one hop cut, two wires) or
lists it as a flip-flop without scan. Such a change must then pass timing in
both modes at both corners, the scan shift check with the new chain length,
the four-state reset check and the equivalence check against its patched
RTL. It splices into the shortest chain, and the 1% balance of the chains is
a goal of the release layout, not of later metal-only changes.

ID names the function revision, so every functional change must change it,
in metal too. Synthesis folds the ID constant into the read multiplexer, so
no tie cell carries an ID bit. A metal-only change sets a bit that reads 0
by an OR of the ID read decode into that response bit, and clears a bit that
reads 1 by an AND with the decode's complement, both on spare gates, as
release 2.1 does (section 15). The ID read decode with the core reset
(``access_valid``, ``access_register``, not ``access_write``, index 0, not
``rst``) is carried by a net of the 2.0 layout, which the ECO stage finds by
its function. The spare cells are counted apart from the function's cells in every
table of cells, area and power.

The spare group in the 2.9 um channel between the capture banks stands in
the channel that the pins of C0 face. It uses M1 alone, and the channel is
needed for the 15 um reach of its southern end.

9 Power grid
============

The rails are on M1 and M2, with straps on M5, M6 and M7. The M7 straps are
the block's supply pins, and M8 and M9 are left to the chip. M5 straps cross
each macro's M4 supply pins. The static drop is at most 2% per rail, with 3 mW
per table and 4 mW per capture bank.

The feed points are the crossings of the M7 pins with the chip's M8 straps.
Every macro lies at the north or south edge, the ends of the M7 pins, and
draws 44% of the current, so the integration notes require M8 straps at most
25 um apart with the outermost within 10 um of the north and south edges. The
drop is checked twice, the second time with the M8 straps shifted by half
their pitch.

The M7 straps run north to south, 0.288 um wide, alternating VDD and VSS every
2.7 um, and they are twice as dense over the macro columns. They are not made
wider there, because a V6 cut must span the whole width of its M7 strap and the
kit's bar via fits a 0.288 um strap only.

10 Budgets
==========

10.1 Timing
-----------

All timing targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at
FF. The clock uncertainty is 30 ps for setup and 8 ps for hold. The table
gives the budgets of the 1.0 GHz grade. From release 3.0 the stage budget is
that of 16.2, and the port budgets stay as listed.

================================  ===================================================
Item                              Budget
================================  ===================================================
logic per stage, ideal clocks     at most 700 ps of the 1000 ps period
uncertainty and OCV               30 ps + 5% of the path
clock-to-output, setup, wires     the rest, about 200 ps
ADC input                         400 ps after the mean clock arrival
east outputs                      450 ps before the next edge
capture and trigger               550 ps
APB                               4.0 ns of the 10 ns ``pclk`` period
scan ports (shift mode)           4.0 ns of the 10 ns shift period
clock insertion, skew             300 ps, 30 ps (registers)
macro input hold margin           50 ps
SRAM clock ahead of its branch    15 to 60 ps at SS (8.3)
hold at FF, both modes            at least +8 ps at sign-off, repaired to +10 ps
================================  ===================================================

Hold at FF is met by the plan first and by repair only where the plan leaves
a miss. The classes of endpoint and what covers each are listed below.

===========================  ==================================================
Endpoint                     Plan
===========================  ==================================================
SRAM inputs                  clock pins ahead of the launching registers (8.3)
scan hops                    chains ordered leaf by leaf after the tree (7.3)
register to register         the tree's skew of at most 30 ps, repair for the
                             rest
input ports                  repair: the port budgets allow an input to change
                             at the mean clock arrival, so each ``adc_*``,
                             ``apb_*``, ``trig_*`` and ``cap_ready`` input needs
                             about 20 ps of delay at FF in front of its register
all                          a last hold repair on extracted wires after
                             routing, at the ends that miss the margin
===========================  ==================================================

10.2 Area and cells
-------------------

=========================  ====================================================
Item                       Plan
=========================  ====================================================
standard cells             28,118 placed in release 1.0 (24,223 synthesized);
                           ceiling 56,000, twice the placed cells of eight
                           slots at the first synthesis
flip-flops                 about 5,500, all scan
SLVT                       at most 28% of cells (aim 20%); LVT first, RVT
                           from power recovery and for the spare cells
spare cells                1% to 2% of the standard-cell area (8.4)
=========================  ====================================================

10.3 Power
----------

Full load is the sustained PRBS31 workload at 2 samples a UI with a 1.0 ns
``clk`` period (8 Gb/s). The planned figures are about 40 mW in standard
cells and 32 mW in macros (estimate). With ``trig_run`` low and the readout
drained, the standard-cell power is at most 15% of the full-load figure at
SS (0.63 V, 100 C), with the parasitics extracted at that corner, which is
why the root gates sit near the clock root. The same ratio at 0.909 ns
(8.8 Gb/s) is reported beside it.

The measured full-load figure of release 1.1 at the typical corner is
17.861 mW in standard cells, so the 40 mW above was an estimate.

From release 2.0 the layout recovers power after global routing. Cells with
setup slack to spare take the next higher threshold voltage (SLVT to LVT,
LVT to RVT), whose internal power and input capacitance are 3 to 10% lower.
Cells go in batches, those with over 300 ps of slack through them first,
then 200, 150, 100 and 70 ps. A batch that leaves any path under 30 ps is
put back and tried again in halves. Where the worst path is already under
30 ps when recovery begins, a batch is kept only while the worst path stays
within 1 ps of that starting figure, so the 1 ps holds for all batches
together. No cell is sized, clock-tree cells, clock gates and
spare cells keep their cells, and so do the cells between each SRAM pin and
the registers on either side, so that the SRAM margin is not spent. Hold is
repaired again after it. Apart from the spare cells, RVT is used only here.
The fewer hold buffers of 10.1 save the rest. The full-load power goals are
measured at the typical corner on the workload's load window at 0.909 ns,
with the parasitics that the sign-off command extracts at that corner.

11 Verification
===============

The reference model in ``model/`` is behavioural SystemVerilog, bit exact and
cycle exact at the east outputs, and exact in the sequence of capture words
and register values. The self-checking testbench in ``tb/`` runs the model
beside the design and compares the east outputs in every cycle. Its workload
run is sustained PRBS31 at the top rate (8.8 Gb/s at 0.909 ns) through a short
ISI channel at 2.0 samples per UI, followed by an idle window with
``trig_run`` low. It reports the figures ``throughput_gbps`` (valid decisions
per ns after lock) and ``loop_latency_cycles`` (measured at the ports).

The testbench takes any ``clk`` period from 0.8 to 1.0 ns with ``pclk`` at
10 ns (plusarg ``period_ns``). A register access that must be executed in a
given core cycle is planned from the edges of both clocks as simulated, and
the offset from the sampling edge to the execution is read back through
PHASE in each run that uses it. The one case whose write and read lie 60
cycles apart runs with ``pclk`` at ten ``clk`` periods where 10 ns cannot
place them.

12 RTL freeze
=============

The RTL is frozen at commit 492cee1, the RTL of the routed layout. The
frozen netlist holds 24,223 synthesized cells, and at 46% utilization it gives
a core of 147.74 x 123.12 um (1.2:1) inside a die of 152.06 x 127.44 um. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and CI runs coverage with the bench.

Release 1.0 (commit ec0916a) and release 1.1 (commit 25484f9) are signed
off. Each is rebuilt from its own commit, where the RTL, testbench and layout
scripts of its build are kept. From release 2.0 the sources hold the RTL,
model and testbench of release 1.1, the lock detector included, and the RTL
is frozen again at that content. After release 2.1 (commit 6aa6aa7) the
sources hold its RTL, model and testbench, and the RTL is frozen at that
content. Release 3.0 lays the same RTL out again at 1.1 GHz (section 16).
The outline stays that of the first freeze.

13 Functional ECO of release 1.1
================================

Release 1.1 adds the lock detector of 2.8 without a new synthesis and layout
of the block. The RTL, model and testbench changes are patches in ``eco/``,
applied to a copy of the release 1.0 sources. The patched RTL is synthesized
alone, and a scripted ECO stage on the routed release 1.0 database takes in
the registers and logic whose function changed, places the new cells with
every other cell fixed, swaps the new flip-flops for scan flip-flops and
stitches them into a ``clk`` chain, clocks each from the nearest leaf of its
own branch of the tree (the ungated ``clk`` for the lock detector and
LOCK_CFG, ``u_cg_loop`` for the transition flags of the phase detector),
repairs and routes only the new and changed nets, and fills the rows again. The ports, pins, outline and the placement of every
release 1.0 cell are kept, and the abstract LEF is unchanged.

Release 1.1 changes the register map only: STATUS bits 3 and 4, LOCK_CFG at
0x002C and the ID value. No port, no east output, capture, table access or
loop behaviour changes, and the phase loop latency stays 13 cycles.

That ECO stage (the splice of changed register cones, the netlist import and
placement of new cells) is kept at commit 25484f9, from which release 1.1 is
rebuilt. The metal-only ECO stage of section 15 is kept at commit 6aa6aa7,
from which release 2.1 is rebuilt.

14 Release 2.0
==============

Release 2.0 lays out the function of release 1.1 again from its RTL, with
the outline, pins and pin order of release 1.1, so that the chip's four
instances stay where they are. Its abstract is compared with that of release
1.1 for pins and outline. The ID register names the function revision, so
release 2.0 reads 0x55430101, as release 1.1 does.

The goals of the release are set beside the specification's limits, in the
sign-off configuration or as the project's own checks:

=====================================  ============================================
Goal                                   Value
=====================================  ============================================
hold buffers in the final layout       at most 800, with hold at FF at least +8 ps
                                       in both modes
standard-cell power at full load       at most 17.0 mW (release 1.1: 17.861 mW)
idle power                             at most 15% of full load
leakage at the typical corner          not above that of release 1.1
standard-cell area without spares      below release 1.1's 4,439.8 um2
setup at SS                            at least 0 ps in both modes
``clk`` chain lengths                  within 1% of each other
spare cells                            1% to 2% of the standard-cell area, every
                                       point of the rows within 15 um of a group
=====================================  ============================================


15 Release 2.1: metal-only ECO
==============================

Release 2.1 adds STATUS bit 5 TRIGGER_MISSED and reads ID 0x55430102
(interface, sections 3 and 5.3) as a metal-only change of the routed release
2.0 database. Every cell of 2.0, fill, taps and tie cells included, keeps its
master and its place. Only signal wires and vias change, and the new logic
is built from the spare cells of 8.4.

15.1 Logic
----------

The patched RTL adds one register and changes three response bits. The
patch is written in terms of signals that the 2.0 netlist already carries:

========================  ==========================================================
Signal                    Function of the 2.0 registers
========================  ==========================================================
``missed``                ``missed_trigger`` of the capture (5.2)
``write``                 ``access_valid & access_register & access_write``
``index_high``            ``!access_index[3] & access_index[2]``
``index_low``             ``access_index[1] & !access_index[0]``
``wdata5``                ``req_wdata[5]``, the bridge's data multiplexer (``request_low[5]``
                          for a table high-half address, else ``request_wdata[5]``)
``read_status``           STATUS read decode and not ``rst``
``read_id``               ID read decode and not ``rst``
``rst``                   the synchronized core reset
========================  ==========================================================

The ECO stage finds a net for each signal, in either polarity, by its
function. The 2.0 netlist is simulated on 16,384 random register states, and
again on three sets of 16,384 in which the decodes that the patch relies on
are held true (a STATUS read, an ID read, a STATUS write), so that a net
which differs from a signal only in such rare states is refused. A net whose
values equal the signal's (or their complement) in all four carries it, and
where several do, the one nearest the response register is taken. The
equivalence checks of the final netlist against the patched RTL then prove
the choice. In the 2.0 layout ``index_high`` and ``index_low`` have no
complement and ``read_status`` and ``read_id`` exist only inverted, so the
patch uses them so.

The new flip-flop and the changed bits are:

==================  ===============================================================
Register            Next state
==================  ===============================================================
``trigger_missed``  ``!rst & (missed | (trigger_missed & !(write & index 6 & wdata5)))``
response bit 5      old value ``| (read_status & trigger_missed)``
response bit 0      old value ``& !read_id`` (ID bit 0 becomes 0)
response bit 1      old value ``| read_id`` (ID bit 1 becomes 1)
==================  ===============================================================

A set and a clear in one cycle leave the flag set, since ``missed`` wins.
A core reset clears it through ``rst``. The APB reset does not reach it, and
a stop does not change ``missed`` or the write decode, so both keep it. Each
read decode implies the register branch of the response and not ``rst``, so
the OR and the AND are exact.

15.2 Cut points
---------------

A response bit is changed at its flip-flop's ``D`` pin when that pin has
120 ps of setup slack at SS for each spare gate that the old signal then
passes. 120 ps covers a spare gate and about 45 um of wire there and back
between the logic and the nearest spare group: the first trial of the stage,
with bit 5 cut at ``D``, lost 105 ps there and missed setup by 1 ps. Where
``D`` has less, the cut moves down the ``D`` cone, at most three cells deep
through nets with one load, to the input pin with the most slack to spare at
which ``n & !term`` (AND and NAND gates) or ``n | term`` (OR and NOR gates)
gives ``D | term`` (bits 5 and 1) or ``D & !term`` (bit 0). A candidate is
taken only when the simulations of 15.1 show it, including those with the
term's decode held true. The old signal's complement is taken only from a
net outside the cut cell's own fanout, which would otherwise close a loop.
The slack comes from the router's extraction of the 2.0 database at SS.

In the 2.0 layout bit 1 is cut at ``D`` (193 ps), bit 5 at input E of the
AND5 behind its ``D`` inverter (311 ps), and bit 0 at the reset input of its
``D`` NOR2 (445 ps), where the ID decode is ORed in.

15.3 Spare cells
----------------

Gates are taken in order, each from the group nearest the mean place of its
inputs and load that has a free cell of its type. A signal that no net
carries in the polarity asked for costs a spare inverter near its driver.
In the 2.0 layout the stage takes these cells, all from groups c4_r2, c4_r3
and c5_r2, within about 25 um of the register file:

=======  ====  ==========================================================
Type     Used  Use
=======  ====  ==========================================================
SDFHx1   1     ``trigger_missed``
NOR2x1   6     clear decode and next state (4), bit 5 (2)
NAND2x1  4     write data and index decode (2), bits 0 and 1 (2)
INVx1    1     the complement of bit 5's cut signal
=======  ====  ==========================================================

The unused spare cells keep their inputs on their group's tie cell and their
outputs open, which the floorplan check confirms on the ECO layout with the
stage's list of used cells. Where a needed type is not free within reach,
the stage builds the gate from the other types (an AND from a NAND2 and an
INV, an OR from a NOR2 and an INV, an AOI21 or OAI21 from two gates). Where
a needed signal is carried by no net and would take more than a few gates to
build, the stage stops with the missing signal, and the change is listed as
open with the gate types that the next layout's groups should carry.

15.4 Clock and scan
-------------------

The flip-flop is clocked from the nearest leaf of the ungated ``clk``
branch, which clocks the register file (``clknet_leaf_19_clk`` in 2.0,
about 8 um from the flip-flop). It is the one new sink of the tree, and the
sign-off configuration excepts it from the frozen clock tree. The seven
``clk`` chains all hold 738 flip-flops, so the flip-flop is spliced into the
hop of a ``clk`` chain whose two flip-flops are both on that leaf and which
adds the least wire, between ``u_regs.resp_rdata[6]`` and
``u_regs.ui_period[26]`` of the chain from ``scan_in[4]`` (5.4 um more hop).
That chain then holds 739 flip-flops and, since every SDFH has only QN,
gives the complement of 2.0's stream, which the scan shift check takes from
the count of inverting stages. Its ``SE`` is the ``scan_en`` buffer of the
next flip-flop. A hop inside one leaf has no skew, so the two new hops need
no hold buffer.

15.5 Timing
-----------

The paths through the patch have the worst slack below, in ps, by the
router's extraction of the routed ECO database in the functional mode.

=================================  =========  ========  =========  ========
Path                               Setup SS   Hold SS   Setup FF   Hold FF
=================================  =========  ========  =========  ========
into ``trigger_missed`` (``D``)    +156.2     +230.1    +561.4     +105.2
into ``trigger_missed`` (``SI``)   +780.1     +115.4    +886.1     +47.7
from ``trigger_missed`` (``QN``)   +588.9     +100.9    +792.0     +40.4
bit 5 set term                     +254.6     +281.9    +624.3     +124.6
response bit 5 (old signal)        +166.6     +281.9    +571.5     +124.6
response bit 0                     +287.3     +374.7    +633.4     +169.2
response bit 1                     +135.5     +228.9    +567.9     +97.6
=================================  =========  ========  =========  ========

Shift mode has a 10 ns period and the same hold paths. Every hold path of
the patch has more than 40 ps at FF, so no spare buffer or inverter pair is
needed for hold. The stage reroutes the clock leaf and the nets that gain a
load, which moves the timing of their other sinks a little, so the whole
ECO layout is timed again by sign-off against the goals below, and the
clock report compares the leaf's arrival with that of 2.0.

15.6 Routing and goals
----------------------

The stage routes only the nets whose pins change: the nets of the signals
above that gain a load, the patch's own nets, the tie nets of the three
used groups, the cut nets, the clock leaf, the ``SE`` net and the scan hop,
31 in the 2.0 layout. Each loses its wires and is routed again, globally and
in detail, while every other net keeps its wires and vias. The detailed
router may move the wires of neighbours where the new wires need the tracks,
which for wires of 5 to 25 um in a routed block is a few nets for each new
net at most. The ceiling on rerouted nets is three times the touched nets,
93.

The sign-off configuration of release 2.1 freezes the ports, pins, pin
order, outline and base layers of release 2.0, and the clock tree but for
the new sink. Its goals are no cell added, removed, resized or moved, at
most 93 nets rerouted, hold at FF at least +8 ps and setup at SS at least
0 ps in both modes.

The patches of release 2.1, its ECO stage and its sign-off configuration are
kept at commit 6aa6aa7. The sources now hold the change, so a layout made
from them is the function of release 2.1 laid out again, not release 2.1.


16 Release 3.0: 1.1 GHz speed grade
===================================

Release 3.0 runs the function of release 2.1 at 1.1 GHz (``clk`` period
0.909 ns): a 17.6 GS/s channel at sixteen samples a cycle and 8.8 Gb/s at
eight UI a cycle. It is a drop-in for release 2.1, so the function, the ID
(0x55430102), the outline, the pins and their order are those of 2.1, and
the layout is made again from the RTL. ``pclk`` stays at 10 ns, and the
shift mode at 10 ns for both clocks. The port budgets stay in picoseconds,
because the neighbours' delays do not shrink with the core clock.

16.1 What stays
---------------

=====================================  ============================================
Item                                   Release 3.0
=====================================  ============================================
function, registers, ID                release 2.1, ID 0x55430102
pipeline and loop latency              section 3, 13 cycles, no added stage
outline                                die 152.06 x 127.44 um, core 147.74 x 123.12
pins and pin order                     those of 2.1 (``flow/pin_positions.tcl``)
macro places                           section 8.2
spare cells                            48 groups by the rule of 8.4
scan                                   8 chains, ``clk`` chains within 1%
SRAM clock                             15 to 60 ps ahead of the branch at SS (8.3)
=====================================  ============================================

16.2 Stage budget at SS
-----------------------

A register-to-register path at SS must fit the terms below into the 909 ps
period. Where launch and capture sit under one root gate, the
reconvergence credit removes the derate on the common part of the tree and
leaves it on the last one or two buffers (about 60 ps of tree, so 6 ps of
derate). Some stages cross from one root gate to another: N1 to N2 (the NCO
under ``u_cg_loop`` to the slot positions under ``u_cg_slots``), S3 to S4
(slots to the DFE transport), the ungated register file into ``kp``, ``ki``,
``h1`` and ``h2``, and the error into the lock detector. Their common tree
ends above the gates, so the derate covers about 180 ps of tree on each side
(18 ps), and the gap between the branches' mean arrivals (up to 17 ps in the
trial below) counts too. The figures of the flip-flop are those of SDFHx1
in LVT at SS with a light load.

=====================================  =========  ==========  ==============
Term                                   1.0 GHz    1.1 GHz     1.1 GHz, two
                                       one gate   one gate    root gates
=====================================  =========  ==========  ==============
period                                 1000 ps    909 ps      909 ps
uncertainty (setup)                    30 ps      30 ps       30 ps
setup of the capture flip-flop         25 ps      25 ps       25 ps
derate on the uncommon tree            6 ps       6 ps        18 ps
skew between branches                  0 ps       0 ps        17 ps
left for launch, logic and wires       939 ps     848 ps      819 ps
the same without the 5% late derate    894 ps     808 ps      780 ps
clock-to-output of the launch          72 ps      72 ps       72 ps
logic and wires of the stage           822 ps     736 ps      708 ps
=====================================  =========  ==========  ==============

Wires take about 30 ps of a stage as load on its cells (*Run: setup loss
of release 2.0*), so a stage under one gate has about 705 ps of cell delay
at SS, 87 ps less than at 1.0 GHz, and a stage across gates about 680 ps.
Synthesis and repair run at the new period, and the timer sees the tree as
built, so every stage is mapped and repaired against its own terms.

16.3 Single-cycle paths of release 2.1 at 0.909 ns
--------------------------------------------------

The table gives every register group of the routed release 2.1 layout that
misses at 0.909 ns, and two that do not (the loop filter's error input and
the DFE carry), with the same layout
timed at 1.0 GHz beside it. The figures are by the router's extraction,
which reads the 2.1 worst path 6.4 ps below the sign-off command's +36.7 ps.
A group is named by its launch and capture registers, without bit and slot
indices, and each endpoint counts under the group of its worst path. The
same layout loses exactly 91 ps on every register path at the shorter
period, because no term of 16.2 other than the period changes.

====================================================  =========  =========  =====  ===============
Group (launch to capture)                             1.0 GHz    0.909 ns   Ends   Kind
====================================================  =========  =========  =====  ===============
``u_nco.phase_q`` to ``u_nco.phase_q``                    +30.3      -60.7     12  p recurrence
``u_nco.length_q`` to ``u_nco.phase_q``                   +31.0      -60.0     20  p recurrence
``cap_ready`` to ``u_capture.armed_words``                +32.3      -58.7      8  input port
``product_carry`` to ``y``                                +35.5      -55.5     79  S2 to S3
``u_regs.kp`` to ``u_loop_filter.k_offset``               +39.3      -51.7      9  loop filter
``u_nco.phase_q`` to ``u_nco.slot_int``                   +40.9      -50.1      1  N0 to N1
``u_nco.length_q`` to ``u_nco.slot_int``                  +42.6      -48.4     18  N0 to N1
``slot_error`` to ``err``                                 +43.0      -48.0      5  P0 to P1
``product_sum`` to ``edge_value``                         +43.1      -47.9     48  S2 to S3
``window_s1`` to ``product_sum``                          +45.2      -45.8    145  S1 to S2
``u_regs.slip_count`` to ``u_regs.slip_count``            +52.0      -39.0     15  counter
``u_nco.length_q`` to ``u_nco.length_q``                  +53.9      -37.1     30  T recurrence
``u_nco.phase_q`` to ``u_nco.slot_addr``                  +55.4      -35.6      7  N0 to N1
``product_carry`` to ``edge_value``                       +56.7      -34.3     29  S2 to S3
``cap_ready`` to ``u_capture.out_data``                   +58.6      -32.4     51  input port
``u_regs.ki`` to ``u_loop_filter.tcorr``                  +61.6      -29.4     30  loop filter
``cap_ready`` to ``u_capture.skid_data``                  +62.9      -28.1     64  input port
``window_s1`` to ``product_carry``                        +64.2      -26.8    111  S1 to S2
``u_regs.h1`` to ``u_dfe.above``                          +64.9      -26.1     16  D0 compares
``u_regs.h2`` to ``u_dfe.above``                          +71.3      -19.7     16  D0 compares
``u_nco.length_q`` to ``u_nco.slot_addr``                 +71.9      -19.1     15  N0 to N1
``err`` to ``u_lock_detect.good_count``                   +75.7      -15.3     15  lock detector
``product_sum`` to ``y``                                  +77.1      -13.9      1  S2 to S3
``u_capture.write_bank`` to ``u_capture.older_bank``      +88.8       -2.2      1  capture control
``u_capture.write_bank`` to ``u_capture.write_bank``      +89.7       -1.3      1  capture control
``cap_ready`` to ``u_capture.read_addr``                  +89.9       -1.1      8  input port
``err`` to ``u_loop_filter.k_offset``                     +92.4       +1.4     18  loop filter
``u_dfe.above`` to ``u_dfe.carry_last``                   +93.5       +2.5      1  DFE carry
====================================================  =========  =========  =====  ===============

Twenty-six groups miss at 0.909 ns on the 2.1 layout, by up to 61 ps. The
other groups within 120 ps of the 1.0 GHz worst path keep 0.7 to 43.2 ps at
0.909 ns, and the run record lists them. The DFE decision carry is not
among the worst, because the four compares are registered in D0 and the
resolve chain in D1 is short.

16.4 Port paths
---------------

The port budgets count from the mean clock arrival at the registers, so the
part of the period left inside the block shrinks by 91 ps where the budget
is kept.

==========================================  ==========  ========  ===========================
Port                                        Budget      Inside    Path inside
==========================================  ==========  ========  ===========================
``adc_data``, ``adc_valid`` (inputs)        400 ps      509 ps    an AND gate to the input
                                                                  register
``ui_*`` (outputs)                          450 ps      459 ps    output register
``cap_data``, ``cap_valid`` (outputs)       550 ps      359 ps    output register
``cap_ready`` (input)                       550 ps      359 ps    readout handshake, about
                                                                  12 levels
``trig_event``, ``trig_run`` (inputs)       550 ps      359 ps    capture and run control
``apb_*``                                   4.0 ns      6.0 ns    ``pclk``, unchanged
==========================================  ==========  ========  ===========================

Only ``cap_ready`` is deep: it decides the skid buffer, the output register
and the bank read address in the same cycle, as the interface document
requires of a valid/ready port. Its capture registers sit under
``u_cg_capture`` while the budget counts from the mean of all registers, so
of its 359 ps the uncertainty (30 ps), the setup (25 ps), the derate on
that branch (about 24 ps) and half the register skew (15 ps) must be taken,
which leaves about 250 ps of logic at SS.

16.5 Fixes
----------

The 2.1 layout was synthesized, repaired and recovered for 1.0 ns, and its
cells were then moved to higher threshold voltages wherever slack allowed
(10.3). Every group of 16.3 is therefore first taken back by synthesis and
repair at 0.909 ns, with the threshold-voltage plan of 16.6. A trial of the
unchanged RTL at 0.909 ns gave the figures below at SS (placement: ideal
clocks and estimated wires; tree: propagated clocks; global route: after
repair and power recovery; final: the routed layout by the router's
extraction). Each endpoint counts under the group of its worst path, and
n/a marks a group that was the worst path of no endpoint within 120 ps of
the stage's worst.

===========================================  =========  =======  ======  =====
Group                                        Placement  Tree     Global  Final
                                                                 route
===========================================  =========  =======  ======  =====
``cap_ready`` to capture control             +36.4      +16.4    +12.2   +20.5
``u_nco.length_q`` to ``u_nco.phase_q``      +49.5      +27.4    +11.7   +19.0
``u_nco.phase_q`` to ``u_nco.phase_q``       n/a        +31.6    +9.8    +21.9
``u_loop_filter.k_offset`` to ``phase_q``    +47.6      +36.0    +20.7   +18.3
``slot_error`` to ``err``                    +52.3      +36.9    +10.2   +13.5
``product_carry`` to ``y``                   +64.7      +26.9    +12.4   +10.9
``window_s1`` to ``product_sum``             n/a        n/a      +9.5    +22.8
``u_regs.kp`` to ``u_loop_filter.k_offset``  +105.4     +37.1    +34.4   +33.9
``u_dfe.carry_second`` to ``carry_last``     +68.4      +43.5    +39.9   +39.0
===========================================  =========  =======  ======  =====

The sign-off command's extraction of the same layout gives +19.2 ps at SS in
the functional mode. Every check of its first sign-off run passed but the
comparison with the recorded figures, which were still those of release
2.1, and the recording runs then gave SIGNOFF PASS at both strap positions.

No group needs a change of RTL: each meets the period after synthesis and
repair at it, and the routed layout keeps at least 10.9 ps on every group. The RTL of release
2.1 therefore stays as it is, and no unit has to be proved against it. Had
a recurrence missed, the order of fixes would have been placement of its
cone, threshold voltage, and only then RTL that keeps every register's
cycle behaviour.

The clock gets one change. The tree builder of this layout put a buffer
right behind the capture gate, and slot 0's table lies 32 um from its
nearest leaf, so the one-level tap of 8.3 gave five macros 11 to 13 ps of
lead, under the planned 15 ps. A macro whose lead falls under the plan has
its twin's input moved one level further up, and that twin stands beside the
driver of its new tap, so that the wire to the macro loads the twin and not
the branch. The leads were then 20 to 38 ps, with a register skew of
20.6 ps.

16.6 Threshold voltage
----------------------

Synthesis maps with LVT first and SLVT where paths need it. Power recovery
(10.3) keeps the cells of the fan-in cones of the NCO's phase and UI-length
registers, the DFE carry and the loop filter's correction, as it keeps those
of the SRAM paths, because in release 2.0 the threshold voltages chosen by
recovery and by repair after the tree cost the phase recurrence 42 ps. Its
margin stays at 30 ps. At 0.909 ns the worst path is under that margin when
recovery begins, so recovery as a whole may take at most 1 ps off it (10.3);
in the trial it went from 9.8 to 9.5 ps on the global routes. SLVT stays under 28% of cells; the trial had 4.9%
at global route. SLVT leakage counts against the idle figure, which at 2.1
was 7.1% of full load.

16.7 Clocks, hold, power and SRAM timing
----------------------------------------

The clock plan of 8.3 stands: insertion at most 300 ps and skew at most 30 ps
at SS for the registers, the SRAM clock pins 15 to 60 ps ahead of their
branch. Hold does not depend on the period, so the hold plan of 10.1 and
its repair margins stand, with at most 800 hold buffers.

Dynamic power grows with the clock and with the 8.8 Gb/s workload. From
release 2.1's 16.81 mW at 1.0 GHz, the standard cells were expected at about
18.5 mW, plus the cells that stay at lower threshold voltage, against the
goal of 19.4 mW (2.2 pJ a bit). The IR drop is judged with the
specification's 3.3 mW a table and 4.4 mW a capture bank, and release 2.1's
1.30% with shifted straps was expected to grow by about 10%.

The macro paths lose 91 ps with the period, and the moved taps of 16.5
take up to 38 ps more from setup into the macros. The SRAM margin check
runs at the new period.

The routed trial of 16.5 measured the figures below (*Run: 1.1 GHz speed
grade*).

=====================================  ==========================================
Item                                   Trial at 0.909 ns
=====================================  ==========================================
clock insertion, skew at SS            234.2 ps, 19.6 ps (registers)
SRAM lead at SS                        21.8 to 49.7 ps
hold at FF, func and shift             +11.3 ps, +11.6 ps; 697 hold buffers
standard-cell power at full load       18.54 mW (2.11 pJ a bit), idle 7.0%
IR drop, straps aligned and shifted    0.89%, 1.42%
setup into the macros at SS            at least 194 ps (table data)
read data out of the macros at SS      at least 479 ps
SRAM margin factors, SS and FF         2.32 and 1.23 (tables), 2.36 and 1.26
                                       (banks), against 1.43 and 1.00
=====================================  ==========================================

16.8 Goals
----------

The goals of release 3.0 stand beside the specification's limits in the
sign-off configuration, or in the project's own checks.

=====================================  ============================================
Goal                                   Value
=====================================  ============================================
setup at SS, func at 0.909 ns, shift   at least 0 ps
hold at FF, both modes                 at least +8 ps
hold buffers                           at most 800 (2.0: 539)
standard-cell power at full load       at most 19.4 mW on the 8.8 Gb/s workload
idle power                             at most 15% of full load
SLVT share                             at most 28% of cells
outline, pins, pin order               equal to release 2.1
``clk`` chain lengths                  within 1% of each other
spare cells                            48 groups, 1% to 2% of the area, every
                                       point of the rows within 15 um of a group
clock at SS (registers)                insertion at most 300 ps, skew at most
                                       30 ps, SRAM lead 15 to 60 ps
=====================================  ============================================

17 Release 4.0: two-port table macros in a smaller outline
==========================================================

Release 4.0 is a derivative of release 3.0 for a chip that places its four
engines in less area. It keeps the function and ID of 3.0 (those of 2.1, ID
0x55430102), its ports, pin sides and pin order, its clocks, modes and the
1.1 GHz grade. The eight slot tables move from the single-port
``fakeram7_128x64`` (16.72 x 21.60 um, 138 signal pins) to the kit's
two-port register file ``fakeregfile_128x64`` (8.36 x 33.60 um, 210 signal
pins, all on M4 at its west side). The capture banks stay
``fakeram_256x64``. The macro area falls from 4,293.7 to 3,651.6 um2, and
the outline is derived again at the starting utilization of 46%. The layout
is made again from the RTL, in which only the table wrapper changes.

17.1 What stays
---------------

The items below are those of release 3.0 unless the section named says
otherwise.

=====================================  ============================================
Item                                   Release 4.0
=====================================  ============================================
function, registers, ID                release 2.1, ID 0x55430102
RTL                                    release 3.0 but ``cdr_table_ram`` (17.2)
pipeline and loop latency              section 3, 13 cycles
clocks and modes                       ``clk`` 0.909 ns, ``pclk`` 10 ns, shift
                                       10 ns for both
port budgets                           16.4, in picoseconds
pin sides and order                    those of release 3.0 (17.5)
outline                                derived again at 46% (17.4)
capture banks                          ``fakeram_256x64``, south edge, east third
scan                                   8 chains, ``clk`` chains within 1%
threshold voltage                      16.6
=====================================  ============================================

17.2 Table wrapper
------------------

``cdr_table_ram`` keeps its interface (``clk``, ``chip_enable``,
``write_enable``, ``address``, ``write_data``, ``read_data``), so the slot
drives it as before: ``chip_enable`` is ``run`` or a table strobe,
``write_enable`` is a table strobe with a write, and ``address`` is the
host's table address during a strobe and the slot position otherwise. The
register file has a read port on ``rclk`` and a write port on ``wclk``, and
the wrapper drives them as the table below gives.

==============  ===============================================  ============================
Macro pin       Driven by                                        After the core reset
==============  ===============================================  ============================
``rclk``        the slot clock (behind ``u_cg_slots``)           toggles while the gate is
                                                                 open
``ren_in``      ``chip_enable`` and not ``write_enable``         0
``raddr_in``    ``address``                                      0 (slot position reset)
``rdata_out``   to the S1 table word and the pair decode         unknown until the first read
``wclk``        the slot clock through the write gate            no edge
                ``u_write_gate``, enabled by ``write_enable``
``wen_in``      ``write_enable``                                 0
``waddr_in``    ``address``                                      0
``wdata_in``    ``write_data``, the host's data                  unknown until the first
                                                                 request
``wmask_in``    tied high on all 64 bits                         1
==============  ===============================================  ============================

A write cycle reads nothing, so the two ports never meet on one address. The
read data of that cycle is not used, because a write response carries no
data and tables are written only while CTRL.ENABLE is 0. A table access
while ENABLE is 1 is refused with ``apb_slverr`` before it reaches the
wrapper, as in section 6. Every write stores the whole word, so the mask is
tied high and ``wen_in`` alone selects a write. A mask driven by the write
enable was tried first: its 66 loads on one gate read 466 ps too slow at the
floorplan's repair under ideal clocks, which then moved 24,081 cells to RVT
(trial t2 of the run record).

The write gate is a clock gate of the kind of the root gates
(``cdr_clock_gate``, an ``ICGx4``) with its test enable tied low. Writes
come only while the engine is stopped, so the write clock would otherwise
toggle in every running cycle for nothing. The register file's view charges
1.345 pJ for each edge at a clock pin, 2.96 mW a pin at 1.1 GHz, so an
ungated ``wclk`` would add 23.7 mW for the eight tables at full load, more
than the 18.5 mW of all standard cells, and the current would count in the
IR drop of section 9. Gated, each table draws its read clock and leakage as
the single-port table did.

After the core reset ``run`` and the table strobes are 0, so neither port
is enabled and the write gate passes no edge. The four-state reset check
runs the register file's own model, in which an unknown enable or an
unknown address under an enable makes the read data or the whole array
unknown, and a read and a write of one address at one time make the read
data unknown in either order of the two ports. The model has no delays and
no setup or hold checks. Every netlist run, the project's and the sign-off
command's, is zero-delay, and the macro pins are judged by static timing
alone. In shift mode ``run`` and the table strobes are scan flip-flops, so
shifted values can enable either port and write a table at a shifted
address. A scan test therefore leaves the tables unknown, as it did with
the single-port macro, and software loads them again after it.

The project has its own behavioural model of the register file
(``tb/macros/fakeregfile_128x64.v``), written from the kit's Liberty and LEF
views, because the kit's model has other ports. The sign-off command plants
seeded faults of the wrapper, and the testbench must fail on each: a bit of
the write mask held low, the write data shifted by one bit, and the mask of
the reserved field 63:51 held low.

17.3 Macro timing at 0.909 ns
-----------------------------

The register file's view has the same figures as the single-port table: a
setup and a hold time of 50 ps on every input of both ports, 218 ps from
``rclk`` to ``rdata_out`` (239.8 ps late and 196.2 ps early with the 10%
derate) and a minimum period of 157 ps on both clocks. The table gives each
pin class, where its paths start and what it has at SS in the functional
mode. The setup figures take the clock plan's lead of up to 60 ps from the
macro's side. The write gate drives the 0.025 pF ``wclk`` pin, which takes
it 55 to 59 ps at SS (29 to 31 ps at FF), so the write clock leads by that of
its own twin less the gate (17.7).

=============================  ===================================  ====================  ===================
Pin class                      Launched by                          Setup at SS, planned  Setup at SS, hold
                                                                                          at FF, measured
=============================  ===================================  ====================  ===================
read address, read enable      slot position (N2), table strobes,   about 550 ps of the   393.7 ps, 13.6 ps
                               ``run``                              909 ps left
write address, data, enable    table strobes, the bridge's held     about 450 ps left     228.0 ps, 11.2 ps
                               request (ungated ``clk``)            after about 100 um
                                                                    of wire
write mask                     tie cells                            no path               no path
read and write clock           the tree                             minimum period,       752.0 ps
                                                                    752 ps left
read data                      the macro                            about 480 ps left     540.7 ps
=============================  ===================================  ====================  ===================

The measured figures are the worst of each class on the release layout,
functional mode, by the SRAM margin check (*Run: two-port tables in a
smaller outline*). The write data is the worst class at both corners,
because it comes from the bridge at the die's north-east to all eight
tables.

Hold at FF is met by the clock plan and by repair. Every macro clock pin,
the write clock behind its gate included, is clocked ahead of the mean
register arrival of its branch. The read port's inputs come from registers
of that branch. The write port's come from the table strobes and the
bridge's held request on the ungated clock, about 35 ps from launch to pin
at FF against the 50 ps hold time plus the 8 ps uncertainty less the lead,
so those pins need hold buffers, which count within the 800 of 17.9. The
SRAM margin check gives hold at FF for each pin class. The SRAM timing
margin of the integration notes is checked with the method of release 1.0 on
every pin class of both ports: every factor at least 1.43 at SS and 1.00 at
FF. Each figure through the macros is an estimate, because their views are
typical-only.

17.4 Floorplan
--------------

The cells take 4,117.7 um2 at the floorplan (the scan flip-flops counted at
their own area) and the macros 3,651.6 um2, so the core at 46% is
16,889 um2, 118.64 x 142.36 um at 1.2:1. Core heights step by 8 rows
(2.16 um), which keeps both core edges on the macros' M4 pin pitch, so the
core is 55 steps high, 142.56 x 118.80 um, and the die with its 2.16 um
margin is 146.88 x 123.12 um (18,083.9 um2, 1.193:1). Utilization at the
floorplan is then 45.9%, and 46.3% with the spare cells. The same outline
keeps 46% +/- 1 point for 3,970 to 4,220 um2 of cells, and above
4,139 um2 a 56th step would exceed the die area limit of 18,100 um2, so the
outline stays at 55 steps and the utilization grows.

The arrangement of 8.2 stays, with the tables at the east end of their slot
columns (23.76 um wide in the west two thirds) and their pins facing the
slot logic to the west. A register file is half as wide and half again as
tall as the single-port table. Column 0 keeps 13.4 um of rows west of its
tables, and columns 1 to 3 keep 11.4 um, since the halo of the table to
their west takes 2 um. The tables reach 33.6 um in from the north and south
edges, which leaves a band of 51.6 um in the middle (47.6 um of rows) for
the history bus and the windows.

::

   north: APB pins (east half), pclk, presetn, clk, rst_n (center)
   +----------------------------------------------------------------+
   |      T0 |      T1 |      T2 |      T3 |  APB bridge, registers   |
   | slot0   | slot1   | slot2   | slot3   |  NCO, loop filter        |
   |======== history bus, west to east ==========|  DFE, detector    | east: ui_*
   | slot4   | slot5   | slot6   | slot7   |  east output registers   |
   |      T4 |      T5 |      T6 |      T7 |  C0    C1  capture ctrl  |
   +----------------------------------------------------------------+
   south: scan ports (west half), trig_*, cap_* (east third)
   west: adc_* pins, input registers and history at the bus head

On the register file's west side the read data lies at the bottom (0.05 to
9.1 um), then the write data, the read and write addresses (19.2 to 21.4
um), the mask, and the enables and clocks at the top (31.4 to 31.8 um). The
south tables stand in R0 and the north tables in MX, so that in both rows
the clocks, enables and addresses face the middle band, where the slot
registers and their clock leaves are. In the first trial the north tables
stood in R0, their clock pins were 21.7 to 31.5 um from the nearest leaf of
the slot branch, and the clock plan of 8.3 could not give them their lead:
slot 0's table came 17.2 ps after its branch once its twin had moved up. A
mirrored table is moved down by 0.024 um from the north core edge, so that
its pins stay centred on the M4 tracks. The capture banks stay in MY in the
east third, whose width now leaves 2.0 um of rows between their halos.

Every macro keeps a halo of 2 um, inside which rows are cut. The 210 pins
of a register file sit at a pitch of 0.144 um, every third M4 track, in
groups (read data, write data, read and write address, mask, enables and
clocks). Its M4 obstruction begins 0.1 um inside the west edge, so a pin is
reached on M4 straight from the west. M5 and the layers above are free over
the macro. The floorplan check holds every macro signal pin to an M4 track,
and the first detailed route of a trial shows whether the router reaches
them all.

17.5 Pins
---------

The 433 pins keep the sides and the order along each side of release 3.0,
whose abstract is kept in ``tests/cases``. Each signal pin's position along
its side is release 3.0's, scaled by the ratio of the side lengths
(146.88 / 152.064 on the north and south sides, 123.12 / 127.44 on the west
and east) and put on the nearest track of its layer, by ``flow/pins.tcl``.
The table gives the pins of each side.

======  =====  =====  =========================================================
Side    Pins   Layer  Ports
======  =====  =====  =========================================================
west    129    M4     ``adc_data``, ``adc_valid``
east    128    M4     ``ui_*``
south   85     M5     ``cap_*``, ``trig_*`` (east third), ``scan_*`` (west half)
north   89     M5     ``apb_*`` (east half), ``clk``, ``rst_n``, ``pclk``,
                      ``presetn`` (center)
======  =====  =====  =========================================================

Neighbouring pins stand 0.384 to 0.432 um apart. Where scaling takes an end
pin within 5 um of a corner, it and its neighbours move inward by whole
tracks, so that no pin is closer than 5 um to a corner (the westmost south
pin, which scaling put at 4.86 um, stands at 5.004 um). VDD and VSS are the
M7 straps. The abstract check compares the names, sides and order of the
pins with release 3.0's abstract, with their layer, direction and size, and
fails on two pins swapped, on a pin moved to another side and on a pin
missing.

17.6 Power grid
---------------

The grid of section 9 stays. The macro grid's M5 straps, 2.7 um apart,
cross the register file's M4 rails (VDD and VSS alternating every 0.384 um
over the macro's width), so each table has three strap pairs, and the M7
straps are doubled over every macro column. The feed points are the
crossings of the M7 pins with the chip's M8 straps, which the integration
notes place at most 25 um apart with the outermost within 10 um of the
north and south edges, once aligned with the block and once shifted by half
their pitch. The drop is at most 2% per rail with 3.3 mW per table and
4.4 mW per capture bank on top of the power of the macros' views, taken
with the workload's activity on the final netlist, so that each gated
``wclk`` counts only its write cycles. The chip's own drop above the feed
points adds to the block's, and the integration notes give the chip's
share, the 2% less the block's drop. Release 3.0 read 0.89%
and 1.42%. A table now draws its current from a footprint of 281 um2
instead of 361 um2 and reaches 12 um further into the core.

17.7 Clock
----------

The clock plan of 8.3 and 16.5 stands for every macro clock pin. The read
clock of each table and the clock of each capture bank hang on a buffer of
their own beside the pin, driven one level above the nearest leaf buffer of
their root gate. That buffer is a ``BUFx6f`` (``BUFx4f`` for a write gate)
and no longer a copy of the leaf. Release 4.0 has 18 such buffers where 3.0
had 10, and copies of the leaves (``BUFx12f`` and ``BUFx16f``, 2.3 fF at the
input) on the taps slowed the whole slots branch by 14 ps in a trial, which
put the registers 33 ps apart. The write gate's clock pin hangs on a twin of
its own in the same way, and the write gate stands beside the table's
``wclk`` pin. Every macro clock pin, ``wclk`` behind its gate included, must
be 15 to 60 ps ahead of the mean register arrival of its branch at SS, and a
twin whose pin falls short moves one level up, once. The clock check stops
the flow where any pin is then still outside the window. The write gate adds
55 to 59 ps at SS, so its twin is expected to take that one move in every
table. Its lead is also reported at FF. Register insertion is at most 300 ps
and skew at most 30 ps at SS, and the root gates at the die center stay as
they are, so the idle figure of 3.0 stands.

17.8 Spare cells, scan, hold and threshold voltage
---------------------------------------------------

The spare groups of 8.4 are placed on an 8 x 6 grid over the new core by the
rule of 8.4, each at the free place nearest its grid point and beside the
macro where the point lies under one (eight points fall on tables or their
halos). The 48 groups of 576 cells take 72.8 um2, 1% to 2% of the standard-
cell area without spares and taps, and every point of the rows lies within
15 um of a group in a straight line to its nearest cell. The eight scan
chains are stitched by clock leaf as in 7.3, the ``clk`` chains within 1% of
each other. The hold plan of 10.1 and its repair margins stand, with at most
800 hold buffers, and the threshold-voltage plan of 16.6 keeps the
recurrence cones out of power recovery.

The ADC inputs need most of the port hold buffers (255 of 302 in 3.0, two a
bit), because their input registers sit on the deepest leaves of the tree,
later than the mean arrival from which their minimum input delay counts. A
design finer than a whole tree level is tried in 4.0: the leaf buffers that
drive only input registers are moved toward the mean arrival, within the
30 ps skew, and the figures before and after are recorded. The interface
assumes a minimum input delay of 0 ps at the mean register arrival, which
the integration notes state for the chip.

17.9 Goals
----------

The goals of release 4.0 stand beside the specification's limits in the
sign-off configuration or in the project's own checks.

=====================================  ============================================
Goal                                   Value
=====================================  ============================================
setup at SS, func at 0.909 ns, shift   at least 0 ps; TT and FF reported
hold at FF, both modes                 at least +8 ps; SS and TT reported
hold buffers                           at most 800
standard-cell power at full load       at most 19.4 mW on the 8.8 Gb/s workload
idle power                             at most 15% of full load
SLVT share                             at most 28% of cells (3.0: 4.9%)
utilization at the floorplan           46% +/- 1 point
die area, aspect                       at most 18,100 um2, 1.18 to 1.22
pins                                   sides and order of release 3.0
``clk`` chain lengths                  within 1% of each other
spare cells                            48 groups, 1% to 2% of the area, every
                                       point of the rows within 15 um of a group
clock at SS (registers)                insertion at most 300 ps, skew at most
                                       30 ps
macro clock pins at SS                 15 to 60 ps ahead of their branch,
                                       ``wclk`` included
IR drop, straps aligned and shifted    at most 2% per rail
SRAM margin factors                    at least 1.43 at SS, 1.00 at FF
=====================================  ============================================

18 Release 4.1
==============

Release 4.1 is release 4.0 with the staged low half of a table write held
with the request in the APB bridge (7.1), laid out again from the RTL with
every plan of section 17. The bridge adds 32 ``pclk`` flip-flops, which
join the ``pclk`` scan chain. Global routing repairs setup before power
recovery and hold only after it, because the recovery's RVT cells slow the
short paths that hold buffers would otherwise have padded. The goals of 17.9
apply, and the idle power is judged as 10.3 states it.
