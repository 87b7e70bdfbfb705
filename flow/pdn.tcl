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

# M7 straps alternate VDD and VSS every 2.7 um. Every macro sits at the
# north or south end of these pins and draws its current from there, so each
# macro column gets a second pair in every pitch, which doubles the M7 metal
# over it. The straps stay 0.288 um wide because a V6 cut must span the
# whole width of its M7 strap, and the kit has that bar via at 0.288 um only.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_llx   [expr {double([$core xMin]) / $dbu}]
set core_urx   [expr {double([$core xMax]) / $dbu}]
set m7_pitch   5.4
set m7_offset  1.2
set m7_width   0.288
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]

add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset

# Macro columns, with those that share an x range merged
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
  lassign $column low high
  if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged [list $low $high]
  }
}

# The added pairs sit halfway between the regular ones, VSS first.
foreach column $merged {
  lassign $column low high
  set first [expr {int(ceil(($low - $core_llx - $m7_offset - $m7_pitch / 4.0) / $m7_pitch))}]
  set last  [expr {int(floor(($high - $core_llx - $m7_offset - 3.0 * $m7_pitch / 4.0 - $m7_width) / $m7_pitch))}]
  if {$last < $first} {
    continue
  }
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset [expr {$m7_offset + $m7_pitch / 4.0 + $first * $m7_pitch}] \
    -number_of_straps [expr {$last - $first + 1}] -starts_with GROUND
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
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -orient {R0 MX MY} -halo 0.05 -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.100
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch 0.060
