# Final views and extracted timing
set final $::env(SPD_OUT)/$::env(SPD_TOP)
global_connect

# Stop on a signal net without wires. repair_timing removes the wires of each net on a
# cell that it resizes, a Vt swap too, and only the detailed router lays them back (a
# Vt-swap stage without one left 4 nets open in its GDS).
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "final views: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

# Database, DEF and netlist before extraction, which drops the router's patches
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $final.v

# Extraction as in the sign-off. The cut layers take the platform's via resistance,
# because the kit's rules hold none.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final.spef
}

# Reports
foreach corner {SS FF} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_max_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/final_min_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/final_latency.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
