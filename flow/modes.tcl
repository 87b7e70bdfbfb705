# =============================================================================
# modes.tcl : functional and shift modes timed together
# =============================================================================

# Repair sees both modes at both corners. The shift mode adds the hold of the
# paths from the scan inputs, which the functional constraints cut.
set ::clock_tree_built 1
if {"shift" ni [lmap mode [get_modes] {get_name $mode}]} {
  set_mode func
  source $::env(CDR_SDC_FILE)
  read_sdc -mode shift $::env(CDR_SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
}
