# =============================================================================
# check_floorplan.tcl : floorplan, pin, scan and layer targets
# =============================================================================

set stage $::env(CHECK_STAGE)
set design [expr {$stage eq "floorplan" ? "2_floorplan.odb" : "3_place.odb"}]
if {[info exists ::env(CHECK_DESIGN)]} {
  set design $::env(CHECK_DESIGN)
}
read_db [file join $::env(RESULTS_DIR) $design]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "pass  $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set utilization_target 46.0
set utilization_band   1.0
set aspect_target      1.2
set aspect_band        0.01
set halo               2.0
set edge_tolerance     0.001
# A mirrored table stands up to one M4 pitch below the edge, with its pins on track
set track_tolerance    0.048
set chain_count        8
set scan_enable_fanout 32
set top_signal_layer   M7
set supply_pin_layer   M7
set frozen_core        {2.160 2.160 144.720 120.960}
set frozen_die         {0.000 0.000 146.880 123.120}
set spare_share        {1.0 2.0}
set spare_reach        15.0
set spare_kinds        {SDFH* NAND2* NOR2* INV* BUF* {AOI* OAI*}}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
set core     [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# The outline of release 4.0, derived at 46% in core steps of 8 rows.
set die [$block getDieArea]
set core_box [list $core_llx $core_lly $core_urx $core_ury]
set die_box  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set same 1
foreach have [concat $core_box $die_box] want [concat $frozen_core $frozen_die] {
  if {abs($have - $want) > $edge_tolerance} {
    set same 0
  }
}
if {$same} {
  pass "core and die equal the outline of release 4.0"
} else {
  fail [format "core {%s} and die {%s} differ from the frozen {%s} and {%s}" \
    [lmap v $core_box {format %.3f $v}] [lmap v $die_box {format %.3f $v}] $frozen_core $frozen_die]
}

set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_target) <= $aspect_band} {
  pass [format "core %.2f x %.2f um, aspect %.3f:1, long side west to east" $core_width $core_height $aspect]
} else {
  fail [format "core %.2f x %.2f um, aspect %.3f:1 against %.1f:1" $core_width $core_height $aspect $aspect_target]
}

set cell_area  0.0
set macro_area 0.0
# A spare flip-flop that a metal-only change took has a clock and a place
# on a chain. An unused one has its clock on its group's tie cell.
proc clock_on_tie {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set flops {}
set plain_flops {}
set spares {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
    if {[string match SDF* [$master getName]] && ![clock_on_tie $inst]} {
      lappend flops $inst
    }
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  } elseif {[string match DFF* [$master getName]]} {
    lappend plain_flops $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
set message [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
if {$stage ne "floorplan"} {
  pass "$message after placement, not bounded"
} elseif {abs($utilization - $utilization_target) <= $utilization_band} {
  pass "$message at the floorplan"
} else {
  fail "$message at the floorplan, against $utilization_target +/- $utilization_band"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set east_third [expr {$core_llx + 2.0 * $core_width / 3.0}]
set tables {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name   [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set llx [um [$box xMin]]
  set lly [um [$box yMin]]
  set urx [um [$box xMax]]
  set ury [um [$box yMax]]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]

  if {$master eq "fakeregfile_128x64" && [regexp {u_slot[^0-9]*([0-9]+)[^0-9].*u_table} $name -> slot]} {
    lappend tables [list $slot $llx]
    set edge  [expr {$slot < 4 ? "north" : "south"}]
    set flush [expr {$slot < 4 ? abs($ury - $core_ury) : abs($lly - $core_lly)}]
    set want  [expr {$slot < 4 ? "MX" : "R0"}]
    set reach [expr {$slot < 4 ? $track_tolerance : $edge_tolerance}]
    if {$orient eq $want && $flush <= $reach && $placed} {
      pass "slot table $slot in $want, [format %.3f $flush] um from the $edge core edge"
    } else {
      fail "slot table $slot: $orient, [format %.3f $flush] um from the $edge core edge, status [$inst getPlacementStatus]"
    }
  } elseif {$master eq "fakeram_256x64" && [regexp {u_bank[^0-9]*([0-9]+)} $name -> bank]} {
    if {$orient eq "MY" && abs($lly - $core_lly) <= $edge_tolerance && $llx >= $east_third && $placed} {
      pass "capture bank $bank in MY, flush with the south core edge in the east third"
    } else {
      fail "capture bank $bank: $orient, [format %.3f [expr {abs($lly - $core_lly)}]] um from the south core edge,\
 west edge at [format %.3f $llx] with the east third from [format %.3f $east_third]"
    }
  } else {
    fail "macro $name ($master) is not a slot table or capture bank"
  }
}

# Tables follow their slots from west to east, T(k) above T(k+4).
set order [lsort -real -index 1 [lsearch -all -inline -regexp -index 0 $tables {^[0-3]$}]]
set lower [lsort -real -index 1 [lsearch -all -inline -regexp -index 0 $tables {^[4-7]$}]]
if {[lmap entry $order {lindex $entry 0}] eq {0 1 2 3} && [lmap entry $lower {lindex $entry 0}] eq {4 5 6 7}} {
  pass "slot tables ordered west to east"
} else {
  fail "slot tables out of order: [lmap entry $order {lindex $entry 0}] / [lmap entry $lower {lindex $entry 0}]"
}
if {[llength $tables] != 8} {
  fail "[llength $tables] slot tables found, 8 expected"
}

# Every macro signal pin centred on an M4 track, so that the router reaches
# it straight from the west or east.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set off_track {}
set macro_pins 0
foreach inst $macros {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    incr macro_pins
    foreach shape [$pin getGeometries] {
      set box [lindex $shape 1]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($center - $track_origin) % $track_step != 0} {
        lappend off_track "[string map {\\ ""} [$inst getName]]/[[$pin getMTerm] getName]"
      }
    }
  }
}
if {[llength $off_track] == 0} {
  pass "$macro_pins macro signal pins on M4 tracks"
} else {
  fail "macro pins off the M4 tracks ([llength $off_track]): [lrange $off_track 0 4]"
}

# Every macro inside the core, on the placement grid, clear of the others.
set grid_dbu [expr {round(0.001 * $dbu)}]
set illegal {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0} {
    lappend illegal "$name off the grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [string map {\\ ""} [$other getName]]"
    }
  }
}
if {[llength $illegal] == 0} {
  pass "[llength $macros] macros inside the core, on the grid, none overlapping"
} else {
  fail "illegal macros ([llength $illegal]): [lrange $illegal 0 4]"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# No row and no cell may come within the halo of a macro.
proc keep_out {inst halo} {
  set box [$inst getBBox]
  set margin [expr {round($halo * [[ord::get_db_block] getDbUnitsPerMicron]) - 1}]
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box a1 b1 a2 b2
  return [expr {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1}]
}

set zones [lmap inst $macros {keep_out $inst $halo}]
set intruding_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach zone $zones {
    if {[overlaps $zone [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr intruding_rows
    }
  }
}
set intruding_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    if {[overlaps $zone [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr intruding_cells
    }
  }
}
if {$intruding_rows == 0 && $intruding_cells == 0} {
  pass "no row or cell within $halo um of a macro"
} else {
  fail "$intruding_rows rows and $intruding_cells cells within $halo um of a macro"
}

# -----------------------------------------------------------------------------
# Layers and supplies
# -----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
if {$max_level <= $top_level && $min_level >= 1} {
  pass "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within M1 to $top_signal_layer"
} else {
  fail "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), beyond M1 to $top_signal_layer"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set high_shapes 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
      } elseif {[$shape getBlockVia] ne "NULL"} {
        set layer [[$shape getBlockVia] getTopLayer]
      } else {
        set layer [[$shape getTechVia] getTopLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  set pin_layers {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$high_shapes == 0 && $pin_layers eq $supply_pin_layer} {
    pass "$net_name grid ends on $supply_pin_layer, which carries its pins"
  } else {
    fail "$net_name: $high_shapes grid shapes above $top_signal_layer, pins on {$pin_layers}"
  }

  set grid_args [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net_name {*}$grid_args} joined] || !$joined} {
    fail "$net_name grid has shapes that are not joined"
  } else {
    pass "$net_name grid is joined"
  }
}

# Every cell's supply pins are on the supply nets.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] == 0} {
  pass "every supply pin of every cell is connected"
} else {
  fail "supply pins left open ([llength $open_supplies]): [lrange $open_supplies 0 4]"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set die      [$block getDieArea]
set die_llx  [um [$die xMin]]
set die_lly  [um [$die yMin]]
set die_urx  [um [$die xMax]]
set die_ury  [um [$die yMax]]
set die_width [expr {$die_urx - $die_llx}]
set center   [expr {($die_llx + $die_urx) / 2.0}]

# Each rule gives a port pattern, its side and the span along that side.
set pin_rules [list \
  [list {adc_*}            west  $die_lly $die_ury] \
  [list {ui_*}             east  $die_lly $die_ury] \
  [list {cap_* trig_*}     south [expr {$die_llx + 2.0 * $die_width / 3.0}] $die_urx] \
  [list {scan_*}           south $die_llx $center] \
  [list {apb_*}            north $center $die_urx] \
  [list {clk rst_n pclk presetn} north [expr {$center - 10.0}] [expr {$center + 10.0}]]]

proc pin_side {term} {
  upvar die_llx llx die_lly lly die_urx urx die_ury ury
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    return [list none 0]
  }
  set box [[lindex $pins 0] getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {abs($x1 - $llx) < 0.01} { return [list west [expr {($y1 + $y2) / 2.0}]] }
  if {abs($x2 - $urx) < 0.01} { return [list east [expr {($y1 + $y2) / 2.0}]] }
  if {abs($y1 - $lly) < 0.01} { return [list south [expr {($x1 + $x2) / 2.0}]] }
  if {abs($y2 - $ury) < 0.01} { return [list north [expr {($x1 + $x2) / 2.0}]] }
  return [list inside 0]
}

if {$stage ne "floorplan"} {
  set misplaced {}
  set checked 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set rule {}
    foreach candidate $pin_rules {
      foreach pattern [lindex $candidate 0] {
        if {[string match $pattern $name]} {
          set rule $candidate
          break
        }
      }
      if {$rule ne {}} {
        break
      }
    }
    lassign [pin_side $term] side position
    lassign $rule patterns want from to
    if {$rule eq {} || $side ne $want || $position < $from || $position > $to} {
      lappend misplaced "$name ($side [format %.2f $position])"
    }
    incr checked
  }
  if {[llength $misplaced] == 0} {
    pass "$checked signal pins on their sides and spans"
  } else {
    fail "pins off their side ([llength $misplaced]): [lrange $misplaced 0 9]"
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
if {[llength $plain_flops] == 0} {
  pass "[llength $flops] flip-flops, every one a scan flip-flop"
} else {
  fail "[llength $plain_flops] flip-flops without scan, such as [[lindex $plain_flops 0] getName]"
}

# Scan loads of a net, seen through buffers and inverters
proc scan_loads {net pin_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq $pin_name} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
        }
      }
    }
    set net $next
  }
  return none
}

if {$stage ne "floorplan"} {
  set stitched 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "chain $chain has no scan_in"
      continue
    }
    set net [$term getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {1} {
      set loads [scan_loads $net SI]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      set last $object
      incr length
      lappend domains [clock_port $object]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL" || $length > [llength $flops]} {
        set end "an open output"
        break
      }
    }
    set stitched [expr {$stitched + $length}]
    set domains [lsort -unique $domains]
    set want [expr {$chain == 7 ? "pclk" : "clk"}]
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at $end"
    } elseif {$domains ne $want} {
      fail "chain $chain holds flip-flops of {$domains}, $want expected"
    } elseif {[string match *stage1* [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    } else {
      pass "chain $chain: $length $want flip-flops from scan_in\[$chain\] to scan_out\[$chain\]"
    }
  }
  if {$stitched == [llength $flops]} {
    pass "all $stitched scan flip-flops are on a chain"
  } else {
    fail "$stitched of [llength $flops] scan flip-flops are on a chain"
  }

  # Scan enable reaches every SE pin through buffers, none of which drives
  # more than a leaf's worth of pins.
  set enable_loads [scan_loads [[$block findBTerm scan_en] getNet] SE]
  set worst_fanout 0
  foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    set fanout [llength [$net getITerms]]
    set worst_fanout [expr {max($worst_fanout, $fanout - 1)}]
  }
  if {[llength $enable_loads] == [llength $flops] && $worst_fanout <= $scan_enable_fanout} {
    pass "scan_en reaches [llength $enable_loads] SE pins by a buffer tree, at most $worst_fanout pins a net"
  } else {
    fail "scan_en reaches [llength $enable_loads] of [llength $flops] SE pins, up to $worst_fanout pins a net"
  }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Groups are named spare_c<column>_r<row>_<cell>. Each holds every kind of
# cell listed, in RVT, with its inputs on its own tie cell and its outputs
# open, and is fixed in place. After a metal-only change, the cells that its
# plan lists as used must drive a load instead, and all others stay tied and
# open.
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\m(spare_c[0-9]+_r[0-9]+_[a-z]+[0-9]*)\M} $line -> name]} {
      lappend used_spares $name
    }
  }
  close $file
  set used_spares [lsort -unique $used_spares]
}
set groups [dict create]
foreach inst $spares {
  if {![regexp {^(spare_c[0-9]+_r[0-9]+)_[a-z]+[0-9]*$} [$inst getName] -> group]} {
    fail "spare cell [$inst getName] does not follow the naming pattern"
    continue
  }
  dict lappend groups $group $inst
}
set bad_groups {}
dict for {group members} $groups {
  set cells [lmap inst $members {[$inst getMaster] getName}]
  set faults {}
  foreach kind $spare_kinds {
    set found 0
    foreach pattern $kind {
      if {[lsearch -glob $cells $pattern] >= 0} {
        set found 1
      }
    }
    if {!$found} {
      lappend faults "no [join $kind { or }]"
    }
  }
  foreach inst $members {
    set cell [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $cell]} {
      lappend faults "$cell is not RVT"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$inst getName] in $used_spares} {
      set drives 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set drives 1
        }
      }
      if {!$drives} {
        lappend faults "[$inst getName] is listed as used and drives no load"
      }
      continue
    }
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {[string match TIE* $cell]} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set tied 0
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]] \
                && [lsearch -exact $members [$driver getInst]] >= 0} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend faults "[$inst getName]/[$mterm getName] is not on the group's tie cell"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "[$inst getName]/[$mterm getName] drives a load"
      }
    }
  }
  if {[llength $faults] > 0} {
    lappend bad_groups "$group: [join $faults {, }]"
  }
}
if {[dict size $groups] == 0} {
  fail "no spare-cell groups"
} elseif {[llength $bad_groups] == 0} {
  pass "[dict size $groups] spare groups of [llength $spares] cells, each complete and RVT,\
    [llength $used_spares] used as listed, the others tied and open"
} else {
  fail "[llength $bad_groups] spare groups are not right, such as [lindex $bad_groups 0]"
}

set share [expr {100.0 * $spare_area / $cell_area}]
lassign $spare_share share_low share_high
if {$share >= $share_low && $share <= $share_high} {
  pass [format "spare cells %.1f um2, %.2f%% of the other cells' %.1f um2" $spare_area $share $cell_area]
} else {
  fail [format "spare cells %.1f um2 are %.2f%% of the other cells' %.1f um2, outside %s%% to %s%%" \
    $spare_area $share $cell_area $share_low $share_high]
}

# Every point of the logic area, which is the rows, lies within reach of a
# group. Points are taken every micron along the middle of each row.
set boxes {}
dict for {group members} $groups {
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach inst $members {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [um [$box xMin]])}]
    set y1 [expr {min($y1, [um [$box yMin]])}]
    set x2 [expr {max($x2, [um [$box xMax]])}]
    set y2 [expr {max($y2, [um [$box yMax]])}]
  }
  lappend boxes [list $x1 $y1 $x2 $y2]
}
set farthest 0.0
set farthest_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
    set nearest Inf
    foreach group_box $boxes {
      lassign $group_box x1 y1 x2 y2
      set dx [expr {max(0.0, max($x1 - $x, $x - $x2))}]
      set dy [expr {max(0.0, max($y1 - $y, $y - $y2))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x $y]
    }
  }
}
if {$farthest <= $spare_reach} {
  pass [format "every row point within %.1f um of a spare group (at most %.1f um)" $spare_reach $farthest]
} else {
  fail [format "row point %.1f %.1f um lies %.1f um from the nearest spare group, over %.1f um" \
    {*}$farthest_at $farthest $spare_reach]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures failed at stage $stage"
  exit 1
}
puts "check_floorplan: all passed at stage $stage"
