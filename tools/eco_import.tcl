# =============================================================================
# eco_import.tcl : new netlist into the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Registers pair by name. The netlist is the layout's own but for the cones
# of changed registers, so every other cell stays with its wires, and of
# those cones only the logic whose function changed is built anew.
update_netlist $::env(ECO_NETLIST)

# New and removed cells, for the later steps
set added {}
set after {}
foreach inst [$block getInsts] {
  dict set after [$inst getName] 1
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set removed [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]
set file [open $::env(ECO_NEW_CELLS) w]
puts $file [join $added "\n"]
close $file
puts "ECO netlist: [llength $added] cells added, [llength $removed] removed"
foreach name $removed {
  puts "  removed $name"
}

orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb
write_sdc $::env(RESULTS_DIR)/eco_1_netlist.sdc
