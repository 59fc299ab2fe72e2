# gatesyn script for qae: gatesyn tools/synth.tcl OUT_DIR

set out_dir [lindex $argv 0]
set kit $env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# libraries at SS, cells first so that ps and fF are the units
set cell_libs {}
foreach vt {LVT RVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend cell_libs $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x128 fakeram7_256x34}
read_liberty $cell_libs
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro $macros {
  read_lef -library $kit/lef/$macro.lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops themselves go in
# after the floorplan. The fractional sizes are the platform's own bar.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_files {}
set list [open rtl/files.f r]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend rtl_files $line
  }
}
close $list
read_rtl -top qae {*}$rtl_files

read_sdc -read_dir /opt/signoff constraints/perf.sdc

# Every clock gate is the u_icg of a qae_clock_gate wrapper. They stay even
# where the enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *.u_icg]
if {[llength $clock_gates] == 0} {
  error "no clock gate instances found"
}
set_dont_touch $clock_gates

synthesize -effort medium -stages $out_dir/synth_stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.txt
report_checks -unconstrained -path_count 1 >> $out_dir/synth_paths.txt
write_netlist $out_dir/1_synth.v
