# =============================================================================
# check_final.tcl : SLVT share and utilization of the final layout
# =============================================================================

set slvt_limit_pct   28.0
set hold_buffer_max  800
set area_reference   4439.76
set spare_share      {1.0 2.0}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cells by threshold voltage
# -----------------------------------------------------------------------------
# Taps, fill and decap cells are not logic and are left out of the count.
set cells      0
set cell_area  0.0
set macro_area 0.0
array set flavour {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share  [expr {100.0 * $flavour(SL) / $cells}]

# -----------------------------------------------------------------------------
# Classes, hold buffers and spares
# -----------------------------------------------------------------------------
# Release 2.0 goals: hold buffers by class, the area without the spare cells
# against release 1.1, and the spare cells' share.
set stage final
set ::env(REPORTS_DIR) $::env(CHECKS_WORK)
source [file join [file dirname [info script]] .. flow cell_classes.tcl]
set hold_total [expr {$hold_count(scan_hop) + $hold_count(sram_input) + $hold_count(data_port) + $hold_count(data_register)}]
set spare_pct  [expr {100.0 * $class_area(spare) / $logic_area}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "cells                  %8d" $cells]
puts [format "  LVT                  %8d" $flavour(L)]
puts [format "  SLVT                 %8d" $flavour(SL)]
puts [format "  RVT                  %8d" $flavour(R)]
puts [format "slvt_share             %8.1f %%  (limit %.0f%%)" $slvt_share $slvt_limit_pct]
puts [format "cell area              %8.1f um2" $cell_area]
puts [format "macro area             %8.1f um2" $macro_area]
puts [format "core area              %8.1f um2" $core_area]
puts [format "final_utilization      %8.1f %%" $utilization]

puts [format "hold buffers           %8d     (goal at most %d)" $hold_total $hold_buffer_max]
puts [format "area without spares    %8.2f um2 (goal below %.2f um2)" $logic_area $area_reference]
puts [format "spare cells            %8d     %.1f um2, %.2f%% (goal %s%% to %s%%)" \
  $class_count(spare) $class_area(spare) $spare_pct {*}$spare_share]

set failures {}
if {$slvt_share > $slvt_limit_pct} {
  lappend failures "SLVT share"
}
if {$hold_total > $hold_buffer_max} {
  lappend failures "hold buffers"
}
if {round($logic_area * 100) >= round($area_reference * 100)} {
  lappend failures "area"
}
if {$spare_pct < [lindex $spare_share 0] || $spare_pct > [lindex $spare_share 1]} {
  lappend failures "spare share"
}
if {[llength $failures] > 0} {
  puts "FINAL CELLS FAIL: [join $failures {, }]"
  exit 1
}
puts "FINAL CELLS PASS"
