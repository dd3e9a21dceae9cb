# Hand-off timing at one corner in one mode

set corner $::env(SPD_CORNER)
set mode $::env(SPD_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  error "timing.tcl: corner '$corner' and mode '$mode' must be SS or FF and func or shift"
}
set ::env(SPD_CORNERS) $corner

set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
read_db $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)

# Parasitics before the SDC, because the port budgets count from the mean clock arrival
read_spef $::env(SPD_SPEF)
set ::SPD_FLOW 0
read_sdc $::env(SPD_SDC)

set top $::env(SPD_TOP)
set reports $::env(SPD_OUT)/timing
file mkdir $reports
if {[info exists ::env(SPD_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SPD_SDC_OUT)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_setup -unconstrained_endpoints

# Worst paths of each group
set name $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > ${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > ${name}_hold.rpt

# Worst path of every port
set ports ${name}_ports.rpt
file delete $ports
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] eq "clk"} continue
  report_checks -from $port -path_delay max -fields {fanout cap slew} -digits 1 >> $ports
  report_checks -from $port -path_delay min -fields {fanout cap slew} -digits 1 >> $ports
}
foreach port [get_ports -filter "direction == output"] {
  report_checks -to $port -path_delay max -fields {fanout cap slew} -digits 1 >> $ports
  report_checks -to $port -path_delay min -fields {fanout cap slew} -digits 1 >> $ports
}
