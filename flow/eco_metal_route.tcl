# Metal-only ECO of level qae, second stage: detailed route of the nets that the edit touched

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/7_1_metal_edit.odb
set_routing_layers -signal M2-M3 -clock $clock_layers

# Every other net keeps its wires, and the router leaves them as they are.
detailed_route -output_drc $build_dir/7_2_metal_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# A diode would be a new cell, so an antenna violation stops the ECO here.
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas antenna violations on the rerouted nets"
}
if {[file size $build_dir/7_2_metal_route_drc.rpt] > 0} {
  error "eco: the router left violations, see 7_2_metal_route_drc.rpt"
}
check_placement
puts "eco: routed with no router or antenna violation"

write_db $build_dir/7_2_metal_route.odb
write_def $build_dir/7_2_metal_route.def
