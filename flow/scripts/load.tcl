# Common OpenROAD stage setup
source $::env(SPD_SCRIPTS)/../settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set macros {fakeram_256x128 fakeram7_256x256 fakeram_256x64}

# Corners, SS unless named
set corners {SS}
if {[info exists ::env(SPD_CORNERS)]} {
  set corners $::env(SPD_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
# The kit's RVT SIMPLE library times some arcs from an output port.
suppress_message STA 1212
foreach corner $corners {
  set libs {}
  foreach vt {LVT SLVT RVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # Typical-only memory views serve every corner; the SDC derates them by 10%.
  foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# The flow leaves scan_en free (see the SDC)
set ::SPD_FLOW 1
if {![info exists ::env(SPD_MODE)]} {
  set ::env(SPD_MODE) func
}

proc read_physical_libraries {} {
  global lef_dir macros
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# Database units to microns
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Checkpoint, constraints and wire parasitics
proc load_checkpoint {odb} {
  read_db $odb
  read_sdc $::env(SPD_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The kit gives M8 and M9, which carry only the grid, no resistance; the grid's drop
  # analysis stops without it (PSM-0021). Values of the kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}
