# Mapping of the revision 2 logic onto RVT cells at SS, for the ECO stage
yosys -import

set out_dir $::env(REV2_MAP_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# ABC reads plain Liberty, so the compressed libraries are unpacked first
set libs {}
foreach name {AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122} {
  set lib $out_dir/asap7sc7p5t_$name.lib
  exec gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz > $lib
  lappend libs $lib
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib $libs {
  read_liberty -lib $lib
}

read_verilog -sv flow/rev2_logic.v
synth -top rev2_logic -flatten -noabc

# The flow bars the same cells: the narrow x1p and xp sizes
set abc_args {}
foreach lib [lrange $libs 0 end-1] {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Each unit's checks were mapped on their own, and only then does the hierarchy go
setattr -mod -unset keep_hierarchy rev2_unit_check
flatten
opt_clean -purge
stat {*}[concat {*}[lmap lib $libs { list -liberty $lib }]]
check -assert
write_json $out_dir/rev2_logic.json
write_verilog -noattr $out_dir/rev2_logic.v
