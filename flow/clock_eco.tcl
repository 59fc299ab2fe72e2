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
filler_placement $fill_cells
global_connect
check_placement

puts "clock eco: after, [routed_skew $build_dir/5_clock.spef]"

write_db $build_dir/5_clock.odb
write_def $build_dir/5_clock.def
