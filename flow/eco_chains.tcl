# =============================================================================
# eco_chains.tcl : scan links of the release 1.0 layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]

# Source of a scan net: the flip-flop or port behind any buffers and
# inverters, with the number of inversions on the way.
proc scan_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName] $inversions]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} {
      return [list flop [$inst getName] $inversions]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $cell]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 985 "Scan net [$net getName] has no flip-flop or port behind it."
}

set file [open $::env(ECO_CHAINS) w]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    puts $file [join [concat flop [$inst getName] $cell [scan_source [[$inst findITerm SI] getNet]]] "\t"]
  }
}
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    puts $file [join [concat port [$term getName] - [scan_source [$term getNet]]] "\t"]
  }
}
close $file
