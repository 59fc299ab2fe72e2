# Final views of the functional ECO of level qae: database, DEF and netlist

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/[env_or ECO_IN 7_4_repair_shift].odb
check_placement

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
# Fill and taps carry no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/6_final.v
