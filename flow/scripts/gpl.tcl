# Global placement and scan stitching
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Pins from a first placement
global_placement -skip_io -density $place_density
source $::env(SPD_SCRIPTS)/pins.tcl

# Timing-driven placement without the routability mode, which left the global route's
# usage and overflow unchanged (13.5% and 0) and cost three minutes (gpl-routability).
global_placement -timing_driven -density $place_density
source $::env(SPD_SCRIPTS)/scan_stitch.tcl

estimate_parasitics -placement
# Reports
set reports $::env(SPD_OUT)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/gpl_paths.rpt
report_tns -digits 1
report_wns -digits 1
report_design_area

# Supply connections
global_connect
write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
