# Slack-driven swap to SLVT on the critical cones of one clock, before the timing repair
#
# Each round takes the worst path to every endpoint of the clock whose setup slack is under the
# target, and moves each logic cell on those paths to its SLVT twin, same function and drive. The
# swap never reaches the clock network, the flops, the spares or a cell that is kept as it is, and
# it stops at the SLVT share that the flow allows, so that leakage and hold stay where the critical
# cones need them.

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc slvt_count {} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr count
    }
  }
  return [list $count $total]
}

proc swap_to_slvt {clock target_ps max_share rounds} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [slvt_count] slvt total
    set room [expr {int($max_share * $total) - $slvt}]
    set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 20000 \
                -endpoint_path_count 1 -slack_max $target_ps -sort_by_slack]
    if {[llength $ends] == 0 || $room <= 0} {
      break
    }

    # cells of the worst paths first, each once
    set chosen [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [dict exists $chosen [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
          continue
        }
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
          continue
        }
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
          dict set chosen [$inst getName] $twin
        }
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }

    set count 0
    dict for {name twin} $chosen {
      if {$count >= $room} {
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      incr count
    }
    incr swapped $count
    puts [format "vt swap: round %d, %d endpoints of %s under %.0f ps, %d cells to SLVT, worst %.1f ps" \
            $round [llength $ends] $clock $target_ps $count [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  lassign [slvt_count] slvt total
  puts [format "vt swap: %d cells swapped, SLVT %d of %d cells (%.1f%%)" $swapped $slvt $total \
          [expr {100.0 * $slvt / $total}]]
}
