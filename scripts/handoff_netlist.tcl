# =============================================================================
# handoff_netlist.tcl : netlist, SDC and SPEF timed together
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design usedom_cdr
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set failures 0

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------
# Every net with a load must carry parasitics of the SPEF. Unused outputs
# (full adders' unused carries, tie cells without a load) and unread ports
# have no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -of_objects $pin]
  } else {
    set net [get_nets $name]
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads > 0} {
    puts "ERROR: net [get_full_name $net] has $loads loads and no parasitics"
    incr unannotated
  } else {
    incr unloaded
  }
}
puts "unannotated drivers: $unannotated with loads, $unloaded without"
if {$unannotated > 0} {
  incr failures
}

# -----------------------------------------------------------------------------
# Constraints and slack
# -----------------------------------------------------------------------------
# The functional mode launches nothing into the scan inputs and the reset
# synchronizers, so their endpoints are counted but not failed.
# The spare flip-flops have their clock pins on a tie cell, so they are the
# only unclocked registers allowed.
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set kept {}
set spare_clocks 0
set in_unclocked 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unclocked register/latch pins} $line]} {
    set in_unclocked 1
    continue
  }
  if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    if {[string match spare_*/CLK $pin_name]} {
      incr spare_clocks
      continue
    }
    lappend kept "unclocked: $pin_name"
    continue
  }
  set in_unclocked 0
  lappend kept $line
}
puts "unclocked spare flip-flops: $spare_clocks"
set setup_report [join $kept "\n"]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  puts "ERROR: check_setup reports constraint faults"
  incr failures
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set open_report [sta::redirect_string_end]
if {![regexp {There are (\d+) unconstrained endpoints} $open_report -> open_endpoints]} {
  set open_endpoints 0
}
puts "unconstrained endpoints: $open_endpoints"

set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup WNS %8.1f ps" $setup_ps]
puts [format "hold WNS  %8.1f ps" $hold_ps]
if {$setup_ps < 0.0 || $hold_ps < 0.0} {
  puts "ERROR: the views do not meet timing"
  incr failures
}

# SRAM inputs, whose views are typical only
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
set macro_path [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 1]
if {[llength $macro_path] > 0} {
  puts [format "SRAM input hold WNS %6.1f ps, at %s" [get_property $macro_path slack] \
    [get_full_name [get_property $macro_path endpoint]]]
} else {
  puts "SRAM input hold: no timed path in this mode"
}

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

if {$failures > 0} {
  puts "HANDOFF NETLIST FAIL"
  exit 1
}
puts "HANDOFF NETLIST PASS"
