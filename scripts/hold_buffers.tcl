# Hold buffers of the final layout, the endpoints that each one feeds, and their hold slack at FF

set timing_corners fast
source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]

set layout [env_or LAYOUT $build_dir/6_final.odb]
set out_dir [env_or OUT_DIR $build_dir/hold_buffers]
set mode [file rootname [file tail $sdc_file]]
file mkdir $out_dir

read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The timer sees extracted wires only once they are read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final_$mode.spef
read_spef $out_dir/final_$mode.spef
report_worst_slack -min -digits 1

proc pin_clocks {pin} {
  join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,
}

# The repair names each of its buffers hold<N>, and the ECO's SRAM delays are hold_sram_<N>.
# Fanout is traced through every arc, so that the endpoints do not depend on the mode's case analysis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set endpoints [dict create]
set count 0
set buffer_file [open $out_dir/buffers_$mode.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold(_sram_)?[0-9]+$} $name]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? [$input_net getName] : [[$driver getInst] getName]}]
  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat -trace_arcs all]
  foreach pin $ends {
    dict set endpoints [get_full_name $pin] $pin
  }
  puts $buffer_file [join [list $name [$master getName] [format %.5f $area] $driver_name \
    {*}[lmap pin $ends {get_full_name $pin}]] \t]
}
close $buffer_file
puts "hold buffers: $count"
if {$count == 0} {
  error "hold buffers: no instance named hold<N> in $layout"
}

# Each endpoint with its kind, clocks, hold slack and, for flop data pins, the startpoints of its fanin
set startpoint_clocks [dict create]
set endpoint_file [open $out_dir/endpoints_$mode.tsv w]
dict for {name pin} $endpoints {
  set clocks ""
  set starts {}
  if {[get_property $pin is_port]} {
    set kind port
    set master ""
  } else {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    set pin_name [get_name [get_property $pin liberty_port]]
    set kind [expr {$master in $macro_masters ? "macro" : $pin_name}]
    set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pins] > 0} {
      set clocks [pin_clocks [lindex $clock_pins 0]]
    }
    if {$kind ni {macro SI}} {
      foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
        set start_name [get_full_name $start]
        if {![dict exists $startpoint_clocks $start_name]} {
          dict set startpoint_clocks $start_name [pin_clocks $start]
        }
        lappend starts $start_name=[dict get $startpoint_clocks $start_name]
      }
    }
  }
  set slack [get_property $pin slack_min]
  set worst_start ""
  foreach end [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    set worst_start [get_full_name [get_property $end startpoint]]
  }
  puts $endpoint_file [join [list $name $kind $master $clocks $slack $worst_start {*}$starts] \t]
}
close $endpoint_file
