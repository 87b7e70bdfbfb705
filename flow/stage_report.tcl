# =============================================================================
# stage_report.tcl : timing, cells and DEF of a layout stage
# =============================================================================

# Sourced by the global route hook with the design and its routes loaded, or
# run alone on the database of a stage.
set stage $::env(REPORT_STAGE)
if {[info commands load_design] eq ""} {
  source $::env(SCRIPTS_DIR)/load.tcl
}
set loaded_here [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$loaded_here} {
  load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
}

source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
if {[info exists ::env(REPORT_DEF)] && $::env(REPORT_DEF) ne ""} {
  file mkdir [file dirname $::env(REPORT_DEF)]
  write_def $::env(REPORT_DEF)
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted"
} elseif {!$loaded_here} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement"
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set cells      0
set slvt       0
set lvt        0
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
    incr lvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set summary [open [file join $::env(REPORTS_DIR) ${stage}_summary.rpt] w]
proc line {label value} {
  upvar summary summary
  puts $summary [format "%-34s %s" $label $value]
  puts [format "%-34s %s" $label $value]
}
line "stage"                 $stage
line "parasitics"            $parasitics
line "cells (no taps, fill)" $cells
line "cell area (um2)"       [format %.1f $cell_area]
line "utilization (%)"       [format %.2f [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
line "SLVT share (%)"        [format %.2f [expr {100.0 * $slvt / $cells}]]
line "LVT share (%)"         [format %.2f [expr {100.0 * $lvt / $cells}]]
foreach scene {slow fast shift_slow shift_fast} {
  line "setup WNS $scene (ps)" [format %.1f [worst_slack -max -scene $scene]]
  line "setup TNS $scene (ps)" [format %.1f [total_negative_slack -max -scene $scene]]
  line "hold WNS $scene (ps)"  [format %.1f [worst_slack -min -scene $scene]]
  line "hold TNS $scene (ps)"  [format %.1f [total_negative_slack -min -scene $scene]]
}
if {$routed} {
  set drc_file [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
  if {![file exists $drc_file]} {
    utl::error FLW 981 "The router left no violation report in $drc_file."
  }
  set stream [open $drc_file]
  line "router DRC markers" [regexp -all {violation type} [read $stream]]
  close $stream
}
close $summary

source [file join [file dirname [info script]] cell_classes.tcl]

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set paths [file join $::env(REPORTS_DIR) ${stage}_paths.rpt]
file delete $paths
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -scene $scene -path_delay min -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -scene $scene -path_delay max -group_path_count 10 -format end >> $paths
  report_checks -scene $scene -path_delay min -group_path_count 10 -format end >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

source [file join [file dirname [info script]] path_groups.tcl]
