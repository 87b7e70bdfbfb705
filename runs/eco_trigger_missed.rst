.. ===========================================================================
.. eco_trigger_missed.rst : metal-only ECO of release 2.1 on the 2.0 layout
.. ===========================================================================

==============================================
Run: TRIGGER_MISSED metal-only ECO (release 2.1)
==============================================

1 Stage
=======

Release 2.1 adds STATUS bit 5 TRIGGER_MISSED and reads ID 0x55430102 as a
metal-only change of the routed release 2.0 database (spec 15). ``make
eco-layout`` applies the patches in ``eco/`` to a copy of the 2.0 sources,
synthesizes the patched RTL with the 2.0 synthesis script as the reference
netlist of the change, and runs these steps on a copy of the 2.0 final
database, each saving its own result:

==============  ============================================================
Step            Work
==============  ============================================================
eco_0_slack     setup slack at SS of every pin three cells deep behind the
                response register's ``D`` pins, on extracted wires
                (``flow/eco_slack.tcl``)
patch plan      signals found by function, cut points, spare cells, clock
                leaf and scan hop, written as connections and the list of
                touched nets (``flow/eco_patch.py``)
eco_1_connect   the connections made in the database, by name, with every
                cell count and net driver checked (``flow/eco_connect.tcl``)
eco_2_route     the touched nets lose their wires and are routed again,
                globally and in detail (``flow/eco_route.tcl``)
eco_3_final     final database, DEF, netlist and GDS with the fill of 2.0
                (``flow/eco_final.tcl``), patch timing (``flow/eco_paths.tcl``)
==============  ============================================================

The figures below are from the run on commit 1275713 (the stage as
released), read by the sign-off command's whole run on the ECO layout
(``make eco-signoff`` with ``--record``, SIGNOFF PASS, 30 passed), by the stage's own
reports in ``build/eco`` and by ``scripts/eco_wire.py``, which compares the
wiring of the two final DEF files.

2 Result
========

The plan found every signal on a net of the 2.0 layout (``patch_plan.txt``):

::

   rst            _06387_                  net1707
   missed         _09178_                  _09177_
   write          _08919_                  _08918_
   wdata5         net1972                  net1476
   index_high     _09003_                  none
   index_low      _08540_                  none
   read_status    none                     _08557_
   read_id        none                     _08674_

   rdata5         and    _30946_/E (net _08645_, setup slack 310.6 ps)
   rdata0         or     _30848_/A (net net1712, setup slack 445.3 ps)
   rdata1         D      u_regs.resp_rdata[1]$_DFF_P_/D (net _08599_, setup slack 193.0 ps)

The spare cells used, by type and group, and those left, are given below.

=======  ====  ===================================================  ====
Type     Used  Groups (cell)                                        Left
=======  ====  ===================================================  ====
SDFHx1   1     c4_r3 (flop0)                                        95
NAND2x1  4     c4_r3 (nand0, nand1), c4_r2 (nand1), c5_r2 (nand0)   92
NOR2x1   6     c4_r2 (nor0, nor1), c4_r3 (nor0, nor1), c5_r2        90
               (nor0, nor1)
INVx1    1     c4_r2 (inv1)                                         95
BUFx2    0                                                          48
AOI21x1  0                                                          48
OAI21x1  0                                                          48
=======  ====  ===================================================  ====

Three groups give all twelve cells, about 25 um from the register file.
The flag's flip-flop, ``spare_c4_r3_flop0``, is clocked by
``clknet_leaf_19_clk`` and spliced between ``u_regs.resp_rdata[6]`` and
``u_regs.ui_period[26]`` of the chain from ``scan_in[4]``, both on that
leaf, for 5.4 um more hop. The chain check then reads:

::

   chain  flip-flops  inverters  scan_out
       4         739          6  inverted
   clk chains: 738 to 739 flip-flops, 0.14% apart (at most 1%)
   SCAN CHAINS PASS: 5289 flip-flops on 8 chains

The stage touched 31 nets, and only those 31 differ in wiring between the
two final DEF files. The wire added, by layer, is given below.

=======  ==============  ==============  ========  ==========
Layer    2.0 (um)        2.1 (um)        Added     Vias added
=======  ==============  ==============  ========  ==========
M2       31,440.55       31,478.00       37.45     17 (V1)
M3       50,728.90       50,848.78       119.88    65 (V2)
M4       41,216.34       41,302.98       86.64     52 (V3)
M5       32,350.00       32,420.93       70.93     14 (V4)
M6       34,388.66       34,411.54       22.88     6 (V5)
M7       13,625.28       13,666.82       41.54     27 (V6)
all      203,749.73      204,129.05      379.32    181
=======  ==============  ==============  ========  ==========

The detailed router left no violation, and ended after five passes in
under a second. The sign-off command's frozen check gives the change's size:

::

   PASS  frozen       7 of 7 items passed, 221 s
           note: clock_tree: frozen.except allows 1 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

The paths through the patch have the worst slack below at SS and FF, in ps,
by the router's extraction (``patch_paths.txt``), and the whole layout that
of the sign-off run.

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
whole layout, sign-off, func       +36.7      +32.2     +213.2     +10.9
whole layout, sign-off, shift      +591.4     +32.2     +802.2     +10.9
=================================  =========  ========  =========  ========

The worst setup path is the NCO phase recurrence, as in 2.0 (+36.6 ps).
The worst hold path is also that of 2.0, the scan hop from
``u_apb_bridge.request_addr[5]`` to ``u_slot[3].u_core.word_s1[7]``, timed in
the functional mode at its SI pin, at +10.9 ps against 2.0's +12.0 ps. Its
launching QN net reads 7.35 fF where 2.0 read 7.78 fF, because a rerouted
neighbour took its coupling, so its clock-to-QN is 0.9 ps faster. The
release 2.1 goal of +8 ps holds.

The clock report of the ECO layout differs from that of 2.0 only on the
ungated branch, whose insertion at SS goes from 215.3 to 215.9 ps and skew
from 7.5 to 8.1 ps with the new sink, and in the all-register skew (24.2 to
24.1 ps).

The own checks on the ECO layout, run beside the sign-off command by ``make
eco-signoff``, gave the figures below.

=================================  ==========================================
Check                              Result
=================================  ==========================================
IR drop, shifted M8 straps         1.30% (aligned 0.81%, sign-off)
SRAM timing margin                 tables 2.44 at SS, 1.24 at FF; banks 2.44
                                   and 1.27 (need 1.43 and 1.00)
cells by class, SLVT share         27,803 cells, SLVT 1.9%, 539 hold buffers,
                                   4,312.1 um2 without spares
scan shift                         8 chains, 5,289 flip-flops, chain 4 of 739
                                   inverted
four-state reset                   RTL and ECO netlist, no unknown control
                                   output after reset
idle power                         16.816 mW full load, 1.201 mW idle, 7.1%
crossing check                     12 of 12 runs
floorplan and spares               all passed, 12 spares used as listed
clock report                       all within target
abstract                           unchanged against 2.0 (3,587 lines, 433
                                   pins), pins equal to 1.1
equivalence, in two steps          synthesized patched netlist equal to the
                                   RTL, ECO netlist equal to it register by
                                   register
=================================  ==========================================

The floorplan check first failed in that run (``5289 of 5288 scan flip-flops
are on a chain``): it counted the used spare flip-flop on its chain but left
every ``spare_*`` flip-flop out of the scan flip-flops. Since commit 7ce6f6c
it counts a spare flip-flop whose clock is not on its tie cell, and it
passed on the same layout.

The sign-off command's gate-level runs of the ECO netlist (all twelve bench
runs from three random starts and from all ones) compare every ID read with
0x55430102 and every STATUS read with the model, and pass.

3 Trials
========

Five layouts of the stage came before the released one. Each was read at the
stage's own report, and trials 3 and 5 by the sign-off command.

=======  ===================================================  ==============================================
Trial    Change                                               Result
=======  ===================================================  ==============================================
1        every cut at ``D``, the old signal through a spare   setup at SS -31.9 ps on bit 5 (``rst`` to
         inverter and an OAI21 22 um away                     ``resp_rdata[5]``, 104 ps of slack before)
2        bit 5's old signal taken in its complement from the  setup -1.0 ps: the AND5 driving 45 um of wire
         net before its ``D`` inverter, one gate               there and back lost 31 ps, the OAI21 25 ps
3        a cut moves down the ``D`` cone where ``D`` lacks    structure check: a combinational loop, since
         120 ps a gate; bit 0 at the input of its ``D``       the complement was the inverter's own output
         inverter, its complement from any net                (``_30846_``, ``spare_c4_r3_nor0``)
4        complements only from outside the cut cell's         on the placed layout, as CI makes it, the
         fanout, and OR as well as AND cuts                   equivalence check found ``apb_rdata[1]``
                                                              different at frame 260: bit 1 was cut at a
                                                              table multiplexer input
5        ``wdata5`` from the bridge's data multiplexer        sign-off ``equiv``: ``resp_rdata[5]`` differs.
         (review S21-1)                                       Bit 5 was cut three cells deep, where the
                                                              16,384 random states showed the cut right
=======  ===================================================  ==============================================

The trials are the rows ``eco-trial-1`` to ``eco-trial-5`` of the table of
runs. They ran on the work tree before the stage was committed (81e6ffc),
so their commit reads ``uncommitted``.

The cuts of trials 4 and 5 are wrong only in states where the read decode is
true, too rare among random states to be drawn. The stage now simulates
three more sets of 16,384 states with the decodes that the patch relies on
held true (STATUS read, ID read, STATUS write), and takes a signal or a cut
only where all four agree. On the released layout this moved bit 5's cut to
the AND5 input E, whose complement costs a spare inverter on a path with
311 ps of slack.

The equivalence of an ECO netlist with the patched RTL was first tried as
for the placed 2.0 netlist, against the RTL directly. The search gave no
answer in its 20 minutes, with and without the synthesis hints and with
the spare flip-flop named after the new register. The check is now made in
two steps: the synthesized netlist of the patched RTL against the RTL (21 s
with its own hints), and the ECO netlist against that netlist register by
register, with the spare flip-flop paired to ``u_regs.trigger_missed`` (3 s
on the placed layout). The second step fails on trial 5's layout
(``u_regs.resp_rdata[5]`` differs) and passes on the released one.

4 Checks seen to fail
=====================

The floorplan check, given the stage's list of used spares with one used
cell left out and one unused cell added, failed both groups
(``spare_c0_r0_buf0 is listed as used and drives no load``). The chain
check, given the ECO DEF with the flag's flip-flop taken off its hop, failed
with ``5288 of 5289 scan flip-flops are on a chain``.

5 Not checked
=============

- The signals are found by simulation, and the choice is proved only by the
  equivalence checks of the result, as trials 4 and 5 show.
- The equivalence against the RTL directly gave no answer within 20 minutes,
  so the equivalence checker proves the ECO netlist through the synthesized patched netlist.
  CI makes the patch on the placed layout, whose cuts follow placement
  estimates and differ from the released ones.
- The new paths were timed by the router's extraction in the functional
  mode for the table of section 2. The sign-off command timed the whole
  layout in both modes.
- The clock leaf's other sinks move by under 1 ps, which the sign-off run and
  the clock report cover. No spare buffer or inverter pair was needed for
  hold, so that way of repair was not tried.
