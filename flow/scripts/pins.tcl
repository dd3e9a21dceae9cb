# Pin sides of the block
set block [ord::get_db_block]
set die [$block getDieArea]
set macro_row_bottom [um [[$block getCoreArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_row_bottom [expr {min($macro_row_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
set die_width [um [$die xMax]]
set south_limit [expr {$macro_row_bottom - 2.0}]

# Streams west and east
set hub_pins [concat [get_ports {s_axis_*}] [get_ports rst_n]]
set event_pins [get_ports {m_axis_*}]
set_io_pin_constraint -pin_names $hub_pins -region [format "left:0-%.3f" $south_limit]
set_io_pin_constraint -pin_names $event_pins -region [format "right:0-%.3f" $south_limit]

# Clock and scan_en, south centre
set centre [expr {$die_width / 2.0}]
set clock_window 1.0
set_io_pin_constraint -pin_names [get_ports clk] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $clock_window}] [expr {$centre + $clock_window}]]
set_io_pin_constraint -pin_names [get_ports scan_en] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre + 4.0}] [expr {$centre + 6.0}]]

# Scan pairs under their strips
set chains $scan_chains
set strip [expr {$die_width / $chains}]
set scan_window 2.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_x [expr {($chain + 0.3) * $strip}]
  set out_x [expr {($chain + 0.7) * $strip}]
  set_io_pin_constraint -pin_names [get_ports "scan_in\[$chain\]"] \
    -region [format "bottom:%.3f-%.3f" [expr {$in_x - $scan_window}] [expr {$in_x + $scan_window}]]
  set_io_pin_constraint -pin_names [get_ports "scan_out\[$chain\]"] \
    -region [format "bottom:%.3f-%.3f" [expr {$out_x - $scan_window}] [expr {$out_x + $scan_window}]]
}

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
