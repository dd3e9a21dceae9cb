# Power grid
source $::env(SPD_SCRIPTS)/load.tcl
read_db $::env(SPD_IN)

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, as the kit's on M1 to M6; M5 and M6 also run over the macros
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh. M9 is thin, so the straps are wide. M8 lies between the M6 pairs
# (offsets are strap centres), so that each M6 strap meets M9 through a clear stack.
set mesh_width 1.6
set mesh_pitch 21.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 3.8 -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 5.0

# Via stacks, the grid's only M7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs cuts closer than the deck's V6 spacing and V8 closer than the GDS
# check allows, so both connections set a cut pitch. The M6 to M9 stack takes at most
# four columns: its M7 pad is as wide as the cut array, and the deck allows M7 no wider
# than 640 nm (final-01: 188 M7.W.2 markers with the pad across the 1.6 um M9 strap).
set stack_columns 4
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories: the core grid's M5 straps reach each macro's M4 rails
set memory_cells {fakeram_256x128 fakeram7_256x256 fakeram_256x64}
define_pdn_grid -name memories -macro -cells $memory_cells -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Build and check
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
