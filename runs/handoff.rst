.. ===========================================================================
.. handoff.rst : hand-off views of the final layout and their checks
.. ===========================================================================

==========================
Run: hand-off views
==========================

1 Run
=====

``make handoff`` wrote the hand-off views from the final layout into
``build/handoff`` and read each of them back, with the scripts of commit
7b87749 on 4 threads. From an empty folder it took 3 min 39 s. The final DEF
is that of the routing record, and it equals, bit for bit, the DEF of the
clean sign-off run (*Run: make signoff from a clean checkout*). The two GDS
files differ only in the dates of their library and cell records.

2 Views
=======

The views, their sizes and the tool that writes each are listed below.

===========================  ============  ==========================================
File                         Size (bytes)  Content and source
===========================  ============  ==========================================
``usedom_cdr.gds``           38,948,214    final GDS, copied from the layout flow
``usedom_cdr.lef``           70,812        abstract: 433 pins, obstructions on M1
                                           to M7, written by the router
``usedom_cdr.v``             3,541,180     netlist without taps, fill and decap,
                                           written by the router
``usedom_cdr_ss.spef``       41,923,893    parasitics for SS (max RC), OpenROAD
``usedom_cdr_ff.spef``       41,923,893    parasitics for FF (min RC), OpenROAD
``usedom_cdr_func.sdc``      182,279       functional constraints, written on the
                                           layout at SS
``usedom_cdr_shift.sdc``     197,750       shift constraints, written on the
                                           layout at SS
``usedom_cdr_func_ss.lib``   1,160,788     functional timing model, SS
``usedom_cdr_func_ff.lib``   1,149,626     functional timing model, FF
``usedom_cdr_shift_ss.lib``  753,105       shift timing model, SS
``usedom_cdr_shift_ff.lib``  746,312       shift timing model, FF
===========================  ============  ==========================================

Each timing model was written by the router in a session with only its own
corner's libraries and SPEF loaded, from a copy of the mode's constraints
without the ``set_driving_cell`` lines, and with the source latency of both
clocks set to 0. The models therefore carry no port driver, and the clock
insertion inside the block is given by their clock tree path arcs. The shift
models were added beside the functional ones, because the functional
constraints cut the scan inputs and leave them without a check.

The SDC files are the constraints of each mode as the timer read them on the
final layout. The port delays name the register at the mean clock arrival
directly, so the files need no helper script. A ``set_units`` line was added
at the top, since ``write_sdc`` gives its values in picoseconds and
femtofarads without saying so.

3 Extraction
============

The router's extraction was tried first. Against the SPEF that the sign-off
command extracts, it read 8.8% more wire capacitance in total (34.39 against
31.61 pF) and 10% more on the median net. Taken as the minimum RC, that
would make the FF views optimistic for hold. The SPEF is therefore extracted
by OpenROAD with the kit's rules and the platform's cut resistances, as the
sign-off command does, and it then equals the sign-off command's SPEF apart
from the date line. The kit has one set of rules, so the SS and FF files
carry the same values. The two extractions compare as below.

=================================  ==================  ==================
Item                               Router extraction   Hand-off SPEF
=================================  ==================  ==================
wire capacitance, all nets         34.39 pF            31.61 pF
median net change (over 0.5 fF)    +10.2%              0
nets extracted                     32,060              32,092
=================================  ==================  ==================

4 Checks
========

4.1 Abstract and timing models
------------------------------

OpenROAD read the final DEF, then the abstract, and compared them pin by
pin: name, direction, use, layer and every shape. Each of the four timing
models was then read and its pins compared with the ports. Every output
must have a clock-to-output arc, and every input of the mode must have setup
and hold checks (every functional data input in mode func, ``scan_in`` in
shift). ``apb_addr[1:0]`` are unread and carry none.

::

   die  152.064 x 127.440 um
   core 147.744 x 123.120 um at (2.160, 2.160)
   abstract: 433 pins
     M4    257 pins
     M5    174 pins
     M7      2 pins
     VDD: 43 shapes, on M7
     VSS: 42 shapes, on M7
     obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   usedom_cdr_func_ss.lib: 433 pins, 183 with setup, 181 with hold, 235 with clock-to-output
   usedom_cdr_shift_ss.lib: 433 pins, 10 with setup, 8 with hold, 235 with clock-to-output
   HANDOFF VIEWS PASS

``rst_n`` and ``presetn`` carry a setup check only, from the bound of one
period to their synchronizers. The functional models also carry clock-to-
output arcs on ``scan_out``, since ``write_timing_model`` leaves out
exceptions given with ``-to``, as it warns.

The signal pins lie on the die edge as listed below, each 0.084 um deep and
0.024 um wide, at least 0.432 um apart (exactly that on the west and east
edges).

=====  =====  ==============================  ====  =======================
Side   Layer  Ports                           Pins  Span along the edge (um)
=====  =====  ==============================  ====  =======================
west   M4     ``adc_data``, ``adc_valid``     129   45.216 to 100.512
east   M4     ``ui_*``                        128   21.024 to 75.888
north  M5     ``pclk``, ``presetn``, ``clk``  4     70.272 to 81.936
              ``rst_n``
north  M5     ``apb_*``                       85    86.256 to 146.736
south  M5     ``scan_*``                      17    5.040 to 75.888
south  M5     ``cap_*``, ``trig_*``           68    101.376 to 146.736
=====  =====  ==============================  ====  =======================

4.2 Corners
-----------

Every arc of each FF model must be faster than its twin in the SS model,
which a model written with both corners loaded would not be. The check
passed. A functional SS model given as its own FF twin failed it on every
output. The arcs at the sharpest clock edge and the smallest load are listed
below, with the range of each clock-to-output and the largest setup and hold
of each group.

=========================  ==================  ==================
Arc (ps)                   SS                  FF
=========================  ==================  ==================
``clk`` insertion          164.8 to 198.1      101.4 to 119.0
``pclk`` insertion         68.5 to 73.8        40.3 to 43.8
``ui_*`` clock to output   260.5 to 467.7      151.6 to 255.6
``cap_*`` clock to output  257.3 to 338.1      151.6 to 191.8
``apb_*`` clock to output  174.6 to 237.3      97.9 to 128.7
``adc_*`` setup, hold      85.3, 110.6         34.6, 76.5
``cap_ready`` setup, hold  135.3, 103.8        70.9, 70.5
``trig_*`` setup, hold     47.2, 112.4         13.2, 77.4
``apb_*`` setup, hold      351.2, 31.1         182.9, 24.4
``scan_in`` setup, hold    16.8, 124.2         12.9, 80.7
``clk`` minimum period     909.1               545.2
=========================  ==================  ==================

4.3 Netlist, SDC and SPEF
-------------------------

The netlist was linked with the cells of one corner, given the hand-off SDC
and that corner's SPEF, and timed, one mode and corner a session. Every net
with a load must carry parasitics, the constraints must show no clock or
loop fault, and no path may miss. The figures are listed below beside those
of sign-off on the same DEF, taken from the clean sign-off run and, for the
rows that it does not print, from the layout checks of the routing record.
They agree within 1 ps.

=========================  ==================  ==================
Figure                     Sign-off            Hand-off views
=========================  ==================  ==================
setup, func, SS            +91.3 ps            +91.3 ps
setup, func, FF            +232.2 ps           +231.2 ps
hold, func, SS             +25.0 ps            +25.0 ps
hold, func, FF             +8.5 ps             +8.5 ps
setup, shift, SS           +764.0 ps           +764.0 ps
setup, shift, FF           +878.6 ps           +878.6 ps
hold, shift, SS            +25.0 ps            +25.0 ps
hold, shift, FF            +8.5 ps             +8.5 ps
hold at SRAM inputs, FF    not reported        +15.8 ps
=========================  ==================  ==================

The worst hold at an SRAM input is at ``u_capture.u_bank0.u_ram/wd_in[56]``
at FF, and +74.1 ps at SS. The functional mode was timed by OpenROAD. In
shift mode OpenROAD's timer passes no clock through a root gate whose test
enable is held high, so it left 8,612 endpoints untimed and read a hold of
+29.1 and +10.4 ps. Shift mode was therefore timed by the router's timer,
which times those registers and equals sign-off.

34 drivers have no parasitics, and none of them has a load: the unread
``apb_addr[1:0]``, 24 full-adder carry outputs that synthesis left unused,
and 8 tie cells (``_46732__1`` to ``_46739__8``) whose nets reach nothing.
The functional mode leaves 10 endpoints unconstrained, the scan inputs of the
first flip-flop of each chain and the first stages of the two reset
synchronizers. The constraint files of the project give the same 10.

4.4 GDS
-------

KLayout read the GDS. Its one top cell is ``usedom_cdr``, and its extent is
the abstract's outline, 152.064 x 127.440 um, with 178 cells and 38 layers.

4.5 Seen failures
-----------------

Each check was seen to fail on a damaged copy of a view, as listed below.

=====================================  =====================================================
Copy                                   Failure
=====================================  =====================================================
abstract without ``trig_run``          port trig_run has no pin in the abstract
abstract with ``cap_valid`` on M8      pin drawn on M8 in the abstract, M5 in the layout;
                                       the abstract uses M8, which is the chip's
SS model without ``trig_event``        port trig_event has no pin; no setup and hold check
SPEF without one net                   net _18857_ has 3 loads and no parasitics
GDS with its top cell renamed          top cells are ['other'], not usedom_cdr alone
SS model given as the FF model         every clock-to-output arc not faster at FF
=====================================  =====================================================

5 Unmet and unchecked
=====================

- The views have not been placed in a chip. No top exists, so neither the
  abstract's pin access nor flat timing across the boundary was tried.
- The SS and FF SPEF files carry the same RC, because the kit has one set of
  extraction rules.
- Every arc through an SRAM rests on its typical-only view and is an
  estimate.
- The timing models carry no power, and the abstract no antenna data; the
  kit has no antenna rules.
- The GDS was read for its top cell and outline only. DRC and LVS of the
  same layout were judged by the clean sign-off run.
- The 8 tie cells without a load are left in the layout; they serve no
  function.
