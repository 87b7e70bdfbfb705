# =============================================================================
# macro_margin.tcl : slack and delay margin of the SRAM paths
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# The timer cannot report a derate back, so the calls of the SDC are recorded
# while it is read. The scaled timing below multiplies what they set.
set sdc_derates {}
rename set_timing_derate sdc_timing_derate
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  uplevel 1 [list sdc_timing_derate {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_timing_derate {}
rename sdc_timing_derate set_timing_derate

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# The clock pin of a macro's read port: clk of a single-port macro, rclk of a
# register file
proc read_clock_pin {cell} {
  foreach name {clk rclk} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "no read clock pin on [get_full_name $cell]"
}

# Clock-to-output of a macro that launches the path, 0 for other startpoints
proc launch_delay {path_end delay} {
  set first [lindex [get_property $path_end points] 0]
  set pin [get_property $first pin]
  if {[get_property $pin is_port]} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $::macro_cells} {
    return 0.0
  }
  set clock_pin [read_clock_pin $cell]
  return [expr {[get_property $first arrival] - [get_property $clock_pin arrival_${delay}_rise]}]
}

# Worst slack and worst factor of one check. Each item is {slack macro_time pin}.
# The pin is that of the worst factor, or of the worst slack where no factor
# is asked for.
proc summarize {items with_factor} {
  set slack ""
  set factor ""
  set macro_time ""
  set worst_pin "-"
  foreach item $items {
    lassign $item path_slack path_time pin
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
      if {!$with_factor} {
        lassign [list $path_time $pin] macro_time worst_pin
      }
    }
    if {$with_factor && $path_time > 0.0} {
      set path_factor [expr {1.0 + $path_slack / $path_time}]
      if {$factor eq "" || $path_factor < $factor} {
        lassign [list $path_factor $path_time $pin] factor macro_time worst_pin
      }
    }
  }
  return [list [llength $items] $slack $macro_time $factor $worst_pin]
}

# Setup or hold at the macro inputs, with the check and any launching
# macro's clock-to-output as the macro's share of the path
proc input_check {pins delay} {
  set items {}
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_to $pins -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1] {
      set time [expr {[ps [$path_end margin]] + [launch_delay $path_end $delay]}]
      lappend items [list [get_property $path_end slack] $time \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return [summarize $items 1]
}

# Setup or hold of the paths launched at the read data pins, from the worst
# slack through each pin and its clock-to-output
proc output_check {pins delay with_factor} {
  set items {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock_pin [read_clock_pin $cell]
    set clock_arrival [get_property $clock_pin arrival_${delay}_rise]
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${delay}_$edge]
      if {[finite $slack]} {
        set time [expr {[get_property $pin arrival_${delay}_$edge] - $clock_arrival}]
        lappend items [list $slack $time [get_full_name $pin]]
      }
    }
  }
  return [summarize $items $with_factor]
}

# Min period of the clock pin, from the Liberty file of the macro, since the
# timer reports that check for the worst pin of the design alone
proc min_period {cell} {
  foreach lib $::env(LIB_FILES) {
    if {[file tail $lib] eq "$cell.lib"} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      if {[regexp {time_unit\s*:\s*"1ns"} $text] && [regexp {min_period\s*:\s*([0-9.]+)} $text -> value]} {
        return [expr {$value * 1000.0}]
      }
    }
  }
  error "no min_period for $cell in the Liberty files"
}

proc period_check {cells cell pattern} {
  set clock_pin [lindex [get_pins -of_objects [lindex $cells 0] -filter "name =~ $pattern"] 0]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] == 0} {
    error "no clock reaches [get_full_name $clock_pin]"
  }
  set period [get_property [lindex $clocks 0] period]
  set limit [min_period $cell]
  return [list [llength $cells] [expr {$period - $limit}] $limit [expr {$period / $limit}] \
    [get_full_name $clock_pin]]
}

# Pins held by a tie cell, which have no path: {pins tied pin}
proc tied_check {pins} {
  set tied 0
  foreach pin $pins {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied
    }
  }
  return [list [llength $pins] $tied [get_full_name [lindex $pins 0]]]
}

# Pin classes of each macro: class, pin pattern and kind of check
set pin_classes {
  fakeram_256x64 {
    address addr_in* input data wd_in* input enable ?e_in input
    clock clk period read rd_out* output
  }
  fakeregfile_128x64 {
    read_address raddr_in* input read_enable ren_in input
    write_address waddr_in* input write_data wdata_in* input write_enable wen_in input
    write_mask wmask_in* tied read_clock rclk period write_clock wclk period read rdata_out* output
  }
}

# Rows of one macro group: {class check paths slack macro_time factor pin}
proc measure {cells cell} {
  set rows {}
  foreach {class pattern kind} [dict get $::pin_classes $cell] {
    set pins [get_pins -of_objects $cells -filter "name =~ $pattern"]
    if {[llength $pins] == 0} {
      error "no pin $pattern on $cell"
    }
    switch $kind {
      input {
        lappend rows [list $class setup {*}[input_check $pins max]]
        lappend rows [list $class hold {*}[input_check $pins min]]
      }
      output {
        lappend rows [list $class setup {*}[output_check $pins max 1]]
        lappend rows [list $class hold {*}[output_check $pins min 0]]
      }
      period {
        lappend rows [list $class period {*}[period_check $cells $cell $pattern]]
      }
      tied {
        lassign [tied_check $pins] count tied pin
        lappend rows [list $class tied $tied "" "" "" $pin]
      }
    }
  }
  return $rows
}

# The value that the SDC set for the macro, or else for every cell
proc sdc_derate {cell early_late kind} {
  foreach call $::sdc_derates {
    set sides {}
    set kinds {}
    foreach flag $call {
      switch -- $flag {
        -early { lappend sides early }
        -late  { lappend sides late }
        -cell_delay - -cell_check - -net_delay { lappend kinds [string range $flag 1 end] }
      }
    }
    if {$sides eq ""} {
      set sides {early late}
    }
    if {$kinds eq ""} {
      set kinds {cell_delay net_delay}
    }
    if {$early_late ni $sides || $kind ni $kinds} {
      continue
    }
    set objects [lindex $call end]
    if {[finite $objects]} {
      set every_cell $objects
    } elseif {$cell in [lmap object $objects {get_name $object}]} {
      set own [lindex $call end-1]
    }
  }
  if {[info exists own]} {
    return $own
  }
  if {[info exists every_cell]} {
    return $every_cell
  }
  return 1.0
}

# -----------------------------------------------------------------------------
# Slack of each group and pin class
# -----------------------------------------------------------------------------
set groups {tables fakeregfile_128x64 banks fakeram_256x64}
set macro_cells [dict values $groups]

set setup_ps [ps [sta::worst_slack_cmd max]]
set hold_ps  [ps [sta::worst_slack_cmd min]]
puts [format "all paths: setup WNS %.3f ps, hold WNS %.3f ps" $setup_ps $hold_ps]

set results {}
dict for {group cell} $groups {
  set cells [get_cells -filter "ref_name == $cell"]
  if {[llength $cells] == 0} {
    error "no instance of $cell"
  }
  dict set results $group [measure $cells $cell]
}

# -----------------------------------------------------------------------------
# Timing with the macros scaled
# -----------------------------------------------------------------------------
# Each group is scaled by its smallest factor, so that its first path should
# reach 0 ps. A slower macro only helps hold out of it, and the timer does not
# derate the min period, so those rows set no scale.
set scales {}
set first_paths {}
dict for {group rows} $results {
  set scale ""
  foreach row $rows {
    lassign $row class check paths slack macro_time factor pin
    if {$check eq "period" || $factor eq ""} {
      continue
    }
    if {$scale eq "" || $factor < $scale} {
      set scale $factor
      dict set first_paths $group [list $check $pin]
    }
  }
  dict set scales $group $scale
  set cell [dict get $groups $group]
  foreach early_late {early late} {
    foreach kind {cell_delay cell_check} {
      set_timing_derate -$early_late -$kind [expr {$scale * [sdc_derate $cell $early_late $kind]}] \
        [get_lib_cells */$cell]
    }
  }
}

set scaled {}
dict for {group cell} $groups {
  dict set scaled $group [measure [get_cells -filter "ref_name == $cell"] $cell]
}

dict for {group first_path} $first_paths {
  lassign $first_path check pin
  puts "First path of the $group, scaled by [format %.4f [dict get $scales $group]]"
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -through [get_pins $pin] \
    -format full_clock_expanded -digits 3
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
proc cell_text {value format} {
  if {$value eq ""} {
    return "-"
  }
  return [format $format $value]
}

set stream [open $::env(MARGIN_OUT) w]
puts $stream "# mode $::env(MARGIN_MODE) corner $::env(MARGIN_CORNER)"
puts $stream [format "# all_paths setup_ps %.3f hold_ps %.3f" $setup_ps $hold_ps]
puts $stream [join {group class check paths slack_ps macro_ps factor pin scale scaled_slack_ps} "\t"]
dict for {group rows} $results {
  foreach row $rows scaled_row [dict get $scaled $group] {
    lassign $row class check paths slack macro_time factor pin
    puts $stream [join [list $group $class $check $paths [cell_text $slack %.3f] \
      [cell_text $macro_time %.3f] [cell_text $factor %.4f] $pin \
      [format %.4f [dict get $scales $group]] [cell_text [lindex $scaled_row 3] %.3f]] "\t"]
  }
}
puts $stream "# end"
close $stream
puts "written $::env(MARGIN_OUT)"
