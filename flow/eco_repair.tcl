# Functional ECO of level qae, third stage: a hold and setup round against extracted wires, in one mode
#
# Only new cells and repair buffers move: every start cell is locked around legalization, and
# repair inserts buffers without resizing, so R12's placement stands.

set timing_corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]

set eco_in [env_or ECO_IN 7_2_route]
set eco_out [env_or ECO_OUT 7_3_repair]
set mode [file rootname [file tail $sdc_file]]

read_db $build_dir/$eco_in.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set start_cells [dict create]
set names [open $build_dir/start_cells.txt r]
foreach name [split [read $names] "\n"] {
  if {$name ne ""} {
    dict set start_cells $name 1
  }
}
close $names

proc extracted_slack {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

lassign [extracted_slack $build_dir/${eco_out}_before.spef] setup_slack hold_slack
puts [format "eco: %s before, setup %.1f ps, hold %.1f ps" $mode $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators

# Only a miss is repaired, at the routed rounds' hold margin; a layout that meets it is left alone.
# The flow read R12's setup in perf 11 ps below sign-off, so new cones aim for 20 ps in hand.
set eco_setup_margin 20
set hold_floor $eco_hold_margin
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $hold_floor} {
  puts "eco: $mode needs no repair"
  write_db $build_dir/$eco_out.odb
  write_def $build_dir/$eco_out.def
  exit
}

remove_fillers
global_route -start_incremental

# No start cell is moved, taken out or copied, and the clock tree stays as it is. The first pass
# swaps thresholds and sizes within a footprint, in place. The second adds buffers with every start
# cell locked, since the legalizer would shift neighbours to make room for them.
set origins [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set origins [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [$inst getMaster]]
  }
}
if {$setup_slack < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_pin_swap -skip_size_down \
    -skip_buffer_removal -skip_buffering -skip_cell_moves -skip_last_gasp -skip_placing_again \
    -match_cell_footprint
}
# A size within its footprint can be wider, and such a cell overlaps or was moved to fit. Nothing
# was added, so each such start cell takes back its own size and place.
set returned 0
dict for {name origin} $origins {
  set inst [$block findInst $name]
  lassign $origin x y orient master
  if {[$inst getOrigin] ne [list $x $y] || [$inst getOrient] ne $orient
      || [[$inst getMaster] getWidth] != [$master getWidth]} {
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setOrigin $x $y
    incr returned
  }
}
puts "eco: $returned start cells widened by sizing take back their size and place"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[sta::worst_slack_cmd max] * 1e12 < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_pin_swap -skip_size_down \
    -skip_buffer_removal -skip_cell_moves -skip_last_gasp -skip_placing_again -match_cell_footprint
}
# Nets that gained loads from the new cones can miss the slew and capacitance limits. scan_en is
# held constant in every mode, so its tree is repaired with it left free, as in R12's own round.
if {$mode ne "shift"} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
  set_case_analysis 0 [get_ports scan_en]
}
if {$hold_slack < $hold_floor} {
  repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint -skip_placing_again
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# A violation left by the router goes by routing its nets again from their guides, as the closing
# notes do for ECOs: R13's perf round once left one M6 short between a new net and scan enable.
for {set round 0} {$round < 2} {incr round} {
  set report [open $build_dir/${eco_out}_drc.rpt r]
  set nets [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
  close $report
  if {[llength $nets] == 0} {
    break
  }
  foreach item $nets {
    set net [$block findNet [string range $item 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets of router violations routed again"
  detailed_route -output_drc $build_dir/${eco_out}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement

lassign [extracted_slack $build_dir/${eco_out}.spef] setup_slack hold_slack
puts [format "eco: %s after, setup %.1f ps, hold %.1f ps" $mode $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -violators

write_db $build_dir/$eco_out.odb
write_def $build_dir/$eco_out.def
