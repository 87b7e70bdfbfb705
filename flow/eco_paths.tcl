# =============================================================================
# eco_paths.tcl : timing of the paths through the patch
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] modes.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Spare cells of the patch, from its plan
set file [open $::env(ECO_PLAN)]
set patch_cells {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+(NAND2|NOR2|INV|BUF|AOI21|OAI21|SDFH)\s+(spare_\S+)} $line -> gate kind cell]} {
    lappend patch_cells [list $gate $cell]
  }
}
close $file

# Worst setup and hold through each patch cell, per mode and corner, in ps
set report [open $::env(ECO_PATHS) w]
puts $report [format "%-14s %-22s %-11s %9s %9s" gate cell scene setup hold]
foreach scene {slow fast shift_slow shift_fast} {
  foreach entry $patch_cells {
    lassign $entry gate cell
    set pin [get_pins -quiet "$cell/Y $cell/QN"]
    set setup [lindex [find_timing_paths -through $pin -path_delay max -scene $scene] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -scene $scene] 0]
    set setup_slack [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}]
    set hold_slack [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]
    puts $report [format "%-14s %-22s %-11s %9s %9s" $gate $cell $scene $setup_slack $hold_slack]
  }
  foreach entry $patch_cells {
    lassign $entry gate cell
    if {$gate ne "flag"} {
      continue
    }
    foreach pin_name {D SI} {
      set pin [get_pins $cell/$pin_name]
      set setup [lindex [find_timing_paths -to $pin -path_delay max -scene $scene] 0]
      set hold [lindex [find_timing_paths -to $pin -path_delay min -scene $scene] 0]
      puts $report [format "%-14s %-22s %-11s %9s %9s" "flag $pin_name" $cell $scene \
        [expr {$setup eq "" ? "none" : [format %.1f [get_property $setup slack]]}] \
        [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]]
    }
  }
}
close $report
puts [read [open $::env(ECO_PATHS)]]
