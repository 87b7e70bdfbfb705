# =============================================================================
# def_netlist.tcl : Verilog netlist of a placed or routed DEF
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

write_verilog $::env(NETLIST_FILE)
