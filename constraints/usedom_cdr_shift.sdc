# ==========================================================================
# usedom_cdr_shift.sdc : scan shift mode constraints
# ==========================================================================

set_units -time ps -capacitance fF

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Mode
# ==========================================================================

# scan_en is held high for the whole shift, so every scan flip-flop takes its
# scan input and the clock gates stay open through their test enables.
set_case_analysis 1 [get_ports scan_en]

# ==========================================================================
# Ports and derates
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so their delays carry 10%
# in place of the 5% of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# ==========================================================================
# clk interfaces
# ==========================================================================

# Port delays count from the mean clock arrival at the registers. Once the
# clock tree is built, at_mean_arrival names a register that arrives at that mean.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

# Scan chains 0 to 6
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max 4000 $core_scan_inputs
set_input_delay  {*}$core_reference -min    0 $core_scan_inputs
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference -min    0 $core_scan_outputs

# Functional ports, at their functional budgets
set core_inputs  [get_ports {adc_data[*] adc_valid cap_ready trig_event trig_run}]
set core_outputs [get_ports {ui_center[*] ui_decision[*] ui_valid[*] ui_phase[*] cap_data[*] cap_valid}]
set_input_delay  {*}$core_reference -max 400 [get_ports {adc_data[*] adc_valid}]
set_input_delay  {*}$core_reference -max 550 [get_ports {cap_ready trig_event trig_run}]
set_input_delay  {*}$core_reference -min   0 $core_inputs
set_output_delay {*}$core_reference -max 450 [get_ports {ui_center[*] ui_decision[*] ui_valid[*] ui_phase[*]}]
set_output_delay {*}$core_reference -max 550 [get_ports {cap_data[*] cap_valid}]
set_output_delay {*}$core_reference -min   0 $core_outputs

# ==========================================================================
# pclk interfaces
# ==========================================================================

set apb_reference [at_mean_arrival pclk]

# Scan chain 7
set_input_delay  {*}$apb_reference -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_reference -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min    0 [get_ports {scan_out[7]}]

# APB, at its functional budget
set apb_inputs  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb_reference -max 4000 $apb_inputs
set_input_delay  {*}$apb_reference -min    0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min    0 $apb_outputs

# ==========================================================================
# Functional ports in shift
# ==========================================================================

# While scan_en is high every flip-flop loads its scan input, so nothing that
# enters on a functional input is captured. The functional outputs follow the
# chains as they shift and the tester does not observe them. Both keep their
# delays, since the timer counts a port without one as unconstrained, and are
# cut here. Functional mode times them.
set_false_path -from $core_inputs
set_false_path -from $apb_inputs
set_false_path -to $core_outputs
set_false_path -to $apb_outputs

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# rst_n and presetn are asynchronous and each enters a two-flop synchronizer
# of its own clock. The path to the first stage keeps its functional bound of
# one period, and has no hold check because no clock launches it.
set_max_delay   909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ==========================================================================
# clk and pclk crossing
# ==========================================================================

# No chain crosses between the clocks. The functional crossing keeps its bound
# of one clk period, and has no hold check between the unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
