# =============================================================================
# eco_final.tcl : final views of the metal-only change
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_2_route.sdc
set_propagated_clock [all_clocks]

# The fill of release 2.0 stays, and no cell is placed
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc $::env(RESULTS_DIR)/6_final.sdc

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
