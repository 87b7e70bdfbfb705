# =============================================================================
# place_report.tcl : placed timing, Vt share and the placed DEF
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set cells 0
set slvt  0
set area  0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
puts $report [format "%-28s %s" "design" $::env(DESIGN_NAME)]
puts $report [format "%-28s %d" "placed cells" $cells]
puts $report [format "%-28s %.1f" "cell area (um2)" $area]
puts $report [format "%-28s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
foreach corner {slow fast} {
  puts $report [format "%-28s %.1f" "worst setup slack $corner (ps)" [worst_slack -max -corner $corner]]
}
puts $report [format "%-28s %.1f" "setup TNS (ps)" [total_negative_slack -max]]
set internal [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -group_path_count 1]
foreach path $internal {
  set clocks "[get_full_name [get_property $path startpoint_clock]] to [get_full_name [get_property $path endpoint_clock]]"
  puts $report [format "%-28s %.1f (%s)" "registers, $clocks (ps)" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts $report [format "%-28s %.1f" "worst hold slack fast (ps)" [worst_slack -min -corner fast]]
close $report

report_worst_slack -max
report_tns
check_setup -unconstrained_endpoints -verbose
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}

write_def $::env(PLACED_DEF)
