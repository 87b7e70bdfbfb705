# =============================================================================
# eco_final.tcl : fill and final views of the ECO layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_route.odb eco_4_route.sdc
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc $::env(RESULTS_DIR)/6_final.sdc

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
