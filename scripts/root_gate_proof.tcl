# Root clock gate proof, model build (Yosys)
yosys -import

set out $::env(SPD_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Kit clock gate and memories as black boxes
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
  read_liberty -lib $lib_dir/$macro.lib
}

# Flat RTL without its own assertions
read_slang --top spd_engine -G LANES=$::env(SPD_LANES) {*}$::env(SPD_FILES)
hierarchy -check -top spd_engine
procs
memory -nowiden
flatten
chformal -remove
opt_clean
write_json $out/engine.json

# Property
exec python3 scripts/root_gate_property.py $out/engine.json $out/checked.json >@ stdout

# Clock gate model
design -reset
read_json $out/checked.json
read_slang tb/ICGx1_ASAP7_75t_L.sv
hierarchy -check -top spd_engine
procs

# The model's latch takes x while its clock is high. We fold that away, or the enables
# would depend on clk, which is a free input once the model has a single clock. Only the
# gate is folded, since in the design an x must stay free.
opt_expr -mux_undef ICGx1_ASAP7_75t_L
flatten
opt_clean

# One clock. Each pass turns the registers behind one gate into registers with a load
# enable on that gate's input clock, and no register sits more than two gates below clk.
formalff -declockgate
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none t:\$dff t:\$dffe %u w:clk %co:+\[CLK\] %d

# Selects beyond an array's end (the history tail store) give x, and techmap makes more.
# They become free values, since the AIGER writer takes none.
techmap
opt -fast
setundef -anyseq
opt_clean
write_rtlil $out/model.il
