# Repair after clock tree
set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
source $::env(SPD_SCRIPTS)/trunk.tcl
set reports $::env(SPD_OUT)

# Hold inside the block reads 4 to 6 ps better than in flat timing at the top
set hold_margin 15

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical repair
repair_design
detailed_placement

# Setup and hold repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# One hold call stops short of the margin (final-02: -17.6 ps left), and the next finishes it.
set hold_passes 3
for {set pass 0} {$pass < $hold_passes} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} {
    break
  }
}
detailed_placement
check_placement -verbose
optimize_mirroring

# Reports
estimate_parasitics -placement
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_max_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_min_$corner.rpt
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area

global_connect
write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
