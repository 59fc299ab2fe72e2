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
# hold buffers on the scan input. The flops of each domain are taken instead in the order of a walk
# down their clock tree, so that neighbours on a chain share a gate or a leaf buffer wherever they
# can. The walk goes to the nearest unvisited sink or branch first, so the chain stays short. Each
# chain keeps its domain, its ports and its port buffers, and the domain's chains stay equal.
proc is_repeater {inst} {
  return [regexp {^(BUFx|INVx|CKINV|HB[0-9]x)} [[$inst getMaster] getName]]
}

proc clock_walk {net x y} {
  upvar 1 order order
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend items [list sink $inst]
    } elseif {([is_repeater $inst] || ([string match ICG* $master] && $pin eq "CLK"))} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend items [list branch $inst [$output getNet]]
        }
      }
    }
  }
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      lassign [location [lindex $item 1]] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign [location [lindex $item 1]] x y
    if {[lindex $item 0] eq "sink"} {
      lappend order [lindex $item 1]
    } else {
      lassign [clock_walk [lindex $item 2] $x $y] x y
    }
  }
  return [list $x $y]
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

  # each domain in the order of its tree walk
  set domains [scan_domains]
  set parts [dict create]
  dict for {domain flops} $domains {
    if {![dict exists $roots $domain] || ![dict exists $chain_domains $domain]} {
      error "scan: domain $domain has no tree root or no chain"
    }
    set order {}
    set root [dict get $roots $domain]
    lassign [location [$root getFirstOutput]] x y
    clock_walk $root $x $y
    set walked [dict create]
    foreach inst $order {
      dict set walked [$inst getName] 1
    }
    set strays [lmap inst $flops {if {[dict exists $walked [$inst getName]]} continue else {set inst}}]
    if {[llength $order] + [llength $strays] != [llength $flops]} {
      error "scan: the walk of $domain found [llength $order] flops, of which some are not in the domain"
    }
    # A flop that the walk misses is clocked from outside the tree; it joins the end of its domain.
    set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set order [concat $order [serpentine $strays $band]]
    puts "scan: $domain walked, [llength $order] flops, [llength $strays] off the tree"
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
