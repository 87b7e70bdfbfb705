.. ===========================================================================
.. eco_lock_detect.rst : ECO of the lock detector on the 1.0 layout
.. ===========================================================================

==========================================
Run: lock detector ECO (release 1.1)
==========================================

1 Stage
=======

Release 1.1 adds the lock detector (spec 2.8, 3.4) to the routed layout of
release 1.0 without a new layout run (spec 13). ``make eco-layout`` applies
the patches in ``eco/`` to a copy of the 1.0 sources, synthesizes the
patched RTL with the 1.0 synthesis script, and runs these steps on a copy of
the 1.0 final database, each saving its own database:

==============  ============================================================
Step            Work
==============  ============================================================
splice          the netlist of the 1.0 layout, with the input cones of the
                registers of ``u_regs``, ``u_lock_detect`` and
                ``u_phase_detector`` that differ between the 1.0 synthesis and
                that of the patched RTL, and of the new registers, taken from
                the new synthesis (``flow/eco_splice.py``)
eco_1_netlist   that netlist taken into the database: registers pair by name,
                cells whose function is unchanged keep their places and
                wires, and only logic whose function changed is built
eco_2_place     new flip-flops swapped for scan flip-flops, fill removed,
                new cells legalized with every 1.0 cell held, each new
                flip-flop on the nearest leaf below its own root, SE on a
                nearby scan_en net with room, the new flip-flops stitched as
                one segment into the clk chain nearest to them
eco_3_grt       nets on new cells routed globally, repaired with every 1.0
                cell untouched, hold padded to 10 ps on new nets only
eco_4_route     detailed route of the nets without wires
eco_5_final     fill, final database, DEF, netlist and GDS
==============  ============================================================

The figures below are from the run on commit d756da8 (the patches as
released), read by the sign-off command's whole run on the ECO layout
(``make eco-signoff`` with ``--record``, SIGNOFF PASS) and by the stage
logs.

2 Result
========

The import reported the change as follows (the import's own summary):

::

   41 new registers, 252 registers with a changed cone, 1573 cells copied, 1187 layout cells left out
   Of 22288 inputs of registers, blocks and output ports 98 get another signal.
   Registers, blocks and cells that pair by name: 41 come, 0 go, 0 change their kind
   Of 81267 cells 0 go and 316 come; 17 pins of cells that stay change nets

The splice compares cones by structure, so it hands the import 252
registers whose cones the two syntheses built differently. The import proves
most of them equal to the layout's nets and keeps those cells, and builds
logic only for the 98 register inputs whose function changed.

The table compares the sign-off figures of release 1.0 with those of the
ECO layout.

=================================  ==============  ==============
Figure                             Release 1.0     Release 1.1
=================================  ==============  ==============
synthesized cells                  24,223          24,620
placed cells (no taps, fill)       28,118          28,472
cells added                        not applicable  354
cells removed, moved, resized      not applicable  0, 0, 0
nets routed again                  not applicable  579
setup slack, func, SS              +91.3 ps        +86.9 ps
setup slack, func, TT / FF         +184.9 /        +184.6 /
                                   +232.2 ps       +232.2 ps
setup slack, shift, SS             +764.0 ps       +763.7 ps
hold slack, worst (FF)             +8.5 ps         +8.2 ps
clock insertion, skew (SS, ps)     224.0, 24.6     224.0, 24.4
utilization (cells, taps, macros)  48.3%           48.6%
signal wire length                 211,727 um      215,845 um
power at full load, typical        77.94 mW        78.06 mW
static IR drop, aligned straps     0.81%           0.81%
router violations                  0               0
=================================  ==============  ==============

Of the 354 new cells, 316 come from the import (41 flip-flops, the
detector, LOCK_CFG, the transition flags and the changed read and decode
logic) and 38 from repair (3 for slew, 31 for setup and 4 for hold, all on
new nets). The 39 new flip-flops of the detector and the register file hang
on three leaves of the ungated ``clk`` tree, and the two transition flags of
the phase detector on two leaves below ``u_cg_loop``. The 41 form one
segment of chain 4 ahead of ``u_regs.ui_period[8]``, which now holds 774
flip-flops and no longer inverts.

The worst setup path at SS now runs from ``u_regs.kp[0]`` to
``u_loop_filter.k_offset[27]`` with +86.9 ps. Both registers are of release
1.0, but the net of ``kp`` also feeds the rebuilt read-back of LOOP_GAIN,
and repair may not size the cells of release 1.0. The phase recurrence of
``u_nco`` keeps its +91.3 ps. The worst hold path is the one of release 1.0
(``u_slot[3].u_core.edge_value[2]`` to ``u_dfe.edge_transport[32]``), 0.3 ps
closer after the router moved wires beside it.

3 What failed on the way
========================

Each failure below was found in a run of the stage and fixed in its script.

- The synthesized netlist holds plain flip-flops, and the import then
  changed all 5,247 scan flip-flops back to them and removed the wires of
  12,041 nets. The netlist was then first given the layout's scan cells and
  links, after which only 98 register inputs changed.
- With that netlist, the synthesis of the final RTL (sign test of L9)
  differed from the 1.0 synthesis in many unchanged places, and the import
  rebuilt parts of the phase recurrence of ``u_nco``, one of the two
  single-cycle loops. Setup slack at SS fell from +91.3 to +48.5 ps, on
  ``u_nco.length_q[4]`` to ``u_nco.phase_q[25]`` through two new cells. The
  import now starts from the layout's own netlist, in which only the cones
  of changed registers of the three changed modules come from the new
  synthesis, so every other register keeps its cells exactly. The scan
  structure then comes with the layout's netlist.
- Hold repair with the 1.0 margin padded 282 endpoints of release 1.0 that
  met hold narrowly, with 216 buffers. Repair now holds every net that
  touches no new cell, so only new nets are padded (4 buffers).
- The clock step first put every new flip-flop on the ungated tree, the
  transition flags of the phase detector too, whose RTL clock is the loop
  gate. It now takes the leaf below the flip-flop's own root.
- The floorplan check failed with 36 SE pins on one scan_en net against 32.
  SE now goes to the nearest net with room.
- The frozen table first listed the fill cells, which the check does not
  count, and then four gates that one import had removed, which the next
  import of the revised RTL no longer removed. Each was seen to fail the
  frozen check as an exception that matches no change.
- The import of the first RTL version removed four gates of release 1.0
  left without a load, and the final one none. Repair then legalized two
  inverters of release 1.0 0.1 and 0.2 um aside, which the frozen check
  failed, because only the placement step held the old cells. Every 1.0
  cell is now held through repair too.

4 Not checked here
==================

The detailed route touched only the nets without wires and ran in seconds.
The stage takes about five minutes on 8 threads.
The DRC of the sign-off command judged 42 of the die's 208 windows, as in
release 1.0. The abstract of release 1.1 was compared with that of
release 1.0 line by line (``ABSTRACT UNCHANGED PASS: 3583 lines, 433
pins``), and the comparison was seen to fail on a copy with one pin
rectangle moved.
