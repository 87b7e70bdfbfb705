# =============================================================================
# eco_place.tcl : ECO cells placed, scanned and clocked
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_netlist.odb eco_1_netlist.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set file [open $::env(ECO_NEW_CELLS)]
set new_cells [split [string trim [read $file]] "\n"]
close $file
set is_new {}
foreach name $new_cells {
  dict set is_new $name 1
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------
# The new flip-flops become their SDFH twins, as at the release 1.0 floorplan.
# Their SI pins are stitched below, once they are placed.
set new_flops {}
foreach name $new_cells {
  set inst [$block findInst $name]
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $cell -> drive vt]} {
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
      utl::error FLW 981 "New flip-flop $name ($cell) has no scan twin."
    }
    continue
  }
  lassign [$inst getLocation] x y
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  lappend new_flops $scan
}
puts "ECO place: [llength $new_flops] new flip-flops swapped for scan flip-flops"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The fill cells give way, and every cell of release 1.0 is held where it is
# while the new cells are legalized.
remove_fillers

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# Each new flip-flop hangs on the nearest leaf of its own branch of the tree:
# a net driven by a tree buffer, with flip-flops of release 1.0 among its
# loads, that leads back to the same root gate, or to the clk port for the
# ungated branch, as the clock that the new netlist gives the flip-flop.
proc tree_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[string match SDF* [[[$pin getInst] getMaster] getName]] && \
              ![dict exists $is_new [[$pin getInst] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    dict lappend leaves [tree_root $net] [list $net [center_of $driver]]
  }
}

foreach flop $new_flops {
  set root [tree_root [[$flop findITerm CLK] getNet]]
  if {$root eq "" || ![dict exists $leaves $root]} {
    utl::error FLW 982 "No leaf of the clock tree below [expr {$root eq "" ? "an unknown root" : $root}] for [$flop getName]."
  }
  set here [center_of $flop]
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net place
    set gap [distance $here $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $best
  puts [format "ECO clock: %-44s below %-32s on %-22s %.1f um from its buffer" [$flop getName] $root \
    [$best getName] [expr {double($best_gap) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Scan enable and chains
# -----------------------------------------------------------------------------
# SE takes the scan_en net of a nearby scan flip-flop of release 1.0. The new
# flip-flops join a clk chain at the link nearest to them, as one segment
# ordered by nearest neighbour.
set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend old_flops [list $inst [center_of $inst]]
  }
}

# A leaf net of the scan_en tree drives at most 32 pins, as in release 1.0,
# so a full one passes the flip-flop on to the next nearest.
set enable_fanout 32
foreach flop $new_flops {
  set here [center_of $flop]
  set chosen ""
  foreach entry [lsort -integer -index 0 [lmap entry $old_flops {
      list [distance $here [lindex $entry 1]] [lindex $entry 0]}]] {
    set net [[[lindex $entry 1] findITerm SE] getNet]
    if {[llength [$net getITerms]] <= $enable_fanout} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 984 "No scan_en net with room for [$flop getName]."
  }
  [$flop findITerm SE] connect $chosen
}

# The segment goes in ahead of the release 1.0 clk flip-flop nearest to the
# new ones, between it and whatever now feeds its SI pin.
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [center_of $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $new_flops]
set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set link ""
set link_gap -1
foreach entry $old_flops {
  lassign $entry inst place
  set gap [distance $place $centroid]
  if {($link_gap < 0 || $gap < $link_gap) && [clock_port $inst] eq "clk"} {
    set link $inst
    set link_gap $gap
  }
}
if {$link eq ""} {
  utl::error FLW 983 "No clk chain link found near the new flip-flops."
}

set order {}
set pending $new_flops
set here [center_of $link]
while {[llength $pending] > 0} {
  set best_index 0
  set best_gap -1
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set gap [distance $here [center_of [lindex $pending $index]]]
    if {$best_gap < 0 || $gap < $best_gap} {
      set best_index $index
      set best_gap $gap
    }
  }
  set next [lindex $pending $best_index]
  set pending [lreplace $pending $best_index $best_index]
  lappend order $next
  set here [center_of $next]
}

set feed [[$link findITerm SI] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $feed
  set feed [[$flop findITerm QN] getNet]
}
set pin [$link findITerm SI]
$pin disconnect
$pin connect $feed
puts "ECO scan: [llength $order] flip-flops stitched ahead of [$link getName]"

global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
write_sdc $::env(RESULTS_DIR)/eco_2_place.sdc
