# Congestion map of the first global route of level qae, one line per routing cell and layer

source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]

set layout [env_or LAYOUT $build_dir/4_cts.odb]
set out [env_or OUT $build_dir/5_global_congestion.csv]

read_db $layout
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -critical_nets_percentage 0

# Capacity and usage of each routing cell, summed over the signal layers of each direction
set grid [[ord::get_db_block] getGCellGrid]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [[ord::get_db_block] getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
lassign [split $signal_layers -] first last
set low [[[ord::get_db_tech] findLayer $first] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $last] getRoutingLevel]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend layers $layer
  }
}
set handle [open $out w]
puts $handle "direction,x0,y0,x1,y1,capacity,usage"
set over 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set sums [dict create HORIZONTAL {0 0} VERTICAL {0 0}]
    foreach layer $layers {
      set direction [$layer getDirection]
      lassign [dict get $sums $direction] capacity usage
      set layer_capacity [$grid getCapacity $layer $i $j]
      set layer_usage [$grid getUsage $layer $i $j]
      if {$layer_usage > $layer_capacity} {
        incr over
      }
      dict set sums $direction [list [expr {$capacity + $layer_capacity}] [expr {$usage + $layer_usage}]]
    }
    set box [format "%.3f,%.3f,%.3f,%.3f" [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
      [expr {[lindex $xs [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $ys [expr {$j + 1}]] / double($dbu)}]]
    dict for {direction pair} $sums {
      puts $handle "[string tolower $direction],$box,[join $pair ,]"
    }
  }
}
close $handle
puts "congestion map: [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] routing cells, $over layer cells over capacity, in $out"
