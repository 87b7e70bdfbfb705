.. ===========================================================================
.. idle_power.rst : idle against full-load power, placed and routed
.. ===========================================================================

===============================
Run: idle power
===============================

1 Flow
======

The workload run of the testbench prints the figures ``load_start_ns``,
``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``. The flow takes them
from a run on the RTL, then runs the same bench on the netlist of the layout
under a wrapper that dumps the nets of the engine in those two windows only.
The netlist run must pass and print the same four figures. The dump is split
into one VCD for each window, with every cell pin declared as an alias of its
net, because the power tool reads activity at pins. OpenROAD then reads each
window's VCD and reports power with extracted parasitics. Standard-cell
power is the total less the macro and pad groups. Fewer than 95% of the
pins annotated from the VCD fails the check.

``make idle-power`` runs three such reports on the final layout:

======================  ======  ===============  ================================
Report                  Corner  ``clk`` period   Judged
======================  ======  ===============  ================================
``idle_power.log``      SS      1.0 ns           idle at most 15% of full load
``idle_power_grade``    SS      0.909 ns         reported beside it
``idle_power_typical``  TT      0.909 ns         full load at most 19.4 mW,
                                                 leakage at most 0.05446 mW
======================  ======  ===============  ================================

SS is the kit's 0.63 V, 100 C view, read with the SPEF that the sign-off
command extracts at SS (``parasitics/SS.spef`` of its run), and TT reads its
TT SPEF. The run at 1.0 ns is the specification's full load, the workload
at 2 samples a UI (8 Gb/s), in a folder of its own with its own RTL and
netlist runs. The SRAMs have typical views only, so every figure is an
estimate where it passes through their pins. With ``CHECKS_SPEF`` or
``SS_SPEF`` empty the parasitics are estimated from placement instead.

2 First runs, typical corner
============================

Both runs used the testbench of commit 72532fc, whose RTL run gave the
windows 32285.1 to 35093.1 ns (full load, 2808 cycles) and 35164.1 to
36664.1 ns (idle, 1500 cycles). Each netlist run passed with the same
figures, and the netlist run of the whole workload took about 20 s.

The rehearsal was run on the placed design of commit 0df25d5 with estimated
parasitics. The second run was made on the routed layout of commit 7e610ff,
with the SPEF of the flow's own extraction, since no sign-off run had
extracted one yet. ASAP7 has one set of extraction rules, which both use.

::

   load: standard cells 17.954 mW, macros 28.184 mW, 99.6% of 114428 pins annotated
   idle: standard cells 1.213 mW, macros 1.289 mW, 99.6% of 114428 pins annotated
   parasitics             extracted (build/flow/results/asap7/usedom_cdr/base/6_final.spef)
   idle_power_ratio            6.8 %  (limit 15%)
   IDLE POWER PASS

The table below gives the standard-cell groups of both runs.

==============  ===============  ===============  ===============  ===============
Group           Placed, load     Placed, idle     Routed, load     Routed, idle
                (mW)             (mW)             (mW)             (mW)
==============  ===============  ===============  ===============  ===============
sequential      5.855            0.610            9.430            0.610
combinational   5.010            0.147            5.333            0.279
clock           0.450            0.001            3.192            0.324
total           11.315           0.758            17.954           1.213
ratio                            6.7%                              6.8%
==============  ===============  ===============  ===============  ===============

With the SPEF that the sign-off command extracted at the typical corner in
its first whole run, read in place of the flow's, the routed layout gave
17.744 mW at full load and 1.202 mW idle, again 6.8%.

The clock tree of the routed layout adds 2.7 mW at full load and 0.32 mW
while idle, which is the part of the tree between the port and the three
root gates and the branch of the ungated registers. The rest of the idle
figure is the internal power of the ungated flip-flops (about 400, on the run
control, the register file, the bridge and the east outputs), the ``pclk``
side, and leakage. The 414 pins left without activity are those of the port
buffers on bus ports, which the ports' own activity covers.

3 Release 4.1: the corner of the requirement
=============================================

Until release 4.0 the check judged the ratio at the typical corner on the
8.8 Gb/s workload at 0.909 ns, where the standard cells leak about an eighth of
what they leak at SS and 100 C (0.023 against 0.198 mW at full load on the
same layout), so it was weaker than the requirement. From release 4.1 it
judges SS at 1.0 ns. The figures of the 4.1 recording run (commit 338692f,
``make signoff``):

::

   corner                 SS, clk period 1.0 ns
   parasitics             extracted (build/signoff/usedom_cdr-aligned/parasitics/SS.spef)
   full load                13.698 mW
   idle                      1.188 mW
   leakage at full load     0.1978 mW
   idle_power_ratio            8.7 %
   ratio limit                15.0 %
   IDLE POWER PASS

==============  =============  =============  =============  =============
Standard cells  4.0, TT,       4.1, TT,       4.1, SS,       4.1, SS,
(mW)            0.909 ns       0.909 ns       0.909 ns       1.0 ns
==============  =============  =============  =============  =============
full load       18.695         18.735         15.166         13.698
idle            1.293          1.318          1.279          1.188
leakage, idle   not kept       0.029          0.247          0.247
ratio           6.9%           7.0%           8.4%           8.7%
==============  =============  =============  =============  =============

The 4.0 column is its release run's figure. Leakage is about a fifth of the
idle figure at SS, against a fiftieth at TT, so the ratio rises by 1.4 to
1.7 points. The check was seen to fail twice on the 4.1 layout: with the
full-load dump given as the idle window (ratio 100.0%, ``IDLE POWER FAIL``)
and with an SS SPEF that does not exist (the script stops, exit 1).

4 Not covered
=============

Glitches are not counted, because the netlist runs without delays.
