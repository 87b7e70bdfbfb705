# ==========================================================================
# synth.tcl : gatesyn synthesis of the whole engine
# ==========================================================================

set rtl_folder [expr {[llength $argv] ? [lindex $argv 0] : "rtl"}]
set flow_home  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform   $flow_home/platforms/asap7
set libs       $platform/lib/NLDM
set out        [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]

file mkdir $out
set_thread_count 3

# ==========================================================================
# Libraries
# ==========================================================================

# Slow corner. LVT comes first and sets the units (ps, fF). SLVT is there for
# late paths. The RVT buffers are read only for the ports' driving cell.
foreach vt {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                 $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                 $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libs/fakeregfile_128x64.lib $libs/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeregfile_128x64.lef \
         $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells barred
# The fractional drive strengths stay barred as in the platform's own list,
# and RVT serves only as the ports' driving cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Rising-edge flip-flops with a scan twin only, because the layout swaps every
# DFFHQN for an SDFH. DFFHQx4 has no twin, nor has any cell with a set or clear.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# ==========================================================================
# Design
# ==========================================================================

read_rtl -top usedom_cdr -parameter NUM_SLOTS=8 [lsort [glob $rtl_folder/*.v]]

# Registers keep their names and values, so that the sign-off check of the
# netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/usedom_cdr_func.sdc

# The root clock gates are instantiated and stay as placed
set_dont_touch [get_cells -hierarchical *.u_icg]

# ==========================================================================
# Synthesis
# ==========================================================================

synthesize -effort high -stages $out/stages

write_netlist $out/usedom_cdr.v

# ==========================================================================
# Reports
# ==========================================================================

report_results                     > $out/results.rpt
report_cell_usage -flat            > $out/cell_usage.rpt
report_checks -group_path_count 20 > $out/paths.rpt
report_estimate -path_count 4      > $out/estimate.rpt

# Cell census by kind and threshold
set count  [dict create all 0 lvt 0 slvt 0 flops 0 gates 0 macros 0]
set area   [dict create cells 0.0 slvt 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set size   [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    dict incr count all
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr count slvt
        dict set area slvt [expr {[dict get $area slvt] + $size}]
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr count lvt
    }
    if {[string match DFF* $master]} { dict incr count flops }
    if {[string match ICG* $master]} { dict incr count gates }
}

set report [open $out/census.rpt w]
puts $report [format "%-28s %10s" "standard cells"     [dict get $count all]]
puts $report [format "%-28s %10s" "  LVT"              [dict get $count lvt]]
puts $report [format "%-28s %10s" "  SLVT"             [dict get $count slvt]]
puts $report [format "%-28s %10s" "flip-flops"         [dict get $count flops]]
puts $report [format "%-28s %10s" "clock gates"        [dict get $count gates]]
puts $report [format "%-28s %10s" "macros"             [dict get $count macros]]
puts $report [format "%-28s %10.1f" "cell area (um2)"  [dict get $area cells]]
puts $report [format "%-28s %10.1f" "macro area (um2)" [dict get $area macros]]
puts $report [format "%-28s %10.1f" "SLVT share of cells (%)" \
    [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count all])}]]
puts $report [format "%-28s %10.1f" "SLVT share of area (%)" \
    [expr {100.0 * [dict get $area slvt] / max(1.0, [dict get $area cells])}]]
puts $report [format "%-28s %10.1f" "worst slack, ideal (ps)" [worst_slack -max]]
close $report
