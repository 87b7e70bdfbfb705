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

# A twin drives one pin, so it is a small buffer of the leaves' kind. Copies
# of the leaves (BUFx12f and BUFx16f, 2.3 fF at the input) on the taps slowed
# the whole slots branch by 14 ps and its registers came 33 ps apart from the
# others (release 4.0, trial t4). A write gate's clock pin takes less than a
# macro's 25 fF.
set macro_twin BUFx6f_ASAP7_75t_L
set gate_twin  BUFx4f_ASAP7_75t_L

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
set macro_buffers [dict create]
foreach entry $::macro_clock_nets {
  lassign $entry inst_name net_name pin_name
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm $pin_name]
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
  set master [[ord::get_db] findMaster [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_twin : $macro_twin}]]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$stem]
  set output [odb::dbNet_create $block clknet_macro_$stem]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro %-36s on a %s beside %-28s %.1f um away, tap %s" $inst_name [$master getName] [$best getName] \
    [expr {double($best_distance) / $dbu}] [$input getName]]
  dict set macro_buffers $inst_name $buffer
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Macro lead against the plan
# -----------------------------------------------------------------------------
# One level is not always one buffer stage: where the tree builder put a
# buffer right behind the root gate, or the twin's leaf lies far from the
# pin, the lead came out at 11 to 13 ps at SS, under the plan's 15. Such a
# twin moves its input one level further up, while a tree buffer drives it,
# and the leads are read again. It climbs no higher than the root gate's
# output net. A twin that climbs stands beside the driver of its new tap, so
# that the wire to the macro loads the twin and not the branch: at the pin,
# the wire to slot 0's table slowed the whole slots branch by 6 ps.
set macro_lead_min  15.0
set macro_tap_limit 2

proc tree_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc branch_register_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_tree_cell $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isBlock] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
dict for {inst_name buffer} $macro_buffers {
  dict set macro_levels $inst_name $macro_tap_levels
}
for {set round 0} {$round < $macro_tap_limit} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $::macro_clock_nets {
    lassign $entry inst_name net_name pin_name macro_pin
    set total 0.0
    set pins [branch_register_pins [$block findNet $net_name]]
    foreach pin $pins {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $pins]}]
    set lead [expr {$mean - [get_property [get_pins $macro_pin] arrival_max_rise]}]
    set buffer [dict get $macro_buffers $inst_name]
    set input [[$buffer findITerm A] getNet]
    set driver [tree_driver $input]
    if {$lead >= $macro_lead_min || [dict get $macro_levels $inst_name] >= $macro_tap_limit \
        || $driver eq "" || ![is_tree_cell $driver]} {
      puts [format "Macro %-36s %5.1f ps ahead of its branch, tap %s" $macro_pin $lead [$input getName]]
      continue
    }
    set upper [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    lassign [$driver getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    dict incr macro_levels $inst_name
    incr moved
    puts [format "Macro %-36s %5.1f ps ahead of its branch, tap moved up to %s" $macro_pin $lead [$upper getName]]
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
}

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
