# =============================================================================
# handoff_check.tcl : abstract LEF and Liberty against the layout
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "ERROR: $message"
  incr failures
}

proc box_text {box} {
  global dbu
  format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Ports of the layout
# -----------------------------------------------------------------------------
set ports {}
foreach term [$block getBTerms] {
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [box_text $box]
    }
  }
  dict set ports [$term getName] [list [string tolower [$term getIoType]] \
    [$term getSigType] [lsort $shapes]]
}
set die  [$block getDieArea]
set core [$block getCoreArea]
puts [format "die  %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "core %.3f x %.3f um at (%.3f, %.3f)" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
puts "layout: [dict size $ports] ports"

# Signal pins by side and bus, with their span along the edge
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set sides {}
dict for {name port} $ports {
  lassign $port direction use shapes
  if {$use in {POWER GROUND}} {
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$x0 == 0.0} {
    set side west
    set along $y0
  } elseif {abs($x1 - $width) < 0.001} {
    set side east
    set along $y0
  } elseif {$y0 == 0.0} {
    set side south
    set along $x0
  } elseif {abs($y1 - $height) < 0.001} {
    set side north
    set along $x0
  } else {
    fail "port $name lies off the die edge"
    continue
  }
  regsub {\[\d+\]$} $name {} group
  dict lappend sides "$side $layer $group" $along
}
foreach key [lsort [dict keys $sides]] {
  set spans [lsort -real [dict get $sides $key]]
  puts [format "  %-5s %-3s %-12s %4d pins, %8.3f to %8.3f um along the edge" {*}$key \
    [llength $spans] [lindex $spans 0] [lindex $spans end]]
}

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster usedom_cdr]
if {$master eq "NULL"} {
  fail "$::env(ABSTRACT_LEF) has no macro usedom_cdr"
  exit 1
}

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail [format "abstract is %.3f x %.3f um, the die %.3f x %.3f um" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# Each pin must have the direction, use and shapes of its port.
array set layer_pins {}
set pins 0
foreach term [$master getMTerms] {
  incr pins
  set name [$term getName]
  if {![dict exists $ports $name]} {
    fail "abstract pin $name is no port of the layout"
    continue
  }
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [box_text $box]
    }
  }
  set shapes [lsort $shapes]
  lassign [dict get $ports $name] direction use port_shapes
  if {[string tolower [$term getIoType]] ne $direction} {
    fail "pin $name is [string tolower [$term getIoType]] in the abstract, $direction in the layout"
  }
  if {[$term getSigType] ne $use} {
    fail "pin $name is used as [$term getSigType] in the abstract, $use in the layout"
  }
  if {$shapes ne $port_shapes} {
    fail "pin $name is drawn as {$shapes} in the abstract, {$port_shapes} in the layout"
  }
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    lappend layer_pins($layer) $name
  }
}
dict for {name port} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "port $name has no pin in the abstract"
  }
}

puts "abstract: $pins pins"
foreach layer [lsort [array names layer_pins]] {
  puts [format "  %-4s %4d pins" $layer [llength $layer_pins($layer)]]
}
foreach supply {VDD VSS} {
  set term [$master findMTerm $supply]
  if {$term eq "NULL"} {
    continue
  }
  set shapes [llength [lindex [dict get $ports $supply] 2]]
  puts "  $supply: $shapes shapes, on [lsort -unique [lmap shape [lindex [dict get $ports $supply] 2] {lindex $shape 0}]]"
  if {[array names layer_pins M7] eq "" || $supply ni $layer_pins(M7)} {
    fail "supply pin $supply has no shape on M7"
  }
}

# The chip owns M8 and M9 over the block, so no obstruction may reach them.
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "  obstructions on $obstructed"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obstructed} {
    fail "the abstract does not obstruct $layer"
  }
}
foreach layer {M8 M9} {
  if {$layer in $obstructed || [array names layer_pins $layer] ne ""} {
    fail "the abstract uses $layer, which is the chip's"
  }
}

# -----------------------------------------------------------------------------
# Liberty views
# -----------------------------------------------------------------------------
# Inputs that must carry setup and hold checks in each mode: the functional
# ports of the clocks, and the scan inputs in shift.
set checked_inputs {
  func  {adc_* cap_ready trig_* apb_sel apb_enable apb_write apb_wdata* apb_addr*}
  shift {scan_in*}
}
# apb_addr[1:0] have no load, so no check is written for them.
set unchecked_inputs {apb_addr[0] apb_addr[1]}

# The views share one cell name, which the timer would pair across them.
suppress_message STA 1111

foreach view $::env(LIBERTY_VIEWS) {
  lassign [split $view :] mode liberty
  read_liberty $liberty
  set cell [get_lib_cells -quiet [file rootname [file tail $liberty]]/usedom_cdr]
  if {$cell eq ""} {
    fail "$liberty has no cell usedom_cdr"
    continue
  }

  # Ports
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [[$members next] name]
      }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $iterator finish
  foreach name $names {
    if {![dict exists $ports $name]} {
      fail "$liberty: pin $name is no port of the layout"
      continue
    }
    set direction [get_property [$cell find_liberty_port $name] direction]
    set expected [lindex [dict get $ports $name] 0]
    if {$expected ne $direction && [lindex [dict get $ports $name] 1] ni {POWER GROUND}} {
      fail "$liberty: pin $name is $direction, the port $expected"
    }
  }
  dict for {name port} $ports {
    if {$name ni $names} {
      fail "$liberty: port $name has no pin"
    }
  }

  # Arcs by pin
  set setup {}
  set hold {}
  set outputs {}
  foreach arcs [$cell timing_arc_sets] {
    set to [[$arcs to] name]
    switch -- [$arcs role] {
      setup          { dict set setup $to 1 }
      hold           { dict set hold $to 1 }
      "Reg Clk to Q" { dict set outputs $to 1 }
    }
  }
  dict for {name port} $ports {
    lassign $port direction use
    if {$use in {POWER GROUND}} {
      continue
    }
    if {$direction eq "output" && ![dict exists $outputs $name]} {
      fail "$liberty: output $name has no clock-to-output arc"
    }
    if {$direction ne "input"} {
      continue
    }
    set wanted 0
    foreach pattern [dict get $checked_inputs $mode] {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {$name in $unchecked_inputs} {
      set wanted 0
    }
    if {$wanted && !([dict exists $setup $name] && [dict exists $hold $name])} {
      fail "$liberty: input $name has no setup and hold check in mode $mode"
    }
  }
  puts [format "%s: %d pins, %d with setup, %d with hold, %d with clock-to-output" \
    [file tail $liberty] [llength $names] [dict size $setup] [dict size $hold] [dict size $outputs]]
}

if {$failures > 0} {
  puts "HANDOFF VIEWS FAIL ($failures errors)"
  exit 1
}
puts "HANDOFF VIEWS PASS"
