# =============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set clk_chains  7
set band_height 10.8
set leaf_loads  24

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------
# Each scan flip-flop is traced back through clock gates, buffers and
# inverters to its clock port, which also tells the edge it samples on.
proc net_driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

proc clock_root {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $edge]
    }
    if {$kind ne "cell"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    set owner [$driver getInst]
    if {[string match ICG* $cell]} {
      set net [[$owner findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$owner findITerm A] getNet]
    } elseif {[regexp {^INV} $cell]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$owner findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 931 "No clock port found behind [$inst getName]."
}

proc center_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* $cell]} {
    lassign [clock_root $inst] port edge
    lassign [center_of $inst] x y
    lappend flops [list $inst $port $edge $x $y]
  } elseif {[string match DFF* $cell]} {
    incr unscanned
  }
}
if {$unscanned > 0} {
  utl::warn FLW 932 "$unscanned flip-flops have no scan twin and stay off the chains."
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
# Flip-flops are taken leaf by leaf: the cell that drives the clock pin, which
# is a leaf buffer once the tree is built and a root gate or the port before.
# A hop inside a leaf has no skew, so it needs no hold buffer. The leaves of
# a chain run up the west half of its area and back down the east half, in
# bands that alternate direction, so the chain starts and ends at the south
# edge where the scan pins are. Inside a leaf each step goes to the nearest
# flip-flop not yet taken. Flip-flops on the falling edge go last, after
# every rising-edge one, so no lockup latch is needed.
proc clock_leaf {inst} {
  lassign [net_driver [[$inst findITerm CLK] getNet]] kind driver
  if {$kind eq "cell"} {
    return [[$driver getInst] getName]
  }
  return $driver
}

proc serpentine {flops band_height upward} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst port edge x y
    set band [expr {int(floor($y / $band_height))}]
    lappend banded [list $band [expr {$band % 2 == ($upward ? 0 : 1) ? $x : -$x}] $flop]
  }
  set banded [lsort -real -index 1 $banded]
  set banded [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $banded]
  return [lmap entry $banded {lindex $entry 2}]
}

proc loop_order {flops band_height} {
  set ordered {}
  foreach edge {rise fall} {
    set group [lsearch -all -inline -index 2 $flops $edge]
    if {[llength $group] == 0} {
      continue
    }
    set group [lsort -real -index 3 $group]
    set half  [expr {([llength $group] + 1) / 2}]
    lappend ordered {*}[serpentine [lrange $group 0 [expr {$half - 1}]] $band_height 1]
    lappend ordered {*}[serpentine [lrange $group $half end] $band_height 0]
  }
  return $ordered
}

proc nearest_walk {flops x y} {
  set walk {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 3] - $x) + abs([lindex $flop 4] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend walk $flop
    lassign [lrange $flop 3 4] x y
  }
  return $walk
}

proc leaf_order {flops band_height} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves "[clock_leaf [lindex $flop 0]] [lindex $flop 2]" $flop
  }
  set centres {}
  dict for {key members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 3]}]
      set sum_y [expr {$sum_y + [lindex $flop 4]}]
    }
    set count [llength $members]
    lappend centres [list $key {} [lindex $key 1] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set ordered {}
  set x [lindex [lindex [lsort -real -index 3 $centres] 0] 3]
  set y 0.0
  foreach centre [loop_order $centres $band_height] {
    set walk [nearest_walk [dict get $leaves [lindex $centre 0]] $x $y]
    lappend ordered {*}$walk
    lassign [lrange [lindex $walk end] 3 4] x y
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port.
proc keep_end_off_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $chain $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 933 "A scan chain holds only synchronizer first stages."
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set core_flops   [lsearch -all -inline -index 1 $flops clk]
set apb_flops    [lsearch -all -inline -index 1 $flops pclk]
set other_flops  [llength $flops]
incr other_flops -[llength $core_flops]
incr other_flops -[llength $apb_flops]
if {$other_flops > 0} {
  utl::error FLW 934 "$other_flops scan flip-flops are clocked from neither clk nor pclk."
}

# Chains 0 to 6 split the clk flip-flops into strips of equal count from west
# to east, and chain 7 takes every pclk flip-flop.
set chains {}
set core_flops [lsort -real -index 3 $core_flops]
set strip [expr {int(ceil([llength $core_flops] / double($clk_chains)))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $strip}] [expr {($chain + 1) * $strip - 1}]]
  lappend chains [keep_end_off_synchronizer [leaf_order $members $band_height]]
}
lappend chains [keep_end_off_synchronizer [leaf_order $apb_flops $band_height]]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 935 "The design has no port $name."
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL: their tie cells are removed.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Stitched again after the tree, a scan output already has its port buffer:
# the buffer's input moves to the chain's new last flip-flop.
proc connect_output_port {name net} {
  set term [[ord::get_db_block] findBTerm $name]
  set port_net [$term getNet]
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
          set tie [[lindex [$old_net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
          }
        }
        return
      }
    }
  }
  free_output_port $name
  $term connect $net
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set inst [lindex $flop 0]
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [output_net $inst]
  }
  connect_output_port "scan_out\[$index\]" $previous
  puts [format "Scan chain %d: %4d flip-flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  incr index
}

# Stitched again after the tree, a scan net may keep a buffer of the first
# stitch that now drives nothing: such buffers go, and nets left empty too.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  if {[string match *_scan_q [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed > 0} {
  puts "Scan stitch: $removed buffers without loads removed."
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# scan_en drives one buffer per chain, each of which drives leaf buffers of
# 24 neighbouring flip-flops in chain order. It is built at the first stitch
# and kept when the chains are ordered again after the tree.
if {[$block findInst scan_en_chain0_buffer] ne "NULL"} {
  global_connect
  return
}
set scan_enable [port_net scan_en]
set vt          [lindex [split [[[lindex $flops 0 0] getMaster] getName] _] end]
set trunk_cell  [$db findMaster BUFx6f_ASAP7_75t_$vt]
set leaf_cell   [$db findMaster BUFx3_ASAP7_75t_$vt]

proc place_buffer {master name net_in net_out members} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net_out
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [center_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  $buffer setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

set index 0
set leaves 0
foreach chain $chains {
  set members [lmap flop $chain {lindex $flop 0}]
  set trunk_net [odb::dbNet_create $block "scan_en_chain$index"]
  place_buffer $trunk_cell "scan_en_chain${index}_buffer" $scan_enable $trunk_net $members

  for {set first 0} {$first < [llength $members]} {incr first $leaf_loads} {
    set group [lrange $members $first [expr {$first + $leaf_loads - 1}]]
    set leaf_net [odb::dbNet_create $block "scan_en_chain${index}_leaf$leaves"]
    place_buffer $leaf_cell "scan_en_chain${index}_leaf${leaves}_buffer" $trunk_net $leaf_net $group
    foreach inst $group {
      set pin [$inst findITerm SE]
      $pin disconnect
      $pin connect $leaf_net
    }
    incr leaves
  }
  incr index
}

# The clock gates' test enables get a buffer of their own, so that the port
# drives buffers alone.
set gate_pins {}
foreach pin [$scan_enable getITerms] {
  if {![string match scan_en_chain* [[$pin getInst] getName]]} {
    lappend gate_pins $pin
  }
}
if {[llength $gate_pins] > 0} {
  set gate_net [odb::dbNet_create $block scan_en_gates]
  foreach pin $gate_pins {
    $pin disconnect
  }
  place_buffer $leaf_cell scan_en_gates_buffer $scan_enable $gate_net \
    [lmap pin $gate_pins {$pin getInst}]
  foreach pin $gate_pins {
    $pin connect $gate_net
  }
}
puts "Scan enable: [llength $chains] chain buffers, $leaves leaf buffers and [llength $gate_pins] other loads behind one buffer."

# Supplies of the new buffers
global_connect
