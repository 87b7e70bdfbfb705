# =============================================================================
# eco_repair.tcl : ECO nets routed globally and repaired
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_place.odb eco_2_place.sdc
source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]

set file [open $::env(ECO_NEW_CELLS)]
set new_cells [split [string trim [read $file]] "\n"]
close $file
set is_new {}
foreach name $new_cells {
  dict set is_new $name 1
}

# Nets on a new cell lose their wires and are routed again. The others keep
# theirs.
proc reroute_nets {cells} {
  set block [ord::get_db_block]
  set done {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return [dict size $done]
}

# -----------------------------------------------------------------------------
# Global route of the ECO nets
# -----------------------------------------------------------------------------
global_route -start_incremental
set nets [reroute_nets $new_cells]
global_route -end_incremental
puts "ECO route: $nets nets on new cells routed globally"

estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "ECO before repair %-10s setup %8.1f ps  hold %8.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Cells of release 1.0 stay as they are and where they are, so repair sizes,
# buffers and legalizes only the new logic and the nets that it loads.
set held {}
set firm {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend held [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend firm $inst
    }
  }
}
set_dont_touch [get_cells $held]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_design
repair_timing -setup -setup_margin 0

# Hold gets the margin of release 1.0 on the nets of new cells alone. Nets
# that touch no new cell are held too, or repair would pad the paths that
# release 1.0 closed again.
set quiet_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched 0
  foreach pin [$net getITerms] {
    if {[dict exists $is_new [[$pin getInst] getName]] || ![dict exists $before [[$pin getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    lappend quiet_nets [$net getName]
  }
}
set_dont_touch [get_nets $quiet_nets]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_touch [get_nets $quiet_nets]

set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repaired [$inst getName]
  }
}
puts "ECO repair: [llength $repaired] cells added"
unset_dont_touch [get_cells $held]

if {[llength $repaired] > 0} {
  detailed_placement
  check_placement -verbose

  global_route -start_incremental
  reroute_nets $repaired
  global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach inst $firm {
  $inst setPlacementStatus PLACED
}

foreach scene {slow fast shift_slow shift_fast} {
  puts [format "ECO after repair  %-10s setup %8.1f ps  hold %8.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Paths into the new flip-flops
set new_pins {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    lappend new_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
report_checks -path_delay max -to [concat {*}$new_pins] -format end -group_path_count 5
report_checks -path_delay min -to [concat {*}$new_pins] -format end -group_path_count 5

set file [open $::env(ECO_REPAIR_CELLS) w]
puts $file [join $repaired "\n"]
close $file

orfs_write_db $::env(RESULTS_DIR)/eco_3_grt.odb
write_sdc $::env(RESULTS_DIR)/eco_3_grt.sdc
