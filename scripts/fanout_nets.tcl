# High-fanout nets after routing
proc fail {message} {
  puts "FAIL fanout_nets: $message"
  exit 1
}

foreach variable {CHECK_DESIGN CHECK_SPEF} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "$variable does not name a readable file"
  }
}
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
if {$corner ni {SS FF}} {
  fail "CHECK_CORNER '$corner' is not SS or FF"
}
set min_loads 32
if {[info exists ::env(CHECK_MIN_LOADS)]} {
  set min_loads $::env(CHECK_MIN_LOADS)
}

# One corner a session, functional constraints
set script_dir [file dirname [file normalize [info script]]]
set ::env(SPD_SCRIPTS) [file join $script_dir .. flow scripts]
set ::env(SPD_SDC) [file join $script_dir .. flow sdc spd_engine.sdc]
set ::env(SPD_CORNERS) $corner
set ::env(SPD_MODE) func
source $::env(SPD_SCRIPTS)/load.tcl
set ::SPD_FLOW 0
set ::clock_tree_built 1
if {[catch {load_checkpoint $::env(CHECK_DESIGN)} message]} {
  fail "cannot load $::env(CHECK_DESIGN): $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  fail "cannot read $::env(CHECK_SPEF): $message"
}

# Nets by load count, clock nets left out
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads < $min_loads || $driver eq ""} {
    continue
  }
  set driver_pin [sta::find_pin [$driver getName]]
  if {$driver_pin eq "NULL" || $driver_pin eq "" || [sta::is_clock $driver_pin]} {
    continue
  }
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne ""} {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst_slew} {
        set worst_slew $slew
      }
    }
  }
  set slack [get_property $driver_pin slack_max]
  lappend rows [list [$net getName] $loads [[[$driver getInst] getMaster] getName] $worst_slew $slack]
}
# Table
puts "corner $corner, nets with at least $min_loads loads: [llength $rows]"
puts [format "%-48s %6s %-24s %10s %12s" net loads driver "slew (ps)" "slack (ps)"]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row name loads master slew slack
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    set slack_text [format "%.1f" $slack]
  } else {
    set slack_text "unconstrained"
  }
  puts [format "%-48s %6d %-24s %10.1f %12s" $name $loads $master $slew $slack_text]
}
