# Netlist timing at SS, ideal clock and no wires
source $::env(SPD_SCRIPTS)/load.tcl
read_physical_libraries
read_verilog $::env(SPD_OUT)/$::env(SPD_TOP).v
link_design $::env(SPD_TOP)
read_sdc $::env(SPD_SDC)

set report $::env(SPD_OUT)/synth_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
