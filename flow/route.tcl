# Routing of level qae: global route, detailed route, fill

set timing_corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/4_cts.odb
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

# Overflow is counted against the adjusted capacity, which global_route itself lets pass as long as
# free tracks remain. Any such overflow stops the run before detailed routing. The count is read from
# the total row of the congestion table, and a route that prints no table is an error too.
proc global_route_overflow {step args} {
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args -verbose} message]
  set text [utl::redirectStringEnd]
  puts $text
  if {$failed} {
    error $message
  }

  set total ""
  set layers {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> layer count]} {
      if {$layer eq "Total"} {
        set total $count
      } elseif {$count > 0} {
        lappend layers "$layer $count"
      }
    }
  }
  if {$total eq ""} {
    error "route: no congestion table after $step"
  }
  puts "route: overflow after $step: $total tracks"
  return [list $total $layers]
}

proc checked_global_route {step args} {
  lassign [global_route_overflow $step {*}$args] total layers
  if {$total > 0} {
    error "route: global route after $step leaves $total tracks of overflow ([join $layers {, }])"
  }
}

# global route
# With timing weights the router left single tracks of overflow beside the ticket column, so nets are
# routed for room alone here. The repair below works on these routes.
checked_global_route "the first global route" -congestion_report_file $build_dir/5_global_congestion.rpt \
  -critical_nets_percentage 0
estimate_parasitics -global_routing

# Timing must be nearly met before the long detailed route starts.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
# The trees' stage already padded hold. Here only real misses are mended, since each round of padding
# added about 2,000 buffers, and their wires overflowed the AO clusters again. A margin of zero
# would pad narrow endpoints all the same, so the routed rounds' margin applies.
repair_hold $eco_hold_margin
detailed_placement
# The incremental route can leave a few tracks of overflow that a complete route of the repaired
# design clears (5 tracks on M2 and M4 on R14n), so that route follows where it does.
if {[lindex [global_route_overflow "repair" -end_incremental] 0] > 0} {
  checked_global_route "a complete route after repair" -critical_nets_percentage 0
}
estimate_parasitics -global_routing
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {$setup_slack < -$route_slack_floor || $hold_slack < -$route_slack_floor} {
  error "route: slack at global route ($setup_slack setup, $hold_slack hold) is too far from met"
}

# The time limit ends a route that does not converge, with its violations left for the report.
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
