# Last setup misses on the routed ECO database, closed by Vt swaps alone. The three Vt
# flavours of a cell share its footprint and pins, so no cell moves, no wire changes and
# the extracted parasitics stay those of the routed database.
set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
set reports $::env(SPD_OUT)
set block [ord::get_db_block]
set setup_margin 5

set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Extraction as the sign-off does it (final_views.tcl)
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/eco_vt_start.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
puts "before the Vt swaps:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global router follows every master swap and needs its nets loaded, else the
# first swap crashes it (addDirtyNet). Nothing is routed again: no pin moves.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -sequence vt_swap

# Every change must be a swap in place between flavours of one cell
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: new instance $name"
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    error "eco_vt: $name moved"
  }
  set new_master [[$inst getMaster] getName]
  if {$master ne $new_master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} old_base
    regsub {_ASAP7_75t_(L|SL|R)$} $new_master {} new_base
    if {$old_base ne $new_base} {
      error "eco_vt: $name resized from $master to $new_master"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco_vt: [expr {[llength [$block getInsts]] - [dict size $before]}] instances removed"
}
puts "Vt swaps: $swapped cells, no cell moved"

source $::env(SPD_SCRIPTS)/final_views.tcl
