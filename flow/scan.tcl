# Scan insertion of level qae: flop swap, chains stitched by location, scan enable tree
#
# The kit's scan flop SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI. It has only QN, so each
# chain inverts at every stage, which the shift patterns must allow for. No scan flop has an
# asynchronous reset, so the reset synchronizers and the clock selector keep their own flops.

proc db_block {} {
  return [ord::get_db_block]
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every plain flop, outside the excluded blocks, by the scan flop of the same drive.
proc scan_swap {} {
  set block [db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt] || [excluded [$inst getName]]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Centre of an instance, or of the instance that holds a pin
proc location {object} {
  if {[string match *dbITerm* $object]} {
    set object [$object getInst]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order instances or pins in a serpentine over horizontal bands, so that neighbours follow each other.
proc serpentine {objects band} {
  set keyed {}
  foreach object $objects {
    lassign [location $object] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $object]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {name} {
  set block [db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan flops by the functional clock at their clock pin
proc scan_domains {} {
  set domains [dict create]
  foreach inst [scan_flops] {
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
      error "scan: [$inst getName] is clocked by '$clocks', not by one clock"
    }
    dict lappend domains [lindex $clocks 0] $inst
  }
  return $domains
}

# Every domain gets at least one chain, and the rest go by flop count.
proc chain_shares {domains chains} {
  if {[dict size $domains] > $chains} {
    error "scan: [dict size $domains] clock domains for $chains chains"
  }
  set shares [dict create]
  foreach domain [dict keys $domains] {
    dict set shares $domain 1
  }
  for {set spare [expr {$chains - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set best ""
    set best_length 0
    dict for {domain flops} $domains {
      set length [expr {[llength $flops] / double([dict get $shares $domain])}]
      if {$length > $best_length} {
        set best $domain
        set best_length $length
      }
    }
    dict incr shares $best
  }
  return $shares
}

# Cut an ordered domain into equal parts, one for each of its chains.
proc cut_chains {ordered count} {
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
  return $parts
}

# First stitch, after the first global placement: each domain's serpentine cut into equal chains
proc scan_stitch {chains} {
  set block [db_block]
  set domains [scan_domains]
  set shares [chain_shares $domains $chains]
  set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chain 0
  dict for {domain flops} $domains {
    foreach members [cut_chains [serpentine $flops $band] [dict get $shares $domain]] {
      stitch_chain $chain $members
      puts "scan: chain $chain, $domain, [llength $members] flops"
      incr chain
    }
  }
}

# A chain must not end on a synchronizer's first stage, whose output may be metastable, so the
# last flop of the chain that is none is moved to its end.
proc end_off_synchronizers {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage [[lindex $members $index] getName]]} {
      return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }
  error "scan: a chain of synchronizer first stages alone"
}

proc stitch_chain {chain members} {
  set block [db_block]
  set members [end_off_synchronizers $members]
  set previous [port_net scan_in\[$chain\]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low; the tie is cut off and the port driven by the chain's last flop.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    remove_dead_ties $old_net
  }
  $bterm connect $previous
}

proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Buffer tree for scan enable, built bottom up over groups of nearby pins.
proc scan_enable_tree {fanout} {
  set block [db_block]
  set root [port_net scan_en]
  set sinks {}
  foreach inst [scan_flops] {
    lappend sinks [$inst findITerm SE]
  }
  foreach iterm [$root getITerms] {
    lappend sinks $iterm
  }
  foreach iterm $sinks {
    $iterm disconnect
  }

  set level 0
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  while {[llength $sinks] > $fanout} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
    set ordered [serpentine $sinks $band]
    set inputs {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set name "scan_en_buffer_${level}_[expr {$start / $fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      foreach iterm $group {
        $iterm connect $net
        lassign [location $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    set sinks $inputs
    incr level
    set band [expr {$band * 4}]
  }
  foreach iterm $sinks {
    $iterm connect $root
  }
  puts "scan: scan enable tree of $level levels"
}

# Restitch once the clock trees stand. A chain stitched by location hops between clock branches
# whose arrivals differ by up to the skew, and each hop that captures later than it launches needs
# hold buffers on the scan input. A walk down the tree keeps neighbours on one branch, but jumps
# across the die between the upper branches. Here the flops of each domain are grouped by the leaf
# net at their clock pin, a power gate's output or a leaf buffer's, and each group stays whole on
# its chain. The groups follow each other by location, each entered near the end of the last.
# Each chain keeps its domain, its ports and its port buffers, and the domain's chains stay equal.
proc is_repeater {inst} {
  return [regexp {^(BUFx|INVx|CKINV|HB[0-9]x)} [[$inst getMaster] getName]]
}

# Early arrival at a pin, the earlier of the given edges
proc pin_arrival {inst pin {edges rise}} {
  regsub -all {([][])} "[$inst getName]/$pin" {\\\1} name
  set arrivals {}
  foreach edge $edges {
    set arrival [get_property [get_pins $name] arrival_min_$edge]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [expr {[llength $arrivals] > 0 ? [tcl::mathfunc::min {*}$arrivals] : 0.0}]
}

proc clock_groups {flops} {
  set groups [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  return $groups
}

# Nets from a leaf up through the tree's buffers and gates, each with its driver's early arrival
proc tree_path {net} {
  set path {}
  while {$net ne "NULL" && [llength $path] < 128} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path [$net getName] [pin_arrival $inst [[$driver getMTerm] getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [expr {[llength $path] > 0 ? $path : [list "" 0.0]}]
}

# Latency of two leaves below their deepest shared net, summed over both
proc unshared_latency {path other} {
  set arrivals [dict create {*}$path]
  foreach {name arrival} $other {
    if {[dict exists $arrivals $name]} {
      return [expr {[lindex $path 1] + [lindex $other 1] - 2 * $arrival}]
    }
  }
  return [expr {[lindex $path 1] + [lindex $other 1]}]
}

# Each hop is weighed by its length in um plus hold_weight um for each ps by which its estimated
# shift hold slack at FF falls under the target. The estimate is a fit to the placement estimate on
# R12's trees after restitching, with the launch flop's clock to QN delay, 0.68 ps per um of hop,
# the skew from launch to capture and 0.07 ps per ps of latency that the two leaves do not share,
# which the derates take. Within a leaf it came within 1.9 ps of the timer at one sigma. Between
# leaves the routed trees drift from the estimate by more the less of their latency is shared, so
# the target rises by branch_hold_spread for each ps of it.
set hold_weight 3.0
set leaf_hold_target 21.5
set branch_hold_spread 0.06

# A node lists x, y, the early clock arrival, the clock to QN delay and the flop. The unshared
# latency of a hop within a leaf is 0.
proc hop_cost {launch capture unshared} {
  lassign $launch x y arrival delay
  lassign $capture capture_x capture_y capture_arrival
  set distance [expr {(abs($capture_x - $x) + abs($capture_y - $y)) / $::scan_dbu}]
  set slack [expr {-18.0 + 1.01 * $delay + 0.68 * $distance - 1.12 * ($capture_arrival - $arrival) - 0.071 * $unshared}]
  set target [expr {$::leaf_hold_target + $::branch_hold_spread * $unshared}]
  if {$unshared > 0} {
    set slack [expr {$slack - 1.0}]
  }
  return [expr {$distance + $::hold_weight * max(0.0, $target - $slack)}]
}

# Greedy path through a group's nodes from the launch node, by hop cost
proc cheapest_path {launch members unshared} {
  set pending $members
  set path {}
  while {[llength $pending] > 0} {
    lassign $launch x y
    set best 0
    set best_cost 1e30
    set index 0
    foreach node $pending {
      if {(abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)) / $::scan_dbu < $best_cost} {
        set cost [hop_cost $launch $node $unshared]
        if {$cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      incr index
    }
    set launch [lindex $pending $best]
    lappend path $launch
    set pending [lreplace $pending $best $best]
    set unshared 0
  }
  return $path
}

# 2-opt on a path whose first node stays put. Hop costs differ by direction, so a reversed segment
# is costed from prefix sums of the backward hops.
proc improve_path {nodes unshared} {
  set count [llength $nodes]
  set costs {}
  for {set a 0} {$a < $count} {incr a} {
    for {set b 0} {$b < $count} {incr b} {
      lappend costs [expr {$a == $b ? 0.0 : [hop_cost [lindex $nodes $a] [lindex $nodes $b] [expr {$a == 0 ? $unshared : 0}]]}]
    }
  }
  set path {}
  for {set index 0} {$index < $count} {incr index} {
    lappend path $index
  }
  set improved 1
  for {set pass 0} {$improved && $pass < 100} {incr pass} {
    set improved 0
    set forward {0.0}
    set backward {0.0}
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lappend forward [expr {[lindex $forward end] + [lindex $costs [expr {$a * $count + $b}]]}]
      lappend backward [expr {[lindex $backward end] + [lindex $costs [expr {$b * $count + $a}]]}]
    }
    for {set i 1} {$i < $count - 1 && !$improved} {incr i} {
      set before [lindex $path [expr {$i - 1}]]
      set first [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [lindex $path $j]
        set old [expr {[lindex $costs [expr {$before * $count + $first}]] + [lindex $forward $j] - [lindex $forward $i]}]
        set new [expr {[lindex $costs [expr {$before * $count + $last}]] + [lindex $backward $j] - [lindex $backward $i]}]
        if {$j < $count - 1} {
          set after [lindex $path [expr {$j + 1}]]
          set old [expr {$old + [lindex $costs [expr {$last * $count + $after}]]}]
          set new [expr {$new + [lindex $costs [expr {$first * $count + $after}]]}]
        }
        if {$new < $old - 1e-6} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
          break
        }
      }
    }
  }
  return [lmap index [lrange $path 1 end] {lindex $nodes $index}]
}

# A domain's flops, group after group. The next group is the one whose cheapest entry hop from
# the current end is least; the bounding boxes of the groups bound that search. The hop from the
# chain's port has a margin of its own, so the first group goes by distance alone.
proc group_order {groups x y root} {
  set ::scan_dbu [expr {double([[db_block] getDbUnitsPerMicron])}]
  set boxes {}
  set nodes [dict create]
  set paths [dict create]
  set off_tree 0
  dict for {name members} $groups {
    set group_nodes {}
    foreach inst $members {
      set clock [pin_arrival $inst CLK]
      lappend group_nodes [list {*}[location $inst] $clock [expr {[pin_arrival $inst QN {rise fall}] - $clock}] $inst]
    }
    dict set nodes $name $group_nodes
    set xs [lmap node $group_nodes {lindex $node 0}]
    set ys [lmap node $group_nodes {lindex $node 1}]
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $name]
    set path [tree_path [[[lindex $members 0] findITerm CLK] getNet]]
    dict set paths $name $path
    if {[lsearch -exact $path [$root getName]] < 0} {
      incr off_tree [llength $members]
    }
  }

  set order {}
  set launch [list $x $y 0.0 1e3]
  set current ""
  while {[llength $boxes] > 0} {
    lassign $launch x y
    set bounds {}
    set index 0
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      lappend bounds [list [expr {(max($x_min - $x, $x - $x_max, 0) + max($y_min - $y, $y - $y_max, 0)) / $::scan_dbu}] $index]
      incr index
    }
    set best 0
    set best_cost 1e30
    set best_unshared 0
    foreach bound [lsort -real -index 0 $bounds] {
      lassign $bound distance index
      if {$distance >= $best_cost} {
        break
      }
      set name [lindex $boxes $index 4]
      set unshared [expr {$current eq "" ? 0 : [unshared_latency [dict get $paths $current] [dict get $paths $name]]}]
      foreach node [dict get $nodes $name] {
        set cost [hop_cost $launch $node $unshared]
        if {$cost < $best_cost} {
          set best $index
          set best_cost $cost
          set best_unshared $unshared
        }
      }
    }
    set current [lindex $boxes $best 4]
    set boxes [lreplace $boxes $best $best]
    set path [improve_path [concat [list $launch] [cheapest_path $launch [dict get $nodes $current] $best_unshared]] $best_unshared]
    lappend order {*}[lmap node $path {lindex $node 4}]
    set launch [lindex $path end]
  }
  return [list $order $off_tree]
}

# The net that feeds a scan input from its port or flop, through any repair buffers
proc feeding_scan_input {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list $iterm $current]
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# What scan_out reads from the chain's last flop: the port buffer's input, or the port itself, or
# the input of the first repeater on the way that serves the port alone. Repair may have routed
# the port through a functional inverter, which keeps its other loads and its input.
proc chain_tail {chain} {
  set bterm [[db_block] findBTerm scan_out\[$chain\]]
  set net [$bterm getNet]
  set load $bterm
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $load
    }
    if {![is_repeater $inst]} {
      error "scan: scan_out\[$chain\] is driven by [$inst getName], not by a chain"
    }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] + [llength [$net getBTerms]] > 1} {
      return $load
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "scan: scan_out\[$chain\] is not connected"
}

proc remove_dead_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] > 0} {
      return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
}

proc scan_restitch {chains roots} {
  set block [db_block]

  # heads, tails and domains of the chains as stitched
  set heads [dict create]
  set tails [dict create]
  set chain_domains [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [feeding_scan_input [port_net scan_in\[$chain\]]]
    if {$head eq ""} {
      error "scan: scan_in\[$chain\] reaches no scan input"
    }
    lassign $head first_iterm head_net
    dict set heads $chain $head_net
    dict set tails $chain [chain_tail $chain]
    set clocks [lmap clock [get_property [get_pins [[$first_iterm getInst] getName]/CLK] clocks] {get_name $clock}]
    dict lappend chain_domains [lindex $clocks 0] $chain
  }

  # each domain by clock groups, from the head of its first chain
  estimate_parasitics -placement
  set domains [scan_domains]
  set parts [dict create]
  dict for {domain flops} $domains {
    if {![dict exists $roots $domain] || ![dict exists $chain_domains $domain]} {
      error "scan: domain $domain has no tree root or no chain"
    }
    set head [dict get $heads [lindex [lsort -integer [dict get $chain_domains $domain]] 0]]
    if {[$head getFirstOutput] ne "NULL"} {
      lassign [location [$head getFirstOutput]] x y
    } else {
      set box [[lindex [$head getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set groups [clock_groups $flops]
    lassign [group_order $groups $x $y [dict get $roots $domain]] order off_tree
    if {[llength $order] != [llength $flops]} {
      error "scan: $domain ordered [llength $order] of its [llength $flops] flops"
    }
    # A flop clocked from outside the tree keeps its own group and its place by location.
    puts "scan: $domain ordered, [llength $order] flops in [dict size $groups] clock groups, $off_tree off the tree"
    dict set parts $domain [cut_chains $order [llength [dict get $chain_domains $domain]]]
  }

  # take the old chains apart
  set old_nets {}
  foreach inst [scan_flops] {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  dict for {chain tail} $tails {
    if {[string match *dbBTerm* $tail]} {
      $tail disconnect
    } else {
      lappend old_nets [[$tail getNet] getName]
      $tail disconnect
    }
  }

  # and stitch the new ones, between the same heads and tails
  dict for {domain chain_list} $chain_domains {
    foreach chain [lsort -integer $chain_list] members [dict get $parts $domain] {
      set members [end_off_synchronizers $members]
      set previous [dict get $heads $chain]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
          $output connect $net
        }
        set previous [$output getNet]
      }
      [dict get $tails $chain] connect $previous
      puts "scan: chain $chain restitched, $domain, [llength $members] flops"
    }
  }

  # Repair buffers that only served an old hop go with it.
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_repeaters $net
    }
  }
}
