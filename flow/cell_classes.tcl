# =============================================================================
# cell_classes.tcl : cells, area and hold buffers by class
# =============================================================================

# Sourced by stage_report.tcl with a design loaded. Writes the table to the
# stage's report folder as <stage>_classes.rpt and to the log.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Class of a cell
# -----------------------------------------------------------------------------
# Names come from the step that added the cell: spare_ from the spare-cell
# script, hold and rebuffer from timing repair, clkbuf/clkload and the macro
# clock buffers from the clock tree, scan_en_ from the scan script, input and
# output from the port buffers. Everything else came from synthesis.
proc cell_class {inst} {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    return tap
  }
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $cell] || [string match FILLER* $cell]} {
    return fill
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return flip_flop
  }
  if {[string match ICG* $cell] || [regexp {^(clkbuf|clkload|clknet)} $name]} {
    return clock_tree
  }
  if {[string match hold* $name]} {
    return hold_buffer
  }
  if {[regexp {^(rebuffer|split|wire|gate_clone|max_length|load_slew|repair)} $name] \
      || [regexp {^(input|output)[0-9]+$} $name] || [string match scan_en_* $name]} {
    return other_repair
  }
  return function_logic
}

# -----------------------------------------------------------------------------
# Class of a hold buffer
# -----------------------------------------------------------------------------
# The logic behind a hold buffer is followed, up to eight cells deep, to the
# endpoints that it feeds: a macro input makes it an SRAM-input buffer, scan
# inputs alone a scan-hop buffer. The others are data buffers, on a port
# path where an input port lies a few cells ahead or an output port behind,
# else between registers.
proc is_endpoint {pin} {
  set inst [$pin getInst]
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc hold_sinks {inst} {
  set sinks {}
  set pending [list [list $inst 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current depth
    if {[dict exists $seen [$current getName]] || $depth > 8} {
      continue
    }
    dict set seen [$current getName] 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        lappend sinks port
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[is_endpoint $load]} {
          lappend sinks $load
        } else {
          lappend pending [list [$load getInst] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

# Whether an input port lies within four cells ahead of a hold buffer
proc from_port {inst} {
  set pending [list [list $inst 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current depth
    if {[dict exists $seen [$current getName]] || $depth > 4} {
      continue
    }
    dict set seen [$current getName] 1
    foreach input [$current getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$input getNet] getBTerms]] > 0} {
        return 1
      }
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal] && ![is_endpoint $driver]} {
          lappend pending [list [$driver getInst] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

proc hold_class {inst} {
  set sinks [hold_sinks $inst]
  set scan 0
  set port 0
  foreach sink $sinks {
    if {$sink eq "port"} {
      incr port
      continue
    }
    if {[[[$sink getInst] getMaster] isBlock]} {
      return sram_input
    }
    if {[[$sink getMTerm] getName] eq "SI"} {
      incr scan
    }
  }
  if {$scan > 0 && $scan == [llength $sinks]} {
    return scan_hop
  }
  if {$port > 0 || [from_port $inst]} {
    return data_port
  }
  return data_register
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
set classes {function_logic flip_flop clock_tree hold_buffer other_repair spare tap}
foreach class [concat $classes fill macro] {
  set class_count($class) 0
  set class_area($class)  0.0
}
foreach class {scan_hop sram_input data_port data_register} {
  set hold_count($class) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $inst]
  incr class_count($class)
  set class_area($class) [expr {$class_area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$class eq "hold_buffer"} {
    incr hold_count([hold_class $inst])
  }
}

set logic_cells 0
set logic_area  0.0
foreach class {function_logic flip_flop clock_tree hold_buffer other_repair} {
  incr logic_cells $class_count($class)
  set logic_area [expr {$logic_area + $class_area($class)}]
}

set stream [open [file join $::env(REPORTS_DIR) ${stage}_classes.rpt] w]
proc class_line {stream text} {
  puts $stream $text
  puts $text
}
class_line $stream [format "%-28s %8s %12s" "class" "cells" "area (um2)"]
foreach class $classes {
  class_line $stream [format "%-28s %8d %12.1f" $class $class_count($class) $class_area($class)]
}
class_line $stream [format "%-28s %8d %12.1f" "cells without spares, taps" $logic_cells $logic_area]
class_line $stream [format "%-28s %8.2f" "spare share of that area (%)" \
  [expr {$logic_area > 0 ? 100.0 * $class_area(spare) / $logic_area : 0.0}]]
foreach class {scan_hop sram_input data_port data_register} {
  class_line $stream [format "%-28s %8d" "hold buffers, $class" $hold_count($class)]
}
close $stream
