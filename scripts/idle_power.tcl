# =============================================================================
# idle_power.tcl : standard-cell power, idle against full load
# =============================================================================

set coverage_min_pct 95.0

# Limit and goals that this corner and workload judge, empty where none.
# The release 3.0 goals (full load at most 19.4 mW, leakage at most
# 0.05446 mW) hold at the typical corner on the 8.8 Gb/s workload.
set corner           $::env(POWER_CORNER)
set ratio_limit_pct  $::env(RATIO_LIMIT_PCT)
set load_goal_mw     $::env(LOAD_GOAL_MW)
set leakage_goal_mw  $::env(LEAKAGE_GOAL_MW)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# The activity comes from the dump, so the clock only needs the period at
# which the workload ran
create_clock -name clk -period [expr {$::env(CLOCK_PERIOD_NS) * 1000.0}] [get_ports clk]

# Parasitics: extracted where a SPEF is given, else estimated from placement
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ($::env(SPEF_FILE))"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------
# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set failures 0
foreach window {load idle} vcd [list $::env(LOAD_VCD) $::env(IDLE_VCD)] {
  read_vcd -scope $::env(VCD_SCOPE) $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  regexp -line {^vcd\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  set pins     [expr {$annotated + $unannotated}]
  set coverage [expr {100.0 * $annotated / $pins}]

  puts "\n$window window: $vcd"
  report_power -digits 4
  set groups [sta::design_power [sta::cmd_scene]]
  set total  [lindex $groups 3]
  set macro  [lindex $groups 19]
  set pad    [lindex $groups 23]
  set cells($window) [expr {($total - $macro - $pad) * 1e3}]
  foreach group {sequential combinational clock} offset {4 8 12} {
    set power($window,$group) [expr {[lindex $groups [expr {$offset + 3}]] * 1e3}]
  }
  set power($window,leakage) [expr {([lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22]) * 1e3}]
  puts [format "%s: standard cells %.3f mW, macros %.3f mW, %.1f%% of %d pins annotated" \
    $window $cells($window) [expr {$macro * 1e3}] $coverage $pins]
  if {$coverage < $coverage_min_pct} {
    puts [format "ERROR: only %.1f%% of the pins have activity from the %s window" $coverage $window]
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Ratio
# -----------------------------------------------------------------------------
set ratio [expr {100.0 * $cells(idle) / $cells(load)}]
puts ""
puts "corner                 $corner, clk period $::env(CLOCK_PERIOD_NS) ns"
puts "parasitics             $parasitics"
puts [format "%-22s %10s %10s" "standard cells (mW)" "full load" "idle"]
foreach group {sequential combinational clock leakage} {
  puts [format "%-22s %10.3f %10.3f" $group $power(load,$group) $power(idle,$group)]
}
puts [format "full load              %8.3f mW" $cells(load)]
puts [format "idle                   %8.3f mW" $cells(idle)]
puts [format "leakage at full load   %8.4f mW" $power(load,leakage)]
puts [format "idle_power_ratio       %8.1f %%" $ratio]

if {$ratio_limit_pct ne ""} {
  puts [format "ratio limit            %8.1f %%" $ratio_limit_pct]
  if {$ratio > $ratio_limit_pct} {
    puts "idle power above the limit"
    incr failures
  }
}
if {$load_goal_mw ne "" && $cells(load) > $load_goal_mw} {
  puts [format "full-load goal of %.1f mW missed" $load_goal_mw]
  incr failures
}
if {$leakage_goal_mw ne "" && $power(load,leakage) > $leakage_goal_mw} {
  puts [format "leakage goal of %.4f mW missed" $leakage_goal_mw]
  incr failures
}
if {$failures > 0} {
  puts "IDLE POWER FAIL"
  exit 1
}
puts "IDLE POWER PASS"
