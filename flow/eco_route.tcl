# Functional ECO of level qae, second stage: detailed route of the patched nets, fill and antennas

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/7_1_edit.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router keeps every wire that the edit left and routes the nets that lost theirs.
detailed_route -output_drc $build_dir/7_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Long new nets may break the antenna rule: diodes, then the router again on what they touched.
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $build_dir/7_2_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  if {[check_antennas] > 0} {
    error "eco: antenna violations remain after repair"
  }
}

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/7_2_route.odb
write_def $build_dir/7_2_route.def
