# =============================================================================
# hold_report.tcl : hold at FF by endpoint class, before repair
# =============================================================================

# Reads the tree before any hold buffer (4_0_tree.odb) and counts, for each
# class of endpoint, those that miss the repair's hold margin at FF in the
# functional and shift modes. Run alone on a saved stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) 4_cts.sdc
source [file join [file dirname [info script]] modes.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set margin $::env(HOLD_SLACK_MARGIN)

# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return output_port
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_property [get_property $inst liberty_cell] name]
  set name [get_property $pin lib_pin_name]
  if {[string match fake* $cell]} {
    return sram_input
  }
  if {$name eq "SI"} {
    return scan_hop
  }
  return data
}

foreach scene {fast shift_fast} {
  foreach class {sram_input scan_hop data output_port} {
    set missed($scene,$class) 0
    set worst($scene,$class) Inf
  }
  foreach path [find_timing_paths -scene $scene -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin   [get_property $path endpoint]
    set class [endpoint_class $pin]
    set slack [get_property $path slack]
    incr missed($scene,$class)
    set worst($scene,$class) [expr {min($worst($scene,$class), $slack)}]
  }
}

set stream [open [file join $::env(REPORTS_DIR) hold_plan.rpt] w]
set line [format "%-14s %22s %22s" "class" "fast: under margin" "shift_fast: under margin"]
puts $stream $line
puts $line
foreach class {sram_input scan_hop data output_port} {
  set line [format "%-14s %8d (worst %7.1f) %8d (worst %7.1f)" $class \
    $missed(fast,$class) $worst(fast,$class) $missed(shift_fast,$class) $worst(shift_fast,$class)]
  puts $stream $line
  puts $line
}
close $stream
