# =============================================================================
# handoff_layout.tcl : abstract LEF and netlist
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every routing layer in use is blocked over the whole die, so the chip routes
# only above M7, and the pins keep their own shapes.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Taps, fill and decap cells have no signal pin and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
