# ECO on the final database: extracted parasitics, clock, setup and hold repair, every net routed again, fill
set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
source $::env(SPD_SCRIPTS)/trunk.tcl
set reports $::env(SPD_OUT)
set block [ord::get_db_block]
# Every net is routed again below, which moved slack by up to 7 ps either way; the hold
# margin also covers the 4 to 6 ps by which flat timing at the top reads worse.
set setup_margin 10
set hold_margin 10
proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Parasitics extracted as the sign-off does it (final_views.tcl; final-01 read the same
# -45.8 ps at SS as the sign-off run). Nets that the repair adds have no parasitics
# until the stage's final extraction.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/eco_start.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# Insertion delay: a cluster buffer whose registers' clock arrives later than
# $insertion_ceiling_ps at SS gets a copy of its own driver, beside that driver and on
# the same gate's net. In final-04 the 30 registers of one cluster 60 um from its gate
# arrived at 345 to 355 ps behind a buffer that drove six such clusters (33 fF, 99 ps
# edge at the cluster buffer), against a limit of 350 ps and a next latest of 328 ps.
set insertion_ceiling_ps 340.0
set late_clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] > $insertion_ceiling_ps} {
    set cluster [net_driver [[$inst findITerm CLK] getNet]]
    if {$cluster ne "" && [string match BUF* [[$cluster getMaster] getName]]} {
      dict set late_clusters [$cluster getName] $cluster
    }
  }
}
set late_count 0
dict for {name cluster} $late_clusters {
  set input [$cluster findITerm A]
  set upper [net_driver [$input getNet]]
  if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]] || [llength [[$input getNet] getITerms]] < 3} {
    continue
  }
  set net [clone_clock_buffer $upper [list $input] [centre_um $upper]]
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  puts "late cluster $name: own copy of [$upper getName]"
  incr late_count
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

# One tie cell a load: the scan swap's tie-low drives 41 pins across the die (2.8 ns edges)
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
# Setup repair only swaps Vt, so that no cell moves and every net keeps its route and its
# extracted parasitics. A net that a repair makes or merges has none until the stage's
# final extraction (final-03: repair_design's ten buffers came out at 505 ps of slew and
# -21 ps of setup), and a net whose loads are resized is routed again by global route
# (final-04: a 48-load net grew from 73 to 98 fF, -27.7 ps and 357 ps edges). Slew and
# capacitance keep their margin at global route.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -sequence vt_swap
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move while they are legalised
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The router takes every net that has guides as unrouted and lays new wires over the old
# ones (eco-01: 3.6 million markers after the first pass). Every signal and clock wire
# goes, and all nets are routed again on the global route's guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "wires cleared for detailed routing: $cleared nets"
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/antenna.rpt

filler_placement $fillers
check_placement -verbose

source $::env(SPD_SCRIPTS)/final_views.tcl
