# Kit views and design settings, read by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [env_or BUILD_DIR build/qae]
set netlist [env_or NETLIST $build_dir/1_synth.v]
set sdc_file [env_or SDC_FILE constraints/perf.sdc]
set_thread_count [env_or THREADS 4]

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Timing views. A stage that repairs hold sets timing_corners to {slow fast} before it sources this
# file. The SRAM macros have one typical view, which serves both corners.
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_process {slow SS fast FF}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set process [dict get $corner_process $corner]
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib} {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $process] $group]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
  }
}

# Hold repair with a margin. The router's repair pads every end that meets hold narrowly for any
# margin of 0 or more: on R14h that took 3,127 scan inputs with 20 ps of hold to be buffered in the
# shift round alone. The margin is therefore carried as extra hold uncertainty for the repair, which
# itself runs just under 0, where it pads only ends that fail. The specification's 10 ps comes back
# afterwards.
set hold_uncertainty 10
proc repair_hold {margin} {
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.1
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
}
