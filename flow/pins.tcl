# =============================================================================
# pins.tcl : pin sides from the data flow
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 921 "No port matches $patterns."
  }
  return $names
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# -----------------------------------------------------------------------------
# Sides
# -----------------------------------------------------------------------------
# West: ADC samples from the deinterleaver
set west [port_names {adc_*}]

# East: UI stream to the eye histogram
set east [port_names {ui_*}]

# South: capture readout and trigger in the east third, scan in the west half
set capture [port_names {cap_* trig_*}]
set scan    [port_names {scan_*}]

# North: APB in the east half, clocks and resets at the center
set apb     [port_names {apb_*}]
set central [port_names {clk rst_n pclk presetn}]

set center [expr {$width / 2.0}]
set_io_pin_constraint -region left:*  -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region bottom:[span [expr {2.0 * $width / 3.0}] $width] -pin_names $capture
set_io_pin_constraint -region bottom:[span 0 $center] -pin_names $scan
set_io_pin_constraint -region top:[span [expr {$center + 10.0}] $width] -pin_names $apb
set_io_pin_constraint -region top:[span [expr {$center - 6.0}] [expr {$center + 6.0}]] -pin_names $central

# Every signal port must have a side.
set assigned [concat $west $east $capture $scan $apb $central]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $assigned [$term getName]] < 0} {
    utl::error FLW 922 "Port [$term getName] has no side in the floorplan."
  }
}

# -----------------------------------------------------------------------------
# Positions of release 3.0, spread on this outline
# -----------------------------------------------------------------------------
# Every signal pin keeps its side and its order along the side from release
# 3.0. Its position along the side is scaled with the side's length and put
# on the nearest track of its layer, and the pin placer moves none.
source [file join [file dirname [info script]] pin_positions.tcl]

set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
lassign $reference_die reference_width reference_height

proc nearest_track {block layer_name axis position} {
  set dbu    [$block getDbUnitsPerMicron]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * $dbu)}]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

foreach pin $reference_pins {
  lassign $pin name layer x y pin_width pin_height
  if {$x < $pin_width} {
    set x [expr {$pin_width / 2.0}]
    set y [nearest_track $block $layer y [expr {$y * $height / $reference_height}]]
  } elseif {$x > $reference_width - $pin_width} {
    set x [expr {$width - $pin_width / 2.0}]
    set y [nearest_track $block $layer y [expr {$y * $height / $reference_height}]]
  } elseif {$y < $pin_height} {
    set x [nearest_track $block $layer x [expr {$x * $width / $reference_width}]]
    set y [expr {$pin_height / 2.0}]
  } else {
    set x [nearest_track $block $layer x [expr {$x * $width / $reference_width}]]
    set y [expr {$height - $pin_height / 2.0}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height]
}
