# =============================================================================
# clock_report.tcl : clock insertion delay and skew at SS
# =============================================================================

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set insertion_target 300.0
set skew_target      30.0
set macro_ahead_min  15.0
set macro_ahead_max  60.0
if {[info exists ::env(CLOCK_INSERTION_TARGET)]} {
  set insertion_target $::env(CLOCK_INSERTION_TARGET)
}
if {[info exists ::env(CLOCK_SKEW_TARGET)]} {
  set skew_target $::env(CLOCK_SKEW_TARGET)
}
set clock_port clk

# -----------------------------------------------------------------------------
# Design at SS
# -----------------------------------------------------------------------------
# Only the slow libraries are read, so that every arrival is that of SS.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(CLOCK_DESIGN)]
set ::clock_tree_built 1
source $::env(CDR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Sinks of each branch
# -----------------------------------------------------------------------------
# The tree is walked down from the port through buffers and inverters. A
# clock gate starts a branch of its own, and every other cell on the way is
# a sink: a register or a macro clock pin.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# A table's write gate drives only its macro's write clock, which is judged
# as a macro clock pin behind the gate.
proc is_macro_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    if {![[[$pin getInst] getMaster] isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc branch_sinks {net} {
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_tree_cell $inst] || [is_macro_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $sinks $gates]
}

proc sink_arrival {pin} {
  set inst [$pin getInst]
  set name "[$inst getName]/[[$pin getMTerm] getName]"
  set edge [expr {[regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]] ? "fall" : "rise"}]
  return [get_property [get_pins $name] arrival_max_$edge]
}

set port_net [[$block findBTerm $clock_port] getNet]
lassign [branch_sinks $port_net] ungated root_gates
set branches [list [list ungated $ungated]]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
  set output [$gate findITerm GCLK]
  lassign [branch_sinks [$output getNet]] sinks inner_gates
  if {[llength $inner_gates] > 0} {
    utl::error FLW 961 "Clock gates below [$gate getName] are not measured."
  }
  lappend branches [list [$gate getName] $sinks]
}

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------
set failures 0
proc judge {label insertion skew count} {
  global failures insertion_target skew_target
  set verdict "pass"
  if {$insertion > $insertion_target || $skew > $skew_target} {
    set verdict "FAIL"
    incr failures
  }
  puts [format "%-4s  %-38s %5d sinks  insertion %6.1f ps  skew %5.1f ps" \
    $verdict $label $count $insertion $skew]
}

puts "Clock $clock_port at SS, wires $parasitics, targets: insertion $insertion_target ps, skew $skew_target ps,"
puts "macros $macro_ahead_min to $macro_ahead_max ps ahead of their branch"
foreach gate $root_gates {
  puts [format "      root gate %-32s clock pin at %6.1f ps" [$gate getName] \
    [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]]
}

# Registers are judged for insertion and skew. The SRAM clock pins are
# clocked ahead of the registers of their branch on purpose, and are judged
# against that window instead.
set all_arrivals {}
foreach branch $branches {
  lassign $branch label sinks
  if {[llength $sinks] == 0} {
    continue
  }
  set arrivals {}
  set macro_arrivals {}
  foreach pin $sinks {
    set arrival [sink_arrival $pin]
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend macro_arrivals [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $arrival]
    } else {
      lappend arrivals $arrival
    }
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  judge $label $high [expr {$high - $low}] [llength $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  foreach entry $macro_arrivals {
    lassign $entry name arrival
    set ahead [expr {$mean - $arrival}]
    set verdict "pass"
    if {$ahead < $macro_ahead_min || $ahead > $macro_ahead_max} {
      set verdict "FAIL"
      incr failures
    }
    puts [format "%-4s    macro %-34s clock pin at %6.1f ps, %5.1f ps ahead of the branch mean" \
      $verdict $name $arrival $ahead]
  }
  lappend all_arrivals {*}$arrivals
}
set low  [tcl::mathfunc::min {*}$all_arrivals]
set high [tcl::mathfunc::max {*}$all_arrivals]
judge "all registers" $high [expr {$high - $low}] [llength $all_arrivals]

if {$failures > 0} {
  puts "clock_report: $failures over target"
  exit 1
}
puts "clock_report: all within target"
