# =============================================================================
# eco_connect.tcl : patch connections on the start database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Names come from the netlist, where bus brackets are not escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO connect: no instance $name"
  }
  return $inst
}

# Spare cells and their tie nets are held by dont_touch, which is lifted
# for the edit alone
proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [find_inst $instance]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
}

source $::env(ECO_EDITS)

# A metal-only change keeps every cell
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO connect: the cell count changed from $cells_before"
}

# Every patch net has one driver and a load, but for the old D nets that
# the patch bypasses
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && $name ni $eco_released)} {
    error "ECO connect: net $name has $drivers drivers and $loads loads"
  }
}
puts "ECO connect: [llength $eco_nets] nets touched, $cells_before cells kept"

orfs_write_db $::env(RESULTS_DIR)/eco_1_connect.odb
write_sdc $::env(RESULTS_DIR)/eco_1_connect.sdc
write_verilog $::env(RESULTS_DIR)/eco_1_connect.v -remove_cells [find_physical_only_masters]
if {[info exists ::env(ECO_CONNECT_DEF)] && $::env(ECO_CONNECT_DEF) ne ""} {
  write_def $::env(ECO_CONNECT_DEF)
}
