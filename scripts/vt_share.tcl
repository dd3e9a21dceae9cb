# Standard-cell Vt mix
proc fail {message} {
  puts "FAIL vt_share: $message"
  exit 1
}

if {![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)]} {
  fail "CHECK_DESIGN does not name a readable .odb or .v"
}
set design $::env(CHECK_DESIGN)
set max_slvt_pct 25.0
if {[info exists ::env(CHECK_MAX_SLVT_PCT)]} {
  set max_slvt_pct $::env(CHECK_MAX_SLVT_PCT)
}
if {![string is double -strict $max_slvt_pct]} {
  fail "CHECK_MAX_SLVT_PCT '$max_slvt_pct' is not a number"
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

# Kit suffixes: _SL is SLVT, _L is LVT, _R is RVT
set counts [dict create SLVT 0 LVT 0 RVT 0]
set left_out 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    fail "cell [$inst getName] has master $name, which names no Vt of the kit"
  }
  set vt [dict get {SL SLVT L LVT R RVT} $suffix]
  dict incr counts $vt
  incr cells
}
if {$cells == 0} {
  fail "no standard cells in $design"
}

# Share against the limit
puts "design: $design"
puts "standard cells: $cells ($left_out macros, taps, fill and decaps left out)"
foreach vt {SLVT LVT RVT} {
  set count [dict get $counts $vt]
  puts [format "  %-4s %7d  %6.2f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
set figures [format "SLVT %d of %d standard cells, %.2f%% (limit at most %.2f%%); LVT %.2f%%, RVT %.2f%%" \
  [dict get $counts SLVT] $cells $slvt_pct $max_slvt_pct \
  [expr {100.0 * [dict get $counts LVT] / $cells}] [expr {100.0 * [dict get $counts RVT] / $cells}]]
if {$slvt_pct > $max_slvt_pct} {
  fail $figures
}
puts "PASS vt_share: $figures"
