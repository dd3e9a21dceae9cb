# Synthesis at SS (Yosys)
yosys -import

set top $::env(SPD_TOP)
set out $::env(SPD_OUT)
set period_ps $::env(SPD_PERIOD_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Standard cells at SS: LVT first, then SLVT and RVT. ABC drops a library of
# fewer than three cell classes when it comes first, so INVBUF is not first.
set cell_libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Fractional-drive cells are barred as in the kit's flow. Scan flops and clock
# gates come only from the RTL's instances and the scan stage.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set map_args {}
foreach lib $cell_libs {
  foreach vt $::env(SPD_MAP_VT) {
    if {[string match *_${vt}_SS_* $lib]} {
      lappend map_args -liberty $lib
    }
  }
}

# Library cells as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top -G LANES=$::env(SPD_LANES) --keep-hierarchy]
read_slang {*}$slang_args {*}$::env(SPD_FILES)
setattr -unset init
hierarchy -check -top $top

# The reader makes each unpacked array a memory. Mapped here, word by word and before
# the coarse pass can merge words into wider ones, each element's registers keep its
# name (product[k]), so the netlist's registers pair with the RTL's by name.
yosys proc
memory -nowiden

# Coarse synthesis, Booth, Kogge-Stone
synth -top $top -run :fine -booth
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
chformal -remove
delete t:\$print

# RTL register names kept. splitnets adds its wires in address order: sorted, the
# netlist repeats exactly.
splitnets
sort
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# Flops: DFFHQNx1, the cell whose scan twin is SDFHx1
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# Delay-driven logic mapping
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -D $period_ps -script $::env(SPD_ABC_SCRIPT) {*}$map_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# Cells per unit, before flattening
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat_units.txt stat {*}$stat_args

# Mapped cells get public names, so that flattening prefixes them with their unit's instance
yosys rename -enumerate -pattern _%_
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
sort
opt_clean -purge

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
