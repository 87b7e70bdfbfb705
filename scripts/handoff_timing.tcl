# =============================================================================
# handoff_timing.tcl : Liberty timing model of one corner
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The model adds any source latency to its arcs, and the chip's own tree
# gives that latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name usedom_cdr \
  $::env(LIBERTY_OUT)
