# Insertion delay to every sink
proc fail {message} {
  puts "FAIL insertion_delay: $message"
  exit 1
}

if {![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)]} {
  fail "CHECK_DESIGN does not name a readable .odb"
}
set design $::env(CHECK_DESIGN)
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
if {$corner ni {SS FF}} {
  fail "CHECK_CORNER '$corner' is not SS or FF"
}
set max_ps 350.0
if {[info exists ::env(CHECK_MAX_PS)]} {
  set max_ps $::env(CHECK_MAX_PS)
}
if {![string is double -strict $max_ps]} {
  fail "CHECK_MAX_PS '$max_ps' is not a number"
}

# One corner, functional constraints with scan_en held at 0
set script_dir [file dirname [file normalize [info script]]]
set ::env(SPD_SCRIPTS) [file join $script_dir .. flow scripts]
set ::env(SPD_SDC) [file join $script_dir .. flow sdc spd_engine.sdc]
set ::env(SPD_CORNERS) $corner
set ::env(SPD_MODE) func
if {[catch {source $::env(SPD_SCRIPTS)/load.tcl} message]} {
  fail "cannot load the flow's libraries: $message"
}
set ::SPD_FLOW 0
set ::clock_tree_built 1
if {[catch {load_checkpoint $design} message]} {
  fail "cannot load $design: $message"
}
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  fail "the constraints define no clock clk"
}
set_propagated_clock $clock
if {[info exists ::env(CHECK_SPEF)]} {
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    fail "cannot read $::env(CHECK_SPEF): $message"
  }
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Before clock tree synthesis the clk port drives the clock gates and flip-flops itself
set root_fanout_limit 16
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "$design has no connected clk port"
}
set root_fanout [llength [[$clock_port getNet] getITerms]]
if {$root_fanout > $root_fanout_limit} {
  fail "the clk port drives $root_fanout pins directly, so $design has no clock tree; run it after clock tree synthesis"
}

# Flop, latch and SRAM sinks
# Spare flops have their clock tied low
set sinks {}
set spare_sinks 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    incr spare_sinks
  } else {
    lappend sinks $pin
  }
}
set flop_sinks [llength $sinks]
foreach pin [get_pins -hierarchical */clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    lappend sinks $pin
  }
}
set macro_sinks [expr {[llength $sinks] - $flop_sinks}]
if {$flop_sinks == 0 || $macro_sinks == 0} {
  fail "found $flop_sinks flip-flop and $macro_sinks SRAM clock pins"
}

sta::find_timing -full_update

# Latency of a sink: late arrival of its rising clock pin from the rising edge of clk at time 0
set clock_edge " [get_property $clock name] ^ "
set latencies {}
set unclocked 0
foreach pin $sinks {
  set latency ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first $clock_edge " [$path tag] "] >= 0} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latency eq "" || $arrival > $latency} {
        set latency $arrival
      }
    }
  }
  $paths finish
  if {$latency eq ""} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "no clock arrival at [get_full_name $pin]"
    }
    continue
  }
  lappend latencies [list $latency [get_full_name $pin]]
}
if {$unclocked > 0} {
  fail "$unclocked of [llength $sinks] sinks have no arrival from the rising edge of clk"
}

# Figures against the limit
set sorted [lsort -real -index 0 $latencies]
lassign [lindex $sorted 0] minimum minimum_pin
lassign [lindex $sorted end] maximum maximum_pin
set total 0.0
foreach entry $latencies {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $latencies]}]
set skew [expr {$maximum - $minimum}]
puts "design: $design, corner $corner, parasitics $parasitics, clk port fanout $root_fanout"
puts "sinks: $flop_sinks flip-flop CLK pins, $macro_sinks SRAM clk pins; $spare_sinks spare flops left out"
puts [format "minimum %.1f ps at %s" $minimum $minimum_pin]
puts [format "maximum %.1f ps at %s" $maximum $maximum_pin]
set figures [format "insertion delay at %s (late arrivals): mean %.1f ps, maximum %.1f ps (limit %.1f ps), skew %.1f ps over %d sinks" \
  $corner $mean $maximum $max_ps $skew [llength $latencies]]
if {$maximum > $max_ps} {
  fail $figures
}
puts "PASS insertion_delay: $figures"
