# Floorplan, macros and pins
source $::env(SPD_SCRIPTS)/load.tcl
read_physical_libraries
read_verilog $::env(SPD_NETLIST)
link_design $::env(SPD_TOP)

set block [ord::get_db_block]

# Outline fixed at RTL freeze. The core's row count is a setting, so that a later
# netlist cannot move the block's edges.
set row_height 0.27
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$aspect * $core_height}]

# Margins in the same ratio keep the die at 1.5 too.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro row and pins
source $::env(SPD_SCRIPTS)/macros.tcl
source $::env(SPD_SCRIPTS)/pins.tcl

write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
