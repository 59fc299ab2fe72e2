# The worst setup paths of one mode at SS on a routed layout, one per endpoint, with every pin
# on them, for scripts/path_units.py to sort by unit

source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]

set layout [env_or LAYOUT $build_dir/6_final.odb]
set spef [env_or SPEF ""]
set paths [env_or PATHS 100]
set out [env_or OUT $build_dir/path_units.rpt]

read_db $layout
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  # The timer sees extracted wires only once they are read back as SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $out].spef
  write_spef $spef
  read_spef $spef
}

report_worst_slack -max
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} -digits 2 > $out
puts "path units: $paths paths written to $out"
