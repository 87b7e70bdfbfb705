# ===========================================================================
# cdr_slot.sdc : unit constraints of one slot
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

# The table macro has a typical view only. Its delays and checks carry 10%
# both ways, on top of the 5% of on-chip variation.
set table_macro [get_lib_cells fakeregfile_128x64/fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.855 $table_macro
set_timing_derate -late -cell_delay 1.155 $table_macro
set_timing_derate -early -cell_check 0.9 $table_macro
set_timing_derate -late -cell_check 1.1 $table_macro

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

# The history bus runs west to east past all eight slots.
set_input_delay 150 -clock clk_ports [get_ports {history* history_valid*}]

# Table accesses come from the register file in the east and reach the macro
# pins in the same cycle.
set_input_delay 300 -clock clk_ports [get_ports {table_strobe table_write table_addr* table_wdata*}]
