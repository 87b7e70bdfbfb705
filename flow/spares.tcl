# =============================================================================
# spares.tcl : spare-cell groups for metal-only changes
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Group content and grid
# -----------------------------------------------------------------------------
# Every group holds the cells below in RVT, stacked in four rows, so that a
# group fits the 2.9 um channel between the capture banks and the strips
# beside the tables. All inputs are on the group's own tie-low cell, which
# ends the last row, and every output is open.
set spare_vt    R
set spare_rows {
  {flop SDFHx1 1}
  {flop SDFHx1 1}
  {nand NAND2x1 2 nor NOR2x1 2}
  {inv INVx1 2 buf BUFx2 1 aoi AOI21x1 1 oai OAI21x1 1}
}
set tie_cell TIELOx1

# An 8 x 6 grid over the core puts every point within 13.8 um of a grid
# point. Each group takes the free place nearest its grid point, which for a
# point under a macro lies beside the macro.
set grid_columns 8
set grid_rows    6

# -----------------------------------------------------------------------------
# Masters
# -----------------------------------------------------------------------------
proc spare_master {cell vt} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 991 "No master ${cell}_ASAP7_75t_$vt for the spare cells."
  }
  return $master
}

set group_rows {}
set group_width 0
foreach cells $spare_rows {
  set masters {}
  set width 0
  foreach {kind cell count} $cells {
    for {set index 0} {$index < $count} {incr index} {
      set master [spare_master $cell $spare_vt]
      set kinds [lsearch -all -index 0 -glob [concat {*}$group_rows $masters] $kind*]
      lappend masters [list $kind[llength $kinds] $master]
      incr width [$master getWidth]
    }
  }
  lappend group_rows $masters
  set group_width [expr {max($group_width, $width)}]
}
set tie_master [spare_master $tie_cell $spare_vt]
lappend masters [list tie $tie_master]
lset group_rows end $masters
set group_width [expr {max($group_width, $width + [$tie_master getWidth])}]

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# Rows already stop a halo short of each macro. Taps are the only cells
# placed so far, and each spare group added joins the occupied intervals.
proc row_key {row} {
  return [lindex [$row getOrigin] 1]
}

# The flow sources this file inside a procedure, so the intervals are kept
# in a global.
set ::spare_occupied [dict create]
foreach row [$block getRows] {
  dict set ::spare_occupied [$row getName] {}
}
proc occupy {x_low x_high y_low} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y_low && $x_low < [$box xMax] && $x_high > [$box xMin]} {
      dict lappend ::spare_occupied [$row getName] [list $x_low $x_high]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box xMax] [$box yMin]
  }
}

# Free intervals of a row, and of two rows together
proc free_gaps {row} {
  set box   [$row getBBox]
  set spans [lsort -integer -index 0 [dict get $::spare_occupied [$row getName]]]
  set gaps {}
  set start [$box xMin]
  foreach span $spans {
    lassign $span low high
    if {$low > $start} {
      lappend gaps [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < [$box xMax]} {
    lappend gaps [list $start [$box xMax]]
  }
  return $gaps
}

proc common_gaps {lower upper} {
  set gaps {}
  foreach a $lower {
    foreach b $upper {
      set low  [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend gaps [list $low $high]
      }
    }
  }
  return $gaps
}

# Start x on the site grid nearest a group centred on center_x, or "" where
# no gap is wide enough
proc nearest_start {gaps center_x width site origin} {
  set best ""
  foreach gap $gaps {
    lassign $gap low high
    set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
    if {$high - $first < $width} {
      continue
    }
    set x [expr {$center_x - $width / 2}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    set x [expr {max($first, min($x, $first + (($high - $width - $first) / $site) * $site))}]
    if {$best eq "" || abs($x + $width / 2 - $center_x) < abs($best + $width / 2 - $center_x)} {
      set best $x
    }
  }
  return $best
}

# Stacks of as many touching rows as a group has, lowest first
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_stacks {}
foreach row [$block getRows] {
  set stacks [list [list $row]]
  for {set level 1} {$level < [llength $group_rows]} {incr level} {
    set taller {}
    foreach stack $stacks {
      set top [[[lindex $stack end] getBBox] yMax]
      if {[dict exists $rows_by_y $top]} {
        foreach upper [dict get $rows_by_y $top] {
          lappend taller [concat $stack [list $upper]]
        }
      }
    }
    set stacks $taller
  }
  lappend row_stacks {*}$stacks
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
set core        [$block getCoreArea]
set cell_width  [expr {double([$core dx]) / $grid_columns}]
set cell_height [expr {double([$core dy]) / $grid_rows}]
set groups 0
set spare_area 0.0

for {set column 0} {$column < $grid_columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set center_x [expr {round([$core xMin] + ($column + 0.5) * $cell_width)}]
    set center_y [expr {round([$core yMin] + ($grid_row + 0.5) * $cell_height)}]

    # The free place nearest the grid point, over every stack of rows
    set best ""
    foreach stack $row_stacks {
      set gaps [free_gaps [lindex $stack 0]]
      foreach row [lrange $stack 1 end] {
        set gaps [common_gaps $gaps [free_gaps $row]]
      }
      set lowest [lindex $stack 0]
      set site [[$lowest getSite] getWidth]
      set x [nearest_start $gaps $center_x $group_width $site [[$lowest getBBox] xMin]]
      if {$x eq ""} {
        continue
      }
      set middle [expr {([[$lowest getBBox] yMin] + [[[lindex $stack end] getBBox] yMax]) / 2}]
      set distance [expr {abs($x + $group_width / 2 - $center_x) + abs($middle - $center_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $stack $x]
      }
    }
    if {$best eq ""} {
      utl::error FLW 992 "No free place for a spare group of [expr {double($group_width) / $dbu}] um."
    }
    lassign $best distance stack x_start
    set stem "spare_c${column}_r${grid_row}"
    set tie_net [odb::dbNet_create $block ${stem}_tie_lo]
    set instances {}
    foreach row $stack masters $group_rows {
      set x $x_start
      set y [[$row getBBox] yMin]
      foreach entry $masters {
        lassign $entry kind master
        set inst [odb::dbInst_create $block $master ${stem}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr x [$master getWidth]
        lappend instances $inst
      }
      occupy $x_start [expr {$x_start + $group_width}] $y
    }
    foreach inst $instances {
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || [string match TIE* [[$inst getMaster] getName]]} {
          $pin connect $tie_net
        }
      }
      # Flip-flops stay free of the flag, which the tree builder refuses.
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    incr groups
    if {$distance > 0} {
      puts [format "Spare group %s placed %.1f um from its grid point" $stem [expr {double($distance) / $dbu}]]
    }
  }
}

global_connect
puts [format "Spare cells: %d groups, %.1f um2" $groups $spare_area]
