# =============================================================================
# floorplan.tcl : outline, macros, keep-outs, rows and taps
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect       [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set margin       $::env(CORE_MARGIN)
set site_width   0.054
# Core heights step by 8 rows (2.16 um), so that both core edges stay on the
# macros' M4 pin pitch of 0.048 um and macros flush with them are on track.
set height_step  2.16

# Flip-flops count at the area of the scan twins that replace them after the
# floorplan, so that the 46% holds for the netlist that is placed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF[HL]QN?x([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set edge [string index [$master getName] 3]
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_target / $aspect) / $height_step) * $height_step}]
set core_width  [expr {round($aspect * $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The slots take the west two thirds in four columns, one per table pair.
# Each table sits at the east end of its column, so that its pins on the west
# side face the slot logic. The capture banks share the east third.
set halo       2.0
set east_start [snap_down [expr {$core_llx + 2.0 * $core_width / 3.0}] $site_width]
set slot_pitch [expr {($east_start - $core_llx) / 4.0}]

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-36s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set tables {}
set banks  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeregfile_128x64" && [regexp {u_slot[^0-9]*([0-9]+)[^0-9].*u_table} $name -> slot]} {
    lappend tables [list $slot $inst]
  } elseif {$master eq "fakeram_256x64" && [regexp {u_bank[^0-9]*([0-9]+)} $name -> bank]} {
    lappend banks [list $bank $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "Macro [$inst getName] ($master) has no place in the floorplan."
  }
}
if {[llength $tables] != 8 || [llength $banks] != 2} {
  utl::error FLW 902 "Expected 8 slot tables and 2 capture banks, found [llength $tables] and [llength $banks]."
}

# Slot tables: T0..T3 on the north edge and T4..T7 on the south edge. The
# register file's clock, enable and address pins lie at the top of its west
# side, so the north row is mirrored (MX) and both rows turn those pins to
# the middle of the core, where the slot registers and their clock leaves
# are. A mirrored table moves down by up to one M4 pitch from the core edge,
# so that its pins stay on the M4 tracks.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step   [microns $track_step]

proc mirrored_pin_shift {master y track_origin track_step} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set mterm ""
  foreach candidate [$master getMTerms] {
    if {[$candidate getSigType] eq "SIGNAL"} {
      set mterm $candidate
      break
    }
  }
  set mpin [lindex [$mterm getMPins] 0]
  set box  [lindex [$mpin getGeometry] 0]
  set center [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pin_y  [expr {$y + double([$master getHeight]) / $dbu - $center}]
  set shift  [expr {fmod($pin_y - $track_origin, $track_step)}]
  if {$shift < 0} {
    set shift [expr {$shift + $track_step}]
  }
  return [expr {round($shift * 1000.0) / 1000.0}]
}

foreach entry [lsort -integer -index 0 $tables] {
  lassign $entry slot inst
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set column [expr {$slot % 4}]
  set x [snap_down [expr {$core_llx + ($column + 1) * $slot_pitch - $width - $halo}] $site_width]
  if {$slot < 4} {
    set y [expr {$core_ury - $height}]
    set y [expr {$y - [mirrored_pin_shift $master $y $track_origin $track_step]}]
    place_fixed $inst $x $y MX
  } else {
    place_fixed $inst $x $core_lly R0
  }
}

# Capture banks: south edge, mirrored so that their pins face east, with
# equal room east of each bank for its pins and the capture control
set bank_width [microns [[[lindex $banks 0 1] getMaster] getWidth]]
set bank_gap   [expr {($core_urx - $east_start - $halo - 2 * $bank_width) / 2.0}]
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry bank inst
  set x [snap_down [expr {$east_start + $halo + $bank * ($bank_width + $bank_gap)}] $site_width]
  place_fixed $inst $x $core_lly MY
}

# -----------------------------------------------------------------------------
# Keep-outs, rows and taps
# -----------------------------------------------------------------------------
# Rows are cut a halo away from every macro, which keeps cells off its edges.
# Every remaining piece of row gets its own taps, 25 um apart at most.
foreach entry [concat $tables $banks] {
  set inst [lindex $entry 1]
  $inst setHalo [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo
