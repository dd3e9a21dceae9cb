# Well taps and row ends
source $::env(SPD_SCRIPTS)/load.tcl
read_db $::env(SPD_IN)

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
