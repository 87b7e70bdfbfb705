# =============================================================================
# path_groups.tcl : worst setup by register group at SS
# =============================================================================

# Sourced by stage_report.tcl with the stage's parasitics set, or run alone on
# a stage's database. Registers are grouped by name without bit and slot
# indices, each endpoint by its worst path, and every group within
# GROUP_WINDOW ps of the worst clk endpoint is listed.
if {[info commands load_design] eq ""} {
  source $::env(SCRIPTS_DIR)/load.tcl
}
if {[[ord::get_db] getChip] eq "NULL"} {
  load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

  # Before the tree the clocks stay ideal, as the stage's own constraints set them
  if {![string match 3_* $::env(REPORT_STAGE)]} {
    source [file join [file dirname [info script]] modes.tcl]
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

set group_window [expr {[info exists ::env(GROUP_WINDOW)] ? $::env(GROUP_WINDOW) : 120.0}]
set group_stage  [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "layout"}]

proc endpoint_group {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\$_.*$} $name {} name
  }
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

set clk_worst [worst_slack -max -scene slow]
set ends [find_timing_paths -scene slow -path_delay max -group_path_count 200000 \
            -endpoint_path_count 1 -slack_max [expr {$clk_worst + $group_window}]]

set groups [dict create]
foreach path_end $ends {
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk"} {
    continue
  }
  set slack [get_property $path_end slack]
  set key [list [endpoint_group [get_property $path_end startpoint]] \
             [endpoint_group [get_property $path_end endpoint]]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name [get_property $path_end startpoint]] \
                            [get_full_name [get_property $path_end endpoint]] [llength [get_property $path_end points]]]
  }
  set entry [dict get $groups $key]
  lset entry 1 [expr {[lindex $entry 1] + 1}]
  if {$slack < [lindex $entry 0]} {
    lset entry 0 $slack
    lset entry 2 [get_full_name [get_property $path_end startpoint]]
    lset entry 3 [get_full_name [get_property $path_end endpoint]]
    lset entry 4 [llength [get_property $path_end points]]
  }
  dict set groups $key $entry
}

set rows {}
dict for {key entry} $groups {
  lappend rows [list {*}$key {*}$entry]
}
set rows [lsort -real -index 2 $rows]

set report_file [file join $::env(REPORTS_DIR) ${group_stage}_groups.rpt]
set report [open $report_file w]
puts $report [format "Setup at SS by register group, clk endpoints within %.0f ps of the worst (%.1f ps)" \
                $group_window $clk_worst]
puts $report [format "%8s %6s %6s  %-44s %-44s %s" "slack" "ends" "pins" "from" "to" "worst endpoint"]
foreach row $rows {
  lassign $row from to slack count start end pins
  puts $report [format "%8.1f %6d %6d  %-44s %-44s %s" $slack $count $pins $from $to $end]
}
close $report
puts "Register groups: [llength $rows] within $group_window ps of $clk_worst ps, in $report_file"
