# =============================================================================
# global_route.tcl : figures, DEF and the gate to detailed routing
# =============================================================================

set ::env(REPORT_STAGE) 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]

# Detailed routing starts only from a clean global route whose timing is
# nearly met: at most 2% of the clock period short at either corner.
set setup_floor -20.0
foreach scene {slow fast} {
  set slack [worst_slack -max -scene $scene]
  if {$slack < $setup_floor} {
    utl::error FLW 971 [format "Setup slack %.1f ps at %s after global routing is below %.1f ps." \
      $slack $scene $setup_floor]
  }
}
