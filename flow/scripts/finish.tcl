# Fill and final views
set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
set reports $::env(SPD_OUT)

# Plain fillers of each Vt (a row takes its neighbours' implant): decap cells placed after
# routing can break spacing to the wires
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

source $::env(SPD_SCRIPTS)/final_views.tcl
