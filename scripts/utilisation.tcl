# Utilisation of a database, fill and taps left out
proc fail {message} {
  puts "FAIL utilisation: $message"
  exit 1
}

if {![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)]} {
  fail "CHECK_DESIGN does not name a readable .odb"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $::env(CHECK_DESIGN)} message]} {
  fail "cannot read $::env(CHECK_DESIGN): $message"
}
if {[$db getChip] eq "NULL"} {
  fail "$::env(CHECK_DESIGN) holds no design"
}
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0.0 || $cells == 0} {
  fail "no core or no standard cells in $::env(CHECK_DESIGN)"
}
puts [format "utilisation %.2f%%: %d standard cells, %.1f um2 of cells, %.1f um2 of macros, core %.1f um2 (%s)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cells $cell_area $macro_area $core_area $::env(CHECK_DESIGN)]
