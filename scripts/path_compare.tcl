# =============================================================================
# path_compare.tcl : worst phase recurrence paths of a routed layout
# =============================================================================

set path_count 3
if {[info exists ::env(PATH_COUNT)]} {
  set path_count $::env(PATH_COUNT)
}
set group_from u_nco.phase_q*/CLK
set group_to   u_nco.phase_q*/D
set cone_to    u_nco.phase_q*/D

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# A synthesized netlist, without a layout, is timed on its cells alone.
if {[info exists ::env(NETLIST_FILE)]} {
  read_verilog $::env(NETLIST_FILE)
  link_design usedom_cdr
} else {
  read_def $::env(DEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc ps {value} {
  return [format %.1f $value]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# Routed length of a net, from the points of its wire
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($total) / $::dbu}]
}

proc pin_net_length {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0.0
  }
  return [wire_length [sta::sta_to_db_net $net]]
}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return -
}

# Each search frees the paths of the one before, so a path is read at once.
proc path_line {label kind path_end} {
  puts [format "%-28s %-6s %7s ps  %s -> %s" $label $kind [ps [get_property $path_end slack]] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Worst slack of the group and the worst path of the design, one line each
proc group_line {label} {
  path_line $label p-to-p [lindex [find_timing_paths -from [get_pins $::group_from] -to [get_pins $::group_to] \
                                     -group_path_count 1] 0]
  path_line "" worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
}

# Clock tree from a register's clock pin up to the port: level count, leaf
# buffer and the cells on the way
proc clock_chain {clock_pin} {
  set inst  [db_inst $clock_pin]
  set iterm [$inst findITerm CLK]
  set cells {}
  while {1} {
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lassign [$cell getLocation] x y
    lappend cells [format "%s %s (%s, %s)" [$cell getName] [[$cell getMaster] getName] [um $x] [um $y]]
    set iterm NULL
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

# One path in full: clocks, then each stage with its cell, place, delays and wire
proc path_detail {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set slack     [get_property $path_end slack]
  set points    [lmap point [get_property $path_end points] {
    list [get_property $point pin] [get_property $point arrival]
  }]
  set launch_clock  [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "name == CLK"]
  set capture_clock [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "name == CLK"]
  puts ""
  puts "PATH [get_full_name $start_pin] -> [get_full_name $end_pin] slack [ps $slack] ps"
  puts [format "  launch clock  %7s ps late   leaf %s" [ps [get_property $launch_clock arrival_max_rise]] \
          [lindex [clock_chain $launch_clock] 0]]
  puts [format "  capture clock %7s ps early  leaf %s" [ps [get_property $capture_clock arrival_min_rise]] \
          [lindex [clock_chain $capture_clock] 0]]
  foreach side {launch capture} pin [list $launch_clock $capture_clock] {
    set chain [clock_chain $pin]
    puts "  $side tree, [llength $chain] levels: [join [lmap cell $chain { lindex $cell 0 }] { < }]"
  }

  puts [format "  %-40s %-24s %8s %8s %8s %8s %8s" pin master x y cell_ps wire_ps wire_um]
  set previous [get_property $launch_clock arrival_max_rise]
  set sums [dict create cell 0.0 wire 0.0 length 0.0]
  set vts [dict create SL 0 L 0 R 0 - 0]
  foreach point $points {
    lassign $point pin arrival
    set name    [get_full_name $pin]
    set master  [get_property [get_cells -of_objects $pin] ref_name]
    lassign [[db_inst $pin] getLocation] x y
    set cell_ps ""
    set wire_ps ""
    set length  ""
    if {[get_property $pin direction] eq "output"} {
      set cell_ps [format %.1f [expr {$arrival - $previous}]]
      dict set sums cell [expr {[dict get $sums cell] + $cell_ps}]
      set length [format %.1f [pin_net_length $pin]]
      dict set sums length [expr {[dict get $sums length] + $length}]
      dict incr vts [vt_of $master]
    } else {
      set wire_ps [format %.1f [expr {$arrival - $previous}]]
      dict set sums wire [expr {[dict get $sums wire] + $wire_ps}]
    }
    puts [format "  %-40s %-24s %8s %8s %8s %8s %8s" $name $master [um $x] [um $y] $cell_ps $wire_ps $length]
    set previous $arrival
  }
  puts [format "  sums: cells %.1f ps (clock-to-output included), wires %.1f ps, %.1f um routed, stages SL %d L %d R %d" \
          [dict get $sums cell] [dict get $sums wire] [dict get $sums length] \
          [dict get $vts SL] [dict get $vts L] [dict get $vts R]]

  report_checks -from $launch_clock -to $end_pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}

# -----------------------------------------------------------------------------
# Slack by what is counted
# -----------------------------------------------------------------------------
# Ideal clocks without parasitics give the cells alone, the parasitics add
# the wires, and the propagated clocks add the tree, as in sign-off.
puts "SLACK LADDER"
unset_propagated_clock [all_clocks]
group_line "cells, ideal clocks"
if {[info exists ::env(NETLIST_FILE)]} {
  exit
}

read_spef $::env(SPEF_FILE)
group_line "wires, ideal clocks"

set_propagated_clock [all_clocks]
group_line "wires, propagated clocks"

# -----------------------------------------------------------------------------
# Endpoints of the group
# -----------------------------------------------------------------------------
puts ""
puts "ENDPOINTS"
foreach path_end [find_timing_paths -from [get_pins $group_from] -to [get_pins $group_to] \
                    -group_path_count 32 -endpoint_path_count 1] {
  set end [get_property $path_end endpoint]
  puts [format "  %-34s %-22s %7s ps  from %s" [get_full_name $end] \
          [get_property [get_cells -of_objects $end] ref_name] [ps [get_property $path_end slack]] \
          [get_full_name [get_property $path_end startpoint]]]
}

# -----------------------------------------------------------------------------
# Worst paths in full
# -----------------------------------------------------------------------------
# Paths are kept by their pins and searched again one at a time.
proc path_pins {path_end} {
  return [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set details {}
foreach path_end [find_timing_paths -from [get_pins $group_from] -to [get_pins $group_to] \
                    -group_path_count $path_count -endpoint_path_count 1] {
  lappend details [path_pins $path_end]
}
set worst [path_pins [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]]
if {![string match u_nco.phase_q* [lindex $worst 0]] || ![string match u_nco.phase_q* [lindex $worst 1]]} {
  lappend details $worst
}
# Pairs named from outside, so that each layout reports the other's worst path
if {[info exists ::env(PATH_PAIRS)]} {
  foreach {from to} $::env(PATH_PAIRS) {
    lappend details [list $from $to]
  }
}
foreach pair $details {
  lassign $pair from to
  set start [concat [get_pins -quiet $from] [get_ports -quiet $from]]
  path_detail [lindex [find_timing_paths -from $start -to [get_pins $to]] 0]
}

# -----------------------------------------------------------------------------
# Cone of the phase register
# -----------------------------------------------------------------------------
# Every cell in the fan-in of the phase register's data pins, by threshold
# voltage, with the spread of the logic and the routed length of its nets
puts ""
puts "CONE"
set cone_cells [get_fanin -to [get_pins $cone_to] -flat -only_cells]
set vts [dict create SL 0 L 0 R 0 - 0]
set area 0.0
set repair 0
set nets [dict create]
set xs {}
set ys {}
foreach cell $cone_cells {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  dict incr vts [vt_of [$master getName]]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(rebuffer|split|hold|input|output|place)} [$inst getName]]} {
    incr repair
  }
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set length 0.0
dict for {name net} $nets {
  set length [expr {$length + [wire_length $net]}]
}
puts [format "  cells %d (SL %d, L %d, R %d), %.1f um2, %d added by repair" [llength $cone_cells] \
        [dict get $vts SL] [dict get $vts L] [dict get $vts R] $area $repair]
puts [format "  spread x %s to %s um, y %s to %s um" [um [tcl::mathfunc::min {*}$xs]] \
        [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
puts [format "  nets %d, routed %.1f um, %.2f um per net" [dict size $nets] $length \
        [expr {$length / [dict size $nets]}]]

# -----------------------------------------------------------------------------
# Cells put back as synthesized
# -----------------------------------------------------------------------------
# Each cell of the cone that the layout gave another threshold voltage takes
# back the voltage of its synthesized cell and keeps its size and wires.
# Flip-flops keep their scan cell.
if {[info exists ::env(SYNTH_NETLIST)]} {
  set synthesized [dict create]
  set netlist [open $::env(SYNTH_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_(?:SL|L|R))\s+\\?(\S+)\s+\($} $line -> master name]} {
      dict set synthesized $name $master
    }
  }
  close $netlist

  puts ""
  puts "AS SYNTHESIZED"
  set changed 0
  foreach cell $cone_cells {
    set name [get_full_name $cell]
    if {![dict exists $synthesized $name]} {
      continue
    }
    set now [get_property $cell ref_name]
    regexp {^(.*_ASAP7_75t_)} $now -> stem
    set target ${stem}[vt_of [dict get $synthesized $name]]
    if {$target ne $now && [get_lib_cells -quiet */$target] ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      incr changed
    }
  }
  group_line "voltage as synthesized ($changed)"
}
