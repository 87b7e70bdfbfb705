# =============================================================================
# eco_route.tcl : detailed route of the ECO nets
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_grt.odb eco_3_grt.sdc
set_propagated_clock [all_clocks]

# Nets that kept their wires are left as they are. The router completes the
# nets whose wires were removed and mends what they touch.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/eco_4_route.odb
write_sdc $::env(RESULTS_DIR)/eco_4_route.sdc
