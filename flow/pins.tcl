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
# Positions of release 1.1
# -----------------------------------------------------------------------------
# The chip's four instances stand on the pins of release 1.1, so every signal
# pin is fixed where that release has it, and the pin placer moves none.
source [file join [file dirname [info script]] pin_positions.tcl]
