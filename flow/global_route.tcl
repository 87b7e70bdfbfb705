# =============================================================================
# global_route.tcl : figures, DEF and the gate to detailed routing
# =============================================================================

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------
# The flow's own repair at this stage is skipped, so that hold is repaired
# with the options of the tool include (REPAIR_HOLD_ARGS), as after the tree.
# Setup is repaired here and hold only after power recovery, because the
# recovery's RVT cells slow the short paths, and hold buffers added before it
# were left with some 20 ps to spare at the ADC inputs.
set hold_args [expr {[info exists ::env(REPAIR_HOLD_ARGS)] ? $::env(REPAIR_HOLD_ARGS) : ""}]
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Power recovery
# -----------------------------------------------------------------------------
# RVT is barred everywhere else, so it is freed for this step alone. Hold is
# repaired again after it.
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] power_recovery.tcl]
set_dont_use [get_lib_cells *_ASAP7_75t_R]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set ::env(REPORT_STAGE) 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]

# Detailed routing starts only from a clean global route whose timing is
# nearly met: at most 2% of the clock period short at either corner.
set setup_floor [expr {-0.02 * [get_property [get_clocks clk] period]}]
foreach scene {slow fast} {
  set slack [worst_slack -max -scene $scene]
  if {$slack < $setup_floor} {
    utl::error FLW 971 [format "Setup slack %.1f ps at %s after global routing is below %.1f ps." \
      $slack $scene $setup_floor]
  }
}
