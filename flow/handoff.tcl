# Hand-off views of level qae from the routed block, one view a session

set view $::env(HANDOFF_VIEW)
# With both corners loaded, the fast view gets the slow corner's clock-to-output, so a Liberty
# session loads only the corner that it writes.
if {$view eq "liberty"} {
  set timing_corners $::env(CORNER)
}
source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/6_final.odb
set handoff_dir $build_dir/handoff

switch $view {
  lef {
    # The default abstract keeps the M9 supply straps as pins, which -bloat_occupied_layers drops.
    write_abstract_lef $handoff_dir/qae.lef
  }
  liberty {
    set mode $::env(HANDOFF_MODE)
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $handoff_dir/qae.spef

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_clock_latency -digits 1

    write_timing_model -library_name qae_${mode}_$timing_corners -cell_name qae \
      $handoff_dir/qae_${mode}_$timing_corners.lib
  }
  default {
    error "handoff: no view $view"
  }
}
