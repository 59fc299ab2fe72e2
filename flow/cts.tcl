# Clock trees of level qae, then timing repair at both corners

set timing_corners {slow fast}
source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/scan.tcl

read_db $build_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform's clock wire estimate is M2-like (51 ohm/um), while the trees run on M5 and up.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each clock port drives only its port buffer, which placement put beside the pin.
proc port_clock_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "cts: $port does not drive a port buffer alone"
  }
  return [driven_net [[lindex $loads 0] getInst]]
}

# The test mux of a clock source is the cell that reads both the source and scan_clk.
proc test_mux_of {source_net} {
  set scan_net [port_clock_net scan_clk]
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other getNet] eq $scan_net} {
        return $inst
      }
    }
  }
  error "cts: no test mux reads [$source_net getName] and scan_clk"
}

# tree roots, one after each test mux
set selector_or [lindex [lmap inst [$block getInsts] {
  if {[string match *u_clk_sel*u_or [$inst getName]]} {set inst} else continue
}] 0]
if {$selector_or eq ""} {
  error "cts: the selector's OR gate is not in the design"
}
set root_sources [dict create \
  clk_q [driven_net $selector_or] \
  clk_mesh [port_clock_net clk_mesh] \
  clk_reg [port_clock_net clk_reg] \
  clk_pa [port_clock_net clk_pa] \
  clk_pb [port_clock_net clk_pb]]
set roots [dict create]
set scan_inputs [dict create]
set scan_net [port_clock_net scan_clk]
dict for {name source} $root_sources {
  set mux [test_mux_of $source]
  dict set roots $name [driven_net $mux]
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $scan_net} {
      regsub -all {([][])} "[$mux getName]/[[$iterm getMTerm] getName]" {\\\1} pin_name
      dict lappend scan_inputs $name $pin_name
    }
  }
  puts "cts: $name tree starts at [[dict get $roots $name] getName] after [$mux getName]"
}

# Every cell from the source ports to the roots is taken to its LVT flavour.
set clock_path_cells [list $selector_or]
dict for {name net} $roots {
  lappend clock_path_cells [$net getFirstDriverInst]
}
foreach inst [$block getInsts] {
  if {[string match *u_clk_sel*u_icg* [$inst getName]]} {
    lappend clock_path_cells $inst
  }
}
foreach inst $clock_path_cells {
  $inst setDoNotTouch 0
  set master_name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_L lvt_name
  if {$lvt_name ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $lvt_name]
  }
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked far ahead of the flops.
# Their clock pins are taken off before it runs and joined to the nearest leaf of their tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off their trees"

# Power clock gates: every kit clock gate outside the selector. The trees are built from the clock
# sources through these gates, so that each gated branch is balanced against the ungated flops. A
# build from the roots after the test muxes leaves the nets behind the gates as they are, which
# put gated flops up to 270 ps behind ungated ones.
set power_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clk_sel* [$inst getName]]} {
    lappend power_gates $inst
  }
}

# A gate that drives more than gate_max_loads clock pins would need a tree below it, up to 100 ps
# deep, and the tree builder then holds every other branch back to match it. Such a gate is
# copied instead, with the same clock, enable and test enable, and each copy drives one part of
# the group, split by location and placed in its middle.
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_by_location $first $limit] [split_by_location $second $limit]]
}

set gate_copies {}
foreach inst $power_gates {
  set gated_net [driven_net $inst]
  set loads [lmap iterm [$gated_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] <= $gate_max_loads} {
    continue
  }
  set parts [split_by_location $loads $gate_max_loads]
  foreach part [lrange $parts 1 end] {
    set index [llength $gate_copies]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
    [$copy findITerm GCLK] connect $copy_net
    set x 0
    set y 0
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $copy_net
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $copy setPlacementStatus PLACED
    lappend gate_copies $copy
  }
}
set power_gates [concat $power_gates $gate_copies]
detailed_placement
puts "cts: [llength $gate_copies] copies of gates with more than $gate_max_loads clock pins"

# A gate is sized for the pins that it drives, so that small groups need no tree below it. This
# keeps clk_q short, and with it the delay chains that bring the other trees up to clk_q for shift.
set gate_sizes {}
foreach inst $power_gates {
  set loads [llength [[driven_net $inst] getITerms]]
  set size ICGx1_ASAP7_75t_L
  foreach {limit master} $gate_drive {
    if {$loads > $limit} {
      set size $master
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict incr gate_sizes $size
}
puts "cts: [llength $power_gates] power clock gates, sized $gate_sizes"
set gate_names [dict create]
foreach inst $power_gates {
  dict set gate_names [$inst getName] 1
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The tree builder would copy the AND-OR test muxes of the smaller trees, and the copies read scan_clk
# ahead of the shift delay chains (seven copies on R14n, clk_pb's synchronizers 230 ps early in shift).
# It also sizes the cells ahead of the roots by their load, for area. It took clk_q's mux to an AO22x1
# and the selector's OR to an OR2x4, both in RVT, which put 36 ps and 12 ps on every clk_q sink, so
# the clock path keeps its cells while the trees are built.
foreach inst $clock_path_cells {
  $inst setDoNotTouch 1
}
clock_tree_synthesis -buf_list $clock_buffers -max_skew $cts_max_skew -no_gate_clones
foreach inst $clock_path_cells {
  $inst setDoNotTouch 0
}

# The selector's gates take their raw clocks from the port buffers. The tree builder may put a buffer
# of the clk_pa or clk_pb tree between them, which then sits in clk_q's insertion in one mode alone
# (19 ps in eff on R12), so each gate is joined to its port buffer again.
foreach {port side} {clk_pa a clk_pb b} {
  set port_net [port_clock_net $port]
  set gate [$block findInst u_clk_sel.u_icg_${side}.u_icg]
  if {$gate eq "NULL"} {
    error "cts: no selector gate u_clk_sel.u_icg_${side}.u_icg"
  }
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] ne $port_net} {
    puts "cts: [$gate getName] joined to [$port_net getName] again, from [[$clock_pin getNet] getName]"
    $clock_pin disconnect
    $clock_pin connect $port_net
  }
}

# The selector's synchronizers have four flops a side, which the tree builder may leave on the mux.
foreach name {clk_pa clk_pb} {
  set net [dict get $roots $name]
  if {[[$net getFirstDriverInst] getName] in [lmap inst $clock_path_cells {$inst getName}]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${name}_selector_clock_buffer -net_name ${name}_selector_clock
  }
}

# Nets of a tree that reach its sinks, found by walking down through the tree's buffers and gates
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || $inst in $::power_gates} {
          lappend next [driven_net $inst]
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each SRAM clock pin gets a buffer of its own beside the macro. Most flops sit behind a gate, so
# the nets of the tree above the gates run early, and the nearest of them would clock an SRAM well
# ahead of its flops. The buffer is fed from the ungated tree net, within reach of the macro, whose
# arrival plus the buffer's own delay comes nearest the middle of the tree's flops.
proc tree_nets {root} {
  set nets {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [driven_net $inst]
        }
      }
    }
    set front $next
  }
  return $nets
}

proc flop_middle {root} {
  set arrivals {}
  foreach leaf [leaf_nets $root] {
    foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] {
      if {[dict exists $::gate_names [regsub {/[^/]+$} [get_full_name $pin] ""]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set sram_index 0
set sram_feeds [dict create]
set middles [dict create]
foreach {iterm net} $sram_clock_pins {
  if {![dict exists $middles [$net getName]]} {
    dict set middles [$net getName] [flop_middle $net]
  }
  set middle [dict get $middles [$net getName]]
  set chosen NULL
  set best 1e12
  foreach candidate [tree_nets $net] {
    if {[string match sram_clock_* [$candidate getName]]} {
      continue
    }
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set length [expr {double([distance $iterm $driver]) / $dbu}]
    if {$length > $sram_reach} {
      continue
    }
    regsub -all {([][])} "[[$driver getInst] getName]/[[$driver getMTerm] getName]" {\\\1} driver_pin
    set arrival [get_property [get_pins $driver_pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set cost [expr {abs($arrival + $sram_buffer_delay - $middle)}]
    if {$cost < $best} {
      set best $cost
      set chosen $candidate
    }
  }
  if {$chosen eq "NULL"} {
    error "cts: no clock net within $sram_reach um of [[$iterm getInst] getName]"
  }
  $iterm connect $chosen
  lassign [$iterm getAvgXY] found x y
  regsub -all {([][])} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {\\\1} pin_name
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index
  dict set sram_feeds $sram_index [list $iterm $net $pin_name]
  incr sram_index
}

# The buffer's own delay at each macro differs from the figure taken above, with its load and wire.
# Once measured, each SRAM is fed again from the net that brings it nearest the middle.
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  regsub -all {([][])} "[[$driver getInst] getName]/[[$driver getMTerm] getName]" {\\\1} driver_pin
  return [get_property [get_pins $driver_pin] arrival_max_rise]
}

estimate_parasitics -placement
dict for {index feed} $sram_feeds {
  lassign $feed iterm net pin_name
  set middle [dict get $middles [$net getName]]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set feed_pin [$buffer findITerm A]
  set own_delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] - [driver_arrival [$feed_pin getNet]]}]
  set chosen NULL
  set best 1e12
  foreach candidate [tree_nets $net] {
    if {[string match sram_clock_* [$candidate getName]] || [$candidate getFirstOutput] eq "NULL"} {
      continue
    }
    if {double([distance $iterm [$candidate getFirstOutput]]) / $dbu > $sram_reach} {
      continue
    }
    set arrival [driver_arrival $candidate]
    if {![string is double -strict $arrival]} {
      continue
    }
    set cost [expr {abs($arrival + $own_delay - $middle)}]
    if {$cost < $best} {
      set best $cost
      set chosen $candidate
    }
  }
  if {$chosen eq "NULL"} {
    error "cts: no clock net within $sram_reach um of $pin_name on a second look"
  }
  if {$chosen ne [$feed_pin getNet]} {
    $feed_pin disconnect
    $feed_pin connect $chosen
  }
  puts [format "cts: %s fed from %s, buffer %.1f ps, %.1f ps from the middle by estimate" $pin_name \
    [$chosen getName] $own_delay $best]
}

# A few leaf nets of clk_q, such as those of the reset synchronizers, and SRAMs that no tree net in
# reach feeds late enough, are left well ahead of the rest. Each leaf whose latest sink lies more
# than early_window ahead of the middle of the tree's flops gets delay buffers ahead of its driver,
# one at a time until it is within the window. A delay there drives one input pin, so each step
# adds about the same delay whatever the leaf's load.
proc leaf_latest {leaf} {
  set latest -1e30
  foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] {
    if {[dict exists $::gate_names [regsub {/[^/]+$} [get_full_name $pin] ""]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc driver_input {leaf} {
  set inst [[$leaf getFirstOutput] getInst]
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  regsub -all {([][])} "[$inst getName]/$pin" {\\\1} pin_name
  return $pin_name
}

estimate_parasitics -placement
set q_root [dict get $roots clk_q]
set q_middle [flop_middle $q_root]
set early_leaves 0
set early_delays 0
foreach leaf [leaf_nets $q_root] {
  if {[$leaf getFirstOutput] eq "NULL"} {
    continue
  }
  set latest [leaf_latest $leaf]
  if {$latest <= 0 || $latest >= $q_middle - $early_window} {
    continue
  }
  set pin_name [driver_input $leaf]
  lassign [[$leaf getFirstOutput] getAvgXY] found x y
  set steps 0
  while {$latest < $q_middle - $early_window && $steps < 6} {
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name early_leaf_delay_$early_delays -net_name early_leaf_delayed_$early_delays
    incr steps
    incr early_delays
    estimate_parasitics -placement
    set latest [leaf_latest $leaf]
  }
  incr early_leaves
}
puts [format "cts: clk_q middle %.1f ps, %d early leaf nets delayed by %d buffers" $q_middle $early_leaves $early_delays]

# In scan shift one scan_clk edge reaches all five test muxes at once, so the smaller trees get a
# delay chain on their mux's scan_clk input that brings the middle of their sinks up to that of
# clk_q. This keeps shift-mode hold between domains out of the hold repair, and leaves the
# functional clock paths, and so clk_mesh's insertion, as the tree builder made them. The shift
# mode's clocking is set up here for the measurement alone.
proc shift_middle {root} {
  set earliest 1e30
  set latest -1e30
  foreach leaf [leaf_nets $root] {
    foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] {
      if {[dict exists $::gate_names [regsub {/[^/]+$} [get_full_name $pin] ""]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return [expr {($earliest + $latest) / 2}]
}

unset_case_analysis [get_ports {test_mode scan_clk}]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {clk_pa clk_pb clk_mesh clk_reg}]
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
estimate_parasitics -placement
set target [shift_middle [dict get $roots clk_q]]
puts [format "cts: clk_q middle in shift %.1f ps" $target]
foreach name {clk_mesh clk_reg clk_pa clk_pb} {
  set root [dict get $roots $name]
  set mux [$root getFirstDriverInst]
  lassign [$mux getLocation] mux_x mux_y
  set middle [shift_middle $root]
  set sinks 0
  foreach leaf [leaf_nets $root] {
    incr sinks [llength [$leaf getITerms]]
  }
  set aim [expr {$sinks < $small_tree_sinks ? $target - $small_tree_offset : $target}]
  set delays 0
  while {$middle < $aim - $balance_tolerance && $delays < 40} {
    # The mux may read scan_clk on more than one pin, and the chain feeds them all.
    insert_buffer -load_pins [get_pins [dict get $scan_inputs $name]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
      -buffer_name ${name}_shift_delay_$delays -net_name ${name}_shift_delayed_$delays
    incr delays
    estimate_parasitics -placement
    set middle [shift_middle $root]
  }
  puts [format "cts: %s middle in shift %.1f ps after %d delay buffers, aimed at %.1f ps over %d sinks" \
    $name $middle $delays $aim $sinks]
}
delete_clock [get_clocks shift_balance]
unset_case_analysis [get_ports {test_mode clk_pa clk_pb clk_mesh clk_reg}]

detailed_placement
global_connect

# Port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

scan_restitch $scan_chains $roots
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# The repairs below and in later stages would size and swap the cells of the clock path for area,
# as they did the selector's OR to an OR2x4 in RVT (32 ps on every clk_q sink), so those cells stay
# as they are from here on.
foreach inst $clock_path_cells {
  $inst setDoNotTouch 1
}

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
