# ECO round of level qae on the routed design: slew, setup and hold against extracted wires, in one mode

set timing_corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]

set eco_in [env_or ECO_IN 5_clock]
set eco_out [env_or ECO_OUT 5_eco]
set mode [file rootname [file tail $sdc_file]]

read_db $build_dir/$eco_in.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The timer sees extracted wires only once they are read back as SPEF.
proc extracted_slack {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

lassign [extracted_slack $build_dir/${eco_out}_before.spef] setup_slack hold_slack
puts [format "eco: %s before, setup %.1f ps, hold %.1f ps" $mode $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators

remove_fillers
global_route -start_incremental

# Shift mode is slow, so its pass repairs hold alone. Only failing paths are touched, so that the
# routed design changes little.
if {$mode ne "shift"} {
  # scan_en is held constant in every mode, so repair would pass its tree by, although the tester
  # switches it between shift and capture. Its slew and load are repaired with it left free.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0 -few_cells
  }
}
repair_hold $eco_hold_margin

# Sign-off read shift hold at the input ports up to 8.5 ps below the flow, while paths between
# registers agreed. The ports get a margin of their own: their minimum input delay is lowered by it
# in this session for a second repair, which changes no committed constraint.
if {$mode eq "shift"} {
  if {![info exists ::timed_inputs] || ![info exists ::shift_outside]} {
    error "eco: the shift constraints no longer name their timed inputs and reference"
  }
  set_input_delay {*}$::shift_outside -min [expr {-$shift_port_hold_margin}] $::timed_inputs
  repair_hold $eco_hold_margin
}

# Sign-off read hold at SRAM data inputs up to 5.2 ps below the flow in R11, so each SRAM input
# whose hold slack lies under sram_hold_margin gets one delay buffer ahead of it.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]
set sram_hold_buffers 0
foreach pin $sram_inputs {
  if {[get_property $pin is_clock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $sram_hold_margin} {
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_sram_ -net_name hold_sram_
    incr sram_hold_buffers
  }
}
puts "eco: $sram_hold_buffers of [llength $sram_inputs] SRAM inputs had under $sram_hold_margin ps of hold and got a delay buffer"

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect

lassign [extracted_slack $build_dir/${eco_out}.spef] setup_slack hold_slack
puts [format "eco: %s after, setup %.1f ps, hold %.1f ps" $mode $setup_slack $hold_slack]

# The repair above sees estimated wires for the nets that it touches. Where the routed wires of a
# port path in shift came out faster than the ports' margin allows, one more pass repairs hold on
# the extracted wires and routes the touched nets again.
if {$mode eq "shift" && $hold_slack < 0} {
  remove_fillers
  global_route -start_incremental
  repair_hold $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  filler_placement $fill_cells
  global_connect
  lassign [extracted_slack $build_dir/${eco_out}.spef] setup_slack hold_slack
  puts [format "eco: %s after a second pass on routed wires, setup %.1f ps, hold %.1f ps" $mode $setup_slack $hold_slack]
}
report_check_types -max_slew -max_capacitance -violators

write_db $build_dir/$eco_out.odb
write_def $build_dir/$eco_out.def
