# CI checks after placement
source $::env(SPD_SCRIPTS)/load.tcl
set ::SPD_FLOW $::env(SPD_FLOW)
read_db $::env(SPD_IN)
set block [ord::get_db_block]
set failures {}
set label "mode $::env(SPD_MODE), flow $::SPD_FLOW"

# Constraints
utl::teeStringBegin
read_sdc $::env(SPD_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc ($label): $line"
  }
}
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  lappend failures "check_setup ($label):\n$setup_report"
}

# Macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]; its clock end must face south"
  }
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros, expected 8"
}
foreach a $macros {
  foreach b $macros {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}

# Supply connections
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more unconnected supply pins"
}
# The grid check takes the fixed cells only, because standard cells are not on rows yet.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "ci_checks ($label): [llength $failures] failures"
}
puts "ci_checks ($label): constraints, macros and supplies pass"
