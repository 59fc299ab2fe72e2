# Placement of level qae with scan insertion

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/scan.tcl

read_db $build_dir/3_pdn.odb
# The constraint messages are kept, to find constraints that match nothing.
utl::redirectStringBegin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# scan flops, then a first placement to order the chains by
scan_swap
source $flow_dir/clock_muxes.tcl
global_connect
global_placement -density $place_density

scan_stitch $scan_chains
scan_enable_tree $scan_enable_fanout
global_connect

# placement for timing and routes, then legal sites
# Cells swell until routes fill 85% of capacity, which leaves global routing room at the clusters of
# complex AO cells (the registers' enable muxes) that are otherwise the tightest place.
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $route_target

# The channel blockages only steer global placement. The legalizer counts the taps under them as
# faults, so they go before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $flow_dir/spares.tcl

# A buffer at each port, so that the top's wiring sees one known load and the logic one known driver
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The clock ports are left out of that, so each gets its own buffer beside the pin, ahead of the
# selector and the test muxes.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port {clk_pa clk_pb clk_mesh clk_reg scan_clk} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {double([$box xMax]) / $dbu + 2.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# congestion and slack from a global route
global_route -allow_congestion -verbose -congestion_report_file $build_dir/4_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# gates of the flow: constraints that match nothing, unconstrained endpoints, illegal macros, loose supplies
set problems {}
foreach line [split $sdc_messages "\n"] {
  if {[string match -nocase "*not found*" $line]} {
    lappend problems "constraint matches nothing: $line"
  }
}

utl::redirectStringBegin
set setup_failed [catch {check_setup -verbose -unconstrained_endpoints} setup_error]
set unconstrained [utl::redirectStringEnd]
puts $unconstrained
if {$setup_failed} {
  lappend problems "the endpoint check did not run: $setup_error"
} elseif {[regexp {([0-9]+) unconstrained endpoints} $unconstrained -> count]} {
  lappend problems "$count unconstrained endpoints"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend problems "macro [$inst getName] is turned, outside the core or not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros [$inst getName] and $other overlap"
    }
  }
  lappend macro_boxes [$inst getName] $box
}
check_power_grid -net VDD
check_power_grid -net VSS

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "place: $problem"
  }
  error "place: [llength $problems] problems, the placed design is not accepted"
}
