# =============================================================================
# power_recovery.tcl : slack traded for power by threshold voltage
# =============================================================================

# Sourced by global_route.tcl on the global routes, both modes at both
# corners loaded. A cell with setup slack to spare takes the next higher
# threshold voltage (SLVT to LVT, LVT to RVT), whose internal power and input
# capacitance are 3 to 10% lower. Cells go in batches, most slack first, and
# a batch that leaves any path under the margin is put back and ends the
# step. Where the worst path is already under the margin, a batch may not
# take more than 1 ps off it. Clock-tree cells, clock gates, spare cells and cells marked
# dont_touch keep their cells.
set recovery_margin  30.0
set recovery_batches {300 200 150 100 70}
set recovered_vt     {SL L L R}

set block [ord::get_db_block]
set db    [ord::get_db]

proc worst_setup {} {
  return [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene shift_slow])}]
}

# Worst setup slack through a cell, read at its outputs
proc cell_slack {inst} {
  set worst Inf
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The cells between the SRAM pins and the registers on either side keep
# their cells, so that the SRAM timing margin is not spent.
proc sram_cones {} {
  set block [ord::get_db_block]
  set kept [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND CLOCK}} {
        lappend pending [list [$pin getNet] [expr {[$pin isOutputSignal] ? "forward" : "back"}]]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net way
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $kept [$inst getName]]} {
        continue
      }
      if {($way eq "back" && ![$pin isOutputSignal]) || ($way eq "forward" && [$pin isOutputSignal])} {
        continue
      }
      dict set kept [$inst getName] 1
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {($way eq "back" && [$next isInputSignal]) || ($way eq "forward" && [$next isOutputSignal])} {
          lappend pending [list [$next getNet] $way]
        }
      }
    }
  }
  return $kept
}
set sram_kept [sram_cones]

# The fan-in cones of the single-cycle recurrences (the NCO's phase and UI
# length, the DFE carry) and of the loop filter's correction keep their cells
# too. In release 2.0 the threshold voltages chosen here and by the repair
# after the tree cost the phase recurrence 42 ps.
set recurrence_registers {u_nco.phase_q* u_nco.length_q* u_dfe.carry_* u_loop_filter.k_offset*}

proc fan_in_cones {patterns} {
  set block [ord::get_db_block]
  set kept [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getName] eq "D"} {
        lappend pending [$pin getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $kept [$inst getName]]
          || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set kept [$inst getName] 1
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [$next isInputSignal]
            && [[$next getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $kept
}
set recurrence_kept [fan_in_cones $recurrence_registers]

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* $name] \
      || [regexp {^(clkbuf|clkload|clknet)} $name] || [string match ICG* [$master getName]] \
      || [dict exists $sram_kept $name] || [dict exists $recurrence_kept $name]} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
    lappend candidates [list $inst $stem $vt]
  }
}

# -----------------------------------------------------------------------------
# Batches
# -----------------------------------------------------------------------------
# A batch that leaves a path under the margin is put back and tried again in
# halves, most slack first, down to 64 cells.
proc try_batch {batch margin start_slack} {
  foreach entry $batch {
    lassign $entry inst from to
    replace_cell [get_cells [$inst getName]] [get_lib_cells [$to getName]]
  }
  set slack [worst_setup]
  if {$slack >= $margin || $slack >= $start_slack - 1.0} {
    return [llength $batch]
  }
  foreach entry $batch {
    lassign $entry inst from to
    replace_cell [get_cells [$inst getName]] [get_lib_cells [$from getName]]
  }
  if {[llength $batch] < 64} {
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  set kept [try_batch [lrange $batch 0 [expr {$half - 1}]] $margin $start_slack]
  incr kept [try_batch [lrange $batch $half end] $margin $start_slack]
  return $kept
}

set start_slack [worst_setup]
set swapped 0
foreach floor $recovery_batches {
  set batch {}
  foreach candidate $candidates {
    lassign $candidate inst stem vt
    set to [$db findMaster ${stem}[dict get $recovered_vt $vt]]
    if {$to eq "NULL"} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack >= $floor} {
      lappend batch [list $inst [$inst getMaster] $to $slack]
    }
  }
  set batch [lsort -real -decreasing -index 3 $batch]
  set kept [try_batch $batch $recovery_margin $start_slack]
  incr swapped $kept
  puts [format "Power recovery: %d of %d cells with over %.0f ps of slack swapped, worst setup %.1f ps" \
    $kept [llength $batch] $floor [worst_setup]]
  set candidates [lmap candidate $candidates {
    lassign $candidate inst stem vt
    if {![regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    list $inst $stem $vt
  }]
}
puts "Power recovery: $swapped swaps to a higher threshold voltage, [dict size $sram_kept] cells kept for the SRAM paths,\
  [dict size $recurrence_kept] for the recurrences"
