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

# Split the scan flops by the functional clock at their clock pin, give every domain at least one
# chain and share the rest by flop count, then cut each domain's serpentine into equal chains.
proc scan_stitch {chains} {
  set block [db_block]
  set domains [dict create]
  foreach inst [scan_flops] {
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
      error "scan: [$inst getName] is clocked by '$clocks', not by one clock"
    }
    dict lappend domains [lindex $clocks 0] $inst
  }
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

  set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chain 0
  dict for {domain flops} $domains {
    set ordered [serpentine $flops $band]
    set count [dict get $shares $domain]
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
      stitch_chain $chain $members
      puts "scan: chain $chain, $domain, [llength $members] flops"
      incr chain
    }
  }
}

proc stitch_chain {chain members} {
  set block [db_block]
  # A chain must not end on a synchronizer's first stage, whose output may be metastable.
  if {[llength $members] > 1 && [string match $::sync_first_stage [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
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
