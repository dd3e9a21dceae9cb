# spd_engine constraints, in ps and fF

# Mode
if {[info exists ::SPD_MODE]} {
  set mode $::SPD_MODE
} elseif {[info exists ::env(SPD_MODE)]} {
  set mode $::env(SPD_MODE)
} else {
  error "spd_engine.sdc: set SPD_MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "spd_engine.sdc: unknown SPD_MODE '$mode'"
}

# The flow's own runs set SPD_FLOW to 1 and leave scan_en free, so that the
# shift paths are timed at the functional period and get hold repair.
set in_flow 0
if {[info exists ::SPD_FLOW]} {
  set in_flow $::SPD_FLOW
} elseif {[info exists ::env(SPD_FLOW)]} {
  set in_flow $::env(SPD_FLOW)
}

# Clock
if {$mode eq "func"} {
  set period 909
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# 10% each way on the memories, because their view is typical only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Ports by interface
set hub_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid rst_n}]
set hub_outputs [get_ports s_axis_tready]
set event_inputs [get_ports m_axis_tready]
set event_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]
set all_data_inputs [concat $hub_inputs $event_inputs $test_inputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $all_data_inputs [get_ports clk]]
if {$mode eq "func"} {
  set_load 5 $hub_outputs
  set_load 10 $event_outputs
  set_load 5 $test_outputs
} else {
  set_load 5 [concat $hub_outputs $event_outputs $test_outputs]
}

# Scan enable
if {$in_flow && $mode eq "func"} {
  # Flow runs only: scan_en is static in the functional mode and its paths are timed
  # in the shift mode at 10 ns, so its setup at the functional period is no real path.
  # Its hold paths stay, with those of the chains, for hold repair.
  set_false_path -setup -from [get_ports scan_en]
} elseif {$mode eq "func"} {
  # Functional mode and capture: scan_en low
  set_case_analysis 0 [get_ports scan_en]
}
# Shift leaves scan_en free, so that it is timed to every SE pin of the scan flops and
# the ICGs, and each flop's D and SI paths are both timed at the shift period.

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
  # Probe hub, west
  set_input_delay {*}$outside -max 360 $hub_inputs
  set_input_delay {*}$outside -min 0 $hub_inputs
  set_output_delay {*}$outside -max 360 $hub_outputs
  set_output_delay {*}$outside -min 0 $hub_outputs

  # Event stream, east, across the die
  set_input_delay {*}$outside -max 430 $event_inputs
  set_input_delay {*}$outside -min 0 $event_inputs
  set_output_delay {*}$outside -max 430 $event_outputs
  set_output_delay {*}$outside -min 0 $event_outputs

  # Test ports
  set_input_delay {*}$outside -max 360 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max 360 $test_outputs
  set_output_delay {*}$outside -min 0 $test_outputs
} else {
  # Tester: 30% of the shift cycle each way
  set all_outputs [concat $hub_outputs $event_outputs $test_outputs]
  set_input_delay {*}$outside -max 3000 $all_data_inputs
  set_input_delay {*}$outside -min 0 $all_data_inputs
  set_output_delay {*}$outside -max 3000 $all_outputs
  set_output_delay {*}$outside -min 0 $all_outputs
}
