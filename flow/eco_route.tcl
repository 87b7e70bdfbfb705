# =============================================================================
# eco_route.tcl : global and detailed route of the patch nets
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_connect.odb eco_1_connect.sdc
set_propagated_clock [all_clocks]

# The connections are made, so only the list of touched nets is read
proc eco_connect {args} {}
source $::env(ECO_EDITS)

set block [ord::get_db_block]

# Only the nets whose pins changed lose their wires. Every other net keeps
# its wires and vias, and the detailed router mends only what the new wires
# touch.
global_route -start_incremental
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO route: [llength $eco_nets] nets routed globally"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
write_sdc $::env(RESULTS_DIR)/eco_2_route.sdc
