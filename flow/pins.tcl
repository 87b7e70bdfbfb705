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
# on the nearest track of its layer. Where scaling takes an end pin within
# 5 um of a corner, it and its neighbours move inward by whole tracks, and
# the pin placer moves none.
source [file join [file dirname [info script]] pin_positions.tcl]

set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
lassign $reference_die reference_width reference_height

# Pins at least 5 um from the corners and at least 0.384 um apart, the
# closest pair of release 3.0 after scaling
set corner_keep 5.0
set pin_gap     0.384

# Track pattern of a layer along one axis: origin and step in um
proc track_pattern {block layer_name axis} {
  set dbu  [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc on_track {position pattern rounding} {
  lassign $pattern origin step
  set index [expr {($position - $origin) / $step}]
  set index [expr {$rounding eq "up" ? ceil($index - 1e-6) : $rounding eq "down" ? floor($index + 1e-6) : round($index)}]
  return [expr {round(($origin + $index * $step) * 1000.0) / 1000.0}]
}

# Each side's pins in the order of release 3.0, at scaled positions
set sides [dict create]
foreach pin $reference_pins {
  lassign $pin name layer x y pin_width pin_height
  if {$x < $pin_width} {
    dict lappend sides west [list $y $name $layer $pin_width $pin_height]
  } elseif {$x > $reference_width - $pin_width} {
    dict lappend sides east [list $y $name $layer $pin_width $pin_height]
  } elseif {$y < $pin_height} {
    dict lappend sides south [list $x $name $layer $pin_width $pin_height]
  } else {
    dict lappend sides north [list $x $name $layer $pin_width $pin_height]
  }
}

dict for {side pins} $sides {
  set vertical [expr {$side in {west east}}]
  set length   [expr {$vertical ? $height : $width}]
  set scale    [expr {$length / ($vertical ? $reference_height : $reference_width)}]
  set pins     [lsort -real -index 0 $pins]
  set pattern  [track_pattern $block [lindex $pins 0 2] [expr {$vertical ? "y" : "x"}]]

  set along {}
  foreach pin $pins {
    lappend along [on_track [expr {[lindex $pin 0] * $scale}] $pattern nearest]
  }

  # Push pins off the low corner and apart, then off the high corner
  for {set index 0} {$index < [llength $along]} {incr index} {
    set floor [expr {$index == 0 ? $corner_keep : [lindex $along [expr {$index - 1}]] + $pin_gap}]
    if {[lindex $along $index] < $floor - 1e-6} {
      lset along $index [on_track $floor $pattern up]
    }
  }
  for {set index [expr {[llength $along] - 1}]} {$index >= 0} {incr index -1} {
    set ceiling [expr {$index == [llength $along] - 1 ? $length - $corner_keep : [lindex $along [expr {$index + 1}]] - $pin_gap}]
    if {[lindex $along $index] > $ceiling + 1e-6} {
      lset along $index [on_track $ceiling $pattern down]
    }
  }

  foreach pin $pins position $along {
    lassign $pin reference name layer pin_width pin_height
    switch $side {
      west  { set location [list [expr {$pin_width / 2.0}] $position] }
      east  { set location [list [expr {$width - $pin_width / 2.0}] $position] }
      south { set location [list $position [expr {$pin_height / 2.0}]] }
      north { set location [list $position [expr {$height - $pin_height / 2.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
  }
}
