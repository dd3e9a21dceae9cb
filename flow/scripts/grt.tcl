# Global route and repair
set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
source $::env(SPD_SCRIPTS)/trunk.tcl
set reports $::env(SPD_OUT)
set hold_margin 15
set block [ord::get_db_block]

# Trunk rule on the H-tree above the clock gates: some 40 nets that cross the
# die on M5 and M6, where few signals run. Below the gates the nets crowd in the
# lanes' register banks; with the rule there, global routing overflowed, the
# router pushed signal nets around them (one multiplier input grew from 16 to
# 46 fF, -254 ps) and dropped the rule on a dozen nets anyway (GRT-0273).
proc tree_nets_from {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_nets_from [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  $net setNonDefaultRule NULL
}
set trunk_nets 0
set tree_roots [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match *u_core_gate* [$inst getName]]} {
    lappend tree_roots [[$inst findITerm GCLK] getNet]
  }
}
if {[llength $tree_roots] != 2} {
  error "grt: found [expr {[llength $tree_roots] - 1}] core clock gates"
}
set tree_nets {}
foreach root $tree_roots {
  lappend tree_nets {*}[tree_nets_from $root]
}
foreach net $tree_nets {
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {[llength [$net getITerms]] > 2 || $gates > 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "trunk nets: $trunk_nets"

# A quarter of each layer's tracks is kept free for the detailed router
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Global route before repair
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Slew and capacitance, then timing, each followed by legalisation and a reroute of the nets it moved.
# Extraction read slews up to 8% above global route's (final-03: 346.7 ps on pins that
# global route put under the 320 ps limit), so slew and capacitance keep a 10% margin.
# Setup keeps a margin for detailed routing: the extracted slack came 8 to 45 ps below
# global route's (final-01, final-02). Hold repair stops short of its margin in one call
# (final-02: +0.3 ps), and a second call finishes it.
set slew_margin 10
set max_wire_length 60
set setup_margin 10
set hold_passes 3
proc reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
}
proc repair_round {round} {
  global slew_margin max_wire_length setup_margin hold_passes hold_margin reports
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
  reroute $reports/congestion_repair_design_$round.rpt
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  for {set pass 0} {$pass < $hold_passes} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} {
      break
    }
  }
  reroute $reports/congestion_repair_timing_$round.rpt
  puts "global route, repair round $round:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The reroute after repair moves the nets of resized cells: one round read +3.6 ps of
# setup before its reroute and -103.0 ps after, on a 112 um net rerouted on M2 and M3.
# Further rounds repair on the rerouted wires.
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
  repair_round $round
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
    break
  }
}

# Reports
estimate_parasitics -global_routing
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/grt_max_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/grt_min_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
puts "global route, after repair:"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
check_placement -verbose

global_connect
write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
