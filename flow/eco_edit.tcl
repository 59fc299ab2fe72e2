# Functional ECO of level qae, first stage: the patch's cones brought into R12's routed database
#
# The patch (build/qae_eco/eco_edits.tcl, from scripts/eco_cones.py) calls the procedures below. Start
# cells keep their places: every one is locked while the new cells are legalized into free sites.

set timing_corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]

set eco_start [env_or ECO_START build/qae/6_final.odb]
set eco_edits [env_or ECO_EDITS $build_dir/eco_edits.tcl]

read_db $eco_start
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
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# patch procedures
set ::eco_new_cells {}
set ::eco_touched_nets [dict create]
set ::eco_orphans {}
set ::eco_registers [dict create]
set ::eco_output_count 0
set ::eco_removed_cells {}
# R13's first sign-off found a clock slew of 62.5 ps at TT (limit 60) on a leaf that took 10 new sinks.
set ::eco_leaf_sinks [dict create]
set ::eco_leaf_limit 3
set ::eco_removed_flops {}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_db_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched_nets [$net getName] 1
  }
}

# The net that a patch reference names: a database net, a new net, or a new register's output
proc eco_net {kind name} {
  switch -- $kind {
    db {
      return [eco_db_net $name]
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    register {
      set output [[eco_inst $name] findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::block "eco_q_[incr ::eco_output_count]"]
      }
      return [$output getNet]
    }
  }
  error "eco: unknown net kind $kind"
}

proc eco_cell {name master x y} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

# A new register is the scan flop of the synthesized flop's drive.
proc eco_register {name master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "eco: new register $name is a $master, which has no scan twin"
  }
  set inst [eco_cell $name SDFHx${drive}_ASAP7_75t_$vt 0 0]
  dict set ::eco_registers $name $inst
}

proc eco_connect {name pin kind net_name} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [eco_net $kind $net_name]
  $iterm connect $net
  eco_touch $net
}

# An endpoint of the frozen design takes the new cone's output.
proc eco_rewire {name pin kind net_name} {
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_orphans $old
    eco_touch $old
  }
  set net [eco_net $kind $net_name]
  $iterm connect $net
  eco_touch $net
}

# Every load of a frozen net moves to a new one, which carries the patched function.
proc eco_substitute {old_name kind net_name} {
  set old [eco_db_net $old_name]
  set net [eco_net $kind $net_name]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {[llength [$old getBTerms]] > 0} {
    error "eco: net $old_name to be replaced drives a port"
  }
  lappend ::eco_orphans $old
  eco_touch $old
  eco_touch $net
}

proc eco_output {port kind net_name} {
  error "eco: the patch changes output port $port, which this script does not rewire"
}

# The scan input that a net reaches through repeaters alone
proc eco_scan_successor {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

# A register that the patched RTL no longer has: its chain closes over it.
proc eco_remove_register {name} {
  set inst [eco_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set successor [expr {$output eq "NULL" ? "NULL" : [eco_scan_successor $output]}]
  if {$successor eq "NULL"} {
    error "eco: removed register $name ends no scan hop"
  }
  set successor_net [$successor getNet]
  $successor disconnect
  $successor connect $scan_in
  eco_touch $scan_in
  eco_touch $successor_net
  lappend ::eco_orphans $successor_net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      $iterm disconnect
      lappend ::eco_orphans $net
      eco_touch $net
    }
  }
  lappend ::eco_removed_flops [$inst getName]
  odb::dbInst_destroy $inst
  incr ::eco_removed_registers
}
set ::eco_removed_registers 0

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new register hangs on the clock branch and scan chain of the nearest register of its group (the
# registers that share its clock in the synthesized netlist) whose leaf has room. It joins the chain
# right after it.
proc eco_clock_group {name members} {
  set inst [eco_inst $name]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [eco_center $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  set best ""
  set best_distance 0
  foreach member $members {
    set other [eco_inst $member]
    lassign [eco_center $other] x y
    if {$count == 0} {
      set distance 0
    } else {
      set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    }
    if {[[$other findITerm QN] getNet] eq "NULL"} {
      continue
    }
    if {[eco_scan_successor [[$other findITerm QN] getNet]] eq "NULL"} {
      continue
    }
    # A leaf of the tree takes a few new sinks at most, or its slew grows past the limit.
    set leaf [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $::eco_leaf_sinks $leaf] && [dict get $::eco_leaf_sinks $leaf] >= $::eco_leaf_limit} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register of the clock group of $name sits on a scan chain"
  }
  lassign [eco_center $best] x y
  if {$count > 0} {
    set x [expr {($x + $sum_x / $count) / 2}]
    set y [expr {($y + $sum_y / $count) / 2}]
  }
  $inst setLocation $x $y
  dict incr ::eco_leaf_sinks [[[$best findITerm CLK] getNet] getName]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
    eco_touch [[$best findITerm $pin] getNet]
  }
  set successor [eco_scan_successor [[$best findITerm QN] getNet]]
  set hop [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $hop
  $successor connect [eco_net register $name]
  eco_touch $hop
  eco_touch [eco_net register $name]
  puts "eco: $name on [[[$best findITerm CLK] getNet] getName] after [$best getName]"
}

source $eco_edits

# Dead logic of the replaced cones goes, from the nets that lost a load back towards the leaves.
proc eco_sweep {names} {
  set removed 0
  set pending $names
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|fake|TAP)} $master] || [$driver getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        puts "eco: $master [$driver getName] drives nothing after the patch and stays"
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
          lappend pending [$input getName]
          eco_touch $input
          $iterm disconnect
        }
      }
      lappend ::eco_removed_cells [$driver getName]
      odb::dbInst_destroy $driver
      incr removed
    }
    dict unset ::eco_touched_nets $name
    odb::dbNet_destroy $net
  }
  return $removed
}

set swept [eco_sweep [lsort -unique [lmap net $::eco_orphans {$net getName}]]]

# Every touched net is whole again: a load without a driver is a fault of the patch.
dict for {name _} $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset ::eco_touched_nets $name
    continue
  }
  set loads 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  set drivers [expr {$drivers + [llength [$net getBTerms]]}]
  if {$loads == 0 && $drivers == 0} {
    dict unset ::eco_touched_nets $name
    odb::dbNet_destroy $net
  } elseif {$drivers == 0 && ![string match {*VDD*} $name] && ![string match {*VSS*} $name]} {
    error "eco: net $name has $loads loads and no driver after the patch"
  }
}
global_connect
puts "eco: [llength $::eco_new_cells] cells added ([dict size $::eco_registers] registers),\
  $swept dead cells and $::eco_removed_registers registers removed"

# Legalize the new cells alone: every start cell is locked while the placer runs.
proc eco_legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize
check_placement

# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
dict for {name _} $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted routed nets lose their wires"
global_route -end_incremental

# Timing waits for the extracted wires after detailed routing: estimates of the unchanged nets read
# setup 270 ps worse than R12's extraction, and hold repair on them padded 1,756 endpoints.

# what the frozen check must allow: removed start cells and the new registers on the clock tree
set names [open $build_dir/eco_removed.txt w]
puts $names [join [lsort $::eco_removed_cells] "\n"]
close $names
set names [open $build_dir/eco_removed_registers.txt w]
puts $names [join [lsort $::eco_removed_flops] "\n"]
close $names
set names [open $build_dir/eco_sinks.txt w]
puts $names [join [lsort [dict keys $::eco_registers]] "\n"]
close $names

set names [open $build_dir/start_cells.txt w]
puts $names [join [lsort [dict keys $start_cells]] "\n"]
close $names

write_db $build_dir/7_1_edit.odb
write_def $build_dir/7_1_edit.def
