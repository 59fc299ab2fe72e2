# Netlist of the placed design, for the equivalence check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x128 fakeram7_256x34} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/4_place.def

# Taps and fill have no function and no Liberty cell.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/4_place.v
