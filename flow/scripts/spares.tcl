# Spare cells by unit
set block [ord::get_db_block]
set db [ord::get_db]

# Placed cells by unit, the first level of their hierarchical name
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set dot [string first . $name]
  if {$dot <= 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend unit_cells [string range $name 0 [expr {$dot - 1}]] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group sites: the unit's cells are cut into columns of equal count, each column into
# rows of equal count, and a group goes to the middle cell of each piece. The sites
# then follow the unit's own cells, around macros and channels.
set sites {}
dict for {unit cells} $unit_cells {
  set count [llength $cells]
  if {$count < $spare_cells_per_group} {
    continue
  }
  set groups [expr {max($spare_group_minimum, int(round(double($count) / $spare_cells_per_group)))}]
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set columns [expr {min($groups, max(1, int(round(sqrt(double($groups) * $width / $height)))))}]

  set sorted [lsort -integer -index 0 $cells]
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $unit _] _]
  set group 0
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $sorted [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set slice [lsort -integer -index 1 $slice]
    set rows [expr {($column + 1) * $groups / $columns - $column * $groups / $columns}]
    for {set row 0} {$row < $rows} {incr row} {
      set first [expr {$row * [llength $slice] / $rows}]
      set last [expr {($row + 1) * [llength $slice] / $rows - 1}]
      lappend sites [list $unit ${label}_$group [lindex $slice [expr {($first + $last) / 2}]]]
      incr group
    }
  }
}

# Cells of a group in one row about its site, every input on the group's own tie-low
set core [$block getCoreArea]
set spares {}
set tie_nets {}
foreach site $sites {
  lassign $site unit prefix location
  lassign $location x y
  set members [list [list [$db findMaster $spare_tie] tie]]
  foreach {cell count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list [$db findMaster $cell] [string tolower [regsub {_ASAP7_75t_.*$} $cell {}]]_$i]
    }
  }
  set row_width 0
  foreach member $members {
    incr row_width [[lindex $member 0] getWidth]
  }
  set x [expr {min(max($x - $row_width / 2, [$core xMin]), [$core xMax] - $row_width)}]

  set low [odb::dbNet_create $block spare_${prefix}_low]
  lappend tie_nets $low
  foreach member $members {
    lassign $member master suffix
    set inst [odb::dbInst_create $block $master spare_${prefix}_$suffix]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($suffix eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr x [$master getWidth]
  }
}

# Supplies first: global_connect skips a dont_touch cell (ODB-0383), which would leave
# the spares unpowered. Cells and tie nets are then dont_touch, so that repair, tie
# fanout and the ECO leave them.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Groups by unit
set unit_groups [dict create]
foreach site $sites {
  dict incr unit_groups [string map {\\ ""} [lindex $site 0]]
}
dict for {unit groups} $unit_groups {
  puts "spares: $unit, $groups groups"
}
puts "spares: [expr {[llength $spares] - [llength $sites]}] cells and [llength $sites] tie cells in [llength $sites] groups"
