# Floorplan and scan targets
source [file dirname [info script]]/../flow/settings.tcl

# Targets
set target_utilisation 0.54
set utilisation_tolerance 0.005
set target_aspect 1.5
set aspect_tolerance 0.002
# Frozen outline in um
set target_core {263.25 175.50}
set target_die {266.49 177.66}
set outline_tolerance 0.001
set minimum_halo 2.0
set minimum_channel 14.0
set flush_tolerance 0.05
set clock_centre_tolerance 2.0
set target_chains 8
set top_routing_layer M7

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "pass: $message"
}

proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "check_floorplan: $variable does not name a readable database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  if {[$db getChip] eq "NULL"} {
    error "check_floorplan: $::env($variable) holds no design"
  }
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_of {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

proc layer_number {block name} {
  set layer [[[$block getDb] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check_floorplan: no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Utilisation at the floorplan
set floorplan [open_block CHECK_FLOORPLAN]
set used 0.0
foreach inst [$floorplan getInsts] {
  set used [expr {$used + [area_of $floorplan [$inst getMaster]]}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[microns $floorplan [$core dx]] * [microns $floorplan [$core dy]]}]
if {$core_area <= 0} {
  fail "floorplan has no core"
  set core_area 1.0
}
set measured_utilisation [expr {$used / $core_area}]
# A netlist may fill the frozen outline to at most the 54% it was sized to at RTL
# freeze. A lower fill passes and is reported.
if {$measured_utilisation > $target_utilisation + $utilisation_tolerance} {
  fail [format "floorplan utilisation %.2f%%, above the %.0f%% that the frozen outline was sized to" \
    [expr {100 * $measured_utilisation}] [expr {100 * $target_utilisation}]]
} else {
  pass [format "floorplan utilisation %.2f%% of the frozen outline (sized to %.0f%% at RTL freeze)" \
    [expr {100 * $measured_utilisation}] [expr {100 * $target_utilisation}]]
}
if {$utilisation != $target_utilisation} {
  fail "flow setting utilisation $utilisation, target $target_utilisation"
}

# Aspect of die and core
set block [open_block CHECK_PLACED]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  if {abs($ratio - $target_aspect) > $aspect_tolerance * $target_aspect} {
    fail [format "%s aspect %.4f, target %.1f" $name $ratio $target_aspect]
  } else {
    pass [format "%s %.3f x %.3f um, aspect %.4f" $name [microns $block [$box dx]] [microns $block [$box dy]] $ratio]
  }
}
if {$aspect != $target_aspect} {
  fail "flow setting aspect $aspect, target $target_aspect"
}

# Frozen outline
foreach {name box target} [list die $die $target_die core $core $target_core] {
  lassign $target width height
  set measured_width [microns $block [$box dx]]
  set measured_height [microns $block [$box dy]]
  if {abs($measured_width - $width) > $outline_tolerance || abs($measured_height - $height) > $outline_tolerance} {
    fail [format "%s %.3f x %.3f um, frozen outline %.2f x %.2f um" $name $measured_width $measured_height $width $height]
  } else {
    pass [format "%s matches the frozen outline" $name]
  }
}

# Macro row, orientation and channels
set core_top [microns $block [$core yMax]]
set core_centre [microns $block [expr {([$core xMin] + [$core xMax]) / 2}]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns $block [$box xMin]]
  set x1 [microns $block [$box xMax]]
  set y0 [microns $block [$box yMin]]
  set y1 [microns $block [$box yMax]]
  set orient [$inst getOrient]
  set name [$inst getName]
  switch $orient {
    MX { set pin_edge west }
    R180 { set pin_edge east }
    default {
      set pin_edge none
      fail "macro $name has orientation $orient, clock end not south"
    }
  }
  if {[regexp {lanes?\\?\[(\d+)} $name -> lane]} {
    set west_half [expr {$x1 <= $core_centre}]
    if {($lane == 0) != $west_half} {
      fail "macro $name of lane $lane is in the wrong half"
    }
  } else {
    fail "macro $name has no lane index"
  }
  lappend macros [list $name $x0 $y0 $x1 $y1 $pin_edge]
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected 8"
}
# Each macro reaches the north core edge, or sits $stack_gap under one that does
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  set top $y1
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$ox0 == $x0 && $oy1 > $top && abs($oy0 - $top - $stack_gap) <= $flush_tolerance} {
      set top $oy1
    }
  }
  if {$core_top - $top > $flush_tolerance || $top > $core_top + 1e-6} {
    fail [format "macro %s stack ends %.3f um from the core's north edge" $name [expr {$core_top - $top}]]
  }
}
set channels 0
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1 pin_edge
  if {$pin_edge eq "none"} {
    continue
  }
  # Nearest macro across the pin edge, in the same row
  set gap ""
  set facing ""
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1 other_edge
    if {$other_name eq $name || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$pin_edge eq "west" && $ox1 <= $x0} {
      set distance [expr {$x0 - $ox1}]
    } elseif {$pin_edge eq "east" && $ox0 >= $x1} {
      set distance [expr {$ox0 - $x1}]
    } else {
      continue
    }
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set facing $other_edge
    }
  }
  if {$gap eq ""} {
    fail "macro $name has its pins toward the core edge"
  } elseif {$gap < $minimum_channel} {
    fail [format "macro %s faces a channel of %.3f um, below %.0f um" $name $gap $minimum_channel]
  } elseif {($pin_edge eq "west" && $facing ne "east") || ($pin_edge eq "east" && $facing ne "west")} {
    fail "macro $name faces a macro whose pins point away"
  } else {
    incr channels
  }
}
if {$channels == [llength $macros]} {
  pass "8 macros: clock end south, flush north, pins facing channels of at least $minimum_channel um"
}
if {$macro_halo < $minimum_halo} {
  fail "flow setting macro_halo $macro_halo um, below $minimum_halo um"
}
if {$minimum_channel < 14.0} {
  fail "flow setting minimum_channel $minimum_channel um, below 14 um"
}
# Macro keep-outs
set intruders 0
set objects {}
foreach row [$block getRows] {
  lappend objects [list "row [$row getName]" [$row getBBox]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    lappend objects [list "cell [$inst getName]" [$inst getBBox]]
  }
}
foreach object $objects {
  lassign $object label box
  set cx0 [microns $block [$box xMin]]
  set cx1 [microns $block [$box xMax]]
  set cy0 [microns $block [$box yMin]]
  set cy1 [microns $block [$box yMax]]
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$cx1 > $x0 - $minimum_halo + 1e-6 && $cx0 < $x1 + $minimum_halo - 1e-6 && $cy1 > $y0 - $minimum_halo + 1e-6 && $cy0 < $y1 + $minimum_halo - 1e-6} {
      incr intruders
      if {$intruders <= 5} {
        fail "$label lies within $minimum_halo um of macro $name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs: no row and no fixed cell within $minimum_halo um of a macro"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more rows or cells inside macro keep-outs"
}

# Pins: sides and layers
set die_x1 [microns $block [$die xMax]]
set die_y1 [microns $block [$die yMax]]
set die_centre [expr {$die_x1 / 2}]
set top_level [layer_number $block $top_routing_layer]
set pin_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    incr pin_misses
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set px0 [microns $block [$box xMin]]
  set px1 [microns $block [$box xMax]]
  set py0 [microns $block [$box yMin]]
  set py1 [microns $block [$box yMax]]
  if {$px0 <= 0.0} {
    set side west
  } elseif {$px1 >= $die_x1} {
    set side east
  } elseif {$py0 <= 0.0} {
    set side south
  } elseif {$py1 >= $die_y1} {
    set side north
  } else {
    set side inside
  }
  switch -glob $name {
    s_axis_* - rst_n { set wanted west }
    m_axis_* { set wanted east }
    clk - scan_* { set wanted south }
    default { set wanted unknown }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, expected $wanted"
    incr pin_misses
  }
  if {$name eq "clk" && abs(($px0 + $px1) / 2 - $die_centre) > $clock_centre_tolerance} {
    fail [format "clk is %.1f um from the south edge's centre" [expr {abs(($px0 + $px1) / 2 - $die_centre)}]]
    incr pin_misses
  }
  if {[layer_number $block $layer] > $top_level} {
    fail "pin $name is on $layer, above $top_routing_layer"
    incr pin_misses
  }
}
if {$pin_misses == 0} {
  pass "pins: hub west, events east, clock at the south centre, scan south, all on $top_routing_layer or below"
}

# Routing layers
foreach {kind layers} [list signal $signal_layers clock $clock_layers pins $pin_layers] {
  foreach layer $layers {
    set level [layer_number $block $layer]
    if {$level < 1 || $level > $top_level} {
      fail "flow setting $kind layer $layer lies outside M1 to $top_routing_layer"
    }
  }
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets are routed above $top_routing_layer"
} else {
  pass "routing layers: signal [join $signal_layers -], clock [join $clock_layers -], no signal wire above $top_routing_layer"
}

# Scan flops and chains
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# Scan inputs reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return [list $found [dict keys $seen]]
}
# Port that drives a net, back through buffers
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
set bad_enables 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    # Spare flops stay outside the chains, tied off and untouched by the flow
    if {[$inst isDoNotTouch]} {
      incr spare_flops [string match SDFH* $master]
    } else {
      fail "spare cell [$inst getName] is not dont_touch"
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr bad_enables
    }
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
if {$plain_flops > 5} {
  fail "$plain_flops flops in all are not scan flops"
}
if {$bad_enables} {
  fail "$bad_enables scan flops have SE off scan_en"
}
set chained 0
set chain_count 0
set in_chain {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {!$ended} {
    lassign [scan_loads $net] loads nets
    set out_net [$scan_out getNet]
    if {[llength $loads] == 0} {
      if {$out_net ne "NULL" && [lsearch $nets $out_net] >= 0} {
        set ended 1
      }
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $in_chain $flop]} {
      fail "chain $chain reaches [$flop getName] a second time"
      break
    }
    dict set in_chain $flop $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended} {
    incr chain_count
    set chained [expr {$chained + $length}]
    puts "chain $chain: $length flops"
  } else {
    fail "chain $chain does not reach scan_out\[$chain\] (after $length flops)"
  }
}
if {$scan_chains != $target_chains} {
  fail "flow setting scan_chains $scan_chains, target $target_chains"
}
if {$chain_count == $target_chains && $chained == $scan_flops && $plain_flops == 0 && $scan_flops > 0} {
  pass "scan: $scan_flops scan flops in $target_chains chains, SE on scan_en; $spare_flops spare flops outside them"
} elseif {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are in chains"
}

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] targets missed"
}
puts "check_floorplan: all targets met"
