# =============================================================================
# pdn.tcl : rails, M5 to M7 straps, macro grids
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M7 straps are the block's supply pins. M8 and M9 stay free for the chip,
# whose M8 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps alternate VDD and VSS every 2.7 um. Those whose pair crosses a
# macro column are widened, because every macro sits at the north or south
# end of the pins and draws its current from there.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_llx  [expr {double([$core xMin]) / $dbu}]
set core_urx  [expr {double([$core xMax]) / $dbu}]
set m7_pitch  5.4
set m7_offset 1.35
set narrow    0.288
set wide      0.544

set macro_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}

proc pair_width {left right columns narrow wide} {
  foreach column $columns {
    lassign $column low high
    if {$right > $low && $left < $high} {
      return $wide
    }
  }
  return $narrow
}

# Consecutive pairs of one width form a run, and each run is one stripe set.
set runs {}
for {set center [expr {$core_llx + $m7_offset}]} \
    {$center + $m7_pitch / 2.0 + $wide / 2.0 < $core_urx} \
    {set center [expr {$center + $m7_pitch}]} {
  set width [pair_width [expr {$center - $wide / 2.0}] [expr {$center + $m7_pitch / 2.0 + $wide / 2.0}] \
    $macro_columns $narrow $wide]
  if {[llength $runs] > 0 && [lindex $runs end 0] == $width} {
    lset runs end 2 [expr {[lindex $runs end 2] + 1}]
  } else {
    lappend runs [list $width $center 1]
  }
}

foreach run $runs {
  lassign $run width center count
  add_pdn_stripe -grid core -layer M7 -width $width -spacing [expr {$m7_pitch / 2.0 - $width}] \
    -pitch $m7_pitch -offset [expr {$center - $width / 2.0 - $core_llx}] -number_of_straps $count
}

# V5 and V6 cuts are spaced for the kit's rules (33 nm and 45 nm), which are
# wider than the technology LEF's 34 nm on V6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.060
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.080

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# Denser M5 straps cross every macro's M4 supply pins and join the core M6.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeram_256x64} \
  -orient {R0 MY} -halo 0.05 -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.100
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch 0.060
