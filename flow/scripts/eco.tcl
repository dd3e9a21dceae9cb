# ECO on the final database
set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
set_thread_count $::env(NUM_THREADS)
set reports $::env(SPD_OUT)
# The margins cover nets routed again, which have no parasitics until the final
# extraction. The hold margin also covers the 4 to 6 ps by which flat timing at the top
# reads worse.
set setup_margin 10
set hold_margin 10
set start_time [clock seconds]
proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Timing starts from the final stage's own SPEF. Do not extract here: extract_parasitics
# rewrites every wire in the session (126,836 of 126,868 nets on final-04, the router's
# patches dropped), and the router then took each kept net as broken (eco-01).
set spef [file rootname $::env(SPD_IN)].spef
if {![file exists $spef]} {
  error "eco: no SPEF beside $::env(SPD_IN)"
}

# The SPEF goes in before the constraints, as in the sign-off, and again after them for
# the SDC's port loads. The SDC's at_mean_arrival picks the port budgets' reference
# register as it is read: with no wires it took one whose clock at FF came 21 ps after
# the one that the sign-off takes, so hold repair saw s_axis_tlast at +24.0 ps where the
# sign-off read +2.5 ps (final-11).
read_db $::env(SPD_IN)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(SPD_SCRIPTS)/trunk.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SPD_SDC)
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Wire, pin and cell snapshot
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set codes {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend codes [$wire getOpcode $i] [$wire getData $i]
  }
  return [zlib crc32 $codes]
}

proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The Vt flavours of a cell share its footprint and pins
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}

set wires_before [dict create]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set wires_before [$net getName] [wire_signature $net]
  dict set pins_before [$net getName] [pin_signature $net]
}

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# A buffer between each port and the logic it meets (a buffer, inverter or hold cell
# already serves), inside the core edge next to its pin
set port_buffer BUFx4_ASAP7_75t_L
set core [$block getCoreArea]
set inset 1.0
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [$core xMin]] + $inset), [um [$core xMax]] - $inset)}]
  set y [expr {min(max([um [expr {([$box yMin] + [$box yMax]) / 2}]], [um [$core yMin]] + $inset), [um [$core yMax]] - $inset)}]
  # An output keeps its register's other loads on the register
  if {[$bterm getIoType] eq "OUTPUT"} {
    set loads [list -load_pins [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]]
  } else {
    set loads {}
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] {*}$loads -location [list $x $y] \
    -buffer_name port_buffer_$port_index -net_name port_net
  puts "port buffer on [$bterm getName]"
  incr port_index
}

# A copy of a clock buffer, on the same input net, takes over some of its loads. Unlike a
# buffer in series, it keeps the registers' depth in the tree.
set clone_index 0
proc clone_clock_buffer {driver loads location} {
  global block clone_index
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_clone_$clone_index]
  set net [odb::dbNet_create $block clknet_clone_$clone_index]
  $net setSigType CLOCK
  lassign $location x y
  $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr clone_index
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock pins over the clock slew limit (60 ps at TT, where the wire sets the edge much as
# at SS): the far half of the leaf net's registers get a copy of the leaf buffer at their centre.
set clock_slew_limit 55.0
set split_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] > $clock_slew_limit} {
    dict set split_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
set split_count 0
dict for {name net} $split_nets {
  set driver [net_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [centre_um $driver] driver_x driver_y
  set ranked {}
  foreach iterm $loads {
    lassign [centre_um [$iterm getInst]] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set far_loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    lassign $entry distance iterm x y
    lappend far_loads $iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  clone_clock_buffer $driver $far_loads [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  incr split_count
}
puts "leaf clock nets split: $split_count"

# Insertion delay: a gate's buffer whose cluster buffers have a register later than
# $insertion_ceiling_ps at SS splits them in two halves by place, along their wider spread,
# and the half with the latest register moves to a copy of the buffer beside it, on the
# gate's net. The tree's gate buffers stand beside their gates, so a copy at the late
# clusters' centre would hang its wire on the gate: in final-18 one 48.4 um from lane 0's
# window gate took the gate from 5.9 to 22.2 fF and its clusters from 346 to 383 ps. Beside
# it, the copy adds one input to the gate, and each half's long wire carries half the load.
# Each half keeps two clusters at least: in final-19 a buffer of two clusters gave its late
# one, 86 um away, to a copy on a new route, and it went from 342.9 to 355.1 ps, while
# buffers of five and six clusters took their latest from 344.0 to 339.3 ps and from
# 353.3 to 338.9 ps.
set insertion_ceiling_ps 340.0
set late_drivers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$arrival <= $insertion_ceiling_ps} {
    continue
  }
  set cluster [net_driver [[$inst findITerm CLK] getNet]]
  if {$cluster eq "" || ![string match BUF* [[$cluster getMaster] getName]]} {
    continue
  }
  set upper [net_driver [[$cluster findITerm A] getNet]]
  if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
    continue
  }
  set name [$upper getName]
  if {![dict exists $late_drivers $name] || [lindex [dict get $late_drivers $name] 1] < $arrival} {
    dict set late_drivers $name [list $upper $arrival $cluster]
  }
}
set late_count 0
dict for {name entry} $late_drivers {
  lassign $entry upper arrival latest_cluster
  set loads {}
  foreach iterm [[[$upper findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre_um [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 4} {
    continue
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  set moved $second
  foreach load $first {
    if {[[lindex $load 0] getInst] eq $latest_cluster} {
      set moved $first
    }
  }
  clone_clock_buffer $upper [lmap load $moved {lindex $load 0}] [centre_um $upper]
  puts [format "late clusters of %s (latest %.1f ps): %d of %d on a copy beside it" $name $arrival [llength $moved] [llength $loads]]
  incr late_count [llength $moved]
}
puts "late clusters given their own driver: $late_count"

# The tree buffers that feed the gates switch at every load. A BUFx16f spends about a
# third less energy an edge than a BUFx24: in final-04 the 21 tree buffers drew 0.63 mW
# at idle, and quarter load came to 40.05% of full.
set gate_feed_buffer BUFx16f_ASAP7_75t_L
set feed_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
    continue
  }
  set feeds_gate 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_gate 1
    }
  }
  if {$feeds_gate} {
    $inst swapMaster [[ord::get_db] findMaster $gate_feed_buffer]
    incr feed_count
  }
}
puts "tree buffers feeding the gates resized to $gate_feed_buffer: $feed_count"

# Data nets over the slew limit: a buffer that drives one takes a size of about 1.5 times
# its drive, which keeps the net's pins. In final-08 a 57-load net on a BUFx10 came out of
# routing at 321.9 ps against 320 ps. Only nets over the limit are resized, because the
# net is routed again and its new wire sets the far pins' edge as much as the driver
# does: with a ceiling of 300 ps, that net came to 304.3 ps, and the two others resized
# with it went from 307.4 to 341.5 ps and from 314.2 to 326.4 ps.
set slew_ceiling 320.0
set stronger {BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx10
  BUFx8 BUFx12f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx24 BUFx16f BUFx24}
set slew_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
  }
  if {$worst <= $slew_ceiling} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|SL|R)$} $master line size vt] || ![dict exists $stronger $size]} {
    puts [format "slew %.1f ps on %s: driver %s not resized" $worst [$net getName] $master]
    continue
  }
  set bigger [dict get $stronger $size]_ASAP7_75t_$vt
  $driver swapMaster [[ord::get_db] findMaster $bigger]
  puts [format "slew %.1f ps on %s: %s to %s" $worst [$net getName] $master $bigger]
  incr slew_count
}
puts "drivers resized for slew over $slew_ceiling ps: $slew_count"

# One tie cell a load: the scan swap's tie-low drives 41 pins across the die (2.8 ns edges)
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
# New nets take the placement estimate and the others keep the final extraction. Without
# it a new net read as having no wire (final-07): the late clusters' own nets hid a hold
# miss that extraction found again (-7.1 ps), and a hold buffer that repair took for less
# than 95 ps came out at 183 ps, taking setup to -58.0 ps.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
puts "after the clock changes:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup repair only swaps Vt, so that no cell moves or grows. A net that a repair makes or
# merges has only its estimate until the stage's final extraction (final-03: repair_design's ten
# buffers came out at 505 ps of slew and -21 ps of setup), and a net whose loads are resized
# takes a new route (final-04: a 48-load net grew from 73 to 98 fF, -27.7 ps and 357 ps
# edges). Slew and capacitance keep their margin at global route.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -sequence vt_swap
# Hold repair keeps 40 ps of setup: a hold buffer's new wire is an estimate until
# extraction, and in final-07 one came out at 217 ps on a path of lane 1's covariance
# products, taking setup to -13.5 ps.
repair_timing -hold -hold_margin $hold_margin -setup_margin 40

# Only new and resized cells move while they are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $before $name] master location
  if {[footprint $master] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Touched nets lose their wires: new nets, nets whose pins changed, and nets of new, moved
# or resized cells. A Vt swap counts: repair_timing has already removed the wires of every
# net on a cell that it resized. Trunk nets go too. The router reads a kept wire at its
# layer's default width, so it took a kept trunk wire (five times that on M5) for a fifth
# of its width and laid a new wire 12 nm beside it.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_signature $net] \
      || [$net getNonDefaultRule] ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# The router keeps every net that still has its wires and routes the rest on their guides.
# It can stop with DRT-1231 on a pin of an untouched net that has no access point left
# beside a new cell: that net loses its wires too, and the route starts again.
proc access_failures {log} {
  global block
  set nets {}
  set file [open $log]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $file]] {
    if {[regexp {^(.+)/([^/]+)$} $pin line inst_name mterm] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set net [[$inst findITerm $mterm] getNet]
    } else {
      set net [[$block findBTerm $pin] getNet]
    }
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  close $file
  return [lsort -unique $nets]
}

set attempt 1
while {[catch {tee -file $reports/detailed_route_$attempt.log \
    [list detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]} message]} {
  set blocked [access_failures $reports/detailed_route_$attempt.log]
  if {$attempt >= 3 || [llength $blocked] == 0} {
    error $message
  }
  foreach net $blocked {
    puts "DRT-1231 on [$net getName]: its wires go"
    dict set touched [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr attempt
}
check_antennas -report_file $reports/antenna.rpt

# Fill
filler_placement $fillers
check_placement -verbose

# Wires changed by the ECO
set changed {}
set signal_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  incr signal_nets
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    lappend changed $name
  }
}
set untouched_changed {}
foreach name $changed {
  if {![dict exists $touched $name]} {
    lappend untouched_changed $name
  }
}
puts "wires changed: [llength $changed] of $signal_nets nets, [llength $untouched_changed] of them untouched by the ECO"
if {[llength $changed] <= 60} {
  puts "nets with new wires: [lsort $changed]"
} elseif {[llength $untouched_changed] <= 200} {
  puts "untouched nets with new wires: [lsort $untouched_changed]"
}
puts "ECO routed in [expr {[clock seconds] - $start_time}] s"

source $::env(SPD_SCRIPTS)/final_views.tcl
