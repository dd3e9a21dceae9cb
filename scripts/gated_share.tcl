# Gated flip-flop share
proc fail {message} {
  puts "FAIL gated_share: $message"
  exit 1
}

if {![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)]} {
  fail "CHECK_DESIGN does not name a readable .odb or .v"
}
set design $::env(CHECK_DESIGN)
set min_pct 90.0
if {[info exists ::env(CHECK_MIN_PCT)]} {
  set min_pct $::env(CHECK_MIN_PCT)
}
if {![string is double -strict $min_pct]} {
  fail "CHECK_MIN_PCT '$min_pct' is not a number"
}

# Libraries from the flow
set script_dir [file dirname [file normalize [info script]]]
set ::env(SPD_SCRIPTS) [file join $script_dir .. flow scripts]
if {[catch {source $::env(SPD_SCRIPTS)/load.tcl} message]} {
  fail "cannot load the flow's libraries: $message"
}
if {[string match *.odb $design]} {
  set loaded [catch {read_db $design} message]
} elseif {[string match *.v $design]} {
  set loaded [catch {
    read_physical_libraries
    read_verilog $design
    link_design spd_engine
  } message]
} else {
  fail "$design is neither .odb nor .v"
}
if {$loaded != 0} {
  fail "cannot load $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# What drives a clock pin, back through buffers and inverters: icg, port, tied, open or other
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return open
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return icg
    }
    if {[string match TIE* $master]} {
      return tied
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return other
    }
    set iterm NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} {
      return other
    }
  }
  return other
}

# Flops by clock source
set counts [dict create icg 0 port 0 tied 0 open 0 other 0]
set ungated_by_unit [dict create]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    fail "flip-flop [$inst getName] ($master) has no CLK pin"
  }
  set source [clock_source $clock_pin]
  dict incr counts $source
  if {$source ne "icg"} {
    set name [string map {\\ ""} [$inst getName]]
    set unit top
    if {[string first . $name] > 0} {
      set unit [lindex [split $name .] 0]
    }
    dict incr ungated_by_unit $unit
  }
}
if {$flops == 0} {
  fail "no flip-flops in $design"
}

# Share against the limit
set gated [dict get $counts icg]
set share [expr {100.0 * $gated / $flops}]
puts "design: $design"
puts "flip-flops: $flops"
puts "gated (clock from an ICG through buffers): $gated"
puts [format "ungated: %d from the clk port, %d from other logic, %d tied off (spare flops), %d with an open clock" \
  [dict get $counts port] [dict get $counts other] [dict get $counts tied] [dict get $counts open]]
foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_unit] 0 9] {
  puts "  ungated in $unit: $count"
}
set figures [format "%d of %d flip-flops behind an ICG, %.2f%% (limit at least %.2f%%)" $gated $flops $share $min_pct]
if {$share < $min_pct} {
  fail $figures
}
puts "PASS gated_share: $figures"
