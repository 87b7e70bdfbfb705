# =============================================================================
# handoff_sdc.tcl : constraints of one mode, as read on the layout
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The port delays name the register at the mean clock arrival of the final
# tree, so the written file needs no helper of its own.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc $::env(SDC_OUT)

# write_sdc gives its values in the libraries' units without naming them
set channel [open $::env(SDC_OUT)]
set constraints [read $channel]
close $channel
set channel [open $::env(SDC_OUT) w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $constraints
close $channel
