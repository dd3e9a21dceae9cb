# North macro row

# Memories by kind and lane
set memory_kind [dict create fakeram7_256x256 cov fakeram_256x128 coef fakeram_256x64 hist]
set memories [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $memory_kind $master]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {lanes?\\?\[(\d+)} $name -> lane]} {
    error "macros: no lane index in instance name $name"
  }
  dict lappend memories [dict get $memory_kind $master]$lane $inst
}
foreach key {cov0 coef0 hist0 cov1 coef1 hist1} count {1 1 2 1 1 2} {
  if {![dict exists $memories $key] || [llength [dict get $memories $key]] != $count} {
    error "macros: expected $count instance(s) of $key, found [expr {[dict exists $memories $key] ? [llength [dict get $memories $key]] : 0}]"
  }
}

# HIST A above HIST B
proc hist_pair {instances} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# Channel widths: the rest of the core width, split by the pins that face each
# channel (lane channels: COV and COEF, 768 data pins; centre: four HIST, 512).
set back_gap 0.432
set track_pitch 0.048
set lane_share 3.0
set centre_share 2.0
set macro_width 0.0
foreach key {cov0 coef0 hist0 cov1 coef1 hist1} {
  set macro_width [expr {$macro_width + [width_of [lindex [dict get $memories $key] 0]]}]
}
set spare [expr {$core_urx - $core_llx - $macro_width - 2 * $back_gap}]
set share_unit [expr {$spare / (2 * $lane_share + $centre_share)}]
set lane_channel [expr {floor($lane_share * $share_unit / $site_width) * $site_width}]
set centre_channel [expr {$spare - 2 * $lane_channel}]
if {$lane_channel < $minimum_channel || $centre_channel < $minimum_channel} {
  error "macros: channels of $lane_channel and $centre_channel um are below $minimum_channel um"
}

# Columns from west to east: COV0, channel, COEF0 and HIST0, centre channel, HIST1 and
# COEF1, channel, COV1. Pins lie on the west edge at R0. MX keeps them west with the
# clock end south, and R180 turns them east, so that each channel faces two pin edges.
set columns [list \
  [list cov0 R180 0.0] \
  [list coef0 MX $lane_channel] \
  [list hist0 R180 $back_gap] \
  [list hist1 MX $centre_channel] \
  [list coef1 R180 $back_gap] \
  [list cov1 MX $lane_channel]]

set x $core_llx
foreach column $columns {
  lassign $column key orientation gap
  set x [expr {$x + $gap}]
  set instances [dict get $memories $key]
  if {[string match hist* $key]} {
    set instances [hist_pair $instances]
  }
  set y $core_ury
  foreach inst $instances {
    set y [expr {$y - [height_of $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    # place_macro puts the pins on tracks, which can lift the macro past the core edge.
    set box [$inst getBBox]
    if {[um [$box yMax]] > $core_ury} {
      $inst setPlacementStatus NONE
      place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $track_pitch}]] -orientation $orientation
      set box [$inst getBBox]
    }
    $inst setPlacementStatus FIRM
    set y [expr {[um [$box yMin]] - $stack_gap}]
    puts [format "macro %-8s %-40s %-6s at (%.3f %.3f) to (%.3f %.3f)" $key [$inst getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set x [expr {$x + [width_of [lindex $instances 0]]}]
}
puts [format "macros: lane channels %.3f um, centre channel %.3f um" $lane_channel $centre_channel]

# The channels get no placement blockage. The global route of the placed design shows no
# overflow there, and the detailed placer takes a partial (max-density) blockage as a
# full one, so it could not legalise the capture registers that global placement put in
# the channels.
