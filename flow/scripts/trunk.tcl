# Clock trunk layers, rule and wire estimate
# Clock nets on M5 and M6
set trunk_layers {M5 M6}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# The extraction rules hold one width a layer, so a wide wire extracts at the minimum
# width's resistance. The estimate takes that resistance, the mean of M5 and M6: a fifth
# of it, as the width would give, read lane 1's gates 22 ps apart where final-07's
# extraction read 76.
set trunk_resistance [expr {(1.93005e-02 + 1.18619e-02) / 2}]
set trunk_capacitance [expr {(1.71593e-01 + 1.76146e-01) / 2 * 1.25}]
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance

# The H-tree above the gates (grt.tcl) takes five times the minimum width, because twice
# is no legal wire on this kit and five times is the next.
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {M5 0.120 M6 0.160} -spacing {M5 0.048 M6 0.064}
}
