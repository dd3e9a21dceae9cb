# Flow settings by stage, checked by scripts/check_floorplan.tcl

# Floorplan
set utilisation 0.54
set aspect 1.5
# Outline fixed at RTL freeze: 650 rows make a 263.25 x 175.50 um core
set core_rows 650
set macro_halo 2.0
set minimum_channel 14.0
# Two rows between the stacked HIST macros. Abutted, the lower macro's top pin
# (read_data[0]) lies 24 nm under the upper one, and no M4 route to it keeps the
# spacing (route-01: 2 markers through 60 iterations).
set stack_gap 0.54
set pin_layers {M4 M5}

# Routing, M7 at most
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 8

# Placement
set place_density 0.62

# Spare cells, one group for about every 4,000 placed cells of a unit. The kit has no
# 2:1 mux, so AO22 with a spare inverter on the select stands in for one.
set spare_cells_per_group 4000
set spare_group_minimum 4
set spare_cells {NAND2xp5_ASAP7_75t_L 2 NOR2xp33_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1 AOI21xp5_ASAP7_75t_L 1 OAI21xp5_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2}
set spare_tie TIELOx1_ASAP7_75t_L
