# =============================================================================
# scan_chains.tcl : length and polarity of each scan chain
# =============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block  [ord::get_db_block]
set chains 8

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------
# Each chain is followed backwards from its scan_out, through the QN and SI
# pins of the scan flip-flops and through any buffer or inverter that repair
# put on the way. Every SDFH inverts, since it has only QN.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set inverters 0
  while {$net ne "NULL" && $flops < 100000} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        if {[$term getName] eq "scan_in\[$index\]"} {
          return [list $flops $inverters ""]
        }
        return [list $flops $inverters "reaches the port [$term getName]"]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $flops $inverters "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set pin  [[$driver getMTerm] getName]
    if {[string match SDF* $cell] && $pin eq "QN"} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $flops $inverters "meets [$inst getName] ($cell/$pin)"]
    }
  }
  return [list $flops $inverters "SI pin left open"]
}

# An unused spare flip-flop, whose clock is on its tie cell, is on no chain.
# A spare flip-flop that a metal-only change took is on one.
proc tied_clock {inst} {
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

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] &&
      !([string match spare_* [$inst getName]] && [tied_clock $inst])} {
    incr scan_flops
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set failures    0
set chained     0
set clk_chains  7
set clk_lengths {}
set balance_pct 1.0
set plusargs {}
puts "chain  flip-flops  inverters  scan_out"
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $index] flops inverters fault
  set invert [expr {($flops + $inverters) % 2}]
  if {$fault ne ""} {
    incr failures
    puts [format "%5d  %10d  %9d  broken: %s" $index $flops $inverters $fault]
  } else {
    puts [format "%5d  %10d  %9d  %s" $index $flops $inverters \
      [expr {$invert ? "inverted" : "true"}]]
  }
  incr chained $flops
  lappend plusargs "+chain${index}_length=$flops" "+chain${index}_invert=$invert"
  if {$index < $clk_chains} {
    lappend clk_lengths $flops
  }
}

if {$chained != $scan_flops} {
  incr failures
  puts "$chained of $scan_flops scan flip-flops are on a chain"
}

# The clk chains differ in length by at most 1%.
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest  [tcl::mathfunc::max {*}$clk_lengths]
set spread   [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "clk chains: %d to %d flip-flops, %.2f%% apart (at most %.0f%%)" $shortest $longest $spread $balance_pct]
if {$spread > $balance_pct} {
  incr failures
}

set file [open $::env(CHAINS_FILE) w]
puts $file [join $plusargs "\n"]
close $file

if {$failures > 0} {
  puts "SCAN CHAINS FAIL"
  exit 1
}
puts "SCAN CHAINS PASS: $chained flip-flops on $chains chains"
