# Power and static IR drop of one mode of the routed block, at the typical corner

source [file join [file dirname [file normalize [info script]]] config.tcl]

set build_dir $::env(BUILD_DIR)
set mode $::env(POWER_MODE)
set saif_file $::env(POWER_SAIF)
set saif_scope $::env(POWER_SCOPE)
set feed_dir $::env(POWER_FEED)
set out_dir $::env(POWER_OUT)
set_thread_count $::env(THREADS)

file mkdir $out_dir
set figures [open $out_dir/$mode.figures w]
puts $figures "mode $mode"

# typical views, which the power figures are taken at
set supply 0.7
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
puts $figures "supply_v $supply"

read_db $build_dir/6_final.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/handoff/qae.spef

# Every driver with a load must have parasitics. Some adders' inner carry outputs are left open and
# have none.
with_output_to_variable parasitics { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> open_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial_count]} {
  error "handoff_power: cannot read the parasitic annotation report"
}
set unloaded 0
set loaded {}
foreach line [split $parasitics \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
}
puts "parasitics: $open_count drivers without them, $unloaded of these drive nothing"
if {$unloaded != $open_count || $partial_count > 0} {
  close $figures
  error "handoff_power: drivers with loads but no parasitics: [lrange $loaded 0 9], $partial_count in part"
}

# activity
read_saif -scope $saif_scope $saif_file
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr annotated $count
  }
}
puts $figures "pins [expr {$annotated + $unannotated}] $annotated"
# Sign-off asks for the activity of 95% of the pins from the workload, so no less is taken here.
if {$annotated < 0.95 * ($annotated + $unannotated)} {
  close $figures
  error "handoff_power: activity for $annotated of [expr {$annotated + $unannotated}] pins from $saif_file (scope $saif_scope)"
}

foreach port {clk_pa clk_pb clk_mesh clk_reg scan_clk} {
  puts $figures "clock $port [lindex [get_property [get_ports $port] activity] 0]"
}

# registers: clock edges against data transitions
set flops {}
set clock_density 0.0
set data_density 0.0
set data_pins {}
foreach register [all_registers -edge_triggered] {
  if {[get_property $register ref_name] in $macro_masters} continue
  lappend flops $register
  foreach pin [get_pins -of_objects $register] {
    set density [lindex [get_property $pin activity] 0]
    if {[get_property $pin is_register_clock]} {
      set clock_density [expr {$clock_density + $density}]
      continue
    }
    lappend data_pins $pin
    if {[get_property $pin direction] eq "output"} {
      set data_density [expr {$data_density + $density}]
    }
  }
}
puts $figures "registers [llength $flops] $clock_density $data_density"

# power by group, with the SRAM views' own power as Liberty gives it
report_power -digits 3
report_power -format json -digits 6 > $out_dir/$mode.power.json

set spec_mw [dict create]
set feed_file [open $feed_dir/macro_mw.txt]
foreach line [split [read $feed_file] \n] {
  if {[llength $line] == 2} {
    dict set spec_mw {*}$line
  }
}
close $feed_file

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $spec_mw $master]} {
    close $figures
    error "handoff_power: no specified power for macro $master"
  }
  set liberty [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  lappend macros [list $inst [lindex $liberty 3] [expr {[dict get $spec_mw $master] * 1e-3}]]
  puts $figures "macro [string map {\\ {}} [$inst getName]] $master [lrange $liberty 0 2] [expr {[dict get $spec_mw $master] * 1e-3}]"
}

# Grid resistances from the platform's values. It gives M8 and M9 none, so they take the extraction
# rules' values at minimum width (kohm per um, as setRC.tcl has them).
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  puts $figures "layer $layer [[$tech findLayer $layer] getResistance]"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

proc analyze_rails {accounting} {
  global out_dir mode feed_dir
  foreach rail {VDD VSS} {
    with_output_to_variable report {
      analyze_power_grid -net $rail -vsrc $feed_dir/$rail.vsrc \
        -voltage_file $out_dir/$mode.$accounting.$rail.voltage.csv
    }
    puts $report
    set file [open $out_dir/$mode.$accounting.$rail.ir w]
    puts $file $report
    close $file
  }
}

# hand-off: every SRAM at the specification's power, in place of its Liberty view's
foreach macro $macros {
  lassign $macro inst liberty spec
  set_pdnsim_inst_power -inst [$inst getName] -power $spec
}
analyze_rails handoff

# Reference with sign-off's accounting, to set beside its figures: Liberty power and the specified
# power of each SRAM together, and M8 and M9 at the sheet resistance of M7.
if {$mode eq "perf"} {
  foreach macro $macros {
    lassign $macro inst liberty spec
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + $spec}]
  }
  set m7_ohms [[$tech findLayer M7] getResistance]
  foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $m7_ohms
  }
  analyze_rails reference
  puts $figures "reference_layer M8 $m7_ohms"
  puts $figures "reference_layer M9 $m7_ohms"
}

# Registers with their clocks alone, as if no data changed: the part of their power that clock
# gating can save. This comes last, since it overwrites the activity that was read.
set_power_activity -pins $data_pins -density 0
report_power -format json -digits 6 > $out_dir/$mode.clock_only.json

close $figures
