# =============================================================================
# post_cts.tcl : macro clock pins, constraints on the tree, repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tree without the macros
# -----------------------------------------------------------------------------
# The tree is evened out before the macros join it, so that their planned
# early arrival is not balanced away.
estimate_parasitics -placement
repair_clock_tree -max_skew 20 -no_timing

# -----------------------------------------------------------------------------
# Macro clock pins ahead of the registers
# -----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside it, a twin of the leaf
# buffer closest to the pin below the same root gate. The twin is driven from
# the tree one level above that leaf's driver, so the macro is clocked about
# one buffer stage ahead of the registers that launch its inputs. That gives
# the 50 ps hold of the macro inputs from the clock plan in place of hold
# buffers, and costs setup into the macros, which has several hundred ps in
# hand. A deeper tap, at the root gate, loaded the gate so much that its
# registers came 25 ps late, and with a trunk buffer beside the gate the long
# wire to the macro took the lead back, so one level is the most.
set macro_tap_levels 1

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

  set input [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_tap_levels} {incr level} {
    set driver ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_tree_cell $driver]} {
      break
    }
    set input [[$driver findITerm A] getNet]
  }
  set stem   [regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$stem]
  set output [odb::dbNet_create $block clknet_macro_$stem]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro %-36s on a twin of %-28s %.1f um away, tap %s" $inst_name [$best getName] \
    [expr {double($best_distance) / $dbu}] [$input getName]]
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]
detailed_placement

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
# The tree before repair is kept, so that the hold of the plan can be read
# before any hold buffer.
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Hold repair takes its options beyond the margin from the tool include.
repair_timing_helper {*}[expr {[info exists ::env(REPAIR_HOLD_ARGS)] ? $::env(REPAIR_HOLD_ARGS) : ""}]
detailed_placement
check_placement -verbose
