# =============================================================================
# cts.tcl : root gates, macro clock pins and wires before the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock wires
# -----------------------------------------------------------------------------
# Clock wires are routed on M4 and above, whose resistance is well under the
# platform's clock wire figure, so the estimates take M5's.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Root clock gates
# -----------------------------------------------------------------------------
# The root gates are the clock gates fed straight from the clk port. They go
# side by side at the die center and keep their cell, so that one gate
# drives each branch of the tree.
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 3} {
  utl::error FLW 941 "Expected 3 root clock gates on clk, found [llength $root_gates]."
}

set die        [$block getDieArea]
set center_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y   [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set total_width 0
foreach inst $root_gates {
  incr total_width [[$inst getMaster] getWidth]
}
set x [expr {($center_x - $total_width / 2) / $site_width * $site_width}]
set y [expr {$center_y / $row_height * $row_height}]
foreach inst $root_gates {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells [$inst getName]]
  incr x [[$inst getMaster] getWidth]
}
detailed_placement

foreach inst $root_gates {
  lassign [$inst getLocation] x y
  puts [format "Root gate %-36s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked apart
# from the registers. Their clock pins leave the net here, and post_cts.tcl
# joins each to the register tree of its gate. A table's write clock comes
# from its own write gate, whose clock pin leaves the net in the same way and
# which stands beside the macro's write clock pin.
proc macro_gate {net} {
  set gate ""
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isOutputSignal]} {
      if {[string match ICG* [$master getName]]} {
        set gate [$pin getInst]
      }
    } elseif {![$master isBlock]} {
      return ""
    }
  }
  return $gate
}

set ::macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach pin [$inst getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {$pin_name ni {clk rclk wclk}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 942 "Macro [$inst getName] has no net on $pin_name."
    }
    incr found
    set gate [macro_gate $net]
    if {$gate eq ""} {
      lappend ::macro_clock_nets [list [$inst getName] [$net getName] $pin_name [$inst getName]/$pin_name]
      $pin disconnect
      continue
    }

    set gate_pin [$gate findITerm CLK]
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set x [expr {($pin_x - round(2.0 * $dbu) - [[$gate getMaster] getWidth]) / $site_width * $site_width}]
    set y [expr {$pin_y / $row_height * $row_height}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend ::macro_clock_nets [list [$gate getName] [[$gate_pin getNet] getName] CLK [$inst getName]/$pin_name]
    $gate_pin disconnect
  }
  if {$found == 0} {
    utl::error FLW 942 "Macro [$inst getName] has no clock pin."
  }
}
detailed_placement
puts "Macro clock pins taken off the tree: [llength $::macro_clock_nets]"
