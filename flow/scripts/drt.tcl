# Detailed route
source $::env(SPD_SCRIPTS)/load.tcl
read_db $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
source $::env(SPD_SCRIPTS)/trunk.tcl
set reports $::env(SPD_OUT)

detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log \
  -drc_report_iter_step 5 -verbose 1

# Note that this reports no antenna violation, because the kit's technology LEF has no antenna rules.
check_antennas -report_file $reports/antenna.rpt

report_design_area
write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
