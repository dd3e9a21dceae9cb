# Placement repair at SS
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $::env(SPD_OUT)

# Spare cells, placed with the rest
source $::env(SPD_SCRIPTS)/spares.tcl

# A buffer at each port, and one tie cell a load: the scan swap's tie-low drove 41 pins
# across the die (final-01: 2.8 ns edges at SS), and nine ports met logic directly.
set port_buffer BUFx4_ASAP7_75t_L
set tie_separation 1.0
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# No fanout bound: at 32 loads repair_design built trees of weak buffers on the lanes'
# operand nets, and global route read -547.9 ps before repair (final-05a)
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
optimize_mirroring

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format summary > $reports/place_paths_summary.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Cell and area summary
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 macros 0 flops 0 gates 0 spares 0 LVT 0 SLVT 0 RVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } elseif {[string match SDFH* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $reports/place_summary.rpt w]
puts $summary [format "standard cells %d (scan flops %d, clock gates %d, spare cells and their ties %d), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts spares] \
  [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $summary [format "utilisation %.1f%% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach vt {LVT SLVT RVT} {
  puts $summary [format "%s %d cells, %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps (ideal clock)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
# Supply connections
global_connect
write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb

# Congestion estimate from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
