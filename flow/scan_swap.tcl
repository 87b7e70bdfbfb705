# =============================================================================
# scan_swap.tcl : flip-flops to scan flip-flops
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "The port scan_en drives no net."
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# A scan flip-flop SDFH (SDFL) stores SE ? SI : D and has only QN. Plain DFFHQN
# maps to it pin for pin. DFFHQx4 has Q, so its D gets an inverter and QN then
# carries the old Q. SI stays open here and is stitched after placement.
set swapped    0
set inverted   0
set left_alone {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(.*)$} [$master getName] -> edge negated drive vt]} {
    if {[string match DFF* [$master getName]]} {
      lappend left_alone "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend left_alone "[$inst getName] ([$master getName])"
    continue
  }

  set name   [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status

  if {$negated eq "N"} {
    [$scan findITerm D] connect $data
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_d]
    set data_n   [odb::dbNet_create $block ${name}_scan_d]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $data_n
    [$scan findITerm D] connect $data_n
    incr inverted
  }
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flip-flops now scan flip-flops, $inverted of them behind a data inverter."
foreach entry $left_alone {
  utl::warn FLW 912 "No scan twin for $entry; it stays out of the chains."
}
