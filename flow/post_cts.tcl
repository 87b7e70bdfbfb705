# =============================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# =============================================================================

# The port delays of the constraints count from the mean clock arrival at the
# registers, which exists only once the tree is built, so the SDC is read
# again here and the flow's own repair after the tree is skipped.
set ::clock_tree_built 1
source $::env(CDR_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
