# Metal-only ECO of level qae, first stage: STATUS.flush_done cleared by the core reset, on a spare AND2
#
# The flag's next state becomes its old next state AND the synchronized core reset. The old D net
# moves to input A of an unused spare AND2, B takes a net that carries the core reset, and the output
# drives the flag's D pin. No cell is added, moved or resized; only connections change, and only the
# nets that they touch get new global routes.

source [file join [file dirname [info script]] kit.tcl]

set eco_start [env_or ECO_START build/qae/6_final.odb]
read_db $eco_start
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc eco_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc eco_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getBBox] ne ""} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# flag register and the gate that computes its next state
set flag [eco_find_inst {u_core.u_own.flush_done$*}]
set flag_d [eco_pin $flag D]
set next_net [$flag_d getNet]
set next_driver ""
foreach iterm [$next_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set next_driver $iterm
  }
}
if {$next_driver eq "" || [llength [$next_net getITerms]] != 2} {
  error "eco: [$next_net getName] must run from one driver to the flag's D pin alone"
}
puts "eco: flag [$flag getName], next state on [$next_net getName] from [[$next_driver getInst] getName]"

# Nets that carry the synchronized core reset. The last flop of the synchronizer holds the level and
# its QN pin the inverse; buffers keep and inverters flip the polarity along the tree. The database
# keeps the backslashes of bus names.
set level [eco_find_inst {u_rst_q.level_chain\\\[1\\\]$*}]
set start_net [[eco_pin $level QN] getNet]
set polarity [dict create [$start_net getName] 0]
set pending [list $start_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set master_name [$master getName]
    if {[string match INV* $master_name]} {
      set flip 1
    } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
      set flip 0
    } else {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    set out_net [$output getNet]
    if {$out_net eq "NULL" || [dict exists $polarity [$out_net getName]]} {
      continue
    }
    dict set polarity [$out_net getName] [expr {[dict get $polarity [$net getName]] ^ $flip}]
    lappend pending $out_net
  }
}
set reset_nets {}
dict for {name value} $polarity {
  if {$value == 1} {
    lappend reset_nets [$block findNet $name]
  }
}
puts "eco: [llength $reset_nets] nets carry the core reset at its own polarity"

# Unused spare AND2 gates: both inputs still on their island's tie net
set candidates {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match AND2x* [[$inst getMaster] getName]]} {
    continue
  }
  set tied 1
  foreach pin {A B} {
    if {![string match spare_*_low [[[eco_pin $inst $pin] getNet] getName]]} {
      set tied 0
    }
  }
  if {$tied && [[eco_pin $inst Y] getNet] eq "NULL"} {
    lappend candidates $inst
  }
}
if {[llength $candidates] == 0} {
  error "eco: no unused spare AND2 in the design"
}

# The reset net that takes the spare's input is routed again whole, so its own spread counts beside
# the new wire: the spare and reset net with the least of both win.
proc eco_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set spreads [dict create]
foreach net $reset_nets {
  dict set spreads [$net getName] [eco_spread $net]
}
set flag_point [eco_point $flag_d]
set driver_point [eco_point $next_driver]
set best ""
foreach spare $candidates {
  set spare_point [eco_point [eco_pin $spare Y]]
  set local [expr {[eco_distance $spare_point $flag_point] + [eco_distance $spare_point $driver_point]}]
  foreach net $reset_nets {
    set reach ""
    foreach iterm [$net getITerms] {
      set distance [eco_distance $spare_point [eco_point $iterm]]
      if {$reach eq "" || $distance < $reach} {
        set reach $distance
      }
    }
    set cost [expr {$local + $reach + [dict get $spreads [$net getName]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $spare $net $reach]
    }
  }
}
lassign $best cost spare reset_net reset_reach

# The new connections must stay short enough for M2 and M3 alone, or the ECO stops here.
set reach_limit [expr {25 * $dbu}]
set spare_point [eco_point [eco_pin $spare Y]]
foreach point [list $flag_point $driver_point] {
  if {[eco_distance $spare_point $point] > $reach_limit} {
    error "eco: the best spare [$spare getName] lies [eco_um [eco_distance $spare_point $point]] um from a pin it must reach"
  }
}
set island [regsub {_[0-9]+$} [$spare getName] {}]
set tie_net [[eco_pin $spare A] getNet]
puts "eco: spare [$spare getName] ([[$spare getMaster] getName]) of island $island, new and rerouted wire estimate [eco_um $cost] um"
puts "eco: core reset from [$reset_net getName] ([llength [$reset_net getITerms]] pins, spread [eco_um [dict get $spreads [$reset_net getName]]] um), nearest pin [eco_um $reset_reach] um"

# Connections. A dont-touch instance or net takes no new connection, so the spare and its tie net
# are released first.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
set new_net [odb::dbNet_create $block eco_flush_done_next]
set edits {}

[eco_pin $spare A] disconnect
[eco_pin $spare B] disconnect
lappend edits "cut [$spare getName]/A [$tie_net getName]" "cut [$spare getName]/B [$tie_net getName]"
$flag_d disconnect
lappend edits "cut [$flag getName]/D [$next_net getName]"
[eco_pin $spare A] connect $next_net
lappend edits "join [$spare getName]/A [$next_net getName]"
[eco_pin $spare B] connect $reset_net
lappend edits "join [$spare getName]/B [$reset_net getName]"
[eco_pin $spare Y] connect $new_net
lappend edits "join [$spare getName]/Y [$new_net getName]"
$flag_d connect $new_net
lappend edits "join [$flag getName]/D [$new_net getName]"
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1

# Every net whose pins changed loses its wires, and only those nets are routed again.
set touched [list $next_net $new_net $reset_net $tie_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The touched nets are short and local, so they stay on M2 and M3 and the masks from V3 upward are
# left alone.
set_routing_layers -signal M2-M3 -clock $clock_layers
global_route -end_incremental

set record [open $build_dir/eco_metal_edit.txt w]
puts $record "spare [$spare getName] [[$spare getMaster] getName] $island [eco_um [lindex [eco_point [eco_pin $spare Y]] 0]] [eco_um [lindex [eco_point [eco_pin $spare Y]] 1]]"
puts $record "flag [$flag getName] [eco_um [lindex $flag_point 0]] [eco_um [lindex $flag_point 1]]"
puts $record "driver [[$next_driver getInst] getName] [eco_um [lindex $driver_point 0]] [eco_um [lindex $driver_point 1]]"
foreach line $edits {
  puts $record $line
}
foreach net $touched {
  puts $record "net [$net getName]"
}
close $record
foreach line $edits {
  puts "eco: $line"
}

write_db $build_dir/7_1_metal_edit.odb
