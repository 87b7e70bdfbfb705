.. ===========================================================================
.. synth.rst : first synthesis of the whole engine at SS
.. ===========================================================================

====================================
Run: first synthesis of the engine
====================================

1 Run
=====

The whole engine ``usedom_cdr`` with ``NUM_SLOTS`` = 8 was synthesized by
``make synth`` (script ``tools/synth.tcl``) at SS (0.63 V, 100 C) on the
ASAP7 LVT and SLVT libraries, LVT first, with the technology LEF and the
kit's layer parasitics for the wires. The constraints are those of functional
mode, ``constraints/usedom_cdr_func.sdc``. Registers keep their names and
polarity, flip-flops are DFFHQN cells only, and the three root clock gates
stay as instantiated. The figures are those of a clean checkout of commit
6936f09, where ``make`` took 40 s for synthesis and the equivalence check. Slacks are timed with ideal clocks and
wires estimated by fan-out, before any buffering.

2 Result
========

The netlist holds half the cells of the plan but nearly all of its
flip-flops, as the table below shows against the specification's figures.

==========================  ================  ==================
Figure                      Plan              Synthesis
==========================  ================  ==================
standard cells              about 50,000      24,223
  of them SLVT              at most 28%       1,261 (5.2%)
flip-flops                  about 5,500       5,247
clock gates                 3                 3
macros                      10                10
cell area (um2)             6,500             3,654.4
macro area (um2)            4,294 (LEF)       4,127.8 (Liberty)
==========================  ================  ==================

All 5,247 flip-flops are DFFHQNx1 to x3 (40 of them SLVT), which the layout
swaps for their SDFH twins. The SLVT cells take 3.4% of the cell area.

The worst setup slack with ideal clocks is -59.2 ps and the total negative
slack -2,324 ps. The synthesis estimate of the layout, which buffers the
wide nets and counts a clock tree, meets the clock with 2 ps to spare on the
p recurrence of ``u_nco``. Timed in the sign-off timer with ideal clocks and
no wires, the same netlist has no negative slack (worst +30.2 ps, in
``u_capture``).

3 Worst paths
=============

The 20 worst endpoints lie in three units, each listed with its worst slack:

=================  ==========  ====================================================
Unit               Slack (ps)  Path
=================  ==========  ====================================================
``u_loop_filter``  -59.2       ``u_regs.kp`` through the gain shift and saturation
                               to ``k_offset`` (6 of the 20)
``u_nco``          -43.4       p and T registers through the candidates r(n) and
                               the selection by n to ``phase_q`` (8 of the 20)
``u_capture``      -19.2       ``cap_ready`` at 550 ps through the readout control
                               to the skid register and read pointer (6 of the 20)
=================  ==========  ====================================================

The loop filter's path starts on a register that 15 loads read and runs
through about 20 cells:

::

   Endpoint u_loop_filter.k_offset[31]$_DFF_P_/D, slack -59.1904
   Startpoint u_regs.kp[0]$_DFFE_PP_/CLK, rising edge of clk
        delay       time   fanout       load       slew  pins (cell)
      95.1514    95.1514 ^     15    10.9955   118.1688  u_regs.kp[0]$_DFFE_PP_/CLK -> QN (DFFHQNx1_ASAP7_75t_SL)
      76.8899   172.0413 v     17    13.2966   119.9808  _29593_/A -> Y (INVx1_ASAP7_75t_SL)
      ...
      14.2028  1012.0084 ^      1     0.8598    21.3806  _32104_/A -> Y (INVx1_ASAP7_75t_SL)
               1012.0084   arrival at u_loop_filter.k_offset[31]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                952.8180   required

No path misses by far. The capture path loses its time on two unbuffered
nets of 66 and 65 loads (306 ps and 237 ps of slew), which placement buffers.
The two loop paths are the single-cycle p recurrence and the gain shift in
front of it. The recurrence met the clock by 91 ps when its unit was
synthesized alone (run record *Run: phase accumulator alone*), and both are
the paths to watch at each stage of the layout.

4 Checks on this netlist
========================

The equivalence check proved the netlist equal to the RTL of the same commit
in 15 s, with the ten macros compared at their pins. With two clocks the
rule against new pulses on clocks, resets and crossings is off, so glitches
there were not looked for. The same job, given the placed DEF of the layout
with its 5,207 scan flip-flops stitched and ``scan_en`` held at 0, proved the
placed design of the RTL of commit e487266 equal in 18 s.

The early sign-off run on this netlist passed lock, sdc, constrained and
exceptions in both modes. It ran with a configuration of its own in the
build folder, since the design description was not yet in the repository.

5 Not checked
=============

- Hold, and the scan shift mode, are not timed by synthesis.
- The FF corner was not run.
- On a placed design with stitched chains, the sdc check fails on the scan
  ports in shift mode, which carry a 4.0 ns budget that no port limit gives
  yet. With such a limit added for ``scan_in`` and ``scan_out`` in shift
  mode, the early run on the placed DEF passed.
