# ===========================================================================
# cdr_nco.sdc : unit constraints of the phase accumulator
# ===========================================================================

# Times in ps, as in the ASAP7 libraries

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

set period 909

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ---------------------------------------------------------------------------
# Neighbouring registers
# ---------------------------------------------------------------------------

# Every input comes from a register of another unit and every output goes to
# one. The ports are timed on a virtual clock, which counts from the edge at
# the registers: 100 ps covers clock-to-output or setup and a short wire.
create_clock -name clk_ports -period $period
set_clock_uncertainty -setup 30 [get_clocks clk_ports]
set_clock_uncertainty -hold 8 [get_clocks clk_ports]

set unit_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay 100 -clock clk_ports $unit_inputs
set_output_delay 100 -clock clk_ports [all_outputs]
