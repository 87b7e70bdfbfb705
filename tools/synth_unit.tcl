# ===========================================================================
# synth_unit.tcl : synthesis of one unit at the SS corner
# ===========================================================================

# gatesyn tools/synth_unit.tcl TOP "FILES" SDC OUT_DIR [THREADS]

if {[llength $argv] < 4} {
  error "usage: gatesyn tools/synth_unit.tcl TOP FILES SDC OUT_DIR \[THREADS\]"
}

lassign $argv top source_files sdc_file out_dir threads

if {$threads eq ""} {
  set threads 4
}

file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT first, since the first library sets the units. The macros come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library in $lib_dir, found [llength $found]"
    }
    read_liberty $found
  }
}

read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Wires from the technology and the kit's layer parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# The flow's exclusions for this kit, no clock gates of synthesis's own, and
# flip-flops only where layout has a scan twin for them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set_thread_count $threads

# Aim at 90% of the period, to leave room for what layout loses. An SLVT cell
# counts as 30% larger than its LVT twin, so that SLVT goes only to the paths
# that need it (the specification's limit is 28% of cells).
set_layout_estimate -figures {aim 0.9 leak_price 0.3}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -language 1364-2005 {*}$source_files
read_sdc $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize
write_netlist $out_dir/$top.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_checks -path_count 20 -digits 1 > $out_dir/timing.rpt
report_checks -path_count 1000 -format end -digits 1 > $out_dir/endpoints.rpt
report_wns -digits 1 > $out_dir/wns.rpt
report_tns -digits 1 > $out_dir/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.rpt
report_cell_usage > $out_dir/cells.rpt

# Threshold mix: ASAP7 SLVT cell names end in _SL. Macros are counted apart.
set cell_count 0
set slvt_count 0
set register_count 0
set macro_count 0
set cell_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macro_count
    continue
  }
  set ref [get_property $cell ref_name]
  incr cell_count
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match *_SL $ref]} {
    incr slvt_count
  }
  if {[string match DFF* $ref]} {
    incr register_count
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary "top          $top"
puts $summary "wns_ps       [format %.1f [worst_slack -max]]"
puts $summary "tns_ps       [format %.1f [total_negative_slack -max]]"
puts $summary "cells        $cell_count"
puts $summary "cell_area    [format %.2f $cell_area]"
puts $summary "registers    $register_count"
puts $summary "macros       $macro_count"
puts $summary "slvt_cells   $slvt_count"
puts $summary [format "slvt_share   %.1f%%" [expr {$cell_count > 0 ? 100.0 * $slvt_count / $cell_count : 0.0}]]
close $summary
