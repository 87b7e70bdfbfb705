.. ===========================================================================
.. release_4_1.rst : layout and release runs of Usedom-CDR 4.1
.. ===========================================================================

=====================
Run: release 4.1
=====================

1 Change
========

Release 4.1 is release 4.0 with two mends, laid out again from the RTL with
the floorplan, pins, clock, scan and spare plans of 4.0 (specification
section 18):

- The APB bridge carries the staged low half of a table write with the
  request (``hold_low``), so that an APB reset that cuts the request no
  longer clears the low half that the core side is about to take
  (``runs/apb_table_take.rst``). The bridge gains 32 ``pclk`` flip-flops,
  which the scan stitch puts on the ``pclk`` chain (122 to 154).
- The idle-power check judges the ratio at SS on the 8 Gb/s workload at
  1.0 ns, as the requirement states, in place of the typical corner at
  0.909 ns (``runs/idle_power.rst``, section 3).

2 Layout runs
=============

Trial t1 (commit 6c130b3) ran the whole ``make signoff``. Every sign-off
check passed but the fault check, whose crossing fault
``request_low_unqualified`` no longer changed the register (section 4), and
the own check of the final cells failed on its hold-buffer goal:

::

   hold buffers, scan_hop            215
   hold buffers, sram_input          203
   hold buffers, data_port           425
   hold buffers, data_register        60
   hold buffers                903     (goal at most 800)
   FINAL CELLS FAIL: hold buffers

At the tree the count was 624 (294 at data ports), as in 4.0. The repair on
the global routes then found 183 endpoints under the hold margin and added
191 buffers, 131 of them on the ADC inputs, one a bit, before power
recovery moved the paths' cells to RVT. On the final layout the ADC paths
kept three buffers and 28 ps of hold at FF against a margin of 13:

::

     0.0  101.0 v input external delay
    15.1  117.1 v input683/Y (BUFx2_ASAP7_75t_R)
    17.1  134.2 v _44303_/Y (AND2x2_ASAP7_75t_R)
    12.9  147.1 v hold4003/Y (BUFx2_ASAP7_75t_R)
    11.4  158.5 v hold4135/Y (BUFx2_ASAP7_75t_R)
    11.5  170.0 v hold4136/Y (BUFx2_ASAP7_75t_R)
          170.0   data arrival time
          141.9   data required time
           28.1   slack (MET)

The same path timed on the global routes gave 27.9 ps, so the estimate was
not at fault. Global routing now repairs setup alone before power recovery
and hold once after it (``flow/global_route.tcl``). Trial t2 (commit
338692f) changed nothing else:

==============================  ==============  ==============
Final stage (flow's figures)    t1              t2
==============================  ==============  ==============
setup at SS                     +10.8 ps        +10.8 ps
hold at FF                      +13.2 ps        +13.2 ps
hold buffers (at data ports)    903 (425)       768 (321)
cells                           29,095          28,960
cell area                       4,482.4 um2     4,471.7 um2
==============================  ==============  ==============

3 Recording run
===============

A whole ``make signoff`` with ``--record`` on t2 renewed
``runs/signoff.csv`` and ended with exit status 0:

::

   SIGNOFF PASS usedom_cdr-aligned: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS usedom_cdr-shifted: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   MACRO MARGIN PASS
   FINAL CELLS PASS
   SCAN CHAINS PASS: 5321 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5321 flip-flops
   RESET X PASS
   RESET X PASS
   IDLE POWER PASS
   IDLE POWER PASS
   IDLE POWER PASS
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   ABSTRACT PINS PASS: 433 pins, 431 signal pins (west 129, east 128, south 85, north 89) in the reference's order and 2 supply pins, size 146.88 x 123.12 um

Its final DEF:

::

   97a72bee1f1f9abfad8209e4ea27fe2b1a5623530f0952ece63765b4bea700f8  build/flow/final/usedom_cdr.def

The figures against those of release 4.0 (its release run):

======================================  ======================  ======================
Figure                                  4.0                     4.1
======================================  ======================  ======================
setup at SS / TT / FF, func             +21.2 / +113.8 /        +8.9 / +102.9 /
                                        +151.7 ps               +152.2 ps
setup at SS, shift                      +555.4 ps               +541.5 ps
hold at FF / SS / TT                    +11.2 / +31.8 / +19.4   +11.4 / +33.0 / +19.2
hold buffers (at data ports)            767 (296)               768 (321)
standard-cell power at full load        18.42 mW                18.46 mW
idle power (own check)                  6.9%, TT, 0.909 ns      8.7%, SS, 1.0 ns
IR drop, aligned / shifted straps       0.88% / 1.15%           0.88% / 1.14%
register clock at SS, insertion, skew   224.0 ps, 19.9 ps       227.3 ps, 25.7 ps
SRAM clock pins ahead of their branch   16.2 to 33.0 ps         20.0 to 34.6 ps
SRAM margin, tables SS / FF             2.03 / 1.22             2.18 / 1.23
SRAM margin, banks SS / FF              2.30 / 1.24             2.35 / 1.26
cells, SLVT                             28,725, 736 (2.6%)      28,960, 653 (2.3%)
synthesized cells                       24,566                  24,613
======================================  ======================  ======================

Setup at SS kept 8.9 ps, less than 4.0's 21.2 ps, on the port path from
``cap_ready`` (input delay 550 ps) to the capture bank's armed words, and
the register skew grew from 19.9 to 25.7 ps, within the
limit of 30, in the slots branch (14.7 ps inside it against 6.2). Both are
figures of the new placement, which the 32 bridge flip-flops and their
logic moved, and neither was pursued further, since every limit and goal
holds.

4 Faults and tests
==================

The crossing fault ``request_low_unqualified`` took ``request_low`` on the
synchronized request alone. With the low half held from the setup, that
register no longer changes while the request is high, so the fault became
harmless and the crossing check passed on it in t1. It now takes the
register at every ``clk`` edge, which fails all twelve crossing runs. The
new fault ``request_low_from_staging`` takes the low half from the
staging register again and must fail the bench. The fault check passed 15
of 15 in the recording run.

5 Release run
=============

Release 4.1 is commit 3fe2575. ``make release`` ran in a fresh clone of that
commit, beside the locked files, with an empty build folder and an empty
HOME, on 8 threads for the layout and 4 for the checks, in 52 minutes, and
ended with exit status 0. Its final DEF equals that of the recording run
(sha256 97a72bee...), so the release compares with the recorded figures:

::

   PASS  faults       15 of 15 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS usedom_cdr-aligned: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS usedom_cdr-shifted: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   MACRO MARGIN PASS
   FINAL CELLS PASS
   clk chains: 733 to 739 flip-flops, 0.82% apart (at most 1%)
   SCAN CHAINS PASS: 5321 flip-flops on 8 chains
   SCAN SHIFT PASS: 8 chains, 5321 flip-flops
   RESET X PASS
   RESET X PASS
   IDLE POWER PASS        (SS, 1.0 ns: 8.7%)
   IDLE POWER PASS        (SS, 0.909 ns: 8.4%)
   IDLE POWER PASS        (TT, 0.909 ns: 7.0%)
   CROSSING CHECK PASS: 12 runs, assertions bound in the APB bridge
   ABSTRACT PINS PASS: 433 pins, 431 signal pins (west 129, east 128, south 85, north 89) in the reference's order and 2 supply pins, size 146.88 x 123.12 um
   HANDOFF VIEWS PASS
   HANDOFF CORNERS PASS
   HANDOFF NETLIST PASS   (four times)
   HANDOFF GDS PASS

The floorplan and clock reports passed at every stage. A clean clone of the
same commit passed ``bash .ci/run`` with an empty HOME in 299 s while the
release run shared the machine. ``make bench-periods`` on the 4.1 RTL
passed the bench and the crossing check at 1.0 and 0.8 ns.

6 Not checked
=============

The restart run at 0.875 and 0.984 ns was not run again. The SRAM figures
rest on typical-only views, and every other item that the README lists as
unchecked stays so.
