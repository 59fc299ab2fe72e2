# Kit views for the hand-off sessions, in OpenROAD or in a plain timer

source [file join [file dirname [file normalize [info script]]] config.tcl]

proc read_kit_lef {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Corners are named by their process (SS, TT, FF). The SRAM macros have one typical
# view, which serves every corner.
proc read_kit_liberty {corners} {
  global platform_dir macro_masters
  set groups {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
              SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib}
  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach vt {LVT RVT SLVT} {
      foreach group $groups {
        read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
    }
  }
}
