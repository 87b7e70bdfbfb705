.. ===========================================================================
.. check_floorplan.rst : floorplan check, passing and failing
.. ===========================================================================

==========================
Run: floorplan check
==========================

1 Check
=======

``scripts/check_floorplan.tcl`` reads the floorplan or the placed database
of the flow, with the flow's own settings, and holds them to the targets
below. It prints one line for each item and exits with 1 when any item
fails. ``make floorplan`` runs it on the floorplan and ``make place`` on the
placed design; ``make check-floorplan`` and ``make check-place`` run it
alone.

=====================  ====================================================
Item                   Target
=====================  ====================================================
utilization            46% +/- 1 point at the floorplan, cells and macros
outline                core aspect 1.2:1 +/- 0.01, long side west to east
slot tables            R0, T0 to T3 flush north, T4 to T7 flush south,
                       ordered west to east by slot
capture banks          MY, flush south, inside the east third
keep-outs              no row and no cell within 2 um of a macro
pins                   each port on its side and span (placed design)
scan                   every flip-flop a scan flip-flop, 8 chains from
                       ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 in
                       ``clk`` and chain 7 in ``pclk``, no chain ending on a
                       synchronizer's first stage, ``scan_en`` through
                       buffers of 32 loads at most (placed design)
layers                 signal routing within M1 to M7, the grid at most
                       to M7 with its pins on M7
supplies               both grids joined, every supply pin of every cell
                       connected
=====================  ====================================================

2 Passing run
=============

Every make command below was also given ``LAYOUT_NETLIST``, which named a
netlist synthesized into the flow's build folder by the project's synthesis
script from the RTL of the same commit.

On the placed design of commit 0df25d5 every item passed. Some of the lines:

::

   pass  core 147.74 x 123.12 um, aspect 1.200:1, long side west to east
   pass  utilization 46.72% (cells 4204.9 um2, macros 4293.7 um2) after placement, not bounded
   pass  no row or cell within 2.0 um of a macro
   pass  431 signal pins on their sides and spans
   pass  chain 7: 122 pclk flip-flops from scan_in[7] to scan_out[7]
   pass  scan_en reaches 5247 SE pins by a buffer tree, at most 24 pins a net
   check_floorplan: all passed at stage place

At the floorplan of the same run the utilization was 45.80%.

3 Seen failure
==============

A bad copy of the same placed design was made in the layout tool. Slot
table 2 was turned to MY, capture bank 1 was lifted 4.32 um off the south
edge, a flip-flop of chain 3 lost its scan input, and the pin of
``adc_data[0]`` was moved to the east edge at the same height:

::

   set table [$block findInst {u_slot[2].u_core.u_table.u_ram}]
   $table setPlacementStatus PLACED
   $table setOrient MY
   $table setPlacementStatus FIRM
   set bank [$block findInst u_capture.u_bank1.u_ram]
   $bank setPlacementStatus PLACED
   lassign [$bank getLocation] x y
   $bank setLocation $x [expr {$y + 4320}]
   [[$block findInst {u_slot[6].u_core.word_s1[9]$_DFF_P_}] findITerm SI] disconnect
   set term [$block findBTerm {adc_data[0]}]
   set old [lindex [$term getBPins] 0]
   set box [lindex [$old getBoxes] 0]
   set layer [$box getTechLayer]
   set y1 [$box yMin]
   set height [expr {[$box yMax] - [$box yMin]}]
   set width [expr {[$box xMax] - [$box xMin]}]
   set east [[$block getDieArea] xMax]
   odb::dbBPin_destroy $old
   set pin [odb::dbBPin_create $term]
   odb::dbBox_create $pin $layer [expr {$east - $width}] $y1 $east [expr {$y1 + $height}]
   $pin setPlacementStatus PLACED
   write_db results/asap7/usedom_cdr/base/3_place_bad.odb

The check then ran on that copy, with the signal layers widened to M8 on
the command line:

::

   make check-place CHECK_DESIGN=3_place_bad.odb MAX_ROUTING_LAYER=M8

It failed on each fault, and on the rows and cells that the two moved
macros now cover, and make stopped with an error:

::

   FAIL  capture bank 1: MY, 4.320 um from the south core edge, west edge at 126.252 with the east third from 100.656
   FAIL  slot table 2: MY, 0.000 um from the north core edge, status FIRM
   FAIL  104 rows and 479 cells within 2.0 um of a macro
   FAIL  signal routing on M2 to M8, beyond M1 to M7
   FAIL  pins off their side (1): {adc_data[0] (east 68.99)}
   FAIL  chain 3 ends at 0 scan loads after u_slot\[6\].u_core.word_s1\[2\]$_DFF_P_
   FAIL  4544 of 5247 scan flip-flops are on a chain
   check_floorplan: 7 failed at stage place
   make: *** [tools/layout.mk:80: check-place] Error 2

The supply items came with commit 5a97edb. A second copy of the placed design
of commit 0df25d5, in which one flip-flop's VDD pin was cut, failed on them
alone:

::

   [[$block findInst {u_nco.phase_q[29]$_DFF_P_}] findITerm VDD] disconnect

   make check-place CHECK_DESIGN=3_place_bad2.odb

   FAIL  supply pins left open (1): {u_nco.phase_q\[29\]$_DFF_P_/VDD}
   check_floorplan: 1 failed at stage place

A floorplan made with the flow's utilization set to 40% on the command line
failed the bound, which the check holds on its own:

::

   make floorplan LAYOUT_WORK=build/flow/util40 CORE_UTILIZATION=40

   Floorplan: cells 4037.6 um2, macros 4293.7 um2, core 158.11 x 131.76 um, utilization 39.99%
   FAIL  utilization 39.99% (cells 4037.6 um2, macros 4293.7 um2) at the floorplan, against 46.0 +/- 1.0
   check_floorplan: 1 failed at stage floorplan
   make: *** [tools/layout.mk:55: floorplan] Error 2

Macro legality
--------------

The check also holds every macro inside the core, on the 1 nm placement grid
and clear of every other macro. On the placed design of commit d7eb395 it
passed (``10 macros inside the core, on the grid, none overlapping``). A copy
in which slot table 1 was moved to 1 um east of slot table 0 failed on the
overlap and on the keep-out:

::

   $table setLocation [expr {$x + 4000}] $y

   make check-place CHECK_DESIGN=3_place_bad3.odb

   FAIL  illegal macros (1): {u_slot[0].u_core.u_table.u_ram overlaps u_slot[1].u_core.u_table.u_ram}
   FAIL  88 rows and 193 cells within 2.0 um of a macro
   check_floorplan: 2 failed at stage place

Unconstrained endpoints and constraints that match nothing are judged by the
early sign-off run on the placed design, which CI runs after this check.
