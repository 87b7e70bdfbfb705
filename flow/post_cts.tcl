# =============================================================================
# post_cts.tcl : macro clock pins, constraints on the tree, repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside it, a twin of the leaf
# buffer closest to the pin below the same root gate, driven from the same
# net. Hung on the leaf net itself, the 25 fF pin slowed the leaf's registers
# and the macro alike.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {![is_tree_cell $inst]} {
        continue
      }
      set output [$inst findITerm Y]
      set drives_sink 0
      foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal] && ![is_tree_cell [$load getInst]]} {
          set drives_sink 1
        }
      }
      if {$drives_sink} {
        lappend leaves $inst
      } else {
        lappend pending [$output getNet]
      }
    }
  }
  return $leaves
}

# The leaves are listed before any buffer is added, so that no macro buffer
# serves as another's twin.
set leaves {}
foreach entry $::macro_clock_nets {
  set net_name [lindex $entry 1]
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_buffers [$block findNet $net_name]]
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $::macro_clock_nets {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No register leaf below $net_name for $inst_name."
  }

  set input  [[$best findITerm A] getNet]
  set stem   [regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$stem]
  set output [odb::dbNet_create $block clknet_macro_$stem]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro %-36s on a twin of %-28s %.1f um away" $inst_name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# The tree is evened out once more with the macros on it.
estimate_parasitics -placement
repair_clock_tree -max_skew 20 -no_timing

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
# The port delays of the constraints count from the mean clock arrival at the
# registers, which exists only once the tree is built, so the SDC is read
# again here and the flow's own repair after the tree is skipped.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
