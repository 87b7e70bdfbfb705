# ==========================================================================
# usedom_cdr_func.sdc : functional mode constraints
# ==========================================================================

set_units -time ps -capacitance fF

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period   909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Mode
# ==========================================================================

# Scan shift is off in functional operation, so the clock gates follow their
# enables and every scan flip-flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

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

# West edge: ADC samples
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_reference -max 400 $adc_inputs
set_input_delay {*}$core_reference -min   0 $adc_inputs

# East edge: UI stream
set ui_outputs [get_ports {ui_center[*] ui_decision[*] ui_valid[*] ui_phase[*]}]
set_output_delay {*}$core_reference -max 450 $ui_outputs
set_output_delay {*}$core_reference -min   0 $ui_outputs

# South edge: capture readout and trigger
set south_inputs  [get_ports {cap_ready trig_event trig_run}]
set south_outputs [get_ports {cap_data[*] cap_valid}]
set_input_delay  {*}$core_reference -max 550 $south_inputs
set_input_delay  {*}$core_reference -min   0 $south_inputs
set_output_delay {*}$core_reference -max 550 $south_outputs
set_output_delay {*}$core_reference -min   0 $south_outputs

# ==========================================================================
# pclk interfaces
# ==========================================================================

set apb_reference [at_mean_arrival pclk]

# North edge: APB
set apb_inputs  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb_reference -max 4000 $apb_inputs
set_input_delay  {*}$apb_reference -min    0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min    0 $apb_outputs

# ==========================================================================
# Scan ports
# ==========================================================================

# The scan ports stay tied off until the chains are stitched after global
# placement. From then on they reach the first and last flip-flop of each
# chain, which the tester drives and reads in shift mode only. They carry their
# shift budgets, since the timer counts a port without a delay as unconstrained,
# and are cut in functional operation.
set stitched 0
foreach start [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
        set stitched 1
    }
}

if {$stitched} {
    set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay  {*}$core_reference -max 4000 $core_scan_inputs
    set_input_delay  {*}$core_reference -min    0 $core_scan_inputs
    set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
    set_output_delay {*}$core_reference -min    0 $core_scan_outputs
    set_input_delay  {*}$apb_reference  -max 4000 [get_ports {scan_in[7]}]
    set_input_delay  {*}$apb_reference  -min    0 [get_ports {scan_in[7]}]
    set_output_delay {*}$apb_reference  -max 4000 [get_ports {scan_out[7]}]
    set_output_delay {*}$apb_reference  -min    0 [get_ports {scan_out[7]}]

    # The chains carry no functional data while scan_en is low
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# rst_n and presetn are asynchronous and each enters a two-flop synchronizer
# of its own clock. The path to the first stage is bounded by one period of
# that clock, and has no hold check because no clock launches it.
set_max_delay   909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ==========================================================================
# clk and pclk crossing
# ==========================================================================

# The APB bridge is the only crossing. Its request, acknowledge and reset status
# pass two-flop synchronizers, and the held address, data and response are
# read only after them. Each path is bounded by one clk period, the least time
# that a synchronizer takes, and has no hold check between the unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
