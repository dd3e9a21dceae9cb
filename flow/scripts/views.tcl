# Hand-off views of a routed database: the Liberty model of one corner, and with SPD_ABSTRACT 1 the abstract LEF and the func SDC

# One corner a run: with several corners loaded, write_timing_model gives the fast
# model the slow clk-to-output delays, which hides hold misses at the receivers.
set corner $::env(SPD_CORNER)
if {$corner ni {SS TT FF}} {
  error "views.tcl: SPD_CORNER is '$corner', not SS, TT or FF"
}
set ::env(SPD_CORNERS) $corner

set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl

# The sign-off's constraints, as the block's users time it: scan_en held low in func
set ::SPD_FLOW 0
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)

set top $::env(SPD_TOP)
set views $::env(SPD_OUT)/$top
file mkdir $::env(SPD_OUT)

# Abstract and constraints
if {$::env(SPD_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $views.lef
  write_sdc -no_timestamp $views.sdc
}

# Extraction as the final stage does it: the kit's rules hold no via resistance, so the cut layers take the platform's
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The hand-off SPEF is the final stage's; this one only feeds the model
set spef $::env(SPD_OUT)/parasitics_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

# Slack of the extracted block at this corner, for comparison with the final stage's reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
# Every input takes its setup and hold arcs, scan_en included; the user's
# constraints hold scan_en by mode.
unset_case_analysis [get_ports scan_en]
set library ${views}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library

# Read back, so that a model the timer cannot parse fails the run
read_liberty $library
