.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

====================
Design review
====================

1 Scope
=======

The plan of the engine was reviewed against the requirements before design
work began, by working concrete cases through it: operation at the rate
limits, invalid data, resets and mode changes, and the timing, area and power
budgets. Each fault below was shown with a failing case. The plan was then
fixed, and the specification carries the fixes.

2 Findings
==========

The table gives each finding, its severity, the fix and the test or run that
covers it.

====  =====================================================  ========  ===================================================  ==========================================
ID    Failing case                                           Severity  Fix                                                  Covered by
====  =====================================================  ========  ===================================================  ==========================================
R1    The phase recurrence had no operand for n = 8 (T 2.0,  high      Slot positions and candidates in s6.27; candidates   ``cdr_nco`` synthesized alone at SS with
      p 0.5 needs c_8 = 16.5); c_k >= 16 wrapped negative              r_k = p + k*T + K (k = 2 .. 9) formed in parallel,   full constraints (run record
      in s4.27 (T 2.5, p 0 marked all 8 slots valid); and              lower-limit test beside each adder, selection by n   ``nco_alone``); bench run ``nco``: T 2.0 /
      compare, select and a second carry chain in series               last (spec 2.3, 3.2).                                p 0.5, T 2.0 / p -1.0, T 2.5 / p 0,
      took about 1.3 ns at SS.                                                                                              T 6.0 / p 4.5, taken at the nearest
                                                                                                                            phases that zero data reaches (p stays
                                                                                                                            in [0, T) without corrections); run
                                                                                                                            ``slip`` reaches p <= -1.0 at T 2.0.
R2    A source at +100 ppm of 8 Gb/s (1.9998 samples per     high      At the lower limit exactly one UI is dropped         Bench run ``slip`` (1.9998 samples per UI,
      UI), or a backward phase step at a restart, drove p              (r_n + T), recorded in SLIP and SLIP_COUNT, and      at least 5,000 cycles, PRBS checker: one
      onto the -2.0 limit. With no ninth slot the loop                 slot 0's error of the next span is zeroed; p is      missing bit per slip); run ``restart``
      stayed pinned and sampled off center for hundreds of             loaded with 0 at every start; the top rate is        (phase steps of 0.7 and 0.95 samples).
      cycles every 1,900 cycles.                                       8 Gb/s at nominal or slower (spec 2.3).
R3    S1 held the SRAM read (240 ps derated), the edge-pair  high      Table word registered at the end of S1; pair         One ``cdr_slot`` synthesized with the
      select decoded from the same word (about 200 ps) and             select and carry-save products in S2; sums in S3.    SRAM view derated 10% (run record
      an 8x8 multiply (615 to 700 ps): 1.04 to 1.24 ns at              Loop latency 13 cycles, counted from one p update    ``slot_alone``); bench figure
      SS. The stage table also counted 11 where p to p is              to the next that it affects (spec 3.1, 3.2).         ``loop_latency_cycles``; the bench
      12.                                                                                                                   matches the model in every cycle.
R4    ``trig_run`` falling 10 cycles into a readout closed   high      ``u_cg_capture`` stays open while a closed segment   Bench run ``capture``: ``trig_run`` falls
      the capture gate; ``cap_valid`` stayed 1 with one                has words not yet transferred or ``cap_valid`` is    mid-readout under random ``cap_ready``;
      word, which the receiver took repeatedly, and the                1 (spec 7.1).                                        every word of both segments arrives once.
      rest waited for the next run.                                                                                         Idle power measured after the drain.
R5    After an invalid cycle the next valid slot used the    high      Samples zeroed at the input when ``adc_valid`` is    Bench run ``invalid`` (single invalid
      invalid slots' decisions in its DFE and detector                 low; e_k counted only when slots k and k-1 both      cycles and bursts with random data, and X
      terms (h1 = 64, y = 30, edge = 200 gave e_k = 200                hold valid data, with the last slot's flag in the    in the four-state simulator); four-state
      or 0 depending on the invalid data), and X on                    carry (spec 2.2, 2.5, 2.6).                          reset check.
      ``adc_data`` made n and ``ui_valid`` unknown.
R6    A core reset alone: the ``pclk`` side could not see    medium    Core reset stretched to 8 cycles with every root     Bench run ``resets``: ``rst_n`` pulses of
      it, so a transfer stalled for the whole reset; a                 gate held open; minimum reset width 4 cycles;        4, 5 and many cycles, engine stopped and
      short reset raced the handshake (a CTRL write                    core-in-reset status synchronized into ``pclk``;     running, APB access in the first cycle
      answered with an error had landed); gated flops                  a transfer that starts during reset gets             after each reset; error always means no
      missed reset edges while stopped and took one stray              ``apb_slverr`` and no effect, one already            change, OKAY always means the write
      edge after release.                                              requested completes after the reset; writes are      landed.
                                                                       idempotent (interface 2, 5).
R7    A trigger 20 cycles after a restart, or in the first   medium    A bank accepts a trigger only after its pre-trigger  Bench run ``capture``: triggers 1, 11 and
      cycle after a core reset, captured pre-trigger words             depth has been written since it was armed; earlier   20 cycles after a restart and in the
      from before the stop or from power-up, unflagged;                triggers count in MISSED_TRIGGERS (spec 5.2).        first cycle after a core reset; gate-level
      gate simulation from random memory starts could not                                                                   runs from random starts.
      match the model.
R8    All ten macros sit at the north and south edges, the   medium    The integration notes require M8 straps at most      Sign-off IR-drop check with feed points at
      dead ends of the M7 supply pins. With the chip's M8              25 um apart with the outermost within 10 um of the   the stated crossings, run again with the
      straps 50 um apart the drop reached 2.1% to 5.4%                 north and south edges; wider M7 straps over the      straps shifted by half a pitch.
      against the 2% limit, depending on where the straps              macro rows (spec 9).
      fall.
====  =====================================================  ========  ===================================================  ==========================================

3 Second review
===============

A second reading of the plan against the requirements found the three cases
below. Each holds for the plan as written, and the specification had already
closed each of them before the RTL was written. A directed testbench check now
shows each case on the design, and each check was seen to fail on a copy of
the RTL with the fix taken out.

====  =====================================================  ========  ===================================================  ==========================================
ID    Failing case                                           Severity  Fix                                                  Covered by
====  =====================================================  ========  ===================================================  ==========================================
R9    The plan refused only table writes while the engine    high      Every table access, read or write, ends with         Bench run ``registers``: reads of word 10
      ran. A host read of a table then took the macro's                ``apb_slverr`` while CTRL.ENABLE is 1 and never      of slot 3 and of every slot, and writes,
      one port for a cycle, and the slot filtered with the             reaches the macro (spec 6, interface 2 and 5.3).     while running locked, with the model
      word that the host asked for. Its decision and error                                                                  comparison and the PRBS checker on;
      left with ``ui_valid`` 1 and moved p and T.                                                                           refused while enabled and stopped; a
                                                                                                                            read right after ENABLE is written 0
                                                                                                                            is served.
R10   The plan gave only p a start value. T came out of a    high      UI_PERIOD is loaded into T (clamped) with p = 0 at   Bench run ``restart``: spans 0 to 12
      core reset as 0, clamped to 2.0, which a source at               every start, the corrections and the DFE carry are   after a core reset (T 5.0) and after a
      5 samples per UI cannot pull in, and a restart was               cleared, and a table access while stopped clocks     locked run (T 2.0 and 4.9) follow the
      free to keep or reload T. Kept, T could also move                only the slots, so PHASE and UI_LENGTH hold          recurrence from p = 0 with no
      while a table access held the gates open.                        (spec 2.3, 4, 7.1).                                  correction; lock at 5.0; PHASE and
                                                                                                                            UI_LENGTH unchanged by table accesses
                                                                                                                            while stopped.
R11   The capture gate stayed open only for a closed bank    high      ``u_cg_capture`` stays open in the first cycle       Bench run ``capture``: ``trig_run``
      with unread words or ``cap_valid`` 1. A segment still            without run, whose closing edge closes the open      falling before the trigger, in the
      open when ``trig_run`` fell was never closed, since              segment, and the closed segment holds it open        trigger cycle, 1 to 3 words after it,
      closing needs a clock edge, and was overwritten at               afterwards (spec 5.2, 7.1).                          mid-segment and around the 256th word,
      the next start.                                                                                                       with the other bank empty, with
                                                                                                                            ``cap_ready`` low across the stop, and
                                                                                                                            by ENABLE written 0.
====  =====================================================  ========  ===================================================  ==========================================

4 Checked and found sound
=========================

The same review found these sound: the window and history index ranges
(H[3..25]), the edge pair range (pairs 0 to 2 across T = 2 to 6), rounding, the
14-bit error sum, the DFE carry with n >= 2, the loop signs, the DFE resolve
chain (about 660 ps), the root gate enables, port budgets counted from the
mean arrival, the outline (168 x 140 um at 46%), the pins per edge (129 west,
128 east, 85 south, 89 north, recounted from the interface), the cell estimate (40,000 to 55,000), eight
scan chains at 100 MHz and the idle power estimate.

5 Review of release 1.1
=======================

The lock detector of release 1.1 (spec 2.8, 3.4, 13) was reviewed before its
ECO against the requirements, the specification and the change alone, by
working the cases below through the specification and the RTL cycle by
cycle: thresholds of 0 and 4,095, windows of 0 and 15, a stop or a core reset
in the cycle that LOCKED would rise, a clearing write of LOCK_LOST in the
cycle that sets it, an APB reset alone while locked, restarts, warm-up,
dropped UIs, LOCK_CFG written while running and the first access after each
reset. The table gives each fault found, its fix and the test that covers it.

====  =====================================================  ========  ===================================================  ==========================================
ID    Failing case                                           Severity  Fix                                                  Covered by
====  =====================================================  ========  ===================================================  ==========================================
L1    No signal reached LOCKED. With ``adc_valid`` held 0,   high      A span counts only if it had a counted transition;   Bench runs ``invalid`` and ``latency``:
      every slot holds invalid data, no e_k is counted and             the phase detector registers that flag beside err    adc_valid 0 from the start, inputs held at
      err_j = 0 in every span, so LOCKED rose in cycle                 in P0 and P1. Spans without one neither count nor    0 and 50 never lock; an input marked
      s + 267 with every ``ui_valid`` bit 0. A constant                break the lock, and the 64th in a row counts as a    invalid while locked sets LOCK_LOST on the
      input did the same, and an input lost while locked               bad span (spec 2.8, 3.4).                            64th quiet span; 65 invalid words at
      left LOCKED at 1.                                                                                                     window 15 give one bad span and a relock
                                                                                                                            2^15 spans later.
L2    The threshold counts edge LSBs, so its meaning         medium    The specification states the swing behind the reset  Bench runs ``latency`` and ``workload``:
      follows the signal swing. At a quarter of the ADC                value and that software scales LOCK_THRESHOLD with   thresholds 0, 4,095, equal to the error
      range with unity edge taps, abs(err_j) <= 256 holds              the input swing and edge taps (spec 2.8). A          and one below; windows 0, 4 and 15; the
      at any phase, so an open loop 1% off frequency                   threshold normalized per transition was not taken,   workload locks with the reset values. An
      locked with the reset values.                                    because the software already knows the swing.        open loop at a quarter of the ADC range is
                                                                                                                            not run.
L3    LOCKED read 1 with RUNNING 0. In the first cycle of a  medium    STATUS bit 3 reads LOCKED and RUNNING together, so   Bench runs ``latency`` and ``restart``: a
      stop the detector's register still held 1, and the               it is 0 in every cycle without run (spec 3.4,        stop in the cycle of the rise, LOCKED 1 in
      interface said that LOCKED is 0 while stopped.                   interface 3 and 5.3).                                the last running cycle and 0 in the first
                                                                                                                            without run, stops by ``trig_run`` and
                                                                                                                            ENABLE.
L4    A dropped UI left no trace in the lock bits: at        low       The specification says that drops do not affect      Bench run ``slip``: 29 STATUS reads give
      +100 ppm over 8 Gb/s the loop stays locked and drops             LOCKED or LOCK_LOST and that software reads SLIP     LOCKED alone while SLIP_COUNT rises from 0
      a UI every 1,250 spans.                                          with LOCKED (spec 2.8, interface 3).                 to 5.
L5    The workload's lock cycle was stated one cycle early   low       The specification gives the cycle from s and from    Workload figure ``lock_rise_cycles`` (269)
      against the start cycle m0.                                      m0, from the measured run (spec 2.8).                from the model, bracketed by STATUS reads.
L6    The count is 15 bits and the span that completes a     low       The specification says that the count is held and    Bench run ``latency``: window 15 locks in
      window of 2^15 leaves it at 0, against the text.                 unused while LOCKED is 1 (spec 2.8).                 exactly cycle s + 32,779, and again 2^15
                                                                                                                            spans after a bad span.
L7    The clock table still put the detector under           low       ``u_cg_loop`` now says phase detector, and the lock  ECO clock step: each new flip-flop on a
      ``u_cg_loop`` and left the lock detector out of the              detector is listed with the ungated registers        leaf of its own root (ungated ``clk`` for
      ungated registers.                                               (spec 7.1).                                          the detector); clock report and idle power
                                                                                                                            on the ECO layout.
L8    Found by the testbench after the L1 fix: with every    high      A transition counts for the detector only where the  Bench run ``invalid``: inputs held at 0,
      sample 0 and DFE taps not 0, the DFE alone                       filter outputs of its two slots differ in sign       50 and -50 never lock, the last two with
      alternates its decisions, each alternation is a                  (spec 2.8, 3.4). A zero or constant input has no     h1 120 so that the DFE alternates.
      counted transition with an edge value of 0, and                  such transition. A first fix that asked for a
      LOCKED rose after 256 spans (STATUS read 0x9).                   nonzero edge value failed L9.
L9    Found by the testbench with the first L8 fix: a        high      The sign test of the filter outputs takes the place  Bench run ``latency``: the clean 1010
      clean 1010 input, once the loop has settled, is                  of the edge value test (spec 2.8).                   input with threshold 4,095 and window 15
      sampled at its crossings, so every edge value is 0,                                                                   locks in exactly cycle s + 32,779.
      no span counted, and the 64th span without a
      transition broke the lock. A window over 2^6 never
      locked.
====  =====================================================  ========  ===================================================  ==========================================

The same review found these sound: a threshold of 4,095 accepts every legal
error, a window of 0 locks one cycle after the first good span, a stop or a
core reset at the counting edge keeps LOCKED at 0, a loss in the cycle of its
clearing write leaves LOCK_LOST set, an APB reset alone changes no lock bit,
a restart after a locked run counts from err_0 again, the warm-up spans are
not counted, LOCK_CFG written while running keeps the count, the reset values
of the first access after each reset, the derivation of the reset values,
and that the detector reads only the P1 registers, so the N0 recurrence, the
D1 carry and the 13-cycle loop latency are unchanged.

6 Review of release 2.0
=======================

The layout plan of release 2.0 (spec 7.3, 8.3, 8.4, 10.1, 10.3, 14) was
reviewed before the layout work against the requirements, the specification
and the change alone, by reading and arithmetic: setup into and out of each
SRAM group at SS with the planned lead, hold at FF in both modes for every
class of endpoint, a shift through a chain in the new order, a spare
flip-flop's clock and scan state in both modes, and the idle figure with the
spare cells in. The table gives each fault found, its fix and the run that
covers it. The runs are recorded in ``runs/reimplementation.rst``.

====  =====================================================  ========  ===================================================  ==========================================
ID    Failing case                                           Severity  Fix                                                  Covered by
====  =====================================================  ========  ===================================================  ==========================================
S1    Power recovery trimmed every path with slack to the    high      Recovery swaps threshold voltage only, and the       SRAM margin run on the release 2.0
      margin, the paths into and out of the macros too. At             cells between each SRAM pin and the registers on     layout (``make macro-margin``), every
      25 ps of slack the SRAM margin factor fell to about              either side keep their cells (spec 10.3).            factor against 1.43 at SS and 1.00 at FF.
      1.06, against 1.43 at SS.
S2    The lead was set against the branch's mean arrival at  high      Hold of every SRAM input is judged at FF against     Hold report of the tree before repair
      SS, while hold is checked at FF against the launching            its own launching register on the tree before        (``4_cts_hold_plan``): no table input and
      register. The capture banks' data comes from the                 repair, and repair covers what the lead leaves       83 bank write-data ends below the 10 ps
      ungated east output registers, for which the lead                (spec 8.3). A last hold repair on extracted wires    margin, worst -4.4 ps; hold buffers by
      may be nothing, and the hold figures of the plan were            after routing covers the estimate's error. The       class in the final layout; sign-off
      measured with release 1.1's hold buffers in place.               800 goal is judged by class on the final layout.     hold at FF in both modes.
S3    A recovery floor judged on global-route estimates      medium    Recovery keeps 30 ps, goes in batches from 300 ps    Sign-off setup at SS and FF in both modes
      does not survive extraction, the hold repair after it            of slack down to 70 ps, puts back any batch that     on the routed layout.
      takes setup slack, and clock cells were not excluded.            costs a path its margin, sizes nothing and leaves
                                                                       clock-tree cells, gates and spares alone (spec
                                                                       10.3).
S4    The spare flip-flops have no clock, so timing sees 96  medium    The stitch script and the chain checks leave the     Trial sign-off of the constrained and
      unclocked registers, and the plan did not say how                ``spare_*`` instances out by name. The sign-off      structure checks on the first routed
      stitching skips them.                                            command's constrained and structure checks pass      layout (pass); scan shift through all 8
                                                                       with them (trial run); the timer's own report lists  chains; equivalence of the placed
                                                                       their clock pins as unclocked, which is expected.    netlist in CI.
S5    On an 8 x 6 grid the 15 um reach holds in a straight   medium    The reach is specified in a straight line to the     Floorplan check at floorplan and
      line (about 14 um) but not along wires (19.5 um).                nearest cell of a placed group, and measured on      placement: at most 12.8 um.
                                                                       the placed groups (spec 8.4).
S6    With the frozen outline, the spare cells and the lock  low       The specification gives 46.3% for release 2.0 and    Floorplan check: 46.32% at the floorplan,
      detector, utilization at the floorplan is over 46%.              the reason, the chip's fixed instances (spec 8.1).   within its 1% band.
S7    Using a spare flip-flop was under-specified: chain     low       The specification lists the checks that such a       Not run: no metal-only change is made.
      balance, hold of the new hops, resets, and an ID that            change must pass, splices into the shortest chain,
      cannot change in metal.                                          and states that the ID stays (spec 8.4).
S8    The new order did not say how a chain avoids ending    low       The stitch script moves a synchronizer's first       Floorplan check at placement and on the
      on a synchronizer's first stage, and hops between                stage off the chain's end and the floorplan check    final layout; scan-hop hold buffers by
      root gates lose shared clock path.                               fails a chain that ends on one (spec 7.3). Hops      class.
                                                                       between leaves and root gates are repaired.
S9    Idle ratio and SLVT share had no release 2.0 figure.   low       Both are measured on the 2.0 layout and in the       Idle power check; SLVT share check.
                                                                       release table.
S10   Three statements contradicted each other: RVT used     low       Corrected: RVT for power recovery and the spare      Reading of spec 10.1, 10.3.
      nowhere else, the 40 mW estimate against the measured            cells, the measured 17.861 mW beside the estimate,
      17.861 mW, and the trigger and ``cap_ready`` inputs              all clocked inputs in the hold table.
      missing from the hold table.
S11   The spare group in the channel between the capture     low       Kept, because the channel's southern end needs it    Router: no overflow and no violation on
      banks sits where C0's pins come out.                             for the 15 um reach. It uses M1 alone (spec 8.4).    the final layout.
====  =====================================================  ========  ===================================================  ==========================================

The same review found these sound: setup into the tables and banks at SS
with a lead of up to 60 ps (362 and 337 ps left), setup out of every macro
and hold of its read data at SS, the SRAM margin with the lead alone, the
macro and spare areas and their shares, the outline, the chain balance of
the layout (one flip-flop in 771), idle power with the spare cells in,
leakage after recovery, the scan-enable tree, and the outline, pins and ID
across the specification and the interface. It also noted that in the shift
mode the open root gates clock the tables while their enables shift, so a
scan test leaves the table contents undefined. The integration notes say
that the tables must be loaded again after a scan test.

7 Review of release 2.1
=======================

The plan of release 2.1 (spec 8.4 and 15), a metal-only change of the 2.0
layout on spare cells, was reviewed before its layout was taken against the
requirements, the specification and the change alone, by reading: set and
clear in one cycle, each reset alone with the flag set and an access in the
first cycle after it, the new flip-flop's hold at FF from its leaf in both
modes, a shift through the changed chain, the four-state reset check with
the new flip-flop, ID after each reset, the unused spares and the cells the
patch bypasses, the equations against the patched RTL, the cut-point rule,
and the routing ceiling. The table gives each fault found, its fix and the
run that covers it. The runs are recorded in ``runs/eco_trigger_missed.rst``.

======  ===================================================  ========  ===================================================  ==========================================
ID      Failing case                                         Severity  Fix                                                  Covered by
======  ===================================================  ========  ===================================================  ==========================================
S21-1   The clear took ``request_wdata[5]`` of the bridge,   medium    The clear takes ``req_wdata[5]``, the bridge's data  Equivalence of the final ECO netlist with
        while the RTL clears on ``req_wdata[5]``, which is             multiplexer output (spec 15.1). Every tap and cut     the patched RTL (sign-off ``equiv`` and
        ``request_low[5]`` for a table high-half address.              is also simulated with the register decodes that     ``rtl``, ``make eco-equiv-final``), and of
        In a state with ``access_register`` 1 and a table              the patch relies on held true (reads of STATUS and   the patch on the placed layout in CI
        address the netlist clears the flag and the RTL                ID, write of STATUS), so that a net which differs    (``make eco-placed``).
        keeps it. The random screen meets that state about             only in such rare states is refused (spec 15.2).
        once in 22,000 draws.
S21-2   Rerouting the clock leaf and the signal nets with    medium    The specification no longer claims that paths        Sign-off setup and hold of the whole ECO
        new loads shifts timing at their other sinks, so               outside the patch keep their 2.0 timing. The whole   layout in both modes at SS and FF, with
        paths outside the patch do not keep their 2.0                  ECO layout is timed by sign-off against the goals,   the goals of 15.6; clock report of the ECO
        figures, and the frozen clock tree counts only                 and the clock report compares the leaf's arrival     layout against release 2.0.
        cells, places and sinks.                                       with that of 2.0 (spec 15.5).
S21-3   The chain from ``scan_in[4]`` holds 739 QN-only      low       The scan chain check counts a spare flip-flop        Scan shift through all 8 chains on the ECO
        flip-flops, so it inverts where 2.0's did not, and             whose clock is not on its tie cell, and the shift    layout, chain 4 with 739 flip-flops,
        a check that leaves every ``spare_*`` flip-flop out            check takes each chain's polarity from its count of  inverted.
        counts 738.                                                    inverting stages (spec 15.4).
S21-4   An APB reset that cuts a STATUS write with bit 5     low       The conflict table of the interface document says    Reading of the interface document, 5.3.
        set may leave that write executed, so the flag can             that the flag is kept unless the reset cut such a
        read 0 after the reset, against the table's "kept".            write.
S21-5   "The four groups c4 and c5 of rows 2 to 4" are six   low       The specification names the groups that the stage's  The patch plan in the ECO record.
        groups, and the touched-net count depends on how               list of used cells gives, and derives the touched
        many tie nets change.                                          nets from that list (spec 15.3, 15.6).
======  ===================================================  ========  ===================================================  ==========================================

The same review found these sound: set and clear in one cycle (set wins),
a clear without a miss, a core reset and an APB reset alone with the flag
set and the first reads after each, hold into the new flip-flop's ``D`` and
``SI`` at FF, the four-state reset of the flag and the response bits, the
unused spares and the bypassed cells, the equations of 15.1 against the
patched RTL, the spare cell counts by type, and the two ways of changing an
ID bit in metal.



8 Review of release 3.0
=======================

The plan of release 3.0 (spec 16), the function of release 2.1 at 1.1 GHz
in the same outline and pins, was reviewed before its release layout was
taken, by reading, against the requirements and the specification alone:
the stage budget and the port budgets at 0.909 ns recomputed from the kit's
SS views, the NCO recurrence, ``cap_ready`` through the capture readout, the
DFE carry and the loop filter worked through, the SRAM paths with the moved
clock taps, the crossing bounds and resets, shift against func, hold, the
threshold-voltage plan, power and IR drop. The table gives each fault found,
its fix and the run that covers it. The runs are recorded in
``runs/speed_grade.rst``.

======  ===================================================  ========  ===================================================  ==========================================
ID      Failing case                                         Severity  Fix                                                  Covered by
======  ===================================================  ========  ===================================================  ==========================================
S30-1   The decision that no RTL changes rested on a trial   medium    The trial was taken through detailed routing and a   Sign-off setup at SS in both modes; the
        that stopped at global route with 9.5 to 12.4 ps               whole sign-off run before the decision: setup        final stage's register groups in the run
        on five groups. From the tree to global route the              +19.2 ps at SS, every group positive at the final    record.
        phase recurrence had lost 21.8 ps, and a count by              stage by the router's extraction. SLVT in the
        Liberty of ``length_q`` to ``phase_q`` came to 901             recurrence cones stays in reserve (SLVT is at
        of 909 ps.                                                     4.9%).
S30-2   The recovery rule "a batch may take at most 1 ps     medium    The script reads the worst slack once, before the    Recovery lines of the global-route log
        off a worst path under the margin" reads as a                  first batch, and refuses any batch that leaves the   (worst 9.8 ps before, 9.5 ps after);
        bound per batch, so ten batches could take a                   worst path more than 1 ps below it, so the bound     sign-off setup.
        9.5 ps group to -0.4 ps.                                       is on the total. The case does not arise in the
                                                                       flow, and 10.3 and 16.6 now say so.
S30-3   The 18.5 mW power estimate is 2.1's figure times     medium    Measured on the routed trial at the typical corner   Sign-off power and the goal of 19.4 mW;
        1.1, so it assumes that recovery saves as much at              in the workload's load window: 18.54 mW of standard  the recovery log.
        0.909 ns as at 1.0 ns. Release 1.1's figure,                   cells, 0.86 mW under the goal, with the swaps of
        measured without recovery, scales to 19.65 mW,                 each recovery batch recorded.
        over the goal.
S30-4   The stage budget assumed one root gate (6 ps of      low       16.2 has a column for stages across root gates       Sign-off setup at SS; the final stage's
        derate), but N1 to N2, S3 to S4, the register file             (18 ps of derate, 17 ps between branches, 708 ps     groups of those stages and of
        into the loop and the error into the lock detector             of logic and wires), and 16.4 budgets ``cap_ready``  ``cap_ready``.
        cross gates (about 24 ps), and ``cap_ready``'s                 at about 250 ps of logic.
        290 ps left out the derate and the skew (about
        252 ps).
S30-5   "Over 260 ps" of setup into the macros ignored the   low       The SRAM margin check ran at 0.909 ns on the final   SRAM margin check (``make macro-margin``).
        lead that the moved taps add (up to 38 ps), and                layout, and 16.7 gives its figures.
        the SS factor was not derived again.
S30-6   16.3 said 23 groups miss and listed 14; the period   low       16.3 lists all 26 missing groups; sections 1, 2.8,   Reading of the documents against the
        still read 1.0 GHz in sections 1, 3.1, 7.1, 7.3,               3.1, 7.1, 7.3, 10.1 and 11 and the interface's       limits.
        10.1 and the interface's port table, and the lock              port table give the 1.1 GHz grade.
        window range in 2.8 was that of 1.0 ns.
======  ===================================================  ========  ===================================================  ==========================================

The same review found these sound: the arithmetic of 16.2 and 16.4, the
flip-flop and macro figures of the SS views, the uniform 91 ps loss (the
crossing bounds of 909 ps too), the east and capture outputs straight from
registers, the APB crossing (held data taken at least 1,818 ps after the
request), the core reset's settle count against ``pclk`` reads (about 10 ns
to spare), hold unchanged by the period, the read data's setup, the macro
power and IR drop estimates (1.43%), the throughput of 8.80 Gb/s, the
outline, the loop latency of 13 cycles and the DFE carry (about 560 ps).

9 Review of release 4.0
=======================

The plan of release 4.0 (spec 17), release 3.0 with the slot tables in the
two-port register file in a smaller outline, was reviewed before its release
layout was taken, by reading, against the requirements and that section
alone, with the kit's views of the macros. The outline and the macro places
were recomputed, the pins counted, the timing of each macro pin class worked
at SS and FF, the write gate, reset, scan and the read and write collision
worked through, the clock-pin energy and the IR argument checked, and the
testbench's model of the register file read against the Liberty and LEF
views. The table gives each fault found, its fix and the run that covers
it. The runs are recorded in ``runs/derivative.rst``.

======  ===================================================  ========  ===================================================  ==========================================
ID      Failing case                                         Severity  Fix                                                  Covered by
======  ===================================================  ========  ===================================================  ==========================================
R40-1   The write gate was budgeted at about 20 ps, its      medium    17.3 and 17.7 budget the gate at its loaded delay.   Clock report of the tree stage and of the
        delay into a cell pin. The wclk pin takes 0.025 pF,            The write gate's twin starts one level above its     final layout (all 18 macro clock pins in
        so ICGx4 takes 55 to 59 ps from CLK to GCLK at SS              leaf and moves up once where its pin leads by less   the window at SS); SRAM margin check at
        (29 to 31 ps at FF), and a wclk twin one level                 than 15 ps; the clock check stops the flow if any    FF.
        above its leaf leads by that of an rclk twin less              pin still falls outside 15 to 60 ps. In the release
        25 to 45 ps. The plan's second level is then its               layout every write gate took that move, and the
        normal case, not a reserve.                                    eight wclk pins lead by 16.2 to 26.6 ps at the
                                                                       final stage.
R40-2   The saving of the write gate shows in the power      medium    The power and IR figures come from the workload      Sign-off power and IR checks; the power
        figures only if the gated nets carry their own                 simulated on the final netlist, where the gated      figures of the macros in the run record.
        activity. Charged at the clock's rate, the eight               nets toggle only in write cycles. 17.6 says so, and
        wclk pins would add 23.7 mW, and each table would              the run record gives the wclk pins' share of the
        load the grid with 9.35 mW instead of 6.39 mW.                 macro power.
R40-3   The 2% goal is measured from the M8 crossings, but   medium    The block keeps the specification's limit of 2% per  Sign-off IR check at both strap positions;
        the chip's own drop above them adds to it, so a                rail. The integration notes give the chip's share,   integration notes, section 6.
        block reading of 1.9% would leave the cells more               which is 2% less the block's measured drop at each
        than 2% below the supply.                                      strap position.
R40-4   The write port's inputs come from the bridge's held  low       17.3 gives hold at FF per pin class from the SRAM    SRAM margin check at FF per pin class;
        request on the ungated clock, not from the slot                margin check, and hold buffers at the SRAM inputs    hold buffers by class at each stage.
        branch that the lead is measured against. At FF a              count within the 800.
        write data bit to the nearest table arrives about
        35 ps after its launch and needs 58 to 63 ps less
        the lead, so each bit may need hold buffers, which
        the plan did not count.
R40-5   In the model the clash test sat only in the read     low       Each port stamps the time and address of its edge    Run of the model in both block orders,
        block and saw a write only if wclk had already                 and tests the other port's stamp, so the clash       with wclk a delta, a gate and a
        risen in that time step, so with the gated wclk a              gives X in either order. The netlist runs are zero-  nonblocking assignment late (outside the
        same-address read and write gave the old word or X             delay, so both edges share a time step. An X edge    project); the testbench on RTL and
        by scheduling.                                                 on wclk with wen_in at 1 still writes as a clean     netlists.
                                                                       edge, which is listed as open.
R40-6   The model changes rdata_out at the rclk edge with    low       The netlist runs of the project and of the sign-off  Sign-off gate simulation and the four-
        no delay and checks no setup or hold window, so a              command are zero-delay, and setup and hold of the    state reset check on the final netlist.
        netlist run with annotated delays would take each              macro pins are judged by static timing alone. 17.2
        word a cycle early.                                            says so.
R40-7   17.4 put the address pins with the clocks and        low       17.4 gives the pin groups as the LEF has them. The   SRAM margin check, address classes at SS.
        enables at 31.4 to 31.8 um. The read and write                 read address keeps over 500 ps of setup, so the
        address pins lie at 19.2 to 21.4 um, 12 to 14 um               extra wire costs no fix.
        from the band-side edge.
R40-8   Only slot column 0 keeps 13.4 um of rows beside its  low       17.4 gives 13.4 um for column 0 and 11.4 um for the  Floorplan check of the keep-outs;
        table. Columns 1 to 3 also lose the halo of the                others.                                              placement picture.
        table to their west and keep 11.4 um, and the halos
        of T3 and T7 take 2 um of the east third.
R40-9   The claim that the outline holds from 3,950 to       low       17.4 gives 3,970 to 4,220 um2, and says that the     Floorplan check of utilization at 46% +/-
        4,285 um2 of cells breaks the 46% +/- 1 band at                area limit holds the outline at 55 steps.            1 point.
        both ends, and above 4,139 um2 the derivation would
        take a 56th step and exceed 18,100 um2.
R40-10  The spare share of 1% to 2% names no base. Taken on  low       17.8 names the base, the standard-cell area without  Floorplan check of the spare share.
        the core, 73 um2 is 0.43% and fails.                           spares and taps, as in 8.4: 72.8 um2 is 1.70% of
                                                                       it.
R40-11  Eight of the 48 grid points fall on tables or their  low       17.8 refers to the rule of 8.4 (a group at the free  Floorplan check of spare reach (12.6 um at
        halos, and 17.8 gave a rule only for the group                 place nearest its grid point, beside the macro       most).
        between the capture banks.                                     where the point lies under one) and states that the
                                                                       15 um is a straight line to the nearest cell of a
                                                                       group.
R40-12  Scaled to the shorter sides, the pins kept gaps of   low       flow/pins.tcl moves an end pin inward by whole       Pins of the final DEF (gaps and corner
        0.384 um or more, but the westmost south pin landed            tracks where scaling takes it within 5 um of a       distances in the run record); abstract
        4.86 um from the corner, under the 5 um that the               corner, with its neighbours kept 0.384 um apart.     check.
        plan stated.                                                   The south side now starts at 5.004 um.
R40-13  A fault that holds the mask low on the reserved      low       Reserved bits are stored and read back (section 2).  Seeded fault table_reserved_mask_low,
        bits 63:51 changes no datapath output, so only a               The testbench's registers and restart runs write     planted by the sign-off fault check.
        host read of a table word can show it.                         them non-zero and read them back, and both fail on
                                                                       the fault.
======  ===================================================  ========  ===================================================  ==========================================


The same review found these sound: the outline arithmetic (16,855 um2 at
46%, 55 steps of 2.16 um, 146.88 x 123.12 um at 1.193:1), both core edges
and the mirrored tables' pins on the M4 tracks, the macro sizes, areas and
pin counts, the M4 obstruction and rails of the register file, the band of
51.6 um between the table rows, the pins per side (431 signal pins), the
macro figures of the Liberty view (50 ps setup and hold, 218 ps, 157 ps,
0.025 pF clock pins, 128.9 uW), the write gate's enable (over 600 ps at SS)
and its hold, no read in a write cycle and the next read of a written word
at least 864 ps after the write, both enables low and no write clock edge
after the core reset, the model's ports, mask and unknown-value rules, the
write gate's test enable held low in shift, three M5 strap pairs over each
table, and the clock-pin energy (1.345 pJ an edge, 2.96 mW a pin at
1.1 GHz).
