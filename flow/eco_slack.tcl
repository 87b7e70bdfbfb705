# =============================================================================
# eco_slack.tcl : setup slack in the response register's D cones
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source [file join [file dirname [info script]] modes.tcl]

# Extracted wires where the start is routed, else placement estimates
set block [ord::get_db_block]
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
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Pins three cells deep behind each D pin, worst slack over all scenes, in ps
set file [open $::env(ECO_SLACK) w]
foreach flop [get_cells -quiet {u_regs.resp_rdata*}] {
  set frontier [list [get_pins -of_objects $flop -filter "name == D"]]
  for {set level 0} {$level <= 3} {incr level} {
    set deeper {}
    foreach pin $frontier {
      puts $file [format "pin %s %.1f" [get_full_name $pin] [get_property $pin slack_max]]
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      foreach driver $drivers {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          lappend deeper $input
        }
      }
    }
    set frontier $deeper
  }
}
close $file
