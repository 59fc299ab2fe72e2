# Clock trees of level qae evened out on the routed design, against extracted wires

set timing_corners slow
source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Skew of a domain as the clock-tree check reads it: latest late arrival less earliest early one, at
# SS with the derates off, over its register and SRAM clock pins
proc routed_skew {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  unset_timing_derate
  set figures {}
  foreach domain {clk_q clk_mesh} {
    set latest -1e30
    set earliest 1e30
    foreach pin [all_registers -edge_triggered -clock [get_clocks $domain] -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
      }
    }
    lappend figures [format "%s skew %.1f ps, insertion %.1f ps" $domain [expr {$latest - $earliest}] $latest]
  }
  return [join $figures {; }]
}

puts "clock eco: before, [routed_skew $build_dir/5_clock_before.spef]"

# The tree builder balanced the trees on estimated wires, and routing moved their arrivals by up to
# 40 ps where clock wires detour around the congested logic. The router's own evening step sizes and
# reconnects clock cells against the extracted routes, and a round is kept only where it lowers skew.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
remove_fillers
if {![info exists ::env(CLOCK_REPAIR_HOOK)] || ![file exists $::env(CLOCK_REPAIR_HOOK)]} {
  error "clock eco: no clock repair step given (CLOCK_REPAIR_HOOK)"
}
source $::env(CLOCK_REPAIR_HOOK)

# In scan shift one scan_clk edge reaches the five test muxes at once, and each smaller tree has a
# delay chain on its mux's scan_clk input that the tree stage set on estimated wires. The estimate
# reads the trees late by different amounts (clk_q by about 40 ps, clk_mesh by about 25), so on the
# routed design clk_mesh came out 18 ps after clk_q in shift, which widened scan_clk's skew and cost
# hold buffers at the mesh ports. Each chain now loses or gains whole delay buffers until the median
# of its tree's routed sinks lies within half a buffer of clk_q's.
proc tree_sinks {root} {
  set pins {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[string match ICG* $master]} {
          continue
        } else {
          regsub -all {([][])} "[$inst getName]/[[$iterm getMTerm] getName]" {\\\1} name
          lappend pins [get_pins $name]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc median_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock eco: a tree has no timed sink in shift"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc chain_last {name} {
  set last ""
  set last_index -1
  foreach inst [$::block getInsts] {
    if {[regexp "^${name}_shift_delay_(\\d+)$" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set feeds_chain 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match ${name}_shift_delay_* [[$iterm getInst] getName]]} {
          set feeds_chain 1
        }
      }
      if {!$feeds_chain} {
        return $inst
      }
    }
  }
  return ""
}

proc mux_after {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock eco: [$inst getName] drives nothing"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_clock_shift.spef
read_spef $build_dir/5_clock_shift.spef
unset_case_analysis [get_ports {test_mode scan_clk}]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {clk_pa clk_pb clk_mesh clk_reg}]
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
unset_timing_derate

set scan_net [[$block findBTerm scan_clk] getNet]
set selector_or [$block findInst u_clk_sel.u_or]
if {$selector_or eq "NULL"} {
  error "clock eco: the selector's OR gate is not in the design"
}
set q_root ""
foreach iterm [[[$selector_or findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set q_root [[$iterm getInst] findITerm Y]
  }
}
if {$q_root eq ""} {
  error "clock eco: no test mux after the selector"
}
set target [median_arrival [tree_sinks [$q_root getNet]]]
global_route -start_incremental
foreach name {clk_mesh clk_reg clk_pa clk_pb} {
  set last [chain_last $name]
  if {$last eq ""} {
    puts "clock eco: $name has no shift delay chain"
    continue
  }
  set mux [mux_after $last]
  set root [[$mux findITerm Y] getNet]
  set median [median_arrival [tree_sinks $root]]
  regsub -all {([][])} "[$last getName]/A" {\\\1} input_pin
  regsub -all {([][])} "[$last getName]/Y" {\\\1} output_pin
  set step [expr {[get_property [get_pins $output_pin] arrival_max_rise] - [get_property [get_pins $input_pin] arrival_max_rise]}]
  set count [expr {round(($median - $target) / $step)}]
  puts [format "clock eco: %s median in shift %.1f ps against clk_q's %.1f ps, %d delay buffers of %.1f ps off" \
    $name $median $target $count $step]
  if {$count > 0} {
    $mux setDoNotTouch 0
    for {set removed 0} {$removed < $count} {incr removed} {
      set last [chain_last $name]
      if {$last eq ""} {
        break
      }
      set input_net [[$last findITerm A] getNet]
      set output_net [[$last findITerm Y] getNet]
      set loads [lmap iterm [$output_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output_net
    }
    $mux setDoNotTouch 1
  } elseif {$count < 0} {
    set pins {}
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        regsub -all {([][])} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {\\\1} pin_name
        lappend pins $pin_name
      }
    }
    lassign [$mux getLocation] mux_x mux_y
    $mux setDoNotTouch 0
    for {set added 0} {$added < -$count} {incr added} {
      insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
        -buffer_name ${name}_shift_delay_routed_$added -net_name ${name}_shift_delayed_routed_$added
    }
    $mux setDoNotTouch 1
  }
}
delete_clock [get_clocks shift_balance]
unset_case_analysis [get_ports {test_mode clk_pa clk_pb clk_mesh clk_reg}]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The tree stage aimed each SRAM clock pin at the middle of its domain's flops on estimated wires,
# and after routing a few of them came out later than every flop (the clk_q read clock of a DAT FIFO
# and the waiter list's clock, 7 to 9 ps over the latest flop on R16a), which set the skew and the
# insertion alone. Each such pin's buffer is fed again from the clk_q tree net in reach that brings
# it nearest the flops' median by the extracted arrivals.
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  regsub -all {([][])} "[[$driver getInst] getName]/[[$driver getMTerm] getName]" {\\\1} driver_pin
  return [get_property [get_pins $driver_pin] arrival_max_rise]
}

# The wires are those extracted for the shift step above, before any edit; the delay chains that it
# changed lie outside clk_q's tree.
unset_timing_derate
set flop_arrivals {}
foreach pin [all_registers -edge_triggered -clock [get_clocks clk_q] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend flop_arrivals $arrival
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set q_median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set q_latest [lindex $flop_arrivals end]

# An SRAM buffer may only take an ungated net of its own tree: up through the buffers to the tree's
# root, then down through buffers alone, so that no power clock gate comes between.
proc ungated_nets {net} {
  while {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set nets {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && ![string match sram_clock_* [[[$inst findITerm Y] getNet] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set sram_moves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    regsub -all {([][])} "[$inst getName]/[[$iterm getMTerm] getName]" {\\\1} pin_name
    set pin [get_pins $pin_name]
    set late [get_property $pin arrival_max_rise]
    if {"clk_q" ni [lmap clock [get_property $pin clocks] {get_name $clock}] || $late <= $q_latest} {
      continue
    }
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set feed_pin [$buffer findITerm A]
    set own_delay [expr {$late - [driver_arrival [$feed_pin getNet]]}]
    set chosen NULL
    set best [expr {abs($late - $q_median)}]
    foreach candidate [ungated_nets [$feed_pin getNet]] {
      if {[$candidate getFirstOutput] eq "NULL" || double([distance $feed_pin [$candidate getFirstOutput]]) / $dbu > $sram_reach} {
        continue
      }
      set cost [expr {abs([driver_arrival $candidate] + $own_delay - $q_median)}]
      if {$cost < $best} {
        set best $cost
        set chosen $candidate
      }
    }
    if {$chosen eq "NULL"} {
      puts [format "clock eco: %s at %.1f ps, %.1f ps over the latest flop, has no earlier feed in reach" \
        $pin_name $late [expr {$late - $q_latest}]]
      continue
    }
    puts [format "clock eco: %s at %.1f ps, %.1f ps over the latest flop, fed from %s, %.1f ps from the median" \
      $pin_name $late [expr {$late - $q_latest}] [$chosen getName] $best]
    # Both nets are routed again, so their old wires go.
    set old_net [$feed_pin getNet]
    $feed_pin disconnect
    $feed_pin connect $chosen
    foreach net [list $old_net $chosen] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr sram_moves
  }
}
puts [format "clock eco: %d SRAM clock pins fed again, flops' median %.1f ps, latest %.1f ps" $sram_moves \
  $q_median $q_latest]

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/5_clock_drc.rpt -droute_time_limit $route_time_limit -verbose 1

filler_placement $fill_cells
global_connect
check_placement

puts "clock eco: after, [routed_skew $build_dir/5_clock.spef]"

write_db $build_dir/5_clock.odb
write_def $build_dir/5_clock.def
