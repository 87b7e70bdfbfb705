.. ===========================================================================
.. interface.rst : ports, registers and reset behaviour
.. ===========================================================================

============================
Usedom-CDR interface
============================

1 Ports
=======

The block has the ports below. Budgets are counted from the mean clock
arrival at the registers. Bit 0 of a bus is its least significant bit.

1.1 West edge: ADC samples
--------------------------

============  =====  ======  ===========================================================
Port          Dir    Width   Function
============  =====  ======  ===========================================================
adc_data      in     128     sixteen 8-bit samples, sample 0 (oldest) in bits 7:0
adc_valid     in     1       1: the word is valid; 0: its samples are taken as 0 and
                             invalid
============  =====  ======  ===========================================================

Both are sampled at every rising edge of ``clk``, with an input budget of
400 ps. A word is accepted only while the engine runs.

1.2 East edge: UI stream
------------------------

============  =====  ======  ===========================================================
Port          Dir    Width   Function
============  =====  ======  ===========================================================
ui_center     out    80      y_k of slot k in bits 10k+9:10k
ui_decision   out    8       decision d_k of slot k
ui_valid      out    8       slot k is placed and holds valid data
ui_phase      out    32      phase p_j of the span (s4.27)
============  =====  ======  ===========================================================

The outputs are registered and change only after a rising edge of ``clk``,
with an output budget of 450 ps. In a cycle that carries span j,
``ui_valid[k]`` is 1 when k < n_j and dv_k = 1, and ``ui_center`` and
``ui_decision`` are 0 in every slot whose ``ui_valid`` bit is 0. In a cycle
that carries no span (stopped, warm-up, core reset) all outputs are 0.

1.3 South edge: capture readout and trigger
-------------------------------------------

============  =====  ======  ===========================================================
Port          Dir    Width   Function
============  =====  ======  ===========================================================
cap_data      out    64      capture word (spec section 5.1)
cap_valid     out    1       ``cap_data`` holds a word
cap_ready     in     1       the receiver takes the word at this edge
trig_event    in     1       one-cycle trigger pulse
trig_run      in     1       run (1) or stop (0), a level
============  =====  ======  ===========================================================

All are in ``clk`` with a budget of 550 ps. ``cap_valid`` is 0 during a core
reset.

1.4 South edge: scan
--------------------

============  =====  ======  ===========================================================
Port          Dir    Width   Function
============  =====  ======  ===========================================================
scan_en       in     1       1: scan shift; also the test enable of the clock gates
scan_in       in     8       chain inputs; chain 7 is the ``pclk`` chain
scan_out      out    8       chain outputs; 0 in the RTL, connected by scan insertion
============  =====  ======  ===========================================================

``scan_en`` is held at 0 in functional operation.

1.5 North edge: APB, clocks and resets
--------------------------------------

============  =====  ======  ===========================================================
Port          Dir    Width   Function
============  =====  ======  ===========================================================
apb_addr      in     16      byte address; bits 1:0 are ignored
apb_sel       in     1       PSEL
apb_enable    in     1       PENABLE
apb_write     in     1       PWRITE
apb_wdata     in     32      PWDATA
apb_rdata     out    32      PRDATA, 0 on writes and on errors
apb_ready     out    1       PREADY
apb_slverr    out    1       PSLVERR, valid with PREADY
clk           in     1       core clock, 1.1 GHz (0.909 ns)
rst_n         in     1       core reset, active low, asynchronous
pclk          in     1       APB clock, 100 MHz
presetn       in     1       APB reset, active low, asynchronous
============  =====  ======  ===========================================================

The APB signals are in ``pclk``, with a budget of 4.0 ns.

2 APB transfers
===============

The port is an APB slave with wait states. A transfer starts with the setup
phase (``apb_sel`` 1, ``apb_enable`` 0). Its request crosses to ``clk``, is
executed there, and the acknowledge crosses back, after which ``apb_ready`` is
1 for one access cycle. The next transfer waits until the acknowledge of the
previous one has fallen, and from then on a transfer takes 5 to 6 ``pclk``
cycles.

A transfer ends with ``apb_slverr`` 1 and has no effect when:

- it starts while the core is in reset (the status crosses to ``pclk``; such a
  transfer is answered in its first access cycle),
- its address is not in the register map,
- it accesses a coefficient table while CTRL.ENABLE is 1.

Every register write is idempotent: writing the same value twice has the
effect of writing it once. This matters for a transfer that was executed just
before a core reset and is executed again after it (section 5).

3 Registers
===========

The registers are 32 bits wide at the offsets below. Fields not listed read 0
and ignore writes. Writes to read-only registers are ignored and end with
OKAY.

=======  ================  ======  ============  ===========================================
Offset   Name              Access  Reset         Function
=======  ================  ======  ============  ===========================================
0x0000   ID                RO      0x55430102    block identifier, the function
                                                 revision (see the notes)
0x0004   CTRL              RW      0x00000000    bit 0 ENABLE
0x0008   UI_PERIOD         RW      0x10000000    UI length loaded into T at a start, u5.27
0x000C   LOOP_GAIN         RW      0x0000160E    bits 4:0 KP, bits 12:8 KI
0x0010   DFE_TAPS          RW      0x00000000    bits 9:0 h1, bits 25:16 h2 (two's complement)
0x0014   CAPTURE_CFG       RW      0x00000080    bits 7:0 PRE_DEPTH
0x0018   STATUS            mixed   0x00000000    bit 0 RUNNING (RO), bit 1 SLIP (W1C),
                                                 bit 2 CAPTURE_PENDING (RO), bit 3 LOCKED
                                                 (RO), bit 4 LOCK_LOST (W1C), bit 5
                                                 TRIGGER_MISSED (W1C)
0x001C   SLIP_COUNT        WC      0x00000000    bits 15:0, dropped UIs, saturates at 65535
0x0020   MISSED_TRIGGERS   WC      0x00000000    bits 15:0, missed triggers, saturates
0x0024   PHASE             RO      0x00000000    the phase register p (s4.27)
0x0028   UI_LENGTH         RO      0x00000000    the UI-length register T (u5.27)
0x002C   LOCK_CFG          RW      0x00080100    bits 11:0 LOCK_THRESHOLD, bits 19:16
                                                 LOCK_WINDOW
=======  ================  ======  ============  ===========================================

Notes on the fields:

- RUNNING is run(m) of the spec, section 4. CAPTURE_PENDING is 1 while a
  closed segment has not been transferred completely.
- SLIP is set by every dropped UI and cleared by writing 1 to bit 1. A drop in
  the cycle of the clearing write leaves it set.
- LOCKED is 1 once 2^LOCK_WINDOW good spans (a counted transition across
  which the filter output changes sign, and abs(err_j) <= LOCK_THRESHOLD) of
  the current run have followed each other
  with no bad span between them (spec sections 2.8 and 3.4). It reads 0 in
  every cycle in which RUNNING reads 0, in the warm-up and after a core
  reset. A dropped UI does not affect it.
- LOCK_LOST is set when LOCKED falls because of a bad span while the engine
  runs (a span above the threshold, or the 64th span in a row without a
  transition), and cleared by writing 1 to bit 4. A stop or a core reset
  does not set it. A loss in the cycle of the clearing write leaves it set,
  as for SLIP.
- TRIGGER_MISSED is set in every cycle in which MISSED_TRIGGERS counts a
  missed trigger (spec section 5.2), also while the count is saturated at
  65535, and cleared by writing 1 to bit 5. A miss in the cycle of the
  clearing write leaves it set, as for SLIP. A core reset clears it. An APB
  reset and a stop leave it as it is.
- LOCK_THRESHOLD (0 to 4,095) is compared with abs(err_j), and LOCK_WINDOW (0
  to 15) gives the window of 2^LOCK_WINDOW spans. The reset values, 256 and 8,
  are derived in spec section 2.8. Bits 15:12 and 31:20 read 0.
- ID names the function revision, not the layout. It reads 0x55430100 in
  release 1.0, 0x55430101 in releases 1.1 and 2.0 and 0x55430102 from
  release 2.1 on.
- Release 1.1 adds LOCKED, LOCK_LOST and LOCK_CFG. In release 1.0 these bits
  read 0 and 0x002C is unmapped (``apb_slverr``). Release 2.1 adds
  TRIGGER_MISSED, which reads 0 in earlier releases, so software that writes
  1 to bit 5 of STATUS today sees no change of behaviour.
- WC registers are cleared by any write, whatever its data. An event in the cycle of the clearing
  write is counted after the clear, so the register then reads 1.
- PHASE and UI_LENGTH read the registers of stage N0. While the engine is
  stopped they hold the values of the last update.
- KP and KI are shifts: the loop uses 2^-KP and 2^-KI (spec section 2.7). The
  reset value gives KP = 14 and KI = 22.
- UI_PERIOD is stored as written and clamped to 2.0 .. 6.0 when it is loaded.

4 Coefficient tables
====================

The tables are mapped at 0x2000 to 0x3FFF:

=============  ==============================================
Address bits   Meaning
=============  ==============================================
15:13          001
12:10          slot k
9:3            table word a
2              0: bits 31:0 of the word; 1: bits 63:32
=============  ==============================================

A write to the low half stores the data in a staging register on the ``pclk``
side and changes no table. A write to the high half writes the high half and
the staged low half to the word in one access. A read of either half reads
the word from the table and returns that half. The staging register is shared
by all slots and is cleared by an APB reset only. All table accesses need
CTRL.ENABLE = 0.

5 Resets and conflicts
======================

5.1 Core reset alone
--------------------

A core reset (``rst_n`` low) clears the datapath, the loop state, the capture
state and every register of section 3. The table contents are kept. While the
core is in reset the east outputs and ``cap_valid`` are 0, ADC words and
trigger inputs are ignored, and the clock gates are held open. The APB side
keeps running:

- A transfer that starts while the core is in reset ends at once with
  ``apb_slverr`` 1 and has no effect. A transfer is refused when the
  ``pclk`` edge that samples its setup phase is at least the third after the
  core enters reset (``clk`` edge e + 2, specification section 7.2) and at
  most the second after it leaves reset (``clk`` edge r + 10). A transfer set
  up before that waits and is executed after the reset.
- A transfer whose request was already raised when the reset came completes
  only on the acknowledge, so it waits through the reset, is executed after it
  and ends with OKAY (or with ``apb_slverr`` if its address is unmapped). A
  write executed before the reset and again after it is harmless because
  writes are idempotent. A write whose acknowledge reaches ``pclk`` before
  the core-in-reset status does ends with OKAY although the reset then clears
  the register; this window is 3 ``pclk`` plus 4 ``clk`` cycles wide.
- After the reset CTRL.ENABLE is 0, so the engine is stopped until software
  sets it again.

5.2 APB reset alone
-------------------

An APB reset (``presetn`` low) clears the ``pclk`` side of the bridge and the
table staging register. The engine and all registers of section 3 are not
affected, and the engine keeps running. LOCKED, LOCK_LOST, TRIGGER_MISSED and
the count of the lock detector go on as if no reset had come. ``apb_ready``
is 0 from the third rising ``pclk`` edge that samples ``presetn`` low until
the reset ends. A transfer cut by the APB reset may or may not have been
executed. A cut high-half table write that is executed stores the low half
staged before the reset, and a cut low-half write leaves the staging
register cleared. After the reset the bridge waits for the acknowledge of
any cut request to fall before it raises the next request. The first
transfer may start in the first ``pclk`` cycle after ``presetn`` rises. The
acknowledge of a cut request has fallen by the end of the reset, so
transfers then take 5 to 6 ``pclk`` cycles as in section 2, and one more
when one starts in that first cycle.

5.3 Conflicts
-------------

The outcome wherever two requests meet on one register or resource:

===============================================  ==========================================================
Case                                             Outcome
===============================================  ==========================================================
table access while CTRL.ENABLE is 1              ``apb_slverr``, no change, read data 0
counter event during its clearing write          counted after the clear (reads 1)
SLIP set and cleared in one cycle                set wins
LOCK_LOST set and cleared in one cycle           set wins
TRIGGER_MISSED set and cleared in one cycle      set wins
missed trigger with MISSED_TRIGGERS at 65535     count stays 65535, TRIGGER_MISSED set
stop while TRIGGER_MISSED is set                 TRIGGER_MISSED kept
core reset while TRIGGER_MISSED is set           TRIGGER_MISSED 0
APB reset while TRIGGER_MISSED is set            TRIGGER_MISSED kept, unless the reset cut a STATUS
                                                 write with bit 5 set, which may have been executed
                                                 (5.2) and then cleared it
LOCK_CFG written while running                   takes effect in a cycle of the transfer; the count is
                                                 kept (spec 3.4)
stop in the cycle that LOCKED would rise         LOCKED stays 0, LOCK_LOST unchanged
stop while LOCKED                                LOCKED reads 0 from the first cycle without run,
                                                 LOCK_LOST unchanged
core reset while LOCKED                          LOCKED and LOCK_LOST 0, LOCK_CFG at its reset value
both capture banks closed                        no bank written; triggers counted missed until the
                                                 older segment's last word is transferred
a bank closes as the other is freed              the freed bank becomes the write bank
trigger before PRE_DEPTH words since arming      not accepted, counted missed
trigger while a segment is already triggered     not accepted, counted missed
trigger in a cycle without a span                ignored, not counted
``trig_run`` falls during a readout              the readout continues to the end of every closed segment
``trig_run`` falls with a triggered segment      segment closed, incomplete (bit 50 on its last word)
ENABLE written 0 while running                   as ``trig_run`` falling
APB transfer across a core reset                 section 5.1
===============================================  ==========================================================
