# =============================================================================
# handoff_extract.tcl : SPEF of the final layout
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# The technology LEF gives the cuts no resistance, so they take the
# platform's values, as at sign-off.
source $::env(RC_FILE)

# The kit has one set of extraction rules, so the SS (max RC) and FF (min RC)
# files carry the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES_FILE)
foreach spef $::env(SPEF_OUT) {
  write_spef $spef
}
